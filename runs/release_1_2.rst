Release 1.2
===========

Release 1.2 mends two faults of release 1.1 at clock and reset boundaries and lays the
block out again from synthesis. Its RTL is that of commit a308095. Its database is the
ECO of commit a369516 on the layout run below, which ``signoff run --record`` and
``--release`` passed (`Sign-off`_). Release 1.2 is commit 1fba576 (tag ``v1.2``). One ``make signoff`` in a fresh clone of that commit
built the same database again (``rebuild_1_2.rst``).
Every figure below names the run that gave it; what remains open is under
`What is left`_.

AXI reset one edge late
-----------------------

The AMBA AXI and ACE Protocol Specification (A3.1.2, Reset) asks a slave to drive
RVALID and BVALID low during reset, and protocol checkers expect both low at the first
ACLK edge after ARESETn rises. ``rtl/bpu_clock_reset.sv`` registered ``axi_aresetn`` once
and took the slave's reset from that copy alone, so ``rtl/bpu_csr.sv`` cleared at the
second ``cfg_clk`` edge that sampled the port low. With a read response held
(``axi_rready`` low), a one-cycle low pulse on ``axi_aresetn`` and ``axi_rready`` high
after it, ``axi_rvalid`` was still high at the edge that sampled the port high again,
and the response from before the reset was transferred to a master that had been reset.

The slave's reset is now high while the port is low as well as in the cycle after, so
every valid and ready is low from the cycle that follows the first edge that samples
``axi_aresetn`` low. The port now feeds logic ahead of a flop, and the documents list it
with the other such inputs. Its 960 ps input budget is unchanged.

The ``resets`` run of the testbench gained six cases: a held read response, a held write
response and both together, each over a one-cycle or a four-cycle reset, and an idle
slave with a one-cycle pulse in either phase of its alternating readies and a three-cycle
reset. In each, every valid and ready must be low from the cycle after the first low
sample through the cycle after the first high one, and no transfer may happen.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=resets``
   * - eb608f2 (release 1.1)
     - fails, 16 errors: ``awready wready rvalid high in cycle 1 after axi_aresetn was
       first sampled low``, one read and one write transferred after the reset
   * - a308095
     - passes, 1,963 checks (1,863 before the new cases)

A copy of the RTL with the slave's reset taken from the port alone (no registered copy)
failed all six cases in the cycle after the first high sample, so the check of that
cycle can fail too.

MBIST status crossing
---------------------

``rtl/bpu_tap.sv`` synchronized ``mbist_busy`` and ``mbist_done`` to ``tck`` as two
independent bits. Both change in one ``clk`` cycle at the end and at the start of a run,
so a ``tck`` edge between their arrivals, or a first stage that resolves either way, held
the pair at 00 or 11 for one ``tck`` cycle, and a Capture-DR of MBIST_STATUS then loaded
0x0000 (which the TAP document calls a refused request) or 0x0003. The fail flags had a
fault of the same kind: Capture-DR read them raw whenever the synchronized done was high.
A new run clears them on ``clk`` two cycles after done falls there, while the TAP's
synchronized done stays high for up to two more ``tck`` cycles. A read in that window
showed done with no flag set, a pass, after a run that had failed.

``rtl/bpu_mbist.sv`` now registers a status code (idle 00, busy 10, done 11), in which the
start and the end of a run each change one bit, and a core reset steps done to idle
through 01, which also reads as done. The TAP synchronizes the code with the same two
flops and holds the fail flags in ``fail_hold`` while it sees done. The clk to tck paths
are bounded by one ``clk`` period, which keeps the two code bits' skew below the
one-cycle distance between the steps of a core reset. The crossing entries in
``signoff/bpu.toml`` give these reasons. The other crossings carry a start toggle with
its mask, which is loaded only behind the synchronized toggle, and the Test-Logic-Reset
level, which is read alone.

``tests/tap/status_crossing_tb.sv`` drives one ``bpu_mbist`` into 20 ``bpu_tap`` copies
with the code bits 100 ps apart, in either order, and reads MBIST_STATUS through the TAP
pins with the synchronizer's sampling edge set 50 ps apart over a whole ``tck`` period
around each of five changes: a start from idle, the end of a failing run, a start after
it, the end of a second failing run and a core reset. Every read must be the old status
or the new one. The patches in ``tests/cases/status`` bring back each old scheme on a copy
of the RTL, and ``make status-crossing-cases`` (in ``make ci``) expects each to fail.

.. list-table::
   :header-rows: 1

   * - RTL
     - Reads that were neither the old nor the new status, of 4,000
   * - eb608f2, the bench adapted to its ports
     - 818: 4 at the end of a run (0x0003 with flags, or 0x0000), 406 at a start after
       a failing run (done with no flag from 10 ns before the change), 404 through a
       core reset after a failing run, none at a start from idle
   * - a308095
     - 0
   * - a308095 with ``tests/cases/status/two_bit_status.patch``
     - 12, at the end of a run and at a start after a failing run, at sampling edges
       50 and 100 ps after the change
   * - a308095 with ``tests/cases/status/raw_fail_flags.patch``
     - 850

With the two bits 1.2 ns apart, more than one ``clk`` period, the same bench read 0x0002
three times at a core reset after a failing run, so the bound on the clk to tck paths is
needed. The first status read after a request now comes 2,571 ``clk`` cycles after it, one
cycle later than before, which ``doc/tap.rst`` gives. ``make tap-sequence`` passes on the
TAP listing with the new RTL.

The bench (``signoff run --only lock,design,bench,coverage,mutants`` of ``make ci``) passed
on a308095's RTL with the new tests: 17 of 17 bench items, coverage, and mutants 93.3% of
all and 80.0% of control mutants, as in release 1.1.

Constraints for the new scan hop
--------------------------------

The first layout run of this RTL (commit a308095's scripts, stopped at the global route)
read -317 ps of setup on ``scan_lockup_6_5`` (on ``cfg_clk``) to
``u_tap/dr_shift[22]/SI`` and -116 ps of hold on ``scan_lockup_5_986`` (on ``tck``) to
``u_csr/awaddr_q[10]/SI`` on the tree database. The 14 ``fail_hold`` flops moved the scan
order so that two chains now step between the ``cfg_clk`` and ``tck`` trees, and the
constraints related those clocks in no way, so OpenSTA timed the hop at no common period.
Commit 9f82c5c gives the two clocks the bound and the missing hold check that ``clk`` and
``tck`` have (``flow/sdc/clocks.sdc``). No logic passes between them. On the same
database with the new constraints, the worst setup read -3.0 ps (``u_update`` to
``u_ftq1``, ahead of the global route's repair), and no path between ``cfg_clk`` and
``tck`` was among the worst of any group.

The layout run
--------------

One ``make signoff`` in a fresh folder, started at 23:58 UTC from commit 9f82c5c (the RTL
of a308095), at 8 threads and 14 for the global and detailed routes. It was stopped
after the final report of the routed database, and the ECO was then started with
``make eco`` from commit c319534. Between the two, commit 6c095dc rewrote the four
``tck`` exceptions as two pairs (``tck`` to ``{clk cfg_clk}`` and back), because the
separate ``tck`` to ``cfg_clk`` pair matched no path on the placed database and
sign-off's early ``exceptions`` check failed on it. The two forms bound and relax the same
paths. The build's constraints stamp was set to the new file's checksum by hand, so
that ``make eco`` did not redo synthesis and every stage after it, and the stages
before the ECO ran with the constraints of 9f82c5c.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - What it did
   * - synthesis (``1_*``)
     - 2 min 33 s
     - 60,455 cells (release 1.1: 60,843)
   * - floorplan (``2_*``)
     - 2 min 8 s
     - core 344.52 x 84.51 um, as release 1.1
   * - placement (``3_*``)
     - 15 min 7 s
     - 32 spare clusters, 12 chains of 985 to 987 flops, longest hop 26.6 um
   * - clock tree and its repairs (``4_1`` to ``4_3``)
     - 11 min 50 s
     - setup +30.0 ps and hold +10.0 ps at the flow's margins after ``4_3``
   * - global route and repair (``5_1``)
     - 8 min 29 s
     - no overflow, 25.41% of all tracks (M2 42.78%), 647,495 um; 236 hold buffers
   * - detailed route (``5_2``, 14 threads)
     - 2 h 30 min 3 s
     - 25,672, 3,741, 2,485, 58, 10, 10 and 0 violations (iterations of 31, 39 and
       32 min, then 22 min, 8 min, 12 s and 12 min); peak 30.0 GB
   * - fill, final report, GDS (``5_3`` to ``6_*``)
     - about 7 min
     - 63,587 cells, 52.43% utilization (cells 9,507 um2 with the spares, taps 140,
       macros 5,618), 2,852 hold buffers (2.99% of cell area), SLVT 10.60% of cells
       (``scripts/check_cells.py`` on ``6_final.odb``)

The detailed route took 2 h 30 min against 4 h 14 min for release 1.1 at 12 threads,
with nearly the same violation counts after each iteration (release 1.1: 25,731, 3,611,
2,511, 62). Two more threads do not account for the difference, which was not traced.

The first ECO
-------------

The first ECO ran ``make eco`` from commit c319534, with the threshold-voltage step first
and the clock leaves last. Its threshold-voltage step swapped three clock buffers to SLVT for the
port-register window (``clkbuf_5_17_0_clk_regs``, ``clkbuf_leaf_302_clk_regs`` and
``clkbuf_leaf_303_clk_regs``) and read setup +2.49 ps and hold +2.47 ps after them in
the flow's own timing. The clock step then found five leaves over 60 ps at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Slew at the slow corner
     - Cause read from the database
   * - ``clknet_leaf_47_clk``
     - 111.4 ps
     - its buffer at (290, 36) drives ``delaybuf_3_clk`` beside it and the clock gate
       ``u_ftq0/g_entry[7].u_icg/u_cell_split_4`` at (181, 49), 110 um away
   * - ``clknet_leaf_48_clk``
     - 83.3 ps
     - its buffer at (94, 43) drives the ``tck`` mux at (8, 36) and the clock gate of
       ``u_ftq0/g_entry[5]`` split 4 at (178, 49)
   * - ``clknet_leaf_35_clk``
     - 70.1 ps
     - its buffer at (214, 48) drives ``delaybuf_0_clk`` and the clock gate of
       ``u_ftq1/g_entry[2]`` split 6 at (308, 44)
   * - ``clknet_2_1_0_u_ftq0/g_entry[11].gated_clk_split_4``
     - 61.9 ps
     - the leaf that also needed the step in release 1.1
   * - ``clknet_leaf_21_clk``
     - 60.1 ps
     -

Three of them are leaves on which the tree builder hung one clock gate far from the
buffer, beside a balance buffer or the ``tck`` mux. In release 1.1 the step found three
leaves, each with registers 28 to 40 um from the buffer, the worst at 61.9 ps at the
typical corner.

Routed again on M4 to M7, the five leaves left the worst clock pin slew at 75.3 ps at
the slow corner, and four leaves still over 60 ps (``clknet_leaf_47_clk``,
``clknet_leaf_48_clk``, ``clknet_leaf_35_clk`` and the ``u_ftq0`` leaf), so the step's
check stopped ``make eco`` as it should, with no router violation, no open net, and setup
+4.05 ps and hold +1.95 ps in the flow's own timing. The 60 ps threshold of the step is
set at the slow corner to keep about 5 ps at the typical one.

``signoff run signoff/bpu.toml -j 10 --only clocks -D variant=eco -D stage=5_6_eco_clock``
on that database (10 min 12 s) read::

   PASS slew/func/TT 55.407 ps (at most 60), u_ftq0/entry_history[48]$_DFF_P_/CLK; 0 of 11874 pins over
   FAIL port_skew/func/SS/clk: 0.054503 ns (at most 0.053335), u_history/redirect_target[14]$_DFF_P_/CLK
        at 0.4494, mean 0.3949; 30 of 262 port registers over
   FAIL port_skew/func/TT/clk: 0.056513 ns ... 30 of 262 port registers over
   FAIL port_skew/func/FF/clk: 0.05911 ns ... 30 of 262 port registers over

and the same in the mbist mode: 21 of 27 items passed. The clock slew passes sign-off's
limit at the typical corner on this database, but the ``clk`` port-register window does
not. The threshold-voltage step had swapped three buffers above
``u_history/redirect_target`` and estimated the worst register at 43.4 ps from a mean
arrival of 434.8 ps at the slow corner, where sign-off reads 54.5 ps from a mean of
394.9 ps. The cause of that difference is given below. The ``cfg_clk`` window (8.4 ps
of 106.7) and the balance of ``cfg_clk`` to ``clk`` (417.3 against 394.9 ps mean at the
slow corner) pass.

Causes read from the first ECO's database
------------------------------------------

OpenROAD sessions on that database with sign-off's own parasitics of that run
(``parasitics/SS.spef`` and ``FF.spef`` of its output folder, one corner loaded at a time)
gave two causes.

* The window's mean. ``flow/eco_vt.tcl`` took each port register's late arrival and
  compared it with the mean of the port registers alone. Sign-off takes each register's
  latency midway between its early and late arrival, and the mean over all 11,874
  registers of ``clk``, which is also the reference that ``at_mean_arrival`` gives the
  port budgets of the constraints. Measured that way (``mean_clock_arrival clk``), the
  mean read 394.9 ps at the slow corner and 229.3 ps at the fast one, as sign-off's, and
  ``u_history/redirect_target[14]`` +54.6 and +59.0 ps from them (sign-off 54.5 and
  59.1). The 40 ps between the two estimates was this
  difference of definition. ``flow/clock_window.tcl`` now measures the window with
  ``::clock_arrival::measure``, the procedure of ``/opt/signoff/sdc.tcl`` that the
  constraints source already, at every corner loaded.
* The late registers. All 30 registers over the window hang below
  ``clknet_5_17_0_clk_regs``: its buffer at (234, 36) drives twelve leaf buffers 55 to
  75 um away at x 170 to 186, y 2 to 28, over a route on M4 and M5 that climbs to y 53
  first. The edges at the leaf inputs were 194 to 210 ps at the slow corner, and the
  net's wire delayed the clock by 58.7 ps at the fast corner (path report to
  ``redirect_target[14]``). 57 other clock nets had a load over 45 ps; the next worst was
  120 ps (``clknet_2_0_0_clk``), with no port register late below it.

The clock nets, mended first
----------------------------

Commits b0376f7 and 14643fc reorder the ECO. ``make eco-clock`` runs
``flow/eco_clock.tcl`` on ``6_final.odb``: it lists each leaf whose register or clock-gate
pins see more than 60 ps at the slow corner, and each clock net with the longest wire
delay on the clock path of a port register more than 45.3 ps (the window less 8 ps)
from the mean; loads further than 40 um from their driver get a buffer
(``BUFx12_ASAP7_75t_SL``) at their centre, legalized with every other cell locked, and a
slow leaf with no far load is routed again on M4 to M7. ``make eco`` then runs the
threshold-voltage step on that database and its extraction, and the check run last.

.. list-table::
   :header-rows: 1

   * - Session (``make eco-clock``, then ``make eco``), 14 threads where routed
     - Wall time
     - What it did
   * - ``5_2_eco_clock_find``, from 05:35 UTC
     - 4 min
     - 5 leaves over 60 ps (as the first ECO found); ``redirect_target[14]`` at +72.3 ps
       from the mean at the slow corner before any swap, 30 registers over;
       ``clknet_5_17_0_clk_regs`` 69.5 ps of wire on its path. 6 changes: buffers for the
       far clock gates of ``clknet_leaf_35_clk``, ``_47``, ``_21`` and ``_48`` and for the
       twelve loads of ``clknet_5_17_0_clk_regs``, and the ``u_ftq0`` leaf routed again
   * - ``5_2_eco_clock_route``
     - 30 min (detailed route 23 min 53 s)
     - 5 buffers, each legalized within 1.5 um of its place; 11 clock nets routed again,
       129 violations after the first iteration and 0 at the end; 400 non-default rules
       set aside for the route and restored, fill out and back, 0 unwired nets
   * - ``5_2_eco_clock_extract``
     - 4 min
     - worst clock pin slew 60.3 ps at the slow corner (the ``u_ftq0`` leaf, on M1 to M3
       still); the window +31.6 ps of 53.3, 0 registers over; setup -2.34 ps (three
       input paths into ``u_history/redirect_target`` and ``u_update/arrived_request``),
       hold -5.66 ps (seven paths, two into ``u_btb3``'s write data, five scan hops in the
       queues)
   * - ``5_3_eco_vt``, from 06:37 UTC
     - 8 min
     - 0 window swaps; the ``u_ftq0`` leaf's driver to SLVT; 7 hold-chain buffers
       ``BUFx2`` R to L on the three input paths for setup; 8 launching registers
       ``SDFHx1`` L to R for hold; setup +5.87 ps, hold +1.79 ps in the flow's timing;
       the 16 swaps applied to the routed database read from disk, with no wire moved
   * - ``5_6_eco_check``
     - 3 min
     - worst clock pin slew 58.3 ps at the slow corner, 0 leaves over 60 ps; the window
       +31.6 ps of 53.3; setup +5.87 ps, hold +1.79 ps: passed
   * - final report and GDS (``6_*``)
     - about 11 min
     - 63,592 cells, 52.43% utilization, hold buffers 2.99% of cell area, SLVT 10.61%
       (``scripts/check_cells.py`` on ``6_final.odb``)

The stage split came after the clock sessions had run with commit b0376f7's
``flow/eco_clock.tcl``, whose extract step stopped on the 60.3 ps leaf once it had
written its extraction. Commit 14643fc changed only that step, to leave the leaf to the
threshold-voltage step, so the build's ``eco_clock`` stamp was set by hand to the new
file's checksum and the clock sessions' results (find, route and extraction, which the
two versions write alike) were kept. The check run's stop was seen to work: run on the
base ``6_final.odb`` it failed on the five slow leaves and on ``redirect_target[14]`` at
+72.3 ps, beyond 50.3 ps.

The first trial of the threshold-voltage step on the clock ECO's database used the
resizer's swap move for setup. It changed ``hold8966`` from ``HB4xp67_ASAP7_75t_R`` to
``BUFx4_ASAP7_75t_SL``, a different cell, and the step's apply check refused it, as it
should. The step now makes its own swaps between flavours of one cell, path by path,
with a guard on the other check; a second trial crashed on path objects read after a
swap, and the step now reads every path before its first swap.

First sign-off of the new layout
--------------------------------

``signoff run signoff/bpu.toml --record -j 8 --out build/signoff/record`` from commit
520a231 (the views of that database committed), from 07:11 UTC, about 31 min:
``SIGNOFF FAIL bpu (not signed off): 28 passed; failed: slack; not applicable: frozen,
antenna, levels, faults, record``. ``clocks`` passed all 27 items, the ``clk`` window
and the clock slew among them. The five failing items of ``slack``::

   fail setup/func/SS -0.002165 ns, be_redir_target[20] to u_history/redirect_target[20]$_DFF_P_/D; 4 of 25607 endpoints miss
   fail setup/mbist/SS (the same paths)
   fail hold/shift/SS -0.01398 ns, scan_in[0] to u_tap/state[3]$_DFF_P_/SI; 4 of 37636 endpoints miss
   fail hold/shift/TT -0.016087 ns (the same paths)
   fail hold/shift/FF -0.014449 ns (the same paths)

* The setup misses are input paths into the registers that the clock ECO brought in,
  which the threshold-voltage step had left at +5.9 ps. Sign-off's session of the slow
  corner takes ``u_ftq1/entry_meta[669]`` as the reference register of the port
  budgets, where the ECO's session with both corners took ``u_ftq1/entry_history[512]``
  (``at_mean_arrival`` picks the register nearest the mean at every corner loaded), so
  the budgets start at another arrival. At the fast corner the same paths keep 106 to
  110 ps of hold. Commit a369516 sets the step's setup margin to 15 ps.
* The hold misses are the four chains that now start at TAP flops (``u_tap/state[3]``,
  ``state[9]``, ``tap_tlr_pulse`` and ``dr_shift[28]``), which the ``tck`` tree clocks
  through the ``tck`` mux in the shift mode, 44 ps after the reference register at the
  fast corner. No ECO step timed the shift mode; whether the routed database before the
  ECO had the same misses was not read. A trial of threshold-voltage swaps on the three
  SLVT buffers of each path gained about 8 ps, not enough, so commit a369516 adds
  ``flow/eco_hold.tcl``: a delay cell before each scan input that misses hold in the
  shift mode, from ``HB1xp67`` up until its estimate clears 10 ps, legalized and routed
  as in the clock ECO, and a check of the shift mode on its own extraction. In a trial it
  chose ``HB4xp67`` for ``state[3]`` and ``HB3xp67`` for the other three.

The ECO again
-------------

``make eco`` from commit a369516 in the same folder, from 07:41 UTC: the eco stamp's new
file list redid the timing stage and kept the clock stage's results (its stamp as set
above).

.. list-table::
   :header-rows: 1

   * - Session
     - Wall time
     - What it did
   * - ``5_3_eco_vt``
     - about 3 min
     - the ``u_ftq0`` leaf's driver to SLVT; 26 cells R to L for setup (the hold-chain
       buffers of the input paths into the registers that the clock ECO brought in), 8
       launching registers L to R for hold; setup +15.52 ps, hold +1.79 ps in the flow's
       timing; 35 swaps applied to the routed database read from disk, no wire moved
   * - ``5_5_eco_hold_route``
     - about 21 min
     - 4 scan inputs missed hold in the shift mode, at -22.0, -20.3, -18.9 and -18.1 ps in
       the flow's timing: ``HB4xp67_ASAP7_75t_R`` before ``u_tap/state[3]/SI`` and
       ``HB3xp67_ASAP7_75t_R`` before ``u_tap/state[9]``, ``u_tap/tap_tlr_pulse`` and
       ``u_tap/dr_shift[28]``, estimated +20.4, +11.3, +11.6 and +11.9 ps before routing;
       8 nets routed again, 1 violation after the first iteration and 0 at the end
   * - ``5_5_eco_hold_check``
     - about 3 min
     - shift mode on its own extraction: setup +663.6 ps, hold +1.79 ps: passed
   * - ``5_6_eco_check``
     - about 3 min
     - worst clock pin slew 58.3 ps at the slow corner; the window +31.6 ps of 53.3;
       setup +15.52 ps, hold +1.79 ps: passed
   * - final report and GDS (``6_*``)
     - about 9 min
     - 63,596 cells, 52.43% utilization, hold buffers 2.99% of cell area (the 4 delay
       cells, named ``eco_holdbuf_*``, are not counted among them), SLVT 10.61%
       (``scripts/check_cells.py`` on ``6_final.odb``); ``6_final.v`` md5
       ``bbea559b723d4fce968c20bd505551a0``

The placement ECO (``flow/eco.tcl``, and ``flow/eco_route.tcl`` behind it) did not run:
the threshold-voltage step left no miss in the func mode.

Sign-off
--------

* ``make views`` and ``make views-commit`` on that database: the Liberty models and the
  chain order changed, the LEF and the SDCs did not (commit 31f395c, with the layout
  picture redrawn by ``make layout-png``).
* ``signoff run signoff/bpu.toml --record -j 8 --out build/signoff/record`` from commit
  31f395c, from 08:31 UTC, about 27 min: ``SIGNOFF PASS bpu: 29 passed; not applicable:
  frozen, antenna, levels, faults, record``. Its figures are ``runs/signoff.csv`` of the
  release commit. Against release 1.1's file, cell area, excepted endpoints (248 against
  208, the 14 ``fail_hold`` flops and the new ``tck`` bounds), hold and setup slack,
  power, synthesized cells, timed endpoints and wire length moved.
* ``signoff run signoff/bpu.toml --release -j 8 --out build/signoff/release`` from the
  release commit 1fba576 (tag ``v1.2``), from 09:00 UTC, about 32 min: ``SIGNOFF PASS
  bpu: 30 passed; not applicable: frozen, antenna, levels, faults``. The release bars
  held: ``record`` passed all 21 items against the renewed ``runs/signoff.csv``.

Figures of the record run:

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off
   * - setup, func and mbist
     - +7.5 ps at SS (``be_redir_target[24]`` into ``u_history/redirect_target[24]``),
       +182.3 ps at TT, +278.8 ps at FF
   * - hold, every mode
     - +1.8 ps at FF (``u_ftq1/entry_pc[323]`` to ``u_ftq1/entry_block[414]/SI``), +12.8 ps
       at TT, +22.4 ps at SS; the shift mode's worst is the same scan hop
   * - ``clk`` port window
     - 31.6 ps at SS, 25.1 at TT, 23.9 at FF, of 53.3 ps, 0 of 262 registers over;
       ``cfg_clk`` 8.4 of 106.7 ps
   * - clock slew
     - 54.2 ps at TT (``u_ftq0/entry_history[48]``), 0 of 11,874 pins over 60 ps
   * - data slew, capacitance
     - 301.0 ps at FF (``u_ftq0/_21684_/A1``), 18.0 fF, no pin over
   * - routing, DRC, LVS
     - 0 violations, 0 opens of 63,464 signal nets, 531,214 um of wire; the deck's 258
       rules pass; LVS passes
   * - power, IR
     - 36.3 mW on the MBIST workload at TT (24.8 mW of macros); drop 1.14% (7.96 mV) on
       VDD and 1.20% on VSS, of 2.4%
   * - equivalence, gate-level bench, crossings
     - all registers, outputs and macro inputs proved equal; 24 of 24 runs pass on both
       netlists; 37 crossings listed and passed
   * - bench, coverage, mutants
     - 17 of 17; 98.5% of lines and 97.2% of branches; 93.3% of all and 80.0% of control
       mutants

Own checks on the same database (``make own-checks`` from commit 31f395c, all passed):
bump feed points, the floorplan and scan check (19 items), cell mix (above), the spare
cells (32 clusters, 0.554% of cell area), the reset X check (11 outputs known in all 301
samples), the chain trace and the scan shift simulation in Verilator and four-state
Icarus with its bad cases (``scan_final.rst``). ``make mbist-gate`` passed on the same
netlist (``mbist_final.rst``).

What is left
------------

* Sign-off reads input paths up to 8 ps worse than the ECO's own timing, whose session
  with two corners picks another reference register for the port budgets; the setup
  margin of 15 ps covers it here, but the two are not made to agree.
* Whether the routed database before the ECO already missed the shift-mode hold, and
  why the detailed route took 2 h 30 min against release 1.1's 4 h 14 min, were not
  traced.

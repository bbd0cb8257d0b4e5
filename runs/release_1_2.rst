Release 1.2
===========

Release 1.2 is to mend two faults of release 1.1 at clock and reset boundaries and lay
the block out again from synthesis. Its RTL is that of commit a308095. The first layout
of it is not closed (`What is left`_), no sign-off run has read it, and release 1.2 has
not been made. Every figure below names the run that gave it.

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

The ECO's threshold-voltage step swapped three clock buffers to SLVT for the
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
394.9 ps. The step's estimate of the mean differs from sign-off's by 40 ps, which was not
traced. The ``cfg_clk`` window (8.4 ps of 106.7) and the balance of ``cfg_clk`` to ``clk``
(417.3 against 394.9 ps mean at the slow corner) pass.

Sign-off of the whole database was not run: its layout has no accepted ECO result.
Before it, ``signoff run --only structure,crossings`` and ``--only equiv,rtl`` on the
global-route database passed (``crossings`` 13 of 13 items, 37 crossings, after the
``scan_out`` entry of c319534), as did ``--early`` on the placed database with the
constraints of 6c095dc.

What is left
------------

* The clock tree of this layout hangs single clock gates of ``u_ftq0`` and ``u_ftq1`` on
  leaves whose buffer stands beside a balance buffer 90 to 170 um away. Routing them
  higher is not enough. Either the tree must not build such leaves (the clustering or
  balance settings of the tree step), or a buffer beside each far clock gate must be
  added by a placement ECO, which moves that gate's registers by about one buffer delay
  and needs the hold margin of their paths read first.
* The ``clk`` port-register window misses by 1.2 to 5.8 ps on 30 of 262 registers, and
  the ECO's own estimate of that window does not agree with sign-off's.
* With both closed, the ECO, views, ``signoff run --record``, the release run, the
  gate-level MBIST and scan simulations of the new netlist, and a clean rebuild from
  the release commit are still to be run. The present build's stages before the ECO ran
  with the constraints of 9f82c5c (above).

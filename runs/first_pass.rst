First full pass
===============

The first pass took ``bpu`` from the RTL of commit dafc9b4 through the whole flow to GDS
with the scripts of commit d7ce110 (``make cts route finish``, 8 threads).
``signoff run signoff/bpu.toml`` ran in full on the routed database twice: first with the
kit's macro Liberty, then with the macro views that the flow uses. A timing ECO on the
routed database (``make eco``, commit d9bea2d and later) was tried three times and did
not finish.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement (scan swap, stitch, global and detailed placement)
     - 13 min
     - 12 chains of 982 to 984 flops, 66 lockup latches, longest hop 26.4 um
   * - clock tree, func repair (``4_1_cts``)
     - 6.8 min
     - 17 balance buffers after the ``cfg_clk`` mux, 7,532 hold cells
   * - shift hold pass (``4_2_shift_hold``)
     - 0.7 min
     - shift hold from -153.5 ps to met, 525 hold cells
   * - func setup pass (``4_3_func_setup``)
     - 1 min
     - func setup from -108.5 ps to met, func hold -15.0 ps (M5 clock wires)
   * - global route with repair
     - 13.2 min
     - no overflow, 1,026 more hold cells, setup and hold met on the router's estimate
   * - detailed route
     - 74 min
     - 23,647 violations after the first pass, 0 after the sixth, no antenna violation
   * - final report and GDS
     - 4 min
     - 71,386 cells, 499,699 um of wire, 720,742 vias

The tree builder's mean ``clk`` arrival at the slow corner was 508.1 ps and the ``cfg_clk``
tree's 113.4 ps. The chain of 17 ``BUFx12`` cells brought ``cfg_clk`` to 511.9 ps, so the
scan hops from ``cfg_clk`` lockup latches into ``clk`` registers, which missed hold by
233 ps in the earlier tree (``cts_balance.rst``), no longer need repair. Sign-off read the
routed tree at 455.9 ps for ``clk`` and 490.6 ps for ``cfg_clk`` (slow corner, mean over
the registers).

Global routing used 23.6% of the routing resources (usage of M2 41%, M3 30%, M4 30%,
M5 8%, M6 28%, M7 1%), with no overflow on any layer.

Sign-off of the routed database
-------------------------------

The first full run, with the kit's macro Liberty. All checks ran. Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, drc, lvs, corners,
parasitics, sdc, constrained, exceptions. Not applicable: frozen, antenna (no rules in
the kit), rebuilt, levels, faults, record (written by this run). Failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Worst point
   * - setup, func and mbist, SS
     - -24.4 ps, 48 endpoints, TNS -650 ps
     - ``u_lookup1/l2_meta[5]`` to ``u_history/segment_tag_fold[3]``
   * - hold, func and mbist, TT and FF
     - -4.4 ps (TT), -12.9 ps (FF), 47 endpoints
     - ``be_upd_target[3]`` to ``u_update/arrived_request[150]``
   * - hold, shift, TT and FF
     - -4.9 ps (TT), -13.2 ps (FF), 49 endpoints
     - the same input path
   * - clock slew, TT, every mode
     - 76.9 ps against 60, 27 pins
     - registers on the leaves that carry SRAM clock pins (``u_tables/u_base1/raddr_q[5]``)
   * - data slew, every mode and corner
     - 364.8 ps against 320 (SS), 15 pins
     - SRAM address registers (``u_tables/u_base1/raddr_q[0]``)
   * - port buffers
     - 2 ports
     - ``scan_en`` and ``scan_in[0]`` drive logic directly
   * - static drop
     - 2.99% against 2.4% (20.9 mV of 0.7 V)
     - SRAM ``u_tables/u_t4_bank0`` on VDD, ``u_t1_bank1`` on VSS

Setup and hold at the other corners passed in every mode. Port skew passed (31 ps of a
53 ps window on ``clk``, 13 of 107 ps on ``cfg_clk``), as did every check of the clock
tree but the slew.

Cause
-----

The setup paths and the hold paths are short of margin rather than of structure: the
flow repaired them on the global router's wire estimate, which read the setup path as
met. The ECO's own extraction reads the same -24.4 ps and TNS -649.9 ps as sign-off's
slow corner, and -11.4 ps of hold against sign-off's -12.9 ps at FF, so it can close them
on the routed wires.

Each SRAM clock pin hangs on the nearest register leaf after the tree is built
(``flow/cts_repair.tcl``). The SRAM's pin load slows that leaf's edge, which the tree
builder never saw. The slow data edges are SRAM address registers at the end of long
nets from the arbiter, and the two port buffers are missing because the flow buffers
ports before scan is stitched, when ``scan_en`` and ``scan_in[0]`` still drove
tie-offs.

The static drop was read with the kit's SRAM Liberty, whose generated internal power of
1.345 pJ for every clock edge gives the 14 macros 62 mW. The sign-off configuration
also adds the specification's 2.0 and 1.5 mW a macro, so the SRAMs counted twice: 85.4
of the run's 96.1 mW. The map below (``scripts/ir_map.py`` on ``ir/VDD.voltage.csv``)
shows the drop gathering over the SRAM row, between bumps::

    worst drop in mV per 10 um bin, 176709 pins, north at the top
       80   5  5  5  5  5  6  7  7  8  8  8  7  7  6  6  6  7  7  7  7  7  7  7  7  6  7  8  9 10 10 11 11 11 11 11
       70   6  5  5  5  5  6  7  8  8  8  8  8  7  7  6  6  7  7  8  8  8  8  8  7  7  7  8  9 10 11 11 11 11 11 11
       60   6  5  5  5  5  6  7  8  9  9  9  8  8  7  6  6  7  8  8  9  9  8  8  7  7  7  8  9 10 11 11 11 11 11 11
       50   6  6  6  5  4  5  8  9 10 10 10  9  9  7  5  6  7  8  9  9 10  9  9  8  6  6  9 11 12 12 12 12 11 11 11
       40   6  6  7  7  7  9 11 12 13 12 12 12 10  8  6  7  8  9  9 10 11 11 11 10  9 10 12 13 13 13 13 12 12 12 11
       30   6  7  8 10 12 13 16 15 15 14 14 13  . 10  .  8  8  9  9  . 11 11  . 15 14 14 15 17 16 16 14 13 12 12 11
       20   6  7 10 11 15 15 16 16  . 15 14  . 13 13 10  9  9  9  9 10 11 12 14  . 18 17  . 18 16 16 13 13 12 12 11
       10   6  8 10 12 17 18 16 19 18 14 16  .  . 11  .  9  9  9  9  . 11 11  . 20 18 21 21 18 19 16 17 12 12 11 11
        0   4  7 10 12 16 16 16 16  . 10  9  .  . 11  . 10 10  9  9  .  9  9  .  . 18 18  . 18 13 13 11 11 11 11 11

Fix
---

* ``flow/eco.tcl`` runs on the routed database with the final report's extraction:
  port buffers on ``scan_en`` and ``scan_in[0]``, ``BUFx24`` on the 14 leaves that carry
  SRAM clock pins, slew repair with a 20 ps margin, setup repair with a 30 ps margin and
  hold repair with a 5 ps margin. Cells that the repair did not touch are locked while
  the new and resized cells are legalized, and only the nets on those cells and their
  neighbours are routed again. Its timing before repair equals sign-off's slow corner
  (-24.4 ps, TNS -649.9 ps) and comes within 1.5 ps of its fast corner's hold (-11.4 ps).
* The sign-off configuration names the macro views without the generated internal power
  (``scripts/strip_macro_power.py``) for every corner, as the flow already did, so that
  each SRAM draws the specification's power once. With that view the routed database
  reads 35.5 mW and 1.18% of drop (``signoff run --only macros,power,ir -D
  variant=base``), and the full run below repeats it.

Second sign-off run
-------------------

The second full run, on the same database with the flow's macro views, passed the IR
check (1.18%, 8.2 mV; 35.5 mW of which 24.8 mW in the macros) and every check that the
first passed. It still fails setup, hold, clock slew, data slew and the two port buffers
with the figures of the first run, which stand in ``signoff/pending``. It wrote
``runs/signoff.csv``. The own checks (``make own-checks``) passed but for utilization:
bump feed points equal to the generator's, floorplan and chains (longest hop 26.4 um),
SLVT share 9.71%, hold cells 9.95% of the cell area (10,299 cells, 1,021 um2), the reset
X check, and the scan shift simulation of ``6_final.v`` in Verilator (5 s after an 11 s
compile) and in four-state Icarus (804 s), 12 of 12 chains each, failing on both broken
netlists. ``make views`` wrote every hand-off view in 5 minutes.

A third full run, with ``signoff/pending`` in place and without ``--record``, ended::

    SIGNOFF OPEN bpu (not signed off): 26 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

Its figures matched ``runs/signoff.csv`` (record: 21 of 21 items).

ECO result
----------

The ECO did not finish, so the figures of this pass are those of the routed database.
Three tries were made:

.. list-table::
   :header-rows: 1

   * - Try
     - Repair
     - Routing
   * - hold margin 20 ps
     - 3,821 hold endpoints, 3,585 delay cells
     - stopped before routing, since the cells would have taken the hold cells past 10%
       of the cell area
   * - hold margin 5 ps, nets of changed cells rerouted
     - 206 setup endpoints repaired, 125 hold endpoints with 119 delay cells, 33 slew
       buffers
     - 565 nets; the router stopped 10 minutes in with ``DRT-1231`` (no access point on
       ``u_lookup0/l2_offset[33]/SE``, a pin that the ECO did not touch)
   * - the same, with the nets of every cell within 1.08 um of a changed one
     - as above, 258 cells changed and 6,891 beside them
     - 10,560 nets; 19,162 violations after the first iteration and 1,207 after the
       second, then ``DRT-1231`` on ``u_ftq1/entry_meta[824]/D`` in the third (55 min)

Open and next
-------------

* Utilization of cells, taps and macros over the core is 55.0% on the routed database,
  against 53%. At this cell area (10,267 um2 of cells, 141 of taps, 5,618 of macros) a
  core of 347.814 x 86.94 um (322 rows) gives 53.0%, so the die would be 349.974 x 89.10
  um (31,183 um2). The floorplan is not changed in this pass.
* Hold cells are 9.95% of the cell area before the ECO, just under the 10% bound. Most
  sit on scan hops, where a ``QN`` feeds the next ``SI`` with no logic between.
* The SRAM clock pins should join the tree builder's sinks on the register tree instead
  of being hung on a leaf afterwards, so that no ECO has to upsize those leaves.
* Port buffers for the scan ports belong in the stitch step, not in the ECO.
* The scan chain file keeps the coordinates of global placement.
* Fill is filler and decap cells only. The platform has no metal density fill rules, so
  no metal fill was drawn; sign-off's DRC passes without it.
* The ECO's routing needs a way past ``DRT-1231``: pin access computed again for every
  cell near a change before the router starts, or all signal wires destroyed and routed
  again on the kept guides. Better still, the fixes belong in the flow itself: port
  buffers at the stitch, the SRAM clock pins among the tree builder's sinks, and setup
  and hold margins at global routing that cover the 24 ps by which the router's estimate
  read the setup paths as met.

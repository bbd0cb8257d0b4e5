Release 1.1
===========

Release 1.1 is the RTL of commit dafc9b4, unchanged since release 1.0, laid out again at
the outline that the locked die limit gives, with 32 clusters of spare cells for a later
metal-only fix. Every figure below names the run that gave it.

Outline and trial
-----------------

The locked limits hold the die to 30,050 um2. The core is 344.52 x 84.51 um (313 rows
of 0.27 um, 6,380 sites), 4.08:1, and the die 346.68 x 86.67 um (30,046.8 um2) with the
1.08 um margin. The macro row is 265.8 um long with the channels of release 1.0, so it
fits the narrower core unchanged, and the bump feed points are the same at both outlines
(``make bumps`` wrote a ``signoff/bpu_bumps.toml`` equal to the committed one).

The core was sized from a trial of the 1.1 netlist through global route, in the working
tree before commit 08679f9, at 8 threads (12 for global route). Its spare plan differed
from the committed one only in the clusters of the TAP and the CSR block (two each, with
their flops on ``clk``); the committed plan gives them one each on their own clocks and
one more to each queue.

.. list-table::
   :header-rows: 1

   * - Stage of the trial
     - Utilization (cells, taps, macros)
     - Hold cells
     - Notes
   * - placement (``3_place``)
     - 50.00%
     - none
     - 58,469 cells, 512 of them spares
   * - tree (``4_cts``)
     - 52.58%
     - 2,686
     - 13 balance buffers on ``cfg_clk``, 39 lockup latches after the restitch
   * - global route (``5_1_grt``)
     - 52.67%
     - 2,898
     - no overflow, M2 at 42.99% and 25.92% of all tracks, 658,950 um of routes

After the global route's repair, setup was met at the flow's 30 ps margin everywhere
but at a lockup latch that borrows (``scan_lockup_4_1``), and hold at its 10 ps margin.
Release 1.0 had 50.5% at a core 3.6% larger. The release 1.0 build's global route had
25.16% of all tracks in use and M2 at 41.94%.

On the trial's placed database, ``signoff run --only structure,crossings,equiv,rtl -D
variant=base -D stage=3_place`` passed all four checks. The spares raised nothing in
``structure`` or ``crossings``: their outputs have no net and their inputs are tied, so
no entry under ``[[allow]]`` names them.

Spare cells
-----------

``make check-spares`` on the clean build's global-route database (``5_1_grt.odb``, below)
passed all six items: 32 clusters of 16 cells as the plan gives them, all 512 fixed on
the row sites in their rows' orientation, 832 inputs on 128 tie cells of at most nine
loads each, 352 gate outputs with no load, 32 spare flops on a clock buffer of their
unit's tree with ``scan_en`` on SE and SI and QN on a chain, and 52.72 um2 of spares,
0.552% of the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1`` (``_L``)
     - 64 each
   * - ``BUFx2``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x1``, ``SDFHx1``
     - 32 each
   * - ``TIELOx1``
     - 128

On the trial's tree database the TAP's spare flop hung on a ``tck`` leaf
(``clknet_3_7__leaf_tck_root``), the CSR block's on a ``cfg_clk`` one
(``clknet_3_3_0_cfg_clk_root``) and the others on ``clk`` leaves. The check's cases
(``make check-spares-cases``) keep the TAP, CSR and table clusters of a real extract,
one on each clock, and fail as they should on a missing cell, a cell off the site grid, a
gate input on a signal net, a driven output, an open scan input, an open clock and a
flop on another unit's clock, and stop as unable to run on a truncated file and an
unparsed plan line.

The clusters stand within 5 um of their targets (the medians of their unit's cells),
except where a cluster of the CSR block met the core's west edge. Distances from a
cell to its nearest cluster were not re-measured for the committed plan. Each scan_en
load sits behind a tree of ``BUFx16f`` buffers that the scan stitch's repair builds,
up to 54 deep on the path to one spare flop. This comes from the scan stitch, as in
release 1.0, and was not changed.

The clean build
---------------

A fresh ``git clone`` of commit 08679f9 into an empty folder, then ``make signoff`` in
the background. It ran in two parts: every run on the host was stopped at 14:55 UTC
during the detailed route, and ``make signoff`` was started again in the same folder at
15:18:01 UTC. Each stage is redone only when the content of its inputs changes or its
result is missing, so the second part kept the first part's databases up to global
route and ran the detailed route again from ``5_1_grt.odb``. The release database is
therefore not the product of one uninterrupted ``make signoff``: stages 1 to 5_1 come
from the first part and everything from the detailed route on from the second, all
from the committed files of 08679f9, with nothing changed in the folder between the
two parts. It started at 2026-12-21 10:26:36 UTC. Beside it ran a
tree-step trial in another folder (four threads, 10:26 to 10:52) and, from 12:50, the
reading of its databases (``check_cells.py``, ``spares.py``, ``make layout-png``).

.. list-table::
   :header-rows: 1

   * - Stage (``make`` target, ORFS step)
     - Wall time
     - What it did
   * - synthesis (``1_*``)
     - 3 min 40 s
     - 60,843 cells
   * - floorplan, pins, taps, grid (``2_*``)
     - 2 min 31 s
     - core 344.52 x 84.51 um, 313 rows
   * - global placement, spare cells, scan stitch, repair, detailed placement (``3_*``)
     - 14 min 2 s
     - 32 spare clusters; 12 chains of 984 to 986 flops
   * - clock tree and its repairs (``4_1`` to ``4_3``)
     - 13 min 14 s
     -
   * - global route and repair (``5_1``)
     - 12 min 48 s
     - no overflow; 152 hold cells; 52.59% utilization, 2,766 hold cells in all
   * - detailed route (``5_2``, 12 threads), first part, from 11:13
     - 3 h 41 min, cut off
     - 25,731 violations after iteration 0 (54 min 38 s), 3,611 after iteration 1
       (about 80 min), 2,511 after iteration 2 (about 62 min); iteration 3 at 30% with
       1,742 at 14:54 UTC, when every run on the host was stopped
   * - detailed route (``5_2``, 12 threads), second part, from 15:19 (below)
     - 4 h 14 min 31 s
     - again from ``5_1_grt.odb``: 25,731, 3,611, 2,511, 62, 5, 5 and 0 violations
       (iterations of 50 min 12 s, 1 h 19 min 34 s, 1 h 5 min 32 s, 37 min 54 s, then
       about 15 min each); peak 29.0 GB. Release 1.0's build had 25,011, 3,411, 2,325,
       75, 5, 5 and 0 in 1 h 56 min.
   * - fill, final report, GDS (``5_3`` to ``6_*``), from 19:39
     - about 9 min
     - base variant, 0.87% static drop in the flow's own report
   * - timing ECO (``5_3_eco_vt``, then the eco variant's report and GDS), from 19:48
     - about 10 min
     - 11 threshold-voltage swaps (below); the 33 nets on the swapped cells lost their
       wires
   * - hand-off views (``make views``), from 19:57
     - about 7 min
     -
   * - ``signoff run signoff/bpu.toml -j 6``, from 20:04:41
     - stopped at about 20:17
     - ``lvs`` failed on 33 open nets (below); the run and the own checks after it
       were stopped

The global route's congestion, after its extra iterations:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.1 build
     - Release 1.0 build (``release.rst``)
   * - M2
     - 42.45%
     - 41.94%
   * - M3
     - 36.46%
     - 36.70%
   * - M4
     - 29.15%
     - 29.20%
   * - M5
     - 9.12%
     - 9.46%
   * - M6
     - 29.23%
     - 25.04%
   * - M7
     - 0.70%
     - 0.53%
   * - total
     - 25.64%
     - 25.16%

Detailed route, iteration 0
---------------------------

Of the 25,731 violations that iteration 0 left (release 1.0's build: 25,011), 14,807
are on M2, 6,553 on M3 and 2,746 on M4, by the router's own table:

.. list-table::
   :header-rows: 1

   * - Kind
     - M2
     - M3
     - M4
     - Others
   * - end-of-line keep-out
     - 6,864
     - 912
     - 838
     - 135
   * - recheck
     - 3,699
     - 2,251
     - 586
     - 131
   * - short
     - 2,426
     - 783
     - 500
     - 368
   * - end-of-line
     - 1,255
     - 257
     - 154
     - 27
   * - metal spacing
     - 563
     - 2,350
     - 668
     - 273
   * - cut spacing
     -
     -
     -
     - 691 (V3 to V6)

So the first iteration's misses sit mostly where the cells' pins are reached: M2 end-of-line
keep-outs and shorts at 42% M2 use, and M3 spacing above them. Repairing them is the
rest of the route: iteration 1 had reached 40% after 29 min 34 s, where iteration 0
had taken 12 min 27 s.
The global route takes M2 at its full capacity (no layer adjustment), so a lower M2
adjustment is the first thing to try for a faster route, judged at global route and
in the first iteration. It was not tried here, since it would change the release
candidate.

The first ECO and its open nets
-------------------------------

Before the ECO, the flow's own timing of the routed database (``5_3_eco_vt.log``, func
mode, its own extraction, slow and fast corners loaded together) read setup -9.53 ps on
six endpoints (TNS -25.2 ps, the worst ``u_update/read_stage[118]``) and hold +1.36 ps.
``repair_timing`` with threshold-voltage swaps only cleared setup with 11 swaps: nine
``u_update`` cells (four ``BUFx3``, ``BUFx2`` and ``BUFx6f`` repair buffers from L, three
gates from R and two ``SDFHx1`` from L, all to SL) and ``u_tap/tdo`` (``SDFLx1``, L to
SL), whose path into ``scan_lockup_4_1`` read 0.00 ps after it, as a latch that borrows.
The ``clk`` port registers' worst arrival read 22.5 ps from their mean of 408.0 ps
(15 ps inside the 53.3 ps window is the script's target), so no clock buffer was swapped.

On that database sign-off's ``lvs`` failed: 33 of 63,771 nets open in the GDS, among them
``clknet_leaf_247_clk_regs``, ``clknet_leaf_243_clk_regs``,
``clknet_3_0__leaf_tck_root``, ``u_tap/_071_`` and ``u_update/_01112_``; the other
checks that had ended (placement, size, structure, grid, design, crossings, equiv)
passed. ``signoff run --only lvs -D variant=base`` on the routed database before the ECO
passed with 0 of 63,771 nets open. Reading both databases showed the cause: in the ECO's
database exactly those 33 nets, the nets of the 11 swapped cells, had no wire at all.
The ECO session starts the incremental global router before the swaps (without it the
swap stops the session in the router's callback), and that router dropped the detailed
wires of every net on a changed cell. Release 1.0's ECO made one swap, with
``replace_cell`` on a clock buffer, and its ``lvs`` passed; what differs between the two
ways of swapping inside the router was not traced.

The fix, commit 0058ac4: ``flow/eco_vt.tcl`` still lets ``repair_timing`` choose the
swaps, then lists them by instance, reads the routed database again from disk into a
second database, applies each swap there with ``swapMaster`` (which moves no wire), and
writes that. It stops if a swap is not between flavours of one cell, or if the count of
signal nets of two or more pins with no wire differs from the routed database's. That
count reads 33 on the faulty ECO database and 0 on the routed one.

**Second ECO run, same folder.** ``git pull`` of 0058ac4 into the build's clone (it also
brought the views of the first ECO and the spare listing's reach table, neither of
which the flow reads), then ``make signoff`` again at 20:18:27 UTC. Every stage up to the
routed database stood (the base GDS was merged again from the same DEF), and only the
ECO, its report and GDS, the views, the sign-off run and the own checks ran again.

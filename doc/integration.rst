Spoonsful-BPU integration notes
===============================

``bpu`` is a flat hard block in ASAP7, built for 937.5 MHz at the slow corner (SS,
0.63 V, 100 C). One copy goes in each core, between the fetch unit on its north edge and
the branch resolution cluster on its south edge, with control, TAP and scan on its west
edge. It holds 14 SRAM macros in one row along the south edge. The ports and their
behaviour are specified in the interface document (``doc/interface.rst``), the structure
in the plan (``doc/plan.rst``), and the TAP and memory BIST in ``doc/tap.rst``.

Its layout figures below come from release 1.1 (``runs/release_1_1.rst``), with release
1.0's (``runs/release.rst``) beside them where they differ, and its limits are listed
under `Known limits`_.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - What you must deliver
   * - ``clk``
     - 1.0667 ns (937.5 MHz)
     - the core clock
   * - ``cfg_clk``
     - 2.1334 ns, exactly twice ``clk``
     - ``clk`` divided by two outside the block, with its rising edges on every other
       rising edge of ``clk`` at the ports
   * - ``tck``
     - 20 ns or longer (50 MHz at most)
     - asynchronous to both

``clk`` and ``cfg_clk`` are timed as one related pair, and a path between them gets one
``clk`` period. The block does not divide or align ``cfg_clk`` itself, so the two must
arrive edge-aligned at the ports. Inside, the flow delays the ``cfg_clk`` tree to match
the ``clk`` tree. In release 1.1 sign-off's mean arrival at the port registers is
369.5 ps for ``clk`` and 397.9 ps for ``cfg_clk`` at the slow corner (release 1.0, with a
chain of 14 ``BUFx12`` cells: 382.5 and 420.0 ps). These insertion delays are estimates,
because the SRAM clock pin loads come from the typical-only macro view. Every signal
between ``tck`` and ``clk`` crosses through a two-flop synchronizer, or is held stable
and qualified by one, so ``tck`` needs no relation to the other two.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Kind
     - Resets
     - Minimum low time
   * - ``rst_n``
     - low, asynchronous at the port, released through two flops on ``clk``
     - the core, queues, histories, update unit and BIST controller
     - 4 ``clk`` cycles
   * - ``axi_aresetn``
     - low, synchronous to ``cfg_clk``, acting at the first edge that samples it low and
       released through one flop
     - the AXI4-Lite slave and the control registers
     - 1 ``cfg_clk`` cycle
   * - ``trst_n``
     - low, asynchronous at the port, released through two flops on ``tck``
     - the TAP controller and its registers
     - 3 ``tck`` cycles, with ``tck`` running

Every flop has a synchronous reset or none, so each clock must run while its reset is
low. Each reset acts alone, and no order between them is needed for prediction or for
the AXI4-Lite port. The one order that matters is for the memory BIST, which can only be
started after the TAP has left Test-Logic-Reset following the end of the last core
reset. Release the resets in this order:

#. With all three clocks running, release ``axi_aresetn`` and ``rst_n``, in either
   order.
#. The block runs a 256-cycle table walk. ``be_upd_ready`` rises when the walk ends,
   about 260 ``clk`` cycles after ``rst_n`` rises.
#. Release ``trst_n``, or if it was released earlier, apply five ``tck`` cycles with
   ``tms`` high. Then let the TAP leave Test-Logic-Reset.

Start and retirement
--------------------

After a core reset or a flush nothing is predicted until a start redirect gives the
first address. Every redirect in that state is a start redirect, and only
``be_redir_stream`` and ``be_redir_target`` are used. Because the back end and the block
synchronize ``rst_n`` separately and can leave reset a cycle apart, the back end must
present its start redirect in every cycle until it sees ``be_upd_ready`` high.
Prediction starts in the first cycle after the walk, and after any MBIST run, in which
no redirect is presented. The first block appears 8 cycles after the last cycle of the
start redirect.

A flush drops any start redirect that the block holds, and a flush written near the end
of a walk can act after ``be_upd_ready`` has risen. After a flush the back end must
therefore present its start redirect again, from the write response on, in every cycle
until it sees ``be_upd_ready`` high. The flush has acted by the first ``cfg_clk`` edge
at which that response can be taken, so the chip must tell the back end when the
response has been taken.

Queue entries are freed only by an update with ``be_upd_last`` high. A run of blocks
with no branch gets no training update, so the back end must send a retire-only update
(``be_upd_branch`` low, ``be_upd_last`` high) at least once for every eight blocks
committed in a stream without another update that has ``be_upd_last`` high. Otherwise
the queue fills and both streams stop.

Port timing
-----------

The budgets below are the share of each clock period that logic outside the block may
use. They are counted from the mean arrival of the port's clock at the block's
registers, and they are the same in the constraints (``flow/sdc/interfaces.sdc``) and in
the locked limits (``signoff/bpu.limits.toml``). The minimum external delay is zero on
every port, so the block closes hold with an input that changes right at the clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, input and output
   * - ``fe_s0_*``, ``fe_s1_*``
     - ``clk``
     - 430 ps
   * - ``be_redir_*``, ``be_upd_*``
     - ``clk``
     - 530 ps
   * - ``axi_*``, ``axi_aresetn`` included
     - ``cfg_clk``
     - 960 ps
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 8 ns
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - ``clk``
     - 426.7 ps (40% of the period) in the functional and BIST modes
   * - every port in scan shift
     - ``clk`` at 10 ns
     - 4 ns (40% of the period)
   * - ``rst_n``, ``trst_n``
     - none
     - up to one ``clk`` period of wire to the synchronizer, no hold check

Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF. Clock uncertainty
is 32 ps for setup and 8 ps for hold, and the derates are 5% on cells and wires and 10%
on the macros. Every output leaves a flop, and every input enters a flop with no logic
ahead of it, except ``fe_s0_ready`` and ``fe_s1_ready`` (which drive their stream's
output register enable and queue read pointer in the same cycle), ``axi_bready`` and
``axi_rready`` (which clear their response's valid register), and ``axi_aresetn``
(which resets the AXI4-Lite slave from the first edge that samples it low).

Because the budgets count from the mean arrival, sign-off also holds every register on a
port path within 5% of the clock period of that mean, which is 53 ps for ``clk`` and 107
ps for ``cfg_clk``. Release 1.1 (``runs/release_1_1.rst``) uses 32.0 ps of the ``clk``
window (at the slow corner; 24.3 ps at the fast one) and 11.7 ps of the ``cfg_clk``
window; release 1.0 used 49.0 ps of the ``clk`` window at the fast corner and 12.0 ps of
the ``cfg_clk`` window. For the chip's own timing, use the
block's Liberty models rather than the budgets.

Pins
----

Pins are placed by ``flow/pins.tcl`` from the core outline, so their positions move with
it. The LEF view gives them exactly.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Placement
   * - north
     - M5
     - ``fe_s0_*`` (64 pins)
     - evenly over 90 um centred at a quarter of the core width
   * - north
     - M5
     - ``fe_s1_*`` (64 pins)
     - evenly over 90 um centred at three quarters of the core width
   * - north
     - M5
     - ``clk``
     - at mid-length
   * - south
     - M5
     - ``be_redir_*`` and ``be_upd_*`` (120 pins)
     - evenly over the 30 um centre gap of the macro row, 2 um in from each side
   * - west
     - M4
     - ``scan_in[k]`` and ``scan_out[k]``
     - side by side at the height of chain ``k``
   * - west
     - M4
     - ``cfg_clk``, ``axi_*`` (107 pins), ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
       ``rst_n``, ``test_mode``, ``scan_en``
     - in the free slots of a 0.48 um pitch, from the north end down
   * - east
     -
     - none
     -

The block has 389 signal pins. Its supply pins are the M9 straps described under
`Power grid`_.

Outline and macros
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``runs/release.rst``)
     - Release 1.1 (``runs/release_1_1.rst``)
   * - die
     - 349.974 x 89.10 um (31,183 um2)
     - 346.68 x 86.67 um (30,046.8 um2)
   * - core
     - 347.814 x 86.94 um, 322 rows
     - 344.52 x 84.51 um, 313 rows
   * - utilization of cells, taps and macros
     - 50.5% (9,523, 142 and 5,618 um2)
     - 52.59% (9,553, 140 and 5,618 um2)
   * - spare cells
     - none
     - 512 in 32 clusters (52.7 um2)

The core margin is 1.08 um on every side. The locked limits now hold the die area
(``die_area_um2``) to at most 30,050 um2 as a goal; release 1.0 met the 31,183 um2 of
its own limits; release 1.1 meets the present one. The views described below are
written by ``make views`` from the final database.

The 14 macros stand in one row flush with the south core edge, each with a 1 um halo and
placed by ``flow/macros.tcl``, unrotated or mirrored (R0 or MY) and never rotated. The
row is built outward from a 30 um gap at mid-length, where the back-end pins enter.
The two macros of a pair face each other across a 10.8 um pin channel, neighbouring
pairs stand 1.08 um apart, and the base copies at the ends each have their own 8.1 um
channel. The BIST number is the macro's bit in the MBIST mask and fail flags.

.. list-table::
   :header-rows: 1

   * - Position, west to east
     - Macro
     - BIST number
     - Orientation
   * - 1
     - base copy 0
     - 4
     - MY
   * - 2, 3
     - T1 bank 0, T1 bank 1
     - 6, 7
     - MY, R0
   * - 4, 5
     - T2 bank 0, T2 bank 1
     - 8, 9
     - MY, R0
   * - 6, 7
     - BTB 0, BTB 1
     - 0, 1
     - MY, R0
   * -
     - centre gap, 30 um
     -
     -
   * - 8, 9
     - BTB 2, BTB 3
     - 2, 3
     - MY, R0
   * - 10, 11
     - T3 bank 0, T3 bank 1
     - 10, 11
     - MY, R0
   * - 12, 13
     - T4 bank 0, T4 bank 1
     - 12, 13
     - MY, R0
   * - 14
     - base copy 1
     - 5
     - R0

The BTB banks are ``fakeram_256x64`` (single port, 16.72 x 42.0 um) and the other ten
are ``fakeregfile_128x64`` (one read and one write port, 8.36 x 33.6 um), 5,618 um2 in
all. The kit's SRAM models have no layout, so their cells are empty in the GDS.

Power grid
----------

Signals route on M1 to M7. The grid is written in ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width, pitch for each net
   * - M1, M2
     - rails along the rows
     - 0.018 um, 0.54 um
   * - M5
     - straps over cells and macros, joined to the macros' M4 supply stripes
     - 0.12 um, 2.7 um
   * - M6
     - straps
     - 0.288 um, 5.4 um
   * - M7
     - straps that only join M6 to M8
     - 0.544 um, 10.8 um
   * - M8, M9
     - mesh, VDD and VSS 4 um apart
     - 1.6 um, 8 um

The block's supply pins are its M9 straps (43 for VDD and 44 for VSS). The mesh
is meant to be fed from bumps on a 50 um pitch on the chip's grid, counted from the
block's die origin, with 16 um pads and VDD and VSS alternating in a checkerboard (VDD
where the column and row numbers add up to an even number, so VDD at the origin). Place
the block so that its origin falls on a VDD bump position of the chip's grid. Sign-off
feeds each net at every point where its own M9 strap crosses its own M8 strap under one
of its pads. ``scripts/bump_sources.py`` finds those points on the floorplan and writes
``signoff/bpu_bumps.toml`` (19 VDD and 20 VSS points, the same at both outlines).
``make bumps-check`` compares the file with the floorplan.

The heaviest load is the memory BIST, with all 14 macros under March C- at the core
clock. In release 1.1 (``runs/release_1_1.rst``) the block draws 36.1 mW over the BIST
window of the testbench's ``mbist`` run, 24.8 mW of it in the macros, and the static drop
at that power is 1.21% (8.5 mV) on the worse rail (release 1.0: 36.2 mW, 1.10%). Both figures are
estimates, because the macros' power is the specification's 2.0 mW for each
``fakeram_256x64`` and 1.5 mW for each ``fakeregfile_128x64`` added to their
typical-only view. The limit is 2.4% at the BIST power, which is the specification's 3%
at 1.25 times that power, since static drop is linear in the load. This drop is measured
from the feed points under the pads, so whatever the chip loses between its bumps and
those points adds to it, and the chip's drop budget has to be split between the two
levels.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``cfg_clk``, ``tck``
   * - functional
     - 0
     - 0
     - 1.0667 ns
     - running
   * - scan shift
     - 1
     - 1
     - 10 ns (100 MHz)
     - held low
   * - scan capture
     - 1
     - 0
     - 10 ns
     - held low
   * - memory BIST
     - 0
     - 0
     - 1.0667 ns
     - running, the BIST is driven through the TAP

``test_mode`` is static. When it is high, a clock mux at the root of the ``cfg_clk`` and
``tck`` trees selects ``clk``, so all three trees carry the tester's clock and the
block works as in the functional mode at that clock. Hold ``cfg_clk`` and ``tck`` low
whenever ``test_mode`` is high. ``scan_en`` is the shift enable and also the test enable
of every clock gate. The shift mode is constrained with ``scan_en`` free, so capture is
timed at the 10 ns shift clock as well. Capture at the core clock is not timed.

There are 12 chains from ``scan_in[k]`` to ``scan_out[k]``, of 984 to 986 flops each
(the 32 spare flops among them), with 42 lockup latches where a chain passes between
the ``clk``, ``cfg_clk`` and ``tck`` trees (release 1.1 build, ``runs/scan_final.rst``;
release 1.0 had 982 to 983 flops and 34 latches). Every chain runs east in one lane and back west in the next, so both its ends sit
on the west edge. The scan flop (``SDFHx1``) has only an inverted output, so the data
inverts at every stage. The chain order file lists every element with its cell and
clock. The project's scan shift simulation (``make scan-sim``) passes all 12 chains of
the final netlist with ``test_mode`` and ``scan_en`` high and every other input low,
the resets included.

The memory BIST uses the functional clocking and is started and read through the TAP.
The exact ``tck`` sequence, the rule that the TAP must leave Test-Logic-Reset after
every core reset, and the 2,566-cycle run are given in ``doc/tap.rst``.

Spare cells
-----------

The block carries 32 clusters of spare cells for a later metal-only fix. Each cluster
is one strip of 16 cells in one row, 6.1 um long, and every spare is placed on the row's
sites and fixed before detailed placement, so no later step moves it. The clusters
stand among the cells of the units where a late logic fix is most likely. Their plan is
``flow/spares.plan``, and ``flow/spares.tcl`` places them after global placement at the
medians of equal shares of each unit's cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clusters
     - Spare flop clock
   * - lookup pipelines (``u_lookup0``, ``u_lookup1``)
     - 4 each
     - ``clk``
   * - history, update unit, both queues
     - 4 each
     - ``clk``
   * - arbiter
     - 3
     - ``clk``
   * - memory BIST
     - 2
     - ``clk``
   * - TAP
     - 1
     - ``tck``
   * - CSR block
     - 1
     - ``cfg_clk``
   * - tables
     - 1
     - ``clk``

.. list-table::
   :header-rows: 1

   * - Cell (each cluster)
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
     - any small function
   * - ``BUFx2``
     - 1
     - a buffer or a delay
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or and or-and terms
   * - ``AO22x1``
     - 1
     - with an ``INVx1`` on one select, a two-input multiplexer (the kit has none)
   * - ``XOR2x1``
     - 1
     - a compare or parity bit
   * - ``SDFHx1``
     - 1
     - a register stage
   * - ``TIELOx1``
     - 4
     - tie-offs, at most nine inputs each

All cells are of the ``_L`` flavour and the x1 drive (``BUFx2`` is the smallest buffer
the flow allows). Every gate input and each flop's D is tied low through the cluster's
tie cells, and gate outputs are left open, so a fix cuts a tie net and wires the cells it
needs in metal. The spare flops are scan flops on the chains, clocked by the tree
builder from a leaf of their unit's own clock, with scan enable on ``scan_en``, so a fix
that uses one needs no new clock wire. Taking a flop into a fix means rewiring its D
only. The chain order file names the spare flops with the others.

``make check-spares`` lists the spares of a database by type and cluster, with their
place and tie nets, and checks the cluster mix against the plan, the placement, the
ties, the open outputs and the flops' clock and scan wiring.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views/``, without
running the flow again (run ``make finish`` first).

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner or mode
   * - ``bpu.gds``
     - layout, with empty SRAM cells
     -
   * - ``bpu.lef``
     - abstract with pins, M9 supply straps and an obstruction on every layer up to M9
       over the whole block
     -
   * - ``bpu_slow.lib``
     - timing model of the functional mode
     - slow, SS, 0.63 V, 100 C
   * - ``bpu_fast.lib``
     - timing model of the functional mode
     - fast, FF, 0.77 V, 0 C
   * - ``bpu.v``
     - final netlist
     -
   * - ``bpu.spef``
     - parasitics of the final layout
     - one extraction serves both corners, since the kit has one set of rules
   * - ``bpu_func.sdc``, ``bpu_shift.sdc``, ``bpu_mbist.sdc``
     - constraints, with port delays resolved against the routed clock trees
     - functional, scan shift, memory BIST
   * - ``bpu_scan_chains.txt``
     - chain order: chain, position, instance, cell, clock and position in um
     -

The timing models carry no derate and no port drive or load, so apply your own. Every
path in them that passes through a macro rests on the macros' typical-only view, which
serves at every corner, so those arcs are estimates.

Known limits
------------

* Release 1.1 passes sign-off (``runs/release_1_1.rst``) with the margins it shows there:
  hold is +1.4 ps at the fast corner, on ``u_t3_bank0``'s write data into its macro,
  whose clock arrives 50.2 ps after that register's and whose hold time comes from a
  typical-only view; the ``clk`` port-register window is used to 32.0 of 53.3 ps at the
  slow corner; the clock slew reaches 52.3 of 60 ps at the typical corner. A chip-level
  flow that reads hold some picoseconds worse in flat timing than the block alone has
  little room on the first. Release 1.0 (``runs/release.rst``) had +4.3 ps, 49.0 ps of
  the window at the fast corner and 57.7 ps of clock slew.
* If ``rst_n`` is released while the TAP's flops are still unknown, before ``trst_n``
  has passed its synchronizer, a four-state simulation carries the unknown
  Test-Logic-Reset flag into the BIST controller. Apply ``trst_n`` with ``rst_n`` at
  power-up, as the reset order above does.
* All timing, the timing models, the macros' power and the IR drop rest on the kit's
  SRAM Liberty, which has one typical characterization used at every corner, so they are
  estimates.
* No metal fill is drawn.
* The TAP's IDCODE has a zero manufacturer field, ``tdo`` is driven low outside the
  shift states rather than left high impedance, and the TAP has no boundary-scan
  register (see ``doc/tap.rst``).
* ``trst_n`` reaches the TAP controller through a synchronizer, so the TAP still
  follows ``tms`` on the first two or three rising edges of ``tck`` after ``trst_n``
  falls, where IEEE 1149.1 resets it at once. Assert ``trst_n`` with the TAP in a state
  that ``tms`` holds, as Reset in ``doc/tap.rst`` describes.

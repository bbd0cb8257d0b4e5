Spoonsful-BPU plan
==================

Spoonsful-BPU is the dual-stream branch predictor of a wide CPU front end. One copy
sits in each core of a 48-core server processor. It is a single flat block, ``bpu``,
in ASAP7 at 937.5 MHz at the slow corner (SS, 0.63 V, 100 C), with 14 SRAM macros,
full scan, March C- memory BIST through an IEEE 1149.1 TAP, and an AXI4-Lite port for
control. This document is the specification of its structure, clocking and floorplan.
What is seen at the ports and registers is specified in the interface document
(``doc/interface.rst``), and the review of this plan is in ``doc/design_review.rst``.

Operation
---------

The two decode clusters take alternate code segments, split at predicted taken
branches, so the block runs two lookup pipelines that share the tables. Each pipeline
predicts one 32-byte fetch block per cycle. When a lookup finds a taken branch, the
other stream starts the next segment at its target while the first stream stops.
Each stream writes its blocks into its own fetch-target queue, and fetch takes them
from the two queues in parallel, so the block delivers up to two blocks per cycle.
The back end resolves branches, sends a redirect when a prediction was wrong, and
sends updates that train the tables and retire queue entries.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - lookup pipeline
     - ``u_lookup0``, ``u_lookup1``
     - index and tag hashing, BTB and direction compares, first-taken selection,
       early handoff
   * - bank arbiter and read crossbar
     - ``u_arbiter``
     - per-bank arbitration by age, routing of addresses and read data
   * - global history
     - ``u_history``
     - history register, folded histories, checkpoints and restore
   * - fetch-target queue
     - ``u_ftq0``, ``u_ftq1``
     - ``FTQ_DEPTH`` entries each, fetch port, retirement, redirect cut
   * - update unit
     - ``u_update``
     - direction writes through the write mask, BTB read-modify-write
   * - table wrappers
     - ``u_tables``
     - the 14 macros, BIST collars and comparators
   * - MBIST controller
     - ``u_mbist``
     - March C- on all macros, the zero walk after reset and flush
   * - AXI4-Lite slave
     - ``u_csr``
     - control and status registers on ``cfg_clk``
   * - TAP
     - ``u_tap``
     - IDCODE, BYPASS, MBIST_START and MBIST_STATUS on ``tck``
   * - clocks and resets
     - ``u_clock_reset``
     - test clock muxes, reset synchronizers, flush pulse

Clocking
--------

``clk`` (1.0667 ns) clocks the prediction core, the tables and the MBIST controller.
``cfg_clk`` is the core clock divided by two outside the block, so its edges coincide
with every other ``clk`` edge. It is timed as synchronous to ``clk``: the constraints
derive its period as exactly twice the ``clk`` period, because OpenSTA aligns edges only
to a relative 1e-6 and a period typed as 2.1333 ns would leave a 0.1 ps setup window on
every crossing. The flow balances the ``cfg_clk`` tree's insertion delay to that of
``clk``. ``tck`` is asynchronous, and every signal between ``tck`` and ``clk`` crosses
through a two-flop synchronizer, or is held stable and qualified by one, with a maximum
delay of one ``clk`` period.

In scan test ``test_mode`` is high and a clock mux at the root of the ``cfg_clk`` and
``tck`` trees selects ``clk``, so every tree carries the shift clock. The trees are not
balanced to each other in that mode, so the scan chains have a lockup latch wherever
they pass from one tree to another.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
     - Closes
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk``, ``cfg_clk``, ``tck``
     - every functional path
   * - ``shift``
     - ``test_mode`` = 1
     - 10 ns at ``clk``, through all three trees
     - scan shift and capture, lockup latches, hold between the trees
   * - ``mbist``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - as ``func``
     - BIST controller to collars, macros and comparators

The shift mode leaves ``scan_en`` free, so that the capture cycle, in which
``scan_en`` is low and ``test_mode`` is high, is timed as well.

Sizes
-----

The queue depth ``FTQ_DEPTH`` is the sizing parameter, accepted from 12 to 24. The first
synthesis at the planned depth of 16 gave 68,755 cells, with each queue at about 20,000
cells against the 11,000 planned. At a depth of 12, the accepted depth nearest the
planned 50,000 placed cells, synthesis gives 60,857 cells and 11,795 flops, so the
planned size is corrected to about 60,000 cells. Each queue has 3,894 flops, about 320
bits an entry (block address, slots, age, a 128-bit history checkpoint and the
prediction data that the update needs), and the three read ports of each queue (fetch,
update and redirect) add the read multiplexers, so the queues take half the block.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``u_ftq0``, ``u_ftq1``
     - 15,486, 15,770
     - 2,140, 2,180
   * - ``u_history``
     - 6,897
     - 879
   * - ``u_update``
     - 6,772
     - 872
   * - ``u_lookup0``, ``u_lookup1``
     - 3,758, 3,672
     - 474, 459
   * - ``u_tables`` (without macros)
     - 3,644
     - 282
   * - ``u_arbiter``
     - 3,418
     - 296
   * - ``u_mbist``, ``u_tap``, ``u_csr``, ``u_clock_reset``
     - 751, 393, 224, 19
     - 95, 52, 33, 3
   * - total
     - 60,857
     - 7,782

The macros take 5,618 um2: four ``fakeram_256x64`` of 16.72 um by 42.0 um and ten
``fakeregfile_128x64`` of 8.36 um by 33.6 um.

Floorplan
---------

The outline is 4:1, with its long edges facing fetch (north) and the branch resolution
cluster (south). The core is sized so that cells, taps and macros fill 53% of it at the
end of the flow:

* standard cells from synthesis: 7,782 um2
* scan flops (``SDFHx1`` at 0.365 um2 against 0.292 um2 for ``DFFHQNx1``): +860 um2
* tap cells: about 130 um2
* growth from repair, clock tree and hold buffers: 12%, the middle of the 8% to 24% seen
  from the scan netlist to routing on ASAP7
* macros: 5,618 um2

That gave (8,772 x 1.12 + 5,618) / 0.53 = 29,140 um2 for the first routed pass, whose
core of 341.28 um by 85.32 um ended at 55.0% with 10,267 um2 of cells, 141 um2 of taps
and the macros. The outline is therefore sized from that pass: (10,267 + 141 + 5,618)
/ 0.53 = 30,238 um2 at 4:1 gives a core of 347.814 um by 86.94 um (6,441 sites by 322
rows) and, with the 1.08 um margin, a die of 349.974 um by 89.10 um, or 31,183 um2. The
cell area must not grow past the first pass's, so closure takes its room from fewer
hold cells (see Clock trees and Scan).

All 14 macros sit in one row flush with the south core edge. Their signal pins lie on
M4 along the west edge of each macro and their supply pins are full-width M4 stripes,
so every macro is placed unrotated or mirrored (R0 or MY), never rotated. The row is
built outward from a 30 um gap at mid-length, where the back-end ports enter, so that
the arbiter, the history and the update unit reach both halves of the row equally. From
west to east:

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - Channel
   * - base copy 0
     - MY
     - its own 8.1 um pin channel
   * - T1 bank 0 and 1, T2 bank 0 and 1, BTB 0 and 1
     - MY, R0 in each pair
     - 10.8 um between the two of a pair
   * - centre gap
     -
     - 30 um
   * - BTB 2 and 3, T3 bank 0 and 1, T4 bank 0 and 1
     - MY, R0 in each pair
     - 10.8 um between the two of a pair
   * - base copy 1
     - R0
     - its own 8.1 um pin channel

The two macros of a pair face each other across one pin channel, which holds the
collars and the hold buffers of both. Neighbouring pairs stand back to back 1.08 um
apart, and every macro has a 1 um halo. The widest obstacle that a scan hop has to
cross at macro height is therefore 26.2 um, inside the 30 um hop limit.

Pins are placed by script: ``fe_s0_*`` on the north edge over 90 um centred at a quarter
of the width, ``fe_s1_*`` likewise at three quarters, and ``clk`` at mid-length. The
``be_*`` ports enter on the south edge in the centre gap. ``cfg_clk``, ``rst_n``,
``trst_n``, the AXI4-Lite port, the TAP, ``test_mode`` and the scan ports are on the
west edge, with ``scan_in[k]`` and ``scan_out[k]`` side by side at the height of chain
``k``. Nothing is placed on the east edge.

Power grid
----------

Signals route on M1 to M7. The grid has M1 and M2 rails on every row pair, M5 straps
of 0.12 um at a 2.7 um pitch and M6 straps of 0.288 um at a 5.4 um pitch over the core
and the macros, M7 straps only to join M6 to M8, and an M8 and M9 mesh of 1.6 um straps
with VDD and VSS 4 um apart at an 8 um pitch for each net. The macros' M4 supply
stripes join the core's M5 straps. The block's supply pins are its M9 straps.

The mesh is fed from bumps on a 50 um pitch, placed on the chip's grid from the die
origin, with VDD and VSS alternating in a checkerboard and a 16 um pad each. Sign-off
feeds each net at every point where its own M9 strap crosses its M8 strap under its
pads. Static drop is linear in the load, so the requirement of 3% per rail at 1.25 times
the all-macro MBIST power is a limit of 2.4% at that power. Sign-off adds 2.0 mW to each
``fakeram_256x64`` and 1.5 mW to each ``fakeregfile_128x64``. The kit's macro Liberty
files carry a generated 1.345 pJ per clock edge, about 60 mW for the 14 macros, so the
flow builds run-time copies of them without their internal power groups
(``scripts/strip_macro_power.py``) and names those as the macros' views.

Scan
----

Every flop but the first stage of each of the six synchronizer bits is replaced by
``SDFHx1`` (``SDFLx1`` for the one falling-edge flop of the TAP) after the floorplan.
A first stage stays a plain ``DFFHQNx1``, so that it feeds only its second stage and no
scan hop. The 12 chains are stitched after global placement, ordered by position:
each chain runs east in one lane and back west in the next, so that both its ends sit
on the west edge. ``SDFHx1`` has only an inverted output, so each chain
inverts at every stage. A ``DLLx1`` lockup latch is inserted wherever a chain passes
from one clock tree to another (``clk``, ``cfg_clk``, ``tck``). Clock gates are ``ICGx1`` cells with their test enable on ``scan_en``.

Once the clock trees are built, the chains are taken apart and stitched again, each
flop ordered as if it stood at the centre of its clock leaf, so that a chain takes the
flops of one leaf in a row. A hop inside one leaf needs no hold cell, while nearly
every hop between two leaves does, because the Liberty view of ``SDFHx1`` times hold at
SI in every mode and the skew between leaves exceeds the margin of clock-to-output over
hold. Flops beside the macros keep their own places, and long hops are mended by
reversing a stretch of the chain. The chain-order hand-off file is traced from the final
database (``scripts/scan_chains_final.py``).

Clock trees
-----------

Before the tree is built, each queue-entry clock gate, which drives 311 registers that
the placer spreads along the bit slices over some 225 um, is split into eight gates of
about 40 registers, cut by x and each placed at its registers' centre. With one gate
per entry, every gate had a tree of its own across the block and the free registers
were delayed to match it, so the ``clk`` tree had 13 levels to its free registers.

The ``clk`` tree is built by the flow's tree builder with levels balanced and
``BUFx12`` buffers, with clock wires estimated on M5. The SRAM clock pins are taken
off ``clk`` before the tree is built, so that the tree builder does not put them on
one tree with the clock gates, and each macro is then clocked by a ``BUFx12`` of its
own beside its pin edge, fed from the net that feeds the nearest leaf of the register
tree. The macro thus sits at the leaves' level and loads no register leaf. The two
test clock muxes are moved to the start of the delay chain that latency balancing puts
in front of them, and that chain is removed. A chain of ``BUFx12`` cells then goes
between the ``cfg_clk`` mux and its tree, as many as bring the mean slow-corner arrival
at the ``cfg_clk`` registers nearest to that at the ``clk`` registers. The delay counts
in both modes, because the mux passes either the ``cfg_clk`` port or ``clk``. Without it
a ``cfg_clk`` falling edge, which falls on a ``clk`` rising edge, reached the lockup
latches some 300 ps before ``clk`` reached the next register of the chain. The ``tck``
tree is not balanced, since ``tck`` is asynchronous in the functional mode and the
lockup latches cover shift. The state of the tree and of hold repair is recorded in ``runs/``.

Repair margins
--------------

The flow repairs setup with a 30 ps margin at every stage, because the first routed pass
read its worst paths 24 ps worse on extracted wires than the global router's estimate.
Slew and capacitance are repaired to 80% of their limits, since long nets there routed
14% over the estimate. Hold is repaired with a 10 ps margin, and inputs get 25 ps more
(``BPU_INPUT_HOLD_MARGIN``), because the port budgets count from the register nearest
the mean clock arrival, and the flow chooses that register on estimated wires at the
tree's repair, where the first pass's choice stood 23 ps from sign-off's. The margin
reaches only the flow, through a variable that ``flow/sdc/interfaces.sdc`` and
``shift.sdc`` read and sign-off leaves unset. The split clock gates' test enables sit on
``scan_en``, which the flow's constraints hold at 0, so they are repaired with the case
analysis lifted right after the split.


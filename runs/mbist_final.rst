MBIST on the routed netlist
===========================

Release 1.2
-----------

``make mbist-gate`` was run on the netlist of the release 1.2 database: ``6_final.v`` of
the ECO variant (``release_1_2.rst``), md5 ``bbea559b723d4fce968c20bd505551a0``, written
at 08:12 UTC by the ECO of commit a369516, in place in the results folder. Four-state
Icarus, 265 s in all (compile 11 s, clean run 129 s, stuck-bit run 121 s):

.. code-block:: text

   mbist_gate: 63610 instances, 14 macros found
   mbist_gate: IDCODE 1b9e0001
   mbist_gate: start at 2173.170 ns (Update-DR, mask 3fff), cycle 2037
   mbist_gate: status 0002 at the first poll
   mbist_gate: done at 5393.170 ns (Capture-DR of poll 8), cycle 5056
   mbist_gate: busy 2566 core cycles at be_upd_ready, cycles 2080 to 4645, 2218.736 to 4954.822 ns
   mbist_gate: clean, four-state: final status 0001, failing: none
   mbist_gate: stuck: stuck bits u_btb2 bit 37 at 1, u_t3_bank0 bit 12 at 0, expected to fail: u_btb2, u_t3_bank0
   mbist_gate: stuck, four-state: final status 1011, failing: u_btb2, u_t3_bank0
   mbist_gate: PASS: clean, four-state, stuck, four-state as expected, 265 s

The start, the busy window and the done read fall on the same cycles as in release
1.1's run below, and all 14 macros pass in the clean run; in the stuck-bit run exactly
``u_btb2`` and ``u_t3_bank0`` fail. ``make mbist-gate-cases`` on the same netlist
(141 s) failed on ``wrong_macro.case`` (``u_btb1`` read PASS where FAIL was expected)
and stopped as unable to run on a missing netlist, as it should. The Verilator run was
not repeated on this netlist.

The same runs on the netlist of the ECO before it (commit 14643fc, md5
``5ce8b6cccd4b9bee3018281b91f4a12d``, without the 35 swaps and 4 delay cells of
a369516's ECO) gave the same cycles and results in 411 s and 140 s.

Release 1.1
-----------

``make mbist-gate`` was run on the netlist of the release 1.1 database: ``6_final.v`` of
the ECO variant of its clean build (``release_1_1.rst``), md5
``b6a6a3cbfb0f1d0c6b5b9067e17122de``, copied out of the results folder at 19:55 UTC. The
ECO was run twice in that build (the second time to keep the routed wires of the
swapped cells), and both runs wrote a netlist with this md5. Four-state Icarus, 243 s in
all (compile 13 s, stuck-bit run 110 s):

.. code-block:: text

   mbist_gate: 63886 instances, 14 macros found
   mbist_gate: IDCODE 1b9e0001
   mbist_gate: start at 2173.170 ns (Update-DR, mask 3fff), cycle 2037
   mbist_gate: busy 2566 core cycles at be_upd_ready, cycles 2080 to 4645, 2218.736 to 4954.822 ns
   mbist_gate: clean, four-state: final status 0001, failing: none
   mbist_gate: stuck: stuck bits u_btb2 bit 37 at 1, u_t3_bank0 bit 12 at 0, expected to fail: u_btb2, u_t3_bank0
   mbist_gate: stuck, four-state: final status 1011, failing: u_btb2, u_t3_bank0
   mbist_gate: PASS: clean, four-state, stuck, four-state as expected, 243 s

Every time, cycle and flag is the same as in the runs on the earlier netlists below: all
14 macros pass in the clean run, and in the stuck-bit run exactly ``u_btb2`` and
``u_t3_bank0`` fail.
``make mbist-gate-cases`` on the same netlist (146 s) failed on ``wrong_macro.case`` and
stopped as unable to run on a missing netlist, as it should.
The Verilator run (``make mbist-gate-verilator``) was not repeated on this netlist.
The clock ECO that followed (commit 6ca2321) changed only wires: the release database's
``6_final.v`` has the same md5, so this record is the release 1.1 netlist's, and the
run was not repeated after it.

The runs below were made on the netlist of the first routed pass and then on release
1.0's, as they say.

First routed pass
-----------------

March C- was started on all 14 macros of the routed netlist and read back through the
TAP, as a tester would do it. The netlist is ``6_final.v`` of the first routed pass (base
variant, ``build/flow/results/asap7/bpu/base``), built by the scripts of commit d7ce110
from the RTL of dafc9b4 (``first_pass.rst``). The file simulated had md5
``af8e50039847df44e94a157ff00394d0``. It was copied out of the results folder before the
run because the flow was rebuilding that folder.

The testbench ``tests/mbist/mbist_gate_tb.sv`` instantiates the netlist with the kit's
standard-cell models and the project's SRAM models (``sim/fakeram_256x64.sv``,
``sim/fakeregfile_128x64.sv``). ``scripts/mbist_gate.py`` writes the cell models in the
same way as the scan shift simulation, compiles once and runs the bench twice: a clean
run, in which every macro must pass, and a run with one stuck read bit in a 256x64 macro
and one in a 128x64 macro, in which exactly those two must fail. It exits 0 when both
runs give exactly that result, 1 when a result differs and 2 when it cannot run.

Running it
----------

.. code-block:: sh

   make mbist-gate NETLIST=build/flow/results/asap7/bpu/base/6_final.v MBIST_GATE_DIR=/var/cache/bpu/mbist/final
   make mbist-gate-verilator NETLIST=... MBIST_GATE_DIR=...
   make mbist-gate-cases NETLIST=... MBIST_GATE_DIR=...

``mbist-gate`` uses Icarus, four-state, with the kit's own flop and clock-gate models.
``mbist-gate-verilator`` runs the same bench in Verilator with behavioural flops, once
from all zeros, once from all ones and once from a random state. Without ``NETLIST`` the
Makefile gives the final database's netlist. You run the closed database with the same
command and its own ``NETLIST``.

Stimulus
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Drive
   * - ``clk``
     - 1.0667 ns
   * - ``cfg_clk``
     - 2.1334 ns, toggled on every rising edge of ``clk`` in the same time step
   * - ``tck``
     - 20 ns, its edges offset by 3.17 ns, so that they drift against those of ``clk``
   * - ``tms``, ``tdi``
     - changed on the falling edge of ``tck``; ``tdo`` is sampled on the rising edge
   * - ``test_mode``, ``scan_en``
     - 0 throughout
   * - every other input
     - 0

All three resets are asserted from time 0 and held for five ``tck`` cycles. Then ``rst_n``
is released (cycle 88), ``axi_aresetn`` on the next ``cfg_clk`` cycle and ``trst_n`` at
103.17 ns. The TAP is walked through Test-Logic-Reset with six cycles of ``tms`` high
and waits in Run-Test/Idle. The bench reads IDCODE and MBIST_STATUS, shifts the mask
0x3FFF through MBIST_START and polls MBIST_STATUS until done is set. It reads the status
once more and reports each fail flag. Nothing else is driven during the run.

Results
-------

Both simulators gave the same times and flags. The times are simulated time. Before the
start IDCODE read 0x1B9E0001 and MBIST_STATUS 0x0000, and the first poll after it read
0x0002 (busy).

.. list-table::
   :header-rows: 1

   * - Event
     - Time (ns)
     - ``clk`` cycle
   * - Update-DR of MBIST_START (start)
     - 2173.170
     - 2037
   * - ``be_upd_ready`` low, first and last cycle
     - 2218.736 to 4954.822
     - 2080 to 4645
   * - Capture-DR of the first status with done (poll 8, end)
     - 5393.170
     - 5056

The BIST held the macros for 2,566 core cycles, counted at ``be_upd_ready``, which is low
from the cycle after a run starts until it ends. March C- needs 2,560 cycles for a BTB
bank (10 passes of 256 rows through one port), and the rest is the start and drain. From
Update-DR to the status read that showed done took 3,220 ns, which includes the polling
interval of 22 ``tck`` cycles. No ``tdo`` sample and no ``be_upd_ready`` sample was unknown
in the four-state runs.

.. list-table::
   :header-rows: 1

   * - Macro
     - Unit
     - Model
     - Clean run
     - Stuck-bit run
   * - 0
     - ``u_btb0``
     - 256x64
     - pass
     - pass
   * - 1
     - ``u_btb1``
     - 256x64
     - pass
     - pass
   * - 2
     - ``u_btb2``
     - 256x64
     - pass
     - **fail** (bit 37 stuck at 1)
   * - 3
     - ``u_btb3``
     - 256x64
     - pass
     - pass
   * - 4
     - ``u_base0``
     - 128x64
     - pass
     - pass
   * - 5
     - ``u_base1``
     - 128x64
     - pass
     - pass
   * - 6
     - ``u_t1_bank0``
     - 128x64
     - pass
     - pass
   * - 7
     - ``u_t1_bank1``
     - 128x64
     - pass
     - pass
   * - 8
     - ``u_t2_bank0``
     - 128x64
     - pass
     - pass
   * - 9
     - ``u_t2_bank1``
     - 128x64
     - pass
     - pass
   * - 10
     - ``u_t3_bank0``
     - 128x64
     - pass
     - **fail** (bit 12 stuck at 0)
   * - 11
     - ``u_t3_bank1``
     - 128x64
     - pass
     - pass
   * - 12
     - ``u_t4_bank0``
     - 128x64
     - pass
     - pass
   * - 13
     - ``u_t4_bank1``
     - 128x64
     - pass
     - pass

The final status read 0x0001 in the clean run and 0x1011 in the stuck-bit run (done, and
the flags of macros 2 and 10). Each run read the same status twice.

.. code-block:: text

   mbist_gate: stuck, four-state: final status 1011, failing: u_btb2, u_t3_bank0
   mbist_gate: clean, four-state: PASS
   mbist_gate: stuck, four-state: PASS
   mbist_gate: PASS: clean, four-state, stuck, four-state as expected, 237 s

The stuck bits are set through the bench's plusargs (``+stuck_2=37:1 +stuck_10=12:0``),
which set the ``stuck``, ``stuck_bit`` and ``stuck_value`` fields of the two models. The
models' own ``+stuck_macro`` takes one fragment of an instance name per run, and no
fragment of these names matches exactly one 256x64 and one 128x64 macro.

``make mbist-gate-cases`` shows the check failing. ``tests/cases/mbist/wrong_macro.case``
plants the same two bits but expects ``u_btb1`` and ``u_t3_bank0`` to fail, and the script
exits 1 (``macro 1 u_btb1 reads PASS, expected FAIL``, ``macro 2 u_btb2 reads FAIL,
expected PASS``). A missing netlist exits 2.

Runtime
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Compile
     - Simulation
     - Total
   * - ``mbist-gate`` (Icarus)
     - 12 s
     - 124 s and 96 s
     - 237 s
   * - ``mbist-gate-verilator`` (2 jobs)
     - 154 s
     - under 1 s for each of six runs
     - 160 s
   * - ``mbist-gate-cases`` (Icarus)
     - 13 s
     - 122 s
     - 140 s

Reading the netlist takes about 5 s and most of the 1.1 GB peak memory. Icarus is not
slower overall, because its compile is short, so it is the default and the only one that
shows unknown values.

Reset order
-----------

In a first Icarus run ``rst_n`` was released after eight ``clk`` cycles, before ``trst_n``
had passed the TAP's ``tck`` synchronizer. The core then sampled the TAP's unknown
Test-Logic-Reset flag, ``tlr_seen`` and ``mbist_busy`` went unknown and held that value,
and every status read gave ``xxxx`` with an unknown ``tdo``. Holding all three resets for
five ``tck`` cycles, so that the TAP is in reset before the core leaves it, removed every
unknown. The interface specification does not ask for this overlap.

Not checked
-----------

* Timing. The cell models have no delays and no SDF was read, so the run shows function
  at the core clock period, not that the paths meet it. The MBIST mode's timing is
  sign-off's.
* Faults other than a stuck read bit, such as address decoder, coupling or write faults,
  and stuck bits in the other macros.
* Masks other than 0x3FFF, a refused start, a flush or core reset during a run, and the
  AXI view of the status.
* Metastability between ``tck`` and ``clk``, which a zero-delay simulation cannot show.

Closure pass netlist
--------------------

The same bench ran on ``6_final.v`` of the first closure pass's routed database
(``closure.rst``; base variant, built by the scripts of commit 69b85ec, md5
``ef0cfeb21be4b6d10e0ce37e3fd0976e``, 63,521 instances) with ``make mbist-gate
NETLIST=build/flow/results/asap7/bpu/base/6_final.v``, four-state in Icarus. Every time and
flag equals the first pass's: IDCODE 0x1B9E0001, start at 2173.170 ns (cycle 2037),
``be_upd_ready`` low for 2,566 core cycles from 2218.736 to 4954.822 ns, done read at
5393.170 ns (poll 8, cycle 5056), final status 0x0001 with all 14 macros passing. With
bit 37 of ``u_btb2`` stuck at 1 and bit 12 of ``u_t3_bank0`` stuck at 0, the status reads
0x1011 and exactly those two macros fail. The script passed in 187 s. The Verilator run
and the bad cases were not repeated on this netlist.

Release 1.0 netlist
-------------------

This is the BIST result of the hand-off. The same bench ran on ``6_final.v`` of the
release 1.0 database (``release.rst``; the ECO variant, built by ``make signoff`` from
the RTL of dafc9b4, the scripts of commit b300041 and the ECO of commit dc1011f; md5
``d3e98743681b0f5ec41adbba4392592c``, written 2026-12-21 00:46 UTC, 63,663 instances)
with ``make mbist-gate``, whose netlist is the final database's, four-state in Icarus.
The run started at 2026-12-21 00:50 UTC and passed in 175 s. Every time and flag
equals the earlier runs': IDCODE 0x1B9E0001, start at 2173.170 ns (cycle 2037),
``be_upd_ready`` low for 2,566 core cycles from 2218.736 to 4954.822 ns, done read at
5393.170 ns (poll 8, cycle 5056), final status 0x0001 with all 14 macros passing. With
bit 37 of ``u_btb2`` stuck at 1 and bit 12 of ``u_t3_bank0`` stuck at 0, the status reads
0x1011 and exactly those two macros fail. ``make mbist-gate-verilator`` on the same
netlist passed in 138 s: from all zeros, all ones and a random state, the clean run
reads 0x0001 with no macro failing and the stuck run 0x1011 with ``u_btb2`` and
``u_t3_bank0`` failing. ``make mbist-gate-cases`` on it fails as it should on
``tests/cases/mbist/wrong_macro.case`` and cannot run on a missing netlist.

TAP and memory BIST
===================

The block ``bpu`` has its own IEEE 1149.1 test access port on ``tck``. Through it you
read the block's IDCODE, pass data through a one-bit bypass register, and start and
read the memory BIST, which runs March C- on the 14 SRAM macros at the core clock
``clk`` (1.0667 ns). The TAP has no boundary-scan register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``tck``
     - in
     - test clock, 20 ns or longer, asynchronous to ``clk`` and ``cfg_clk``
   * - ``tms``
     - in
     - test mode select, sampled on the rising edge of ``tck``
   * - ``tdi``
     - in
     - test data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - test data out, changes on the falling edge of ``tck``
   * - ``trst_n``
     - in
     - TAP reset, low, asynchronous at the port

Inside the block every TAP input enters a flop first, so the controller runs one
``tck`` edge behind the pins. ``tdo`` is driven from the controller's next state, and at
the pins the TAP follows the state diagram of the standard. Two effects remain visible:

* An Update-DR acts on the second rising edge of ``tck`` after the TAP enters
  Update-DR. Keep ``tck`` running for at least two cycles after every Update-DR.
* ``tdo`` has no enable and is never high impedance. It is driven low in every state
  other than Shift-IR and Shift-DR. If the chip chains this TAP with others, the chip
  must select ``tdo`` itself.

Reset
-----

The TAP is reset by ``trst_n`` low, and by five ``tck`` cycles with ``tms`` high, which
reach Test-Logic-Reset from any state. ``trst_n`` passes a two-flop synchronizer on
``tck`` and one more flop, so it acts only while ``tck`` runs. Hold it low for at least
three ``tck`` cycles, and keep ``tms`` high for the first three ``tck`` cycles after it
rises, because the controller ignores ``tms`` on the first two rising edges.

Unlike the standard's asynchronous reset, ``trst_n`` reaches the controller late. At the
pins the TAP follows ``tms`` on the first two rising edges of ``tck`` after ``trst_n``
falls (three when it falls close to an edge) and is in Test-Logic-Reset after the next
one, so an Update-DR entered on the first of these edges still acts. Assert ``trst_n``
with the TAP in a state that ``tms`` holds: Run-Test/Idle or a pause state with ``tms``
low, or Test-Logic-Reset with ``tms`` high.

A TAP reset makes IDCODE the current instruction and clears the data registers, the
stored MBIST_START mask included. A running BIST goes on. The core reset ``rst_n`` does
not reset the TAP.

After every core reset the core refuses MBIST_START until the TAP has left
Test-Logic-Reset, so a TAP that powers up in an unknown state cannot start a run by
accident. Only an exit that takes place after the core reset has ended counts. The block
records the exit one ``tck`` cycle after the edge that leaves Test-Logic-Reset and passes
it to ``clk`` through a synchronizer, and an exit that arrives while the synchronized
core reset is still asserted is lost. A TAP that sits in Test-Logic-Reset through the
core reset counts once it leaves it. The simplest way to meet the rule is to apply the
five-cycle reset after the table walk that follows the core reset has ended, that is,
once ``be_upd_ready`` is high or STATUS.WALK reads 0.

Instructions
------------

The instruction register has 4 bits, captures ``0001`` in Capture-IR and shifts least
significant bit first. A new instruction takes effect at Update-IR. Every data register
also shifts least significant bit first, so the first bit that you shift in lands in
bit 0 and the first bit that you see on ``tdo`` is bit 0 of the captured value.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Bits
     - Capture-DR
     - Update-DR
   * - IDCODE
     - ``0001``, current after a TAP reset
     - identification
     - 32
     - loads 0x1B9E0001
     - no effect
   * - MBIST_START
     - ``1000``
     - macro mask
     - 14
     - loads the mask stored at the last Update-DR (zero after a TAP reset)
     - stores the mask, and requests a run when the mask is not zero
   * - MBIST_STATUS
     - ``1001``
     - BIST status
     - 16
     - loads done, busy and the fail flags (see below)
     - no effect
   * - BYPASS
     - ``1111`` and every other code
     - bypass
     - 1
     - loads 0
     - no effect

IDCODE
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0xB9E0
   * - 11:1
     - manufacturer ID
     - 0x000
   * - 0
     - fixed
     - 1

The manufacturer field is zero. The specification leaves it for the chip to set, but in
the RTL it is part of a constant, with no parameter or port, so a chip code needs an RTL
change.

MBIST_START
~~~~~~~~~~~

Bit ``n`` of the mask selects macro ``n``. The same numbering gives the fail flags of
MBIST_STATUS.

.. list-table::
   :header-rows: 1

   * - Bit
     - Macro
     - Instance
     - Kind
   * - 0 to 3
     - BTB banks 0 to 3
     - ``u_tables/u_btb0/u_macro`` to ``u_btb3``
     - ``fakeram_256x64``, single port
   * - 4, 5
     - base table copies 0 and 1
     - ``u_tables/u_base0/u_macro``, ``u_base1``
     - ``fakeregfile_128x64``, two ports
   * - 6, 7
     - T1 banks 0 and 1
     - ``u_tables/u_t1_bank0/u_macro``, ``u_t1_bank1``
     - ``fakeregfile_128x64``, two ports
   * - 8, 9
     - T2 banks 0 and 1
     - ``u_tables/u_t2_bank0/u_macro``, ``u_t2_bank1``
     - ``fakeregfile_128x64``, two ports
   * - 10, 11
     - T3 banks 0 and 1
     - ``u_tables/u_t3_bank0/u_macro``, ``u_t3_bank1``
     - ``fakeregfile_128x64``, two ports
   * - 12, 13
     - T4 banks 0 and 1
     - ``u_tables/u_t4_bank0/u_macro``, ``u_t4_bank1``
     - ``fakeregfile_128x64``, two ports

The core accepts a request when all of the following hold:

* the TAP has left Test-Logic-Reset since the last core reset ended (see `Reset`_)
* the mask is not zero
* no run is busy, because a request during a run is dropped

A request that arrives during the table walk after a core reset or flush is accepted,
and the run follows the walk. A refused request changes nothing in the core.

MBIST_STATUS
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - done
     - the last run has finished
   * - 1
     - busy
     - a run has been accepted and has not ended (a run accepted during a walk starts
       when the walk ends)
   * - 15:2
     - fail
     - bit ``n + 2`` is set when macro ``n`` failed in the last run. All 14 read as zero
       while done is low.

The core sends done and busy to ``tck`` as a two-bit code (idle 00, busy 10, done 11)
through a two-flop synchronizer. Each change of the code flips one bit, and a core
reset takes done to idle through 01, which reads as done. A read at the start or end of
a run therefore returns the status from before or after the change, never a mix of the
two.
The TAP copies the fail flags until it sees done and holds them while it does, so a
read with done set shows the flags of the finished run even after a new run has
cleared them in the core.

.. list-table::
   :header-rows: 1

   * - Situation
     - MBIST_STATUS
   * - after a core reset, or a refused request
     - 0x0000
   * - run accepted and not finished, the rest of a walk included
     - 0x0002
   * - run finished, every macro passed
     - 0x0001
   * - run finished, macro ``n`` failed
     - 0x0001 with bit ``n + 2`` set

The AXI4-Lite STATUS register (0x004) shows the same run as MBIST_BUSY (bit 2),
MBIST_DONE (bit 3) and MBIST_FAIL (bit 4). MBIST_FAIL is the OR of the fail flags and,
unlike the TAP, shows them while the run is busy.

A core reset stops a run, clears done and the fail flags and forgets the passed
Test-Logic-Reset. The status is kept across a TAP reset.

The run
-------

A run clears the fail flags and done, sets busy, and tests every macro of the mask in
parallel with March C- (w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0), with
all-zero and all-one data, each macro over its own depth. Any read that differs from
the expected data sets the macro's fail flag, which stays set until the next run or core
reset. While busy is high the macros belong to the BIST, so fetch valid and
``be_upd_ready`` are low and the back end must not present redirects, other than a held
start redirect, or updates. Blocks already in the queues are kept and are presented
again after the run. March C- leaves every tested macro at zero, and macros outside the
mask are not accessed. An update taken before a run starts is written when the run
ends.

.. list-table::
   :header-rows: 1

   * - Macros
     - Words
     - Sequence
     - Cycles
   * - BTB banks (single port)
     - 256
     - a read and the write of the same word take two cycles, so the 10N operations
       take 256 x 10 cycles
     - 2,560
   * - base and tagged banks (two ports)
     - 128
     - the write of a word overlaps the read of the next one, and each of the four
       read-and-write elements ends with one idle cycle
     - 772

Both sequences start together, and the run ends when the longer one has ended, so its
length is set by the BTB sequence whatever the mask. With one cycle to enter the
sequence, one to see its end and four to drain the collar, the macro and the compare,
busy stays high for 2,566 ``clk`` cycles (2.74 us) in a run that starts at once. A run
accepted during a table walk starts when the walk ends, and busy is high for the rest
of the walk as well.

Starting a run and reading the result
-------------------------------------

Start from a core whose reset and table walk have ended (``be_upd_ready`` high). The
listing gives ``tms`` and ``tdi`` for each ``tck`` cycle, to be applied before the
rising edge. The ``tdo`` column is the value at that rising edge. The TAP state is the
one entered at the edge. The listing tests all 14 macros (mask 0x3FFF).

.. list-table::
   :header-rows: 1

   * - TCK
     - TMS
     - TDI
     - State entered
     - TDO
   * - 1 to 5
     - 1
     - 0
     - Test-Logic-Reset
     -
   * - 6
     - 0
     - 0
     - Run-Test/Idle (leaves Test-Logic-Reset)
     -
   * - 7
     - 1
     - 0
     - Select-DR-Scan
     -
   * - 8
     - 1
     - 0
     - Select-IR-Scan
     -
   * - 9
     - 0
     - 0
     - Capture-IR
     -
   * - 10
     - 0
     - 0
     - Shift-IR
     -
   * - 11 to 13
     - 0
     - 0, 0, 0
     - Shift-IR (code bits 0 to 2)
     - 1, 0, 0
   * - 14
     - 1
     - 1
     - Exit1-IR (code bit 3)
     - 0
   * - 15
     - 1
     - 0
     - Update-IR, MBIST_START is current
     -
   * - 16
     - 0
     - 0
     - Run-Test/Idle
     -
   * - 17
     - 1
     - 0
     - Select-DR-Scan
     -
   * - 18
     - 0
     - 0
     - Capture-DR
     -
   * - 19
     - 0
     - 0
     - Shift-DR
     -
   * - 20 to 32
     - 0
     - 1
     - Shift-DR (mask bits 0 to 12)
     - 0
   * - 33
     - 1
     - 1
     - Exit1-DR (mask bit 13)
     - 0
   * - 34
     - 1
     - 0
     - Update-DR, the run is requested
     -
   * - 35
     - 0
     - 0
     - Run-Test/Idle
     -
   * - 36
     - 1
     - 0
     - Select-DR-Scan
     -
   * - 37
     - 1
     - 0
     - Select-IR-Scan
     -
   * - 38
     - 0
     - 0
     - Capture-IR
     -
   * - 39
     - 0
     - 0
     - Shift-IR
     -
   * - 40 to 42
     - 0
     - 1, 0, 0
     - Shift-IR (code bits 0 to 2)
     - 1, 0, 0
   * - 43
     - 1
     - 1
     - Exit1-IR (code bit 3)
     - 0
   * - 44
     - 1
     - 0
     - Update-IR, MBIST_STATUS is current
     -
   * - 45
     - 0
     - 0
     - Run-Test/Idle
     -
   * - 46 to 175
     - 0
     - 0
     - Run-Test/Idle (130 cycles)
     -
   * - 176
     - 1
     - 0
     - Select-DR-Scan
     -
   * - 177
     - 0
     - 0
     - Capture-DR, the status is captured
     -
   * - 178
     - 0
     - 0
     - Shift-DR
     -
   * - 179
     - 0
     - 0
     - Shift-DR (status bit 0, done)
     - 1
   * - 180
     - 0
     - 0
     - Shift-DR (status bit 1, busy)
     - 0
   * - 181 to 193
     - 0
     - 0
     - Shift-DR (status bits 2 to 14, fail flags 0 to 12)
     - 0
   * - 194
     - 1
     - 0
     - Exit1-DR (status bit 15, fail flag 13)
     - 0
   * - 195
     - 1
     - 0
     - Update-DR
     -
   * - 196
     - 0
     - 0
     - Run-Test/Idle
     -

A run that passed reads 1 at cycle 179 and 0 at every later one, that is 0x0001.

Capture-DR of the status must come at least 2,571 ``clk`` cycles plus two ``tck``
cycles after the Update-DR that requested the run. The two ``tck`` cycles are the TAP's
delay in acting on Update-DR. The 2,571 ``clk`` cycles are the start synchronizer with
its edge detection (up to four cycles), the 2,566 busy cycles and one cycle in which the
status code is registered. The status synchronizer is covered by the same one-edge delay
at Capture-DR. At 50 MHz that is 2.78 us or 140 ``tck`` cycles, and the listing allows
143 (cycles 34 to 177). With a slower ``tck`` fewer cycles are needed. A read that shows
busy (0x0002) was too early. Read again.
A read of 0x0000 after that time means the request was refused, most often because the
TAP did not leave Test-Logic-Reset after the core reset.

The IDCODE is read the same way as the status: after a TAP reset, go from Run-Test/Idle
through Select-DR-Scan, Capture-DR and Shift-DR, and shift 32 bits.

How the figures were obtained
-----------------------------

The cycle counts above were counted from the BIST controller (``rtl/bpu_mbist.sv``)
and measured in simulation of the RTL.

* The testbench's ``mbist``, ``mbist_fail`` and ``tap`` runs pass in
  ``signoff run signoff/bpu.toml --only lock,design,bench`` (17 of 17 items). In the
  ``mbist`` run the AXI status reads show busy from cycle 1040 to cycle 3600 and done at
  cycle 3610 (``FIGURE mbist_start_ns 1057.3``, ``FIGURE mbist_end_ns 3849.3``). These
  reads poll every ten cycles or so, so they bound the run and do not time it. The
  ``mbist_fail`` run gives the same length, within the polling interval, for masks
  0x1555, 0x2AAA, 0x000F, 0x0030 and 0x3FC0.
* ``make tap-sequence`` drives the listing above into the RTL (Verilator, with the SRAM
  models in ``sim/``) and checks every TDO value in it. It then resets the TAP, reads
  the IDCODE given in the instruction table and reads MBIST_STATUS once more, which
  must be 0x0001 after a run of all 14 macros. It reads 0x0001, with busy high for
  2,566 ``clk`` cycles and done 2,609 ``clk`` cycles after the Update-DR of cycle 34.
* ``make tap-sequence-cases`` runs the same test on changed copies of this file. It
  fails with 125 idle cycles instead of 130, when the status still reads busy
  (0x0002), and it reads 0x0000 when the TAP leaves Test-Logic-Reset only before
  ``rst_n`` rises and the listing has no TAP reset. It also fails on one flipped TDO
  value and on a TMS value that does not reach the state named in its row.

These figures come from the RTL only. The gate-level netlists were not simulated for
this document.

The test reads the listing from this file, so if you edit the table, keep its cells in
their present form. The TCK cell holds one cycle or a range (``46 to 175``), and the
rows must follow each other without a gap. Each TMS, TDI and TDO cell holds one value
for every cycle of the row, or a list with one value per cycle. An empty TDO cell is
not checked. The state column must begin with the name of the state that the TMS
values reach.

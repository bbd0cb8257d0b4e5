Spoonsful-BPU interface
=======================

The block ``bpu`` predicts fetch blocks for two decode clusters. Each cluster takes
one fetch target stream, and the two streams take alternate code segments, where a
segment is a run of fetch blocks that ends at a predicted taken branch. This document
gives everything that can be seen at the ports and registers: the ports, the order of
transfers, the table formats and rules that decide every prediction, the control
registers, the TAP and the memory BIST. A testbench and the reference model in
``model/`` are written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 1.0667 ns (937.5 MHz)
     - core clock
   * - ``cfg_clk``
     - 2.1334 ns, exactly twice ``clk``
     - divided from the core clock, rising edges on every other rising edge of ``clk``
   * - ``tck``
     - 20 ns or longer
     - asynchronous to both

.. list-table::
   :header-rows: 1

   * - Reset
     - Level
     - Resets
   * - ``rst_n``
     - low, asynchronous at the port
     - the core: both streams, both queues, the update unit, the histories and the
       MBIST controller. It is synchronized into ``clk`` by two flops, so it must be
       held low for at least four ``clk`` cycles.
   * - ``axi_aresetn``
     - low, synchronous to ``cfg_clk``
     - the AXI4-Lite slave and the control registers
   * - ``trst_n``
     - low, asynchronous at the port
     - the TAP controller and its registers. It is synchronized into ``tck``, so it
       must be held low for at least three ``tck`` cycles, and the TAP still follows
       ``tms`` on the first two or three rising edges of ``tck`` after it falls.
       Assert ``trst_n`` with the TAP in a state that ``tms`` holds; the details are
       under Reset in ``doc/tap.rst``. Five ``tck`` cycles with ``tms`` high reset the
       TAP as well.

Every flop in the block has a synchronous reset or none. What each reset does on its
own is described under `Resets`_.

Ports
-----

Fetch target streams (north edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are two identical streams, ``s`` = 0 and 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``fe_s<s>_valid``
     - out
     - 1
     - a block is presented
   * - ``fe_s<s>_ready``
     - in
     - 1
     - fetch takes the block in this cycle
   * - ``fe_s<s>_pc``
     - out
     - [47:2]
     - address of the first instruction of the block
   * - ``fe_s<s>_end``
     - out
     - [2:0]
     - slot of the last instruction of the block
   * - ``fe_s<s>_taken``
     - out
     - 1
     - the block ends with a branch predicted taken
   * - ``fe_s<s>_age``
     - out
     - [6:0]
     - age tag of the block's segment
   * - ``fe_s<s>_ftq``
     - out
     - [4:0]
     - queue index of the block's entry

Redirect (south edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``be_redir_valid``
     - 1
     - a redirect is presented. There is no ready: a redirect is taken in every cycle.
   * - ``be_redir_stream``
     - 1
     - stream of the entry that holds the resolved branch
   * - ``be_redir_ftq``
     - [4:0]
     - queue index of that entry
   * - ``be_redir_slot``
     - [2:0]
     - slot of the resolved branch in the entry's block
   * - ``be_redir_taken``
     - 1
     - resolved direction
   * - ``be_redir_target``
     - [47:2]
     - resolved target. It is used only when ``be_redir_taken`` is high, and for a
       start redirect (see `Start after reset or flush`_).

Update (south edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``be_upd_valid``
     - 1
     - an update is presented
   * - ``be_upd_ready``
     - 1 (out)
     - the block takes the update in this cycle. It leaves a flop.
   * - ``be_upd_stream``
     - 1
     - stream of the entry
   * - ``be_upd_ftq``
     - [4:0]
     - queue index of the entry
   * - ``be_upd_slot``
     - [2:0]
     - slot of the branch
   * - ``be_upd_branch``
     - 1
     - the update trains a branch at ``be_upd_slot``. Low for a retire-only update.
   * - ``be_upd_type``
     - [1:0]
     - 0 conditional, 1 direct jump, 2 call, 3 return
   * - ``be_upd_taken``
     - 1
     - resolved direction
   * - ``be_upd_mispredict``
     - 1
     - the branch's direction or target was mispredicted
   * - ``be_upd_target``
     - [47:2]
     - resolved target, used when ``be_upd_taken`` is high
   * - ``be_upd_last``
     - 1
     - retire every entry of the stream up to and including ``be_upd_ftq``

Control and test (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset
   * - ``axi_aresetn``
     - in
     - 1
     - ``cfg_clk``
     - AXI4-Lite reset
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - ``cfg_clk``
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``cfg_clk``
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``cfg_clk``
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - ``cfg_clk``
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``cfg_clk``
     - read data channel
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, out
     - 1
     - ``tck``
     - IEEE 1149.1 test access port. ``tdo`` changes on the falling edge of ``tck``.
   * - ``trst_n``
     - in
     - 1
     -
     - TAP reset
   * - ``test_mode``
     - in
     - 1
     - static
     - high in scan test: ``clk`` then drives the ``cfg_clk`` and ``tck`` trees
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - 12
     - shift clock
     - twelve scan chains. The RTL ties ``scan_out`` low and the chains are stitched
       after placement.

Every output leaves a flop. Every input enters a flop with no logic ahead of it,
except these:

* ``fe_s0_ready`` and ``fe_s1_ready`` drive their stream's output register enable and
  queue read pointer in the same cycle, so that a stream can deliver one block in
  every cycle.
* ``axi_bready`` and ``axi_rready`` clear their response's valid register in the same
  cycle, so that a response stays valid until it is taken and is never given twice.
* ``axi_aresetn`` resets the AXI4-Lite slave from the first ``cfg_clk`` edge that
  samples it low, and a flop holds that reset through the next edge.

Blocks, segments and streams
----------------------------

An instruction is 4 bytes, and a fetch block is an aligned 32-byte region of eight
slots. For an address ``pc[47:2]`` the block address is ``B = pc[47:5]`` and the slot is
``pc[4:2]``. A block presented on a stream covers the slots from ``pc[4:2]`` (the start
slot) to ``end``, so a block that starts at a branch target can start in the middle of
its 32-byte region, and a block that ends with a taken branch ends at that branch.

A segment is the run of blocks from a branch target to the next taken branch. Each
segment has an age tag, and the next segment has the next age (modulo 128). Segments
alternate between the streams: the segment that follows a taken branch is always
predicted on the other stream. All blocks of one segment therefore sit in one queue
and carry one age. Fetch puts the two streams back into program order by age: the
segment with age ``a + 1`` follows the one with age ``a``.

Ages are compared with wrap-around: age ``x`` is younger than age ``y`` when
``(x - y) mod 128`` lies from 1 to 63. The two queues hold at most
``2 x FTQ_DEPTH`` = 48 segments and the lookups in flight add at most 8, so the 7-bit
tag is never ambiguous.

Fetch target streams
--------------------

Each stream has a fetch-target queue of ``FTQ_DEPTH`` entries. Each predicted block
takes one entry, written at the tail, and the queue index of an entry is its position
(0 to ``FTQ_DEPTH - 1``, wrapping). After a reset or flush both queues start at index 0.
The index of the next entry after a redirect is ``be_redir_ftq + 1`` (wrapping).

A stream presents its oldest entry that has not been fetched. The transfer happens
in a cycle in which ``fe_s<s>_valid`` and ``fe_s<s>_ready`` are both high, and the next
entry, if any, is presented in the next cycle. Valid stays high, with the same
fields, until the transfer happens, unless a redirect removes the entry or an MBIST
run starts (see `Memory BIST`_). Fetching an
entry does not free it: an entry is freed only when it is retired by an update with
``be_upd_last``. A stream whose queue is full stops predicting until entries are
retired.

Blocks are presented in the order in which they were predicted on their stream. No
block is presented twice, and none is skipped. With no conflicts the block delivers
two blocks in every cycle in which both queues hold a block that has not been fetched
and fetch is ready on both streams.

Redirect
--------

The back end sends a redirect when a branch resolves against its prediction, in the
cycle in which it resolves. A redirect names the entry (stream ``s``, index ``f``) and
the slot ``t`` of the branch, its direction and its target. Let ``a`` be the age of that
entry. In the cycle after the redirect is sampled:

* every entry of stream ``s`` after ``f`` is removed;
* every entry of the other stream whose age is younger than ``a`` is removed;
* every lookup in flight, on both streams, is cancelled;
* entry ``f`` is cut at slot ``t``: its ``end`` becomes ``t`` and its ``taken`` becomes
  ``be_redir_taken``. If entry ``f`` is still waiting to be fetched in cycle ``n + 2``,
  it is presented with the new fields;
* the global history is restored to the checkpoint held in entry ``f``, which is the
  history with which its segment was predicted.

Prediction then restarts. For a taken redirect, the branch's footprint is shifted into
the history and a new segment with age ``a + 1`` starts on the other stream at
``be_redir_target``. For a not-taken redirect, the segment continues on stream ``s``
with age ``a`` at the instruction after the branch (``pc`` of slot ``t + 1`` of the same
block, or slot 0 of the next block when ``t`` is 7).

A stream whose entries are removed writes its next entry at the index after its newest
remaining entry, so the redirected stream continues at ``f + 1`` and the other stream
at the first index that was removed (its tail does not move when nothing is removed).

The named entry must still be in the queue, that is, not retired and not removed by an
earlier redirect, and ``be_redir_slot`` must lie from the entry's start slot to its
``end``. A redirect that breaks either rule, or that arrives after a start but before
the first block has been written, has no defined effect. The cut changes only ``end``
and ``taken``: the entry keeps its prediction data, and a later update of the entry
trains from it.

Blocks presented around a redirect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A redirect enters a flop and the fetch ports leave one, so for a redirect in cycle
``n`` a removed block can still be presented and transferred in cycles ``n`` and
``n + 1``. From cycle ``n + 2`` on, no removed block is presented, even one that was
stalled. Fetch must therefore discard every block transferred in cycles ``n`` and
``n + 1`` that the redirect removes: on stream ``s`` a block with ``ftq`` after ``f`` in
the segment, and on the other stream a block whose age is younger than ``a``.

Two redirects in consecutive cycles are both taken, in order, so the second one acts on
the queues as the first left them. The second must name an entry that the first did
not remove.

Start after reset or flush
~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset or a flush nothing is predicted until a start redirect gives the
first address. Every redirect in this state is a start redirect: only
``be_redir_stream`` and ``be_redir_target`` are used, and the newest one replaces any
earlier one. Prediction starts in the first cycle after the table walk, and after any
MBIST run, in which no redirect is presented, on stream ``be_redir_stream`` at
``be_redir_target``, with age 0 and an all-zero history.

A redirect is ignored while the synchronized core reset is asserted. The back end and
the block synchronize ``rst_n`` separately, and the two can leave reset one cycle
apart, so the back end must present its start redirect in every cycle until it sees
``be_upd_ready`` high, which marks the end of the reset and the table walk. Holding it
longer does no harm, because prediction starts only when the redirect is removed.

A flush has acted by the first ``cfg_clk`` edge at which its write response can be
taken: the queues are empty, ``be_upd_ready`` is low and any start redirect held so far
is dropped. A flush that acts during a walk starts the walk again. After a flush the
back end must present its start redirect from the write response on, in every cycle
until it sees ``be_upd_ready`` high, so the chip must tell the back end when that
response has been taken.

Update and retirement
---------------------

Updates use a valid/ready handshake, and an update is taken at each rising edge of
``clk`` at which ``be_upd_valid`` and ``be_upd_ready`` are both high. ``be_upd_ready``
leaves a flop, so it is decided a cycle ahead. A two-entry buffer behind the port holds
the updates taken while the update pipeline stalls, and ready falls before the buffer
can overflow. Updates are applied in the order in which they are taken, and each one
sees the tables as every earlier update left them.

An update with ``be_upd_branch`` high trains the tables with the branch at slot
``be_upd_slot`` of the named entry, using the prediction data that the entry holds
(see `Training`_). An update with ``be_upd_last`` high then retires every entry of the
stream up to and including the named one, which frees them. Both can be set in one
update.

Because only ``be_upd_last`` frees entries, the back end must send a retire-only update
(``be_upd_branch`` low, ``be_upd_last`` high) at least once for every eight blocks
committed in a stream without any other update with ``be_upd_last``. Otherwise a long
run of blocks with no branch fills the queue and both streams stop.

An update must name an entry that is in the queue and has been fetched. The back end
never retires an entry that is younger than a branch still to be resolved, so no
redirect names an entry older than one that has been retired. An update
with ``be_upd_branch`` high and ``be_upd_last`` low may be sent for any such entry.

Ordering where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two lookups on one bank in one cycle
     - the lookup of the older segment (by age) goes ahead, the other holds and retries
       in the next cycle. A lookup goes ahead only when it wins every bank it needs.
   * - a lookup and a BTB update read or write on one BTB bank
     - the lookup goes ahead. The update goes ahead after it has waited 8 cycles.
   * - a lookup read and an update write of one row of a direction table
     - both go ahead. The lookup gets either the old or the new row: the order is free.
   * - two updates to one row
     - applied in order. The second sees the first's result.
   * - a redirect and an update in one cycle
     - both are taken. The update acts first, then the redirect.
   * - a redirect during a handoff
     - the handoff lookup is cancelled with every other lookup in flight
   * - a redirect during the reset or flush walk
     - held. The newest wins and prediction starts from it after the walk.
   * - an AXI read and write of one register in one cycle
     - the read returns the value from before the write
   * - an MBIST status read while MBIST runs
     - AXI returns busy high, done low and the fail flags as they stand. The TAP
       returns busy high, done low and the fail flags as zero, because it reads them
       only after done.

Tables
------

The tables follow the adaptive history length predictors of "A Branch Prediction
Mechanism Using Adaptive Branch History Length" (section IV.1 to IV.4) and "Studying
New Ways for Improving Adaptive History Length Branch Predictors": a bimodal base of
3-bit counters and four tagged tables indexed with histories of increasing length,
each entry with a partial tag, a 3-bit counter and a useful bit. Unlike those papers
the BTB has no table number field, so the longest matching table provides, and the
allocation rule below replaces the papers' random choice with a fixed one. All
contents are zero after the reset or flush walk.

Notation: ``B = pc[47:5]`` of the block, ``s0 = pc[4:2]`` its start slot, ``GH`` the
128-bit global history (``GH[1:0]`` newest), ``x[i]`` a bit, ``^`` exclusive OR, and
``fold(v, n)`` the exclusive OR of the ``n``-bit chunks ``v[n-1:0]``, ``v[2n-1:n]`` and
so on, with the last chunk padded with zeros.

BTB
~~~

Four single-port banks of 256 rows by 64 bits. Bank ``B[1:0]``, row ``B[9:2]``. A row
holds two 32-bit entries, way 0 in bits [31:0] and way 1 in bits [63:32].

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:29
     - type (as ``be_upd_type``)
   * - 28:26
     - slot
   * - 25:18
     - tag, ``B[17:10]``
   * - 17:0
     - target offset, ``target[19:2]``

Way ``w`` hits when it is valid, its tag equals ``B[17:10]`` and its slot is at or after
``s0``. The predicted target of a hit is ``{pc[47:20], offset}``: a target outside the
1 MiB region of the branch cannot be predicted.

Base table
~~~~~~~~~~

Two identical copies of 128 rows by 64 bits, one read by each stream and both
written by every base update. Row ``B[9:3]``. Counter ``c = {B[2:0], w}`` (0 to 15) is
held in bits ``[3c+2:3c]``, one counter for each BTB entry position. Bits [63:48] are
unused and stay zero.

Tagged tables
~~~~~~~~~~~~~

Tables T1 to T4 use the newest ``L = 8, 16, 32, 64`` footprints, that is
``H = GH[2L-1:0]`` of 16, 32, 64 and 128 bits. Each table has two banks of 128 rows by
64 bits, bank ``B[0]``, and a row holds four 16-bit entries.

* row: ``B[7:1] ^ B[14:8] ^ fold(H, 7)``
* entry: ``e = {B[15], w}``, in bits ``[16e+15:16e]``
* tag: ``B[12:1] ^ B[24:13] ^ fold(H, 12) ^ {fold(H, 11), 1'b0}``

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 15:4
     - tag
   * - 3:1
     - counter
   * - 0
     - useful

An entry hits when its tag equals the lookup's tag and is not zero.

Prediction
~~~~~~~~~~

For each BTB way that hits, the direction is taken for types 1 to 3. For type 0 the
provider is the highest-numbered tagged table whose entry hits, or the base counter
when none does, and the direction is taken when the provider's counter is 4 or more.
The hits are taken in slot order (way 0 first on equal slots), and the first one
predicted taken ends the block: ``end`` is its slot, ``taken`` is high and the next
segment starts at its target. With no taken hit the block ends at slot 7, ``taken`` is
low and the next block of the segment starts at slot 0 of ``B + 1``.

When the enable bit in the control register is low, no BTB hit is used: every block
ends at slot 7 and is not taken.

History
~~~~~~~

A taken branch at slot ``t`` of block ``B`` shifts its footprint
``fp = t[1:0] ^ B[1:0]`` into the history: ``GH = {GH[125:0], fp}``. The history
changes only at segment boundaries, so every block of a segment is predicted with the
same history, and each queue entry keeps that history as its checkpoint.

Training
~~~~~~~~

An update with ``be_upd_branch`` high looks for the way of its entry that hit with
slot ``be_upd_slot``, from the prediction data in the entry.

For a conditional branch (``be_upd_type`` 0) that hit in way ``w``, with provider ``p``
and direction ``d``:

1. The provider's counter moves one step towards the outcome (``be_upd_taken``) and
   saturates at 0 and 7. For a tagged provider the useful bit is set when ``d`` equals
   the outcome and cleared when it does not. For the base provider both copies are
   written.
2. When ``d`` differs from the outcome, every other tagged table whose entry hit moves
   its counter one step as well, keeping its useful bit.
3. When ``d`` differs from the outcome and ``be_upd_mispredict`` is high, an entry is
   allocated in the lowest-numbered table above ``p`` whose entry's useful bit is clear:
   tag as computed, counter 4 for taken or 3 for not taken, useful bit clear. When
   every table above ``p`` has its useful bit set (or ``p`` is T4), no entry is
   allocated and the useful bits of the entries of all tables above ``p`` are cleared.

An update of type 0 whose way hit with another type trains with ``p`` and ``d`` found as
for a type 0 hit.

All direction writes use the prediction data held in the entry, with the write mask
limited to the fields that the rule names, so no table is read for an update. Each
named field is written, even when its new value equals the old one. A counter is
therefore stepped from the value that the entry holds: two updates of one branch
from entries predicted with the same counter both write that counter plus one step.

The BTB is written when ``be_upd_taken`` is high and either the branch did not hit or
``be_upd_mispredict`` is high. The update reads the row again, and chooses the way
that is valid with the branch's tag and slot, else the first invalid way, else way 1.
It writes that way with valid, ``be_upd_type``, ``be_upd_slot``, ``B[17:10]`` and
``be_upd_target[19:2]``, and keeps the other way. When the chosen way was not already
the branch's own, the base counter of that position is set to 4 in both copies, after
any direction write of the same update. A branch resolved not taken is never
allocated. An entry predicted while ENABLE was low holds no hit, so its branches are
trained as BTB misses.

Control registers
-----------------

The AXI4-Lite slave has a 12-bit address and 32-bit data, and handles one write and
one read at a time. The write address and data may arrive in either order or together.
A write with ``axi_wstrb[0]`` low changes nothing. Only the addresses in the table are
mapped, and they answer OKAY. Every other address, 0x001 included, reads as zero and
answers SLVERR, and a write to it changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CTRL
     - 0 ENABLE
     - read/write
     - 1
     - use BTB hits for prediction
   * -
     -
     - 1 FLUSH
     - write 1
     - 0
     - empty both queues, cancel every lookup and update, and run the table walk, as
       a core reset does (see `Start after reset or flush`_). Reads as 0.
   * - 0x004
     - STATUS
     - 0 WALK
     - read
     -
     - a reset or flush walk is running, or waits for a run to end
   * -
     -
     - 1 IDLE
     - read
     -
     - waiting for a start redirect, from a core reset or flush (walk included) until
       prediction starts
   * -
     -
     - 2 MBIST_BUSY
     - read
     -
     - a run has been accepted and has not ended (a run accepted during a walk starts
       when the walk ends)
   * -
     -
     - 3 MBIST_DONE
     - read
     -
     - the last MBIST run has finished
   * -
     -
     - 4 MBIST_FAIL
     - read
     -
     - some macro failed in the last or current run
   * - 0x008
     - CONFIG
     - 7:0 FTQ_DEPTH, 31:16 version 0x0001
     - read
     -
     - build parameters

A read returns STATUS as it stands at the ``cfg_clk`` edge that follows its address
handshake, which is the edge at which ``axi_rvalid`` rises. A flush sets WALK and IDLE
at the ``clk`` edge at which it empties the queues and clears ``be_upd_ready``, and both
are high through a core reset. ``be_upd_ready`` rises one ``clk`` cycle after WALK and
MBIST_BUSY are both low, unless updates taken before a run are still waiting. The first
block after a start is presented 5 ``clk`` cycles after IDLE falls. Fetch valid and
``be_upd_ready`` fall one ``clk`` cycle after MBIST_BUSY rises, and MBIST_DONE rises in
the cycle in which MBIST_BUSY falls.

TAP
---

The TAP follows IEEE 1149.1. The instruction register has 4 bits and captures
``0001``. Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001 (after reset)
     - 32 bits, 0x1B9E0001 (version 1, part 0xB9E0, manufacturer field zero for the
       chip to set)
   * - MBIST_START
     - 1000
     - 14-bit macro mask. Update-DR with a non-zero mask starts a run on the macros
       whose bits are set.
   * - MBIST_STATUS
     - 1001
     - 16 bits: bit 0 done, bit 1 busy, bits 15:2 the fail flags of macros 0 to 13,
       read as zero until done
   * - BYPASS
     - 1111 and every other code
     - 1 bit, captures 0

Macro numbers, for the mask and the fail flags: 0 to 3 BTB banks 0 to 3, 4 and 5 base
copies 0 and 1, 6 to 13 T1 bank 0, T1 bank 1, T2 bank 0, T2 bank 1, T3 bank 0, T3
bank 1, T4 bank 0 and T4 bank 1.

The core accepts MBIST_START only when the TAP has passed through Test-Logic-Reset
since the last core reset, which means that it has left Test-Logic-Reset after the
core reset ended (a TAP that sits in Test-Logic-Reset across the core reset counts
once it leaves it). A TAP that powers up in a random state therefore cannot
start a run. A refused start changes nothing, so the status keeps done and busy low.

Memory BIST
-----------

A run tests every macro of the mask at once with March C- at the core clock
(w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0), each macro over its own
depth, with all-zero and all-one data. On the two-port macros the read and write ports
are busy in the same cycle. Each macro has a sticky fail flag, set by any read that
differs from the expected data. A run clears the fail flags and done, sets busy, and
ends with busy low and done high. The start and the status cross between ``tck`` and
``clk`` through synchronizers. March C- leaves every macro at zero, so prediction can
start after a run without a walk, but the back end must not present redirects, other
than a held start redirect, or updates while MBIST runs. The macros are not available
to the core then, and fetch valid and ``be_upd_ready`` stay low until the run ends (see
STATUS under `Control registers`_ for the cycles). Blocks already in the queues are kept
and are presented again when the run ends. An update taken before a run starts is
written when the run ends. Macros outside the mask are not accessed and keep their
contents. A flush written during a run empties the queues at once and runs its walk
after the run, so STATUS shows WALK with MBIST_BUSY until the run ends, then WALK
alone.

With ``test_mode`` high the ``cfg_clk`` and ``tck`` logic runs on ``clk``. The block then
works as in the functional mode at that clock, which is how scan capture sees it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - First cycle after
   * - ``rst_n``
     - Both streams stop presenting blocks, ``be_upd_ready`` falls, redirects are
       ignored, both queues and every lookup and buffered update are discarded, the
       histories clear, a running MBIST stops with done low and the fail flags clear,
       and the record of a passed Test-Logic-Reset clears. The control registers and
       the TAP are unchanged.
     - The table walk runs for 256 cycles, writing zero to every row of all 14 macros.
       A redirect in the first cycle after the reset or during the walk is held as the
       start redirect. ``be_upd_ready`` rises when the walk ends.
   * - ``axi_aresetn``
     - Every ``axi_*ready`` and ``axi_*valid`` output is low from the cycle that follows
       the first ``cfg_clk`` edge at which ``axi_aresetn`` is sampled low, a
       transaction under way is dropped, and CTRL returns to ENABLE high. The core, the
       queues and a running walk or MBIST are unchanged.
     - The reset holds through the first edge that samples ``axi_aresetn`` high, and
       the ready outputs rise at the second. A request presented in the first cycle
       after the reset waits for ready and completes normally. A ready output may be
       high for one cycle and low for the next while no request is held, which AXI
       allows.
   * - TAP reset (``trst_n`` or Test-Logic-Reset)
     - The instruction becomes IDCODE and the TAP's data registers clear. A running
       MBIST goes on. The core records that the TAP has passed Test-Logic-Reset.
     - The TAP follows ``tms`` from Test-Logic-Reset.

Latency and throughput
----------------------

With no conflict, a taken lookup on one stream is followed by the other stream's
first lookup of the next segment within 4 cycles, and with empty queues and fetch
ready on both streams that distance is seen between the two streams' blocks at the
ports. The block can deliver one block on each stream in every cycle.

.. list-table::
   :header-rows: 1

   * - Event in cycle ``n``
     - First effect at the ports
   * - taken lookup on one stream, queues empty and fetch ready
     - the next segment's first block on the other stream 2 cycles after the taken
       block, 4 at most with one lost arbitration
   * - redirect
     - first block of the new path presented in cycle ``n + 7``
   * - last cycle of a held start redirect
     - first block presented 8 cycles later
   * - update taken
     - table writes issued in ``n + 5`` (later while a BTB bank is busy, by at most 8
       cycles), entries retired in ``n + 6``. One update is taken per cycle, and an
       update that writes the BTB adds one idle cycle, or two when the update before it
       wrote the same BTB bank.

These latencies are those of the current design, given so that a testbench can bound
its waits. Only the handoff bound is a requirement. The testbench holds the design to
the start's 8 cycles exactly, for every start redirect that it presents until it sees
``be_upd_ready`` high and that no other redirect, reset, flush or MBIST run follows
before the first block.

Mutants
=======

Runs: ``signoff run signoff/bpu.toml --only mutants`` with the default draw at
commit 098ac5f's bench (first run), and at commit dbca240 inside ``make ci`` and with
``--seed 2``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Draw
     - All (26 of 30 needed)
     - Control (14 of 20 needed)
   * - first bench
     - default
     - 19
     - 13
   * - dbca240
     - default
     - 28
     - 16
   * - dbca240
     - ``--seed 2``
     - 28
     - 19

The first run left survivors in the walk, the sticky fail flags, the masks, the
Test-Logic-Reset record, the cut of an unfetched entry, the restart history and
tagged tables T3 and T4. The bench then gained a run over ``tagged.vec`` (T3 and T4
providers soon after a start, after a flush and after a core reset, over rows at both
ends of every table), an MBIST run with a stuck bit in all 14 macros under six masks,
a redirect sweep over every queue index, flush writes around the end of a walk,
Test-Logic-Reset sequences across core resets, and a run with ``test_mode`` high.

The survivors that remain change nothing that the ports can show within what the
interface states:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port-level test sees it
   * - 1, ``u_update`` write_free
     - it only changes when an update's writes are issued, and the interface bounds
       that only loosely
   * - 16, one prediction bit of stream 0, entry 0
     - it shows only when that entry's update is the last write to its counter before
       the counter is next used
   * - 93, 96, 108, the arbiter's wait counters
     - they act only after an update has waited 8 cycles for a BTB bank. One stream
       moves to the next bank every cycle and the other starts a segment two cycles
       after the taken lookup at the earliest, so no run makes an update wait more
       than 3 cycles
   * - 98, stream 1's bank grant
     - it only delays a BTB update by a few cycles
   * - 99, BTB bank 2's BIST enable
     - it adds BIST reads of a bank left out of the mask, whose data nothing uses
   * - 11, an empty MBIST_START mask, and 14, the clock mux select
     - the MBIST controller drops an empty mask, and the mux keeps the same rising
       edges

Two faults outside the draw
---------------------------

Two one-line faults that are not among the drawn mutants, each with the test that
sees it and why the other runs do not:

.. list-table::
   :header-rows: 1

   * - Fault
     - What the other runs do not reach
     - Test that sees it
   * - ``rtl/bpu_update.sv``: ``base_waddr`` takes ``block[8:3]`` for ``block[9:3]``,
       so the base counters of rows 64 to 127 are trained in rows 0 to 63
     - No other vector program has a conditional branch in a block whose base row is
       64 to 127 (``B[9]`` = 1). The only other branches there are the jumps of the
       mixed program, whose prediction does not read a counter, and no other
       conditional sits at the positions of rows 0 to 63 that the misplaced writes
       reach.
     - ``tests/cases/base_rows.vec`` (``base_rows_vectors`` in
       ``model/gen_vectors.py``), replayed in ``+test=update`` after
       ``straight.vec``: a conditional in base row 64 that is always taken and one
       at the same counter position of base row 0 that is taken once and then falls
       through. The generator requires a taken prediction from row 64 and a not-taken
       one from row 0, both from the base counter.
   * - ``rtl/bpu_ftq.sv``: ``candidate_bypass`` compares ``tail != candidate`` for
       ``tail == candidate``, so a block written into an empty queue reaches the
       port one cycle later, through the queue
     - The checker matches blocks by order and content, not by cycle. The handoff
       figure is the distance between the two streams' blocks, which both move by a
       cycle, so it stays at 2.
     - The checker times the first block after each start redirect that the bench
       holds until ``be_upd_ready`` is high: it must be presented 8 cycles after the
       redirect's last cycle (the interface description, Latency and throughput; the
       integration notes, Start and retirement), when no other redirect, reset,
       flush or MBIST run comes between. Every run that plays vectors must time at
       least one such start.

``make bench-cases`` shows both (``scripts/bench_case.py``, cases in
``tests/cases/bench/``): it builds the bench on the RTL and makes the cases' runs,
which must pass, then on a patched copy of the RTL for each fault, where a run must
fail with the text on the case's ``expect:`` line. It is part of ``make ci``. The
bench is built at ``-O0``, since its main test process compiles to one C++ function
of about 240,000 lines that took about 50 minutes at the default ``-Os``.

Run on the bench, cases and RTL of commit 1c71db2 (the make target took
8 min 10 s; each build about 2 min 40 s):

.. list-table::
   :header-rows: 1

   * - Build
     - Runs
     - Result
   * - RTL
     - ``+test=update``, ``+test=workload``
     - both pass
   * - ``base_write_row_bit6.patch``
     - ``+test=update``
     - fails: ``tests/cases/base_rows.vec line 79: stream 0 did not reach 16 blocks``.
       Before that the bench held two blocks as not the next listed one: a taken
       prediction of the row-0 conditional, whose counter had taken the row-64
       branch's training, and the row-64 block ending untaken at slot 7 where the list
       has it taken at slot 1
   * - ``ftq_bypass_inverted.patch``
     - ``+test=workload``, ``+test=update``
     - both fail at cycle 343: ``first block after a start presented 9 cycles after the
       redirect's last cycle, expected 8``

The first fault also passes ``+test=workload`` with the new bench (run once by hand
with that run alone, exit 0), which shows that the runner reports a fault that its
runs do not catch as passing. A run of the second case with its message printed
otherwise than the ``expect:`` line gives ended with exit 2 ("none printed" the
expected text), and ``make bench-cases`` failed, so a run that fails for another
reason is not taken for a caught fault.

With the new bench, ``signoff run signoff/bpu.toml --only lock,design,bench,coverage,mutants``
passed: bench 17 of 17 items, coverage 98.5% of lines and 97.2% of branches, mutants
28 of 30 and 16 of 20 in control logic with the default draw, the same survivors as
above. Sign-off's ``gatesim`` (``--only gatesim``) passed all 12 runs on the
synthesized netlist of this RTL (``make synth`` here), each from three random starts
and from all ones. Its final-netlist item could not run, since the routed database
was not rebuilt (a full ``make signoff`` takes about 6 hours), so the gate-level
bench on the final netlist is open for this bench. The number of starts timed per
run: ``workload`` 1, ``conflict`` 1,
``backpressure`` 2, ``csr`` 4, ``redirect`` 4, ``resets`` 7, ``tagged`` 7,
``update`` 3, ``mbist`` 1, ``test_mode`` 1, and none in ``mbist_fail`` and ``tap``.

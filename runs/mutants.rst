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

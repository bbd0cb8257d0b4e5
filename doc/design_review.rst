Design review
=============

The plan was reviewed before design work began, by working concrete cases through it.
A second round of cases from reading the plan and the requirements followed (R12 to
R17). Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. A covering run named here is one of the
testbench's runs (``+test=NAME``) or a flow or sign-off run recorded in ``runs/``.
Every bench run named here exists and passes on the current design. The sign-off
timing, power and IR runs named for R2, R3, R8 and R15 are those of the first full
pass (``runs/first_pass.rst``). There the drop of R8 is 1.18% with the macro views
that the fix names, and the timing of every mode at every corner was read. Setup
misses by up to 24.4 ps on 48 endpoints at the slow corner in func and mbist (the worst
ones end in ``u_history``; the others were not read one by one), and hold misses by up
to 13.2 ps on input paths at the fast corner in every mode, shift included. Those
misses were closed in later passes (``runs/closure.rst``): on the release 1.0 database
(``runs/release.rst``) the sign-off run with ``--release`` passes setup and hold in
every mode at every corner, the drop of R8 reads 1.10%, and ``signoff/pending`` is
empty.

The plan of release 1.1, the same RTL at a smaller outline with spare cells, was
reviewed in the same way (S1 to S5). Its covering runs are recorded in
``runs/release_1_1.rst``. Two faults found in release 1.1 at clock and reset boundaries
(R18, R19), the constraint that their layout needed (R20) and a fault of the ECO's
own window estimate with the clock nets that it hid (R21) are recorded in
``runs/release_1_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - On one program path a stream starts a segment only after the other has found the
       taken branch that ends the previous one. With a late handoff, lookups run at
       most one block per cycle, the two streams' lookups never meet, and two blocks
       per cycle over a whole window cannot be reached at any queue depth.
     - blocks sign-off
     - Early handoff from the L1 BTB read: the other stream looks up the first hit's
       target two cycles after the taken lookup, so lookups meet and the age rule
       decides real conflicts. The goals are the peak rate (both queues hold a block
       and fetch is ready on both), the handoff of 4 cycles or less, and the sustained
       rate, recorded.
     - ``+test=workload`` (FIGURE peak_blocks_per_100_cycles, handoff_cycles,
       sustained_blocks_per_100_cycles), ``+test=conflict``
   * - R2
     - A registered ``fe_s*_ready`` cannot drive a valid/ready source: block A on the
       port with ready high is delivered twice, or valid drops every other cycle.
     - breaks function
     - ``fe_s0_ready`` and ``fe_s1_ready`` drive the output-register enable and queue
       read pointer in the same cycle. ``be_upd_ready`` stays a flop output with a
       two-entry buffer.
     - ``+test=backpressure`` (two seeds in one run), block by block; sign-off timing
       of the ``fe_*_ready`` paths
   * - R3
     - ``cfg_clk`` given as 2.1333 ns against ``clk`` at 1.0667 ns leaves a 0.1 ps setup
       window on every ``cfg_clk`` to ``clk`` path, because OpenSTA aligns edges only to
       a relative 1e-6.
     - blocks sign-off
     - The SDC derives the ``cfg_clk`` period as twice the ``clk`` period, and the pair
       is listed as related clocks.
     - sign-off timing in func and mbist
   * - R4
     - Whole-row read-modify-write loses updates when two updates of one row overlap,
       and the read found no free port.
     - breaks function
     - Direction tables are written through ``wmask_in`` from the counters held in the
       queue entry, with no read. Only the BTB uses read-modify-write, merging its last
       two written rows into a later update of the same row.
     - ``+test=update``, ``+test=tagged``
   * - R5
     - A redirect that removed only younger segments left later entries of the same
       segment, which fetch then received as wrong-path blocks.
     - breaks function
     - A redirect also removes every entry after ``be_redir_ftq`` in its stream and
       that stream's lookups in flight, and cuts the redirected entry.
     - ``+test=redirect``
   * - R6
     - A redirect during the table walk after reset was ignored, so prediction never
       started.
     - breaks function
     - A redirect is ignored only while the synchronized reset is asserted. During the
       walk the newest is held and used when the walk ends.
     - ``+test=resets``, ``+test=redirect``
   * - R7
     - Tagged banks on block address bit 0 and BTB banks on bits 1:0 conflict in
       different ways, which the plan did not state.
     - breaks function
     - The conflict rule is stated per bank, and a lookup goes ahead only when it wins
       every bank it needs.
     - ``+test=conflict``
   * - R8
     - The kit's macro Liberty states 1.345 pJ per clock edge, about 60 mW for the 14
       macros, which on top of the specification's 23 mW gives about 6% static drop.
     - blocks sign-off
     - Run-time copies of the two macro Liberty files without internal power groups,
       made by a committed script and named as the macros' views. Bumps are fed at
       every strap point under the pad.
     - sign-off power and IR drop on the MBIST run
   * - R9
     - The locked cell ceiling of 100,000 allows 150,000 synthesized cells, three times
       the plan.
     - costs margin
     - Not changed. The planned size is held by the project's own count against 50,000
       placed cells, set by ``FTQ_DEPTH``.
     - first synthesis record in ``runs/``
   * - R10
     - A 300 um by 75 um outline holds the macros and the scan flops only at about 58%
       utilization.
     - costs margin
     - First estimate 315 um by 79 um, replaced by the figure from the first synthesis.
       Halos of 2 um or less.
     - placed utilization and scan hop figures from ``scripts/check_floorplan.py``
   * - R11
     - With ``tck`` stopped at power-up the TAP state is random and could start MBIST
       once the core leaves reset.
     - breaks function
     - MBIST_START is accepted only after the TAP has passed Test-Logic-Reset since the
       last core reset.
     - ``+test=tap``
   * - R12
     - More than ``FTQ_DEPTH`` consecutive blocks without a branch fill a queue. Only
       ``be_upd_last`` frees entries and such blocks get no update, so the queue stays
       full and both streams stop.
     - breaks function
     - The interface requires a retire-only update at least once for every eight
       blocks committed in a stream without another retiring update.
     - ``+test=update``, which replays the straight-line program
   * - R13
     - For a redirect in cycle n, a removed block can still be presented in n + 1, and
       the corrected segment can carry the same age, so fetch could take a wrong-path
       block as the corrected path.
     - breaks function
     - The interface states that fetch discards removed blocks transferred in cycles n
       and n + 1, and the block never presents a removed block from n + 2.
     - the testbench's redirect rule in every run that redirects
   * - R14
     - The back end and the block leave reset up to a cycle apart, so a one-cycle start
       redirect can arrive while the block is still in reset and be lost.
     - breaks function
     - The back end holds the start redirect until it sees ``be_upd_ready`` high, and
       prediction starts only in the first cycle after the walk with no redirect.
     - ``+test=resets``
   * - R15
     - Scan capture needs ``test_mode`` high and ``scan_en`` low, which no mode timed, so
       hold between the three unbalanced trees in capture was never checked.
     - costs yield
     - The shift mode sets only ``test_mode`` by case analysis and leaves ``scan_en``
       free, so capture paths are timed with all trees on the shift clock.
     - sign-off timing in the shift mode
   * - R16
     - At ``FTQ_DEPTH`` = 24 the queues hold 48 segments, and a 6-bit age compared with
       wrap-around is right only for distances below 32.
     - breaks function
     - The age tag is 7 bits, at the ports too (``fe_s*_age[6:0]``).
     - ``+test=workload`` (ages wrap past 127)
   * - R17
     - A core reset also reset the TAP, which IEEE 1149.1 forbids: a TAP chained with
       others jumps to Test-Logic-Reset in mid-shift.
     - breaks function
     - A ``trst_n`` port resets the TAP, and ``rst_n`` no longer does. MBIST_START still
       needs a Test-Logic-Reset after each core reset.
     - ``+test=resets``, ``+test=tap``
   * - S1
     - Spare flops off the chains, with clock and data tied, stop the flow. The restitch
       after the tree takes every scan flop and fails on one with no clock, and the
       floorplan and shift checks require every flop on a chain. A spare that is not a
       scan flop would leave a flop added by a later fix untested and hung on a frozen
       leaf.
     - blocks sign-off
     - The spare flops are scan flops on the chains, clocked by the tree builder from a
       leaf of their unit's clock, with only D tied. The chains stay within 8 flops of
       each other.
     - the chain trace and the scan shift simulation of the 1.1 netlist, with the spare
       flops named on their chains (``make scan-chains-final``, ``make scan-sim``,
       ``make scan-sim-icarus``), and ``make check-spares``
   * - S2
     - The kit has no two-input multiplexer, so a cluster mix that needs one cannot be
       built, and the flow bars the xp sizes.
     - blocks the work
     - ``AO22x1`` with an ``INVx1`` stands in for the multiplexer, and every spare is of
       an x1 size that the flow allows (``BUFx2`` for the buffer).
     - ``make check-spares`` on the final database, by type and cluster
   * - S3
     - The utilization window is narrow. At release 1.0's cell area the planned core
       reads 52.49%, and about 500 more hold cells would take it over 53.0%. The
       synthesized netlist cannot give the final area.
     - costs margin
     - Spares at about 0.5% of standard-cell area, the core sized from a trial of the
       1.1 netlist through global route, and an own check that holds 52.0 to 53.0% on
       the final database, inside the locked die.
     - ``make check-cells`` on the trial's global-route database and
       ``make check-cells-final`` on the final one
   * - S4
     - A clean build of a candidate that still carries release 1.0's record and views
       fails ``record`` (die and core smaller than in ``runs/signoff.csv``) and
       ``rebuilt`` (the LEF's size) by construction.
     - blocks sign-off
     - The clean build's own sign-off run may fail only on ``record`` and ``rebuilt``.
       The views and the record are then renewed from that database, and ``--release``
       runs on it from the release commit.
     - the clean build's verdict item by item, then the release run
   * - S5
     - Locking every test input would block the own checks' cases, whose good inputs sat
       at 26% and 47.6% utilization, below the new window.
     - blocks the work
     - The lock covers the testbench and its vectors only. The own checks' cases change
       with the outline and the spares.
     - ``make ci`` on the release commit
   * - R18
     - The AXI4-Lite slave cleared at the second ``cfg_clk`` edge that sampled
       ``axi_aresetn`` low. A read response held over a one-cycle reset, with
       ``axi_rready`` high after it, was transferred to a master that had been reset.
     - breaks function
     - The slave's reset is high while the port is low as well as in the cycle after.
     - ``+test=resets``
   * - R19
     - MBIST busy and done crossed to ``tck`` as two independent bits, so a status read
       at the end or start of a run could load 0x0000 or 0x0003. The fail flags were read
       raw, so a read at the start of a run after a failing one could show done with no
       flag set.
     - breaks function
     - The status crosses as a code that changes one bit at a time, and the TAP holds
       the fail flags while it sees done.
     - ``make status-crossing-cases``, ``+test=tap``, ``make tap-sequence``
   * - R20
     - With the new TAP flops the scan order changed. A chain steps between the
       ``cfg_clk`` and ``tck`` trees, which the constraints related in no way, so the
       flow timed the hop at no common period and could not close it. Three chains end
       on TAP flops, so their ``scan_out`` ports, timed against ``clk``, are driven from
       ``tck`` in the functional modes.
     - blocks sign-off
     - ``cfg_clk`` and ``tck`` get the one-period bound and no hold check that ``clk``
       and ``tck`` have. The ``scan_out`` crossing is listed as ``other`` in
       ``signoff/bpu.toml``, since nothing reads ``scan_out`` outside the shift mode.
     - the layout run of release 1.2, sign-off ``timing``, ``exceptions`` and
       ``crossings``
   * - R21
     - The ECO judged the port-register window against the mean late arrival of the
       port registers alone, where the specification's clocks item (sign-off's
       ``clocks`` check) takes each register's latency midway between early and late
       against the mean over every register of ``clk``. Its estimate read 43.4 ps where
       sign-off read 54.5 ps, so a layout outside the window passed the ECO. Below the
       late registers a level-5 clock net ran 55 to 75 um to its twelve leaves with
       200 ps edges, and the tree hung four split clock gates 85 to 110 um from their
       leaf buffers.
     - blocks sign-off
     - ``flow/clock_window.tcl`` measures the window as sign-off does, and
       ``flow/eco_clock.tcl`` puts a buffer beside the far loads of such nets before the
       timing ECO, whose check run stops on a register within 3 ps of the window's edge.
     - the check run on the base database (fails at +72.3 ps) and on the ECO's result,
       then sign-off ``clocks``

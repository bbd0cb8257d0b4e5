Clock tree balance
==================

The clock tree of ``bpu`` was rebuilt on the placed database of the trial (the RTL
of commit abd6275, ``FTQ_DEPTH`` 12) in a work area of its own, with the changes
below in ``flow/cts_setup.tcl``, ``flow/cts_repair.tcl`` and the clock-tree section
of ``flow/config.mk``. Nothing that ``make place`` reads was changed. The stage ran
on 4 threads in 5 minutes::

    cp build/flow/results/asap7/bpu/base/3_place.{odb,sdc} build/cts_dev/results/asap7/bpu/base/
    ln -s /work/main/build/flow/macro_lib build/cts_dev/macro_lib
    make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=/work/main/flow/config.mk \
        WORK_HOME=/work/main/build/cts_dev NUM_CORES=4 SKIP_REPORT_METRICS=1 \
        DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*' \
        do-4_1_cts

``do-4_1_cts`` is needed because the ``cts`` target follows the flow's timestamps
back to synthesis in an empty work area. Timing was then read with propagated
clocks by ``flow/mode_timing.tcl`` (``BPU_CLOCK_TREE_BUILT=1``) and by
``flow/tree_timing.tcl``, which is the same report with clock wires estimated on M5,
as the tree was built and repaired. Branch latencies come from
``flow/clock_branches.tcl`` (late is the slow corner, early the fast one).

Cause
-----

The 1.6 ns in the trial was not a branch latency. Its worst hold paths start at
scan lockup latches clocked by ``cfg_clk``, whose falling edge at 1,066.7 ps
falls on a rising edge of ``clk``. The required time is that edge plus the
capture flop's clock latency (trial, M5 wires)::

    1066.7 1066.7   clock cfg_clk (fall edge)
      35.2 1109.3 v u_clock_reset/u_cfg_clk_mux/u_mux/Y (AO22x2_ASAP7_75t_R)
       0.4 1174.3 v scan_lockup_5_1/CLK (DLLx1_ASAP7_75t_L)
                  ...
    1066.7 1066.7   clock clk (rise edge)
      39.6 1274.8 ^ u_ftq0/g_entry[11].u_icg/u_cell/GCLK (ICGx1_ASAP7_75t_R)
     100.0 1507.4 ^ clkbuf_leaf_4_u_ftq0/g_entry[11].gated_clk/Y (BUFx24_ASAP7_75t_L)
       1.2 1508.6 ^ u_ftq0/entry_meta[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          -263.1   slack (VIOLATED)

These scan hops cross from ``cfg_clk`` to ``clk``. In func the ``cfg_clk`` and
``tck`` trees start at their own ports and reach their flops after about 100 ps,
while ``clk`` reaches its flops after 400 to 450 ps. Hold repair stops on these
paths in every run (RSZ-0064), and they set the func worst hold slack.

In the trial tree the gated branches were late and spread, but by hundreds of
picoseconds, not by 1.6 ns. The tree builder put the 24 clock gates, the 24 SRAM
clock pins and the two clock muxes on one net (``Clock net "clk" for macros has 50
sinks``), built as a shallow tree clustered in fours, and the 4,200 free registers
on a six-level tree. Each gate's 311 registers span the whole block (about 220 by
56 um), so every gated branch is a tree across the block of its own, and the gates
stand 17 to 23 um from their registers' centroid. Moving a gate would not change
that.

Most hold buffers sit on scan hops. With this run's tree, before repair, 5,943 of the 8,571 failing func
endpoints were ``SI`` pins and 2,616 were ``D`` pins. A hop from ``QN`` straight to
``SI`` has no logic, so 8 ps of hold uncertainty and the 10 ps repair margin are
enough to need a cell on almost every hop, whatever the tree does. The SI hold arc
of ``SDFHx1`` is timed in func as well, because ``scan_en`` held at 0 does not
disable it.

The tree builder's latency balancing put a chain of 19 delay buffers in front of
the two clock muxes (``[INFO CTS-0036] inserted 26 delay buffers``). In shift,
where ``clk`` drives the ``cfg_clk`` and ``tck`` trees through those muxes, this
made the CSR and TAP flops 350 ps later than the registers they exchange scan data
with. The trial tree had such chains in front of both muxes as well::

      29.6  177.4 ^ delaybuf_0_clk/Y (BUFx12_ASAP7_75t_L)
      ...
      24.7  621.9 ^ delaybuf_18_clk/Y (BUFx12_ASAP7_75t_L)
      43.4  699.0 ^ u_clock_reset/u_cfg_clk_mux/u_mux/Y (AO22x2_ASAP7_75t_R)
       0.6  767.2 ^ u_csr/wdata_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -401.2   slack (VIOLATED)

Fix
---

* The SRAM clock pins are taken off ``clk`` before the tree is built and hung on
  the nearest leaf of the register tree after it (2.5 to 11.6 um away). The SRAMs
  now arrive with the registers instead of with the gates.
* ``CTS_ARGS`` adds ``-balance_levels`` and a buffer list of ``BUFx12_ASAP7_75t_L``
  in place of the stock BUFx24.
* After the tree, both clock muxes are moved from the end of the delay chain to
  its start, and the 19 delay buffers with their leaf buffer are removed
  (``cts_repair: 20 chain buffers removed, clock muxes now on clknet_1_1_0_clk``).
  The ``cfg_clk`` and ``tck`` trees now run early in shift, as they do in func.
* Setup is repaired first with the platform's cell list, then hold with the HB
  delay cells allowed. Hold repair used ``HB4xp67`` for 8,080 of its cells.

The repair then read::

    [INFO RSZ-0094] Found 244 endpoints with setup violations.
    [INFO RSZ-0046] Found 12124 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8596 hold buffers.

A shift hold pass in the same session was tried first and failed when func.sdc
was read after it::

    Error: func.sdc, 16 axi_aresetn already has an input delay with a reference
    pin, which OpenSTA can't replace or unset

It is now ``flow/cts_shift_hold.tcl``, a session of its own on ``4_1_cts.odb``
that writes ``4_2_shift_hold.odb``::

    make -f /opt/orfs/flow/Makefile ... NUM_CORES=2 run \
        RUN_SCRIPT=/work/main/flow/cts_shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

    cts_shift_hold: before repair
    worst slack min -74.1
    [INFO RSZ-0046] Found 371 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 225 hold buffers.
    cts_shift_hold: after repair
    worst slack min 10.0

The remaining shift misses before that pass were ``scan_en`` at the ``SE`` pins and
the synchronizer of TAP signals in ``u_mbist`` (``u_tap_sync``), which func does
not time for hold. The pass cost func setup on one SRAM input
(``u_mbist/mbist_busy`` to ``u_tables/u_t2_bank0/u_macro/wen_in``, -46.7 ps),
because it cannot see the func constraints.
The stage was run four times. The first run, with the shift pass ahead of the
func repair, stopped on the error above. The second had no fix for the clock
muxes and read -401.2 ps of shift hold with M5 wires. The third is the run in
the table. The fourth ran the final form of ``flow/cts_repair.tcl`` and was
checked against the third by its repair log.

The hold buffer limit was left alone, because the repair stopped on the crossing
paths above and not on a count.

Results
-------

Slack and TNS in ps. "Platform wires" is ``flow/mode_timing.tcl``, which estimates
clock wires at the platform's 51 ohm/um. "M5 wires" is ``flow/tree_timing.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - This run
     - With shift pass
   * - func setup WNS / TNS, platform wires
     - -82.2 / -2,039
     - -122.4 / -2,537
     - -122.4 / -2,580
   * - func setup, worst functional endpoint, platform wires
     - -67.7 (``u_ftq0/fetch_ptr[3]``)
     - -48.9 (``u_ftq0/tail[3]``)
     - -48.9
   * - func hold WNS / TNS, platform wires
     - -386.3 / -249,028
     - -329.4 / -191,953
     - -329.4 / -184,290
   * - shift hold WNS / TNS, platform wires
     - -319.5 / -256,963
     - -152.9 / -201,541
     - -105.6 / -180,969
   * - func setup WNS / TNS, M5 wires
     - met
     - met
     - -46.7 / -46.7
   * - func hold WNS / TNS, M5 wires
     - -263.1 / -36,614
     - -233.2 / -2,889
     - -233.2 / -2,688
   * - shift hold WNS / TNS, M5 wires
     - -375.7 / -53,188
     - -74.1 / -2,411
     - met (10.0 with the margin)
   * - endpoints found by hold repair
     - 12,168
     - 12,124
     - 371 more
   * - hold cells inserted
     - 10,122 (BUFx2)
     - 8,596 (8,080 HB4xp67)
     - 225 more
   * - standard-cell area with taps (um2)
     - 10,259
     - 10,250
     - 10,273
   * - gate clock inputs, late
     - 163 to 171
     - 183 to 213
     - as this run
   * - gated registers, late / early
     - 290 to 520 / 149 to 300
     - 334 to 479 / 172 to 262
     - as this run
   * - free registers, late (bulk)
     - 164 to 642 (4,237 in 350 to 450)
     - 198 to 450 (4,200 in 400 to 450)
     - as this run
   * - SRAM clock pins, late
     - 346 to 419
     - 433 to 457
     - as this run
   * - clk skew from ``report_clock_skew``, setup / hold
     - 285 / -224
     - 293 / 180
     - as this run

The worst func setup endpoints in both runs are scan hops into CSR flops
(``u_csr/axi_rdata[1]/SI`` in the trial, ``u_csr/araddr_q[8]/SI`` now), ``clk`` to
``cfg_clk`` crossings that carry data only in shift. The trial's worst hold skew
was between two queue entries (``u_ftq0/entry_meta[382]`` at 280 ps to
``u_ftq1/entry_meta[773]`` at 485 ps). Both worst skews of this run are the enable
check of a clock gate, whose clock pin sits upstream of its own branch, so every
gate enable path has about 250 ps less than a path between registers.

Open
----

* The two wire estimates disagree by 190 ns of func hold TNS, so the tree is
  judged here only as well as the estimate. Global routing with extracted clock
  wires will settle which figure holds.
* The cross-domain scan hops (``cfg_clk`` and ``tck`` lockups into ``clk`` flops)
  and the scan input of ``u_history/enable``, whose start point was not traced,
  still miss hold by up to 233 ps in func, and repair stops on them. They need either hold cells placed by hand or a func constraint
  that leaves ``SI`` to the shift mode. That constraint is not part of this run.
* The shift hold pass and the func repair cannot share a session, so the pass
  breaks func setup on paths that both modes share. It is not in the stage yet.
  The next run should repair func setup once more after it, in a third session,
  with buffer removal off so that the shift hold cells stay.
* Every gate's registers are spread over the block, so each gated branch remains
  a tree across the block. Cloning each gate per region of its registers would
  let the gates sit near the leaves and give the enable paths back most of their
  250 ps. It was not tried.
* Ordering the scan chains by leaf clock net would save hop buffers wherever
  neighbours in a chain now sit on different leaves. It belongs to the placement
  stage and was not tried.
* Setup and hold are estimates from placement. Nothing was routed, and signoff
  was not run on this database.

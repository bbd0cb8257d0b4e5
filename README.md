# Spoonsful-BPU

Spoonsful-BPU is the dual-stream branch predictor of a wide CPU front end, one in each core of a 48-core server
processor. The block `bpu` predicts up to two 32-byte fetch blocks per cycle for two decode clusters that take
alternate code segments. It holds a 2,048-branch BTB, a bimodal base table and four tagged direction tables in 14
SRAM macros, two fetch-target queues, full scan, March C- memory BIST through an IEEE 1149.1 TAP, and an AXI4-Lite
control port. It is built in ASAP7 for 937.5 MHz at the slow corner (SS, 0.63 V, 100 C).

![Final layout, coloured by unit](runs/layout_final.png)

Routed layout of release 1.1 (`runs/release_1_1.rst`): the 14 macros in one row on the south edge, the queues (blue)
along the north edge, the lookup pipelines (orange), the history (green), the arbiter (red) and the update unit
(purple) at mid-length, the test and control units (pink) at the west edge, the 32 spare-cell clusters (black), and
fill (grey).

**The RTL at the head of `main` is not yet signed off.** Commit a308095 mends two faults of release 1.1 at clock
and reset boundaries (`runs/release_1_2.rst`, review rows R18 to R20): the AXI4-Lite slave now clears from the first
`cfg_clk` edge that samples `axi_aresetn` low, and the MBIST status crosses to `tck` as a code that changes one bit
at a time, with the fail flags held at the TAP while it sees done. The testbench and `make status-crossing-cases`
fail on release 1.1's RTL and pass on the new one. The new RTL has been laid out once from synthesis through the
detailed route (0 violations) and the timing ECO, whose clock step stopped on four clock leaves still over its
60 ps threshold at the slow corner, so the layout is not closed and sign-off has not been run on it. Until it is,
**release 1.1 is the signed-off release**, and every figure in the table below is release 1.1's. The ECO scripts
(`flow/eco_vt.tcl`, `flow/eco.tcl`, `flow/eco_route.tcl`, `flow/eco_clock.tcl`) all stay in the build, since each
acts only where its own search finds work and the new layout needed the first and the last.

**Release 1.1 is commit 2daaf5e** (tag `v1.1`): the RTL of release 1.0 (commit dafc9b4, frozen) at the outline that
the present die limit gives (core 344.52 x 84.51 um, die 346.68 x 86.67 um, 30,046.8 um2), with 32 clusters of spare
cells for a later metal-only fix (`doc/integration.rst`). `signoff run signoff/bpu.toml --release` from that commit
ended `SIGNOFF PASS bpu: 30 passed` (not applicable: frozen, antenna, levels, faults) on the database of its build. That build (`runs/release_1_1.rst`) is a fresh clone of 08679f9 run
with `make signoff` (its detailed route run again in the same folder after a stop), whose ECO was then run again in the
same folder by `make signoff` after commits 0058ac4 (threshold-voltage swaps applied to a fresh copy of the routed
database, since the first ECO had dropped 33 nets' wires) and 6ca2321 (three clock leaves of `u_ftq0` routed again on
M4 to M7, which took the clock slew at the typical corner from 61.9 ps to 52.3 ps). A fresh clone of the release
commit has not been built from its first stage; the files that the stages before the ECO read are the same in
08679f9 and 2daaf5e.

**Release 1.0 is commit 2fb263b** (tag `v1.0`), at a die of 31,183 um2 with no spare cells. To build it, check out
the tag in a fresh clone and run `make signoff` there; its own limits file and views come with it, and the
specification's limits of today (die at most 30,050 um2) do not apply to it. Its record is `runs/release.rst`. A clean
rebuild of release 1.0 on another host of the same kind was reported to end `SIGNOFF PASS` with its detailed route
taking 4 h 19 min, and with its four-state scan shift check stopped at its 900 s time-out (about 960 s
there against 664 s in the record), so that own check counted as not run. The check now allows 3,600 s (861 s
measured on release 1.1's netlist).

Releases 1.0 and 1.1 have the RTL of commit dafc9b4, and every figure below was built from it.

## Targets

Figures of release 1.1 (`runs/release_1_1.rst`): the `--record` run from commit 3c0b22f on the database of its build
(above), which the release run from 2daaf5e repeated on the same database; release 1.0's figure follows where it
differs (`runs/release.rst`). Own checks are the project's scripts on the same database, run by that build's
`make signoff`.

| Target | Specification | Measured, release 1.1 | Status |
|---|---|---|---|
| Setup, func and mbist | 1.0667 ns, no negative slack at any corner | no negative slack at SS, TT or FF; sign-off's worst reads 0 ns at a lockup latch that borrows (`u_tap/tdo` to `scan_lockup_4_1/D`); the flow's own timing of the same database (its extraction, func, slow corner) puts the worst other endpoints at +9.0 ps (`u_tables/u_t1_bank0/u_macro/wen_in`, an SRAM pin) and +16.7 ps at a register (`u_history/segment_tag_fold[58]`); 1.0: +10.8 ps | met |
| Hold, every mode | no negative slack at any corner | +1.4 ps at FF (`u_t3_bank0` write data into its macro, `runs/release_1_1.rst`), +10.8 ps at TT, +13.7 ps at SS; 1.0: +4.3, +13.2, +16.8 ps | met, thinner than 1.0 at FF |
| Scan shift setup | 10 ns on every tree | met at every corner | met |
| Port skew at port registers | within sign-off's window | `clk` 32.0 ps at SS, 27.1 at TT, 24.3 at FF, of 53.3 ps (1.0: 45.3, 46.5, 49.0); `cfg_clk` 11.7 of 106.7 ps | met |
| `cfg_clk` insertion balanced to `clk` | balanced | port-register mean 397.9 ps against 369.5 ps at SS | met |
| Clock slew | 60 ps | 52.3 ps at TT (`u_ftq0/entry_meta[126]`); 1.0: 57.7 ps | met |
| Data slew | 320 ps | 301.3 ps worst (SS), no pin over in any mode | met |
| Port buffers | every port | every port | met |
| Routing | M1 to M7, no violation | 0 router violations, no global-route overflow, 535,733 um of wire (1.0: 548,160) | met |
| DRC, LVS | the kit's deck; pins on their nets | both pass | met |
| Equivalence | final netlist equal to the synthesized one and the RTL | both pass | met |
| Gate-level bench | every run on both netlists | 24 of 24 pass | met |
| Crossings | every crossing listed with its scheme | 34 crossings, all pass | met |
| Power, MBIST workload | recorded | 36.1 mW (24.8 mW of macros) | recorded |
| IR drop | 2.4% per rail at the MBIST power | 1.21% (8.49 mV) on VDD, 1.18% on VSS; 1.0: 1.10% | met |
| Die area | 30,050 um2 or less | 30,046.8 um2 (346.68 x 86.67 um); 1.0: 31,183 um2 | met |
| Peak delivery | 200 blocks per 100 cycles | 200 | met |
| Handoff | 4 cycles or less | 2 | met |
| Sustained delivery | recorded | 66.1 blocks per 100 cycles | recorded |
| Size | about 50,000 placed cells | 60,843 synthesized, 63,872 placed and routed with 512 spares (taps and fill aside) | recorded |
| Utilization | 53% (the own check's window 52.0 to 53.0%) | 52.59% (cells 9,553 with 52.7 of spares, taps 140, macros 5,618 um2); 1.0: 50.5% | met |
| Spare cells | about 0.5% of cell area, in clusters, tied, on the grid | 32 clusters of 16, 0.552% of cell area, all fixed on the site grid, inputs on 128 tie cells, 32 spare scan flops on the chains (`make check-spares`) | met |
| SLVT share | 28% of cells or less | 10.69% | met |
| Hold buffers | under 10% of cell area | 2.91% (2,766 cells, 277.9 um2) | met |
| Scan chains | 12, within 8 flops, hops of 30 um or less, lockups between trees | 984 to 986 flops, longest hop 27.0 um, 42 lockup latches at the tree crossings | met |
| Scan shift simulation | every chain of the final netlist | 12 of 12 chains pass, in Verilator and four-state in Icarus | met |
| MBIST on the final netlist | every macro through the TAP; planted faults found | 14 of 14 pass in 2,566 core cycles; stuck bits read in `u_btb2` and `u_t3_bank0` only | met |
| Mutants | 85% of 30 and 70% of 20 in control logic | 93% and 80% | met |
| Coverage | 90% of lines and branches | 98.5% of lines, 97.2% of branches | met |
| Reset X check | no control output unknown after reset | none unknown | met |

Timing is sign-off's, at the slow (SS, 0.63 V, 100 C, maximum RC), typical and fast (FF, minimum RC) corners with
5% OCV, on extracted parasitics. The macros' timing comes from their typical-only Liberty view, so every path through
a macro is an estimate.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`, rows R1
to R17 and S1 to S5), the reference model and its vectors, the RTL of every unit at full size, a self-checking
testbench with its coverage and mutant checks in CI, constraints for the three modes, the flow from synthesis to GDS
with its timing ECO as the last stage, the spare cells (`flow/spares.plan`, `flow/spares.tcl`, checked by
`make check-spares`), the hand-off views in `views/` (LEF, Liberty for the slow and fast corners, SDC for each mode,
the chain order; written by `make views` and copied by `make views-commit`, compared by sign-off's `rebuilt` check),
and the hand-off documents (`doc/tap.rst` with its TCK listing checked against the RTL, `doc/integration.rst`). GDS,
netlist and SPEF are built by `make views` and not committed.

Closed with release 1.1: the outline that the die limit gives (52.59% utilization), the spare cells, the clock slew
(52.3 ps after the clock ECO, `flow/eco_clock.tcl`), the renewed `runs/signoff.csv` and views, and, on its netlist
(md5 b6a6a3cbfb0f1d0c6b5b9067e17122de, the same before and after the clock ECO), the gate-level MBIST record
(`runs/mbist_final.rst`), the chain trace and the scan shift simulation in Verilator and four-state Icarus
(`runs/scan_final.rst`) and the own checks.

Open:
- The new RTL (commit a308095 and the constraints of 6c095dc) has no sign-off run and no release. Its layout run
  (`runs/release_1_2.rst`) routed with 0 violations at 52.43% utilization. Its clock tree hangs single clock gates
  of the queues on leaves 90 to 170 um long (111.4 ps at the slow corner on the worst). Routed on M4 to M7 they
  still read up to 75.3 ps there, so the ECO's clock step stopped. On that database sign-off's `clocks` check
  passes the clock slew (55.4 ps at the typical corner) but not the `clk` port-register window (54.5 to 59.1 ps
  against 53.3 ps, 30 of 262 registers), which the ECO's own estimate put inside it. The tree step or a buffer
  ECO beside the far clock gates, and the ECO's window estimate, are the next work; then sign-off, the record,
  the release run, the gate-level MBIST and scan simulations of the new netlist, and a clean rebuild.
- Hold at FF is +1.4 ps (release 1.0: +4.3 ps), on `u_t3_bank0`'s write data into its macro: the macro is clocked
  50.2 ps after its write-data register at the fast corner, against the macro's typical-only 50 ps hold time
  (`runs/release_1_1.rst`). A delay cell there needs a placement ECO and a detailed route; it was not made.
- The release database comes from the clean build's folder with its ECO run again from later commits, not from one
  `make signoff` of a fresh clone of the release commit; that rebuild (about 7 h on this host, 4 h 14 min of it in the
  detailed route) has not been run.
- Release 1.0's own record says that the 10 ps rise in clock slew and the 115 extra hold cells against the closure
  pass were not traced, and that is still so.

Known limits, listed in `doc/integration.rst`: the SRAM views are typical only, so every figure that rests on them is
an estimate; no metal fill is drawn; the TAP's IDCODE has a zero manufacturer field and `tdo` is never high
impedance; in four-state gate simulation, releasing `rst_n` before `trst_n` has cleared the TAP carries an X into the
BIST controller. No ATPG or fault grading was run, and the TAP has no boundary-scan register.

Out of scope, as the requirements set it: teaching material; parameter sweeps or method comparisons as a deliverable;
home-made sign-off checkers and tests of the build scripts; report frameworks, web pages and dashboards; compilers and
SDKs; copies of existing cores; analog design; commercial tools; any other process kit; committed kit files,
netlists, routed databases, GDS, SPEF or logs; blanket false paths, and logic added to reach a size.

## Using the repository

The tools are those of the machine: the `signoff` command (the sign-off, which this project configures in
`signoff/` and never wraps), OpenROAD-flow-scripts with its asap7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and `bc`.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 20 to 30 minutes): model tests, vector check, the own checks' bad cases, the reset X check, the MBIST status crossing simulation with its bad cases, then the sign-off function checks (lock, design, bench, coverage, mutants) beside the flow through global placement with the spare cells, `signoff --early` on the placed database, the floorplan and scan check, the cell mix check and the spare cell check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make vectors` | regenerates `tests/cases/*.vec` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages to GDS; a stage is redone when the content of its inputs changes (`make grt` stops after global route, for trials) |
| `make signoff` | the whole flow, the hand-off views, `signoff run signoff/bpu.toml` and the own checks (several hours) |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF, SDC per mode and the scan chain order |
| `make own-checks` | the project's own checks of the final database: bump feed points, floorplan and scan chains, cell mix with hold-buffer area and the 52.0 to 53.0% utilization window, the spare cells, the reset X check and the scan shift simulation with its bad cases |
| `make check-spares`, `make check-spares-cases` | the spare cells of a database listed by type and cluster with their places and tie nets, and checked against `flow/spares.plan`; and the check's bad cases |
| `make scan-sim`, `make scan-sim-cases` | the scan shift simulation of `6_final.v` (Verilator; `scan-sim-icarus` for four-state Icarus), and its bad cases |
| `make early`, `make check-floorplan`, `make timing-modes` | checks of the placed database |
| `make eco` | the timing ECO on the routed database, a flow variant of its own (`build/flow/results/asap7/bpu/eco`), which is the final database: threshold-voltage swaps for setup and the port-register window first (`flow/eco_vt.tcl`, no wire moves); only where misses remain, new and resized cells and a detailed route (`flow/eco.tcl`, then `flow/eco_route.tcl` if the incremental route stops); last, any clock leaf whose registers see more than 60 ps at the slow corner is routed again on M4 to M7, with the fill and the tree's non-default rules set aside around the route (`flow/eco_clock.tcl`, three OpenROAD runs, no cell or connection changes) |
| `make hold-classes`, `make clock-report` | hold cells of a database by the paths they delay, and clock latency and skew per tree at the slow and fast corners |
| `make scan-chains-final` | the chain order traced from the final database (the hand-off file); `scan-chains-final-cases` shows it failing on broken chains |
| `make mbist-gate` | March C- on all 14 macros through the TAP on the final netlist, clean and with two planted stuck bits (`mbist-gate-cases` for its bad cases) |
| `make status-crossing` | reads MBIST_STATUS through the TAP pins at 50 ps steps over a `tck` period around each status change, with the code bits skewed (`status-crossing-cases` for its bad cases, in CI) |
| `make tap-sequence` | drives the TCK listing of `doc/tap.rst` into the RTL and checks every TDO bit (`tap-sequence-cases` for its bad cases, in CI) |
| `make views-commit` | copies the text views into `views/`, which sign-off compares with `build/views/` |
| `make layout-png` | redraws `runs/layout_final.png` from the final database |
| `make xcheck`, `make check-cells` | the reset X check and the cell mix check; `make xcheck-cases` and `make check-cells-cases` show them failing on bad inputs |

`build/` holds every generated file and is not committed.

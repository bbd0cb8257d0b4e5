# Spoonsful-BPU

Spoonsful-BPU is the dual-stream branch predictor of a wide CPU front end, one in each core of a 48-core server
processor. The block `bpu` predicts up to two 32-byte fetch blocks per cycle for two decode clusters that take
alternate code segments. It holds a 2,048-branch BTB, a bimodal base table and four tagged direction tables in 14
SRAM macros, two fetch-target queues, full scan, March C- memory BIST through an IEEE 1149.1 TAP, and an AXI4-Lite
control port. It is built in ASAP7 for 937.5 MHz at the slow corner (SS, 0.63 V, 100 C).

![Final layout, coloured by unit](runs/layout_final.png)

Routed layout of the release 1.2 database (`runs/release_1_2.rst`): the 14 macros in one row on the south edge, the
queues (blue) along the north edge, the lookup pipelines (orange), the history (green), the arbiter (red) and the
update unit (purple) at mid-length, the test and control units (pink) at the west edge, the 32 spare-cell clusters
(black), and fill (grey).

**Release 1.2 is commit 1fba576** (tag `v1.2`), the signed-off release. One `make signoff` in a fresh clone of
that commit rebuilt every stage to GDS, ECO included, with databases equal to those of the release build, and ended
`SIGNOFF PASS bpu: 29 passed` (not applicable: lock, frozen, antenna, levels, faults) with the own checks passing
(`runs/rebuild_1_2.rst`). Its RTL is that of commit a308095, which mends two faults of release 1.1 at clock and reset boundaries
(`runs/release_1_2.rst`, review rows R18 to R20): the AXI4-Lite slave now clears from the first `cfg_clk` edge that
samples `axi_aresetn` low, and the MBIST status crosses to `tck` as a code that changes one bit at a time, with the
fail flags held at the TAP while it sees done. The testbench and `make status-crossing-cases` fail on release 1.1's
RTL and pass on the new one. `signoff run signoff/bpu.toml --release` from 1fba576 ended `SIGNOFF PASS bpu: 30 passed` on the same database.

**Release 1.1 is commit 2daaf5e** (tag `v1.1`), the release before: the RTL of release 1.0 (commit dafc9b4, frozen) at the outline that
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

Releases 1.0 and 1.1 have the RTL of commit dafc9b4; release 1.2 has that of a308095, and every figure below was
built from it.

## Targets

Figures of release 1.2 (`runs/release_1_2.rst`): the `--record` run from commit 31f395c on the database of its build
(above), which wrote `runs/signoff.csv`; release 1.1's figure follows where it differs (`runs/release_1_1.rst`). Own
checks are the project's scripts on the same database (`make own-checks` and `make mbist-gate`, from 31f395c).

| Target | Specification | Measured, release 1.2 | Status |
|---|---|---|---|
| Setup, func and mbist | 1.0667 ns, no negative slack at any corner | +7.5 ps at SS (`be_redir_target[24]` into `u_history/redirect_target[24]`), +182.3 ps at TT, +278.8 ps at FF; 1.1: 0 at a borrowing lockup latch | met |
| Hold, every mode | no negative slack at any corner | +1.8 ps at FF (`u_ftq1/entry_pc[323]` to the scan input of `u_ftq1/entry_block[414]`), +12.8 ps at TT, +22.4 ps at SS; 1.1: +1.4, +10.8, +13.7 ps | met |
| Scan shift setup | 10 ns on every tree | +654.9 ps at SS, the least of any corner | met |
| Port skew at port registers | within sign-off's window | `clk` 31.6 ps at SS, 25.1 at TT, 23.9 at FF, of 53.3 ps (1.1: 32.0, 27.1, 24.3); `cfg_clk` 8.4 of 106.7 ps | met |
| `cfg_clk` insertion balanced to `clk` | balanced | mean 417.3 ps against 394.2 ps at SS | met |
| Clock slew | 60 ps | 54.2 ps at TT (`u_ftq0/entry_history[48]`); 1.1: 52.3 ps | met |
| Data slew | 320 ps | 301.0 ps worst (FF), no pin over in any mode | met |
| Port buffers | every port | every port | met |
| Routing | M1 to M7, no violation | 0 router violations, no global-route overflow, 531,214 um of wire (1.1: 535,733) | met |
| DRC, LVS | the kit's deck; pins on their nets | both pass | met |
| Equivalence | final netlist equal to the synthesized one and the RTL | both pass | met |
| Gate-level bench | every run on both netlists | 24 of 24 pass (release 1.2's bench) | met |
| Crossings | every crossing listed with its scheme | 37 crossings, all pass (1.1: 34) | met |
| Power, MBIST workload | recorded | 36.3 mW (24.8 mW of macros) | recorded |
| IR drop | 2.4% per rail at the MBIST power | 1.14% (7.96 mV) on VDD, 1.20% on VSS; 1.1: 1.21%, 1.18% | met |
| Die area | 30,050 um2 or less | 30,046.8 um2 (346.68 x 86.67 um) | met |
| Peak delivery | 200 blocks per 100 cycles | 200 | met |
| Handoff | 4 cycles or less | 2 | met |
| Sustained delivery | recorded | 66.1 blocks per 100 cycles | recorded |
| Size | about 50,000 placed cells | 60,441 synthesized, 63,596 placed and routed with 512 spares (taps and fill aside) | recorded |
| Utilization | 53% (the own check's window 52.0 to 53.0%) | 52.43% (cells 9,508 with 52.7 of spares, taps 140, macros 5,618 um2); 1.1: 52.59% | met |
| Spare cells | about 0.5% of cell area, in clusters, tied, on the grid | 32 clusters of 16, 0.554% of cell area, all fixed on the site grid, inputs on 128 tie cells, 32 spare scan flops on the chains (`make check-spares`) | met |
| SLVT share | 28% of cells or less | 10.61% | met |
| Hold buffers | under 10% of cell area | 2.99% (2,852 cells, 284.2 um2; the ECO's 4 delay cells are not counted, being named `eco_holdbuf_*`) | met |
| Scan chains | 12, within 8 flops, hops of 30 um or less, lockups between trees | 985 to 987 flops, longest hop 27.0 um, 31 lockup latches at the tree crossings | met |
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
to R21 and S1 to S5), the reference model and its vectors, the RTL of every unit at full size, a self-checking
testbench with its coverage and mutant checks in CI, constraints for the three modes, the flow from synthesis to GDS
with its timing ECO as the last stage, the spare cells (`flow/spares.plan`, `flow/spares.tcl`, checked by
`make check-spares`), the hand-off views in `views/` (LEF, Liberty for the slow and fast corners, SDC for each mode,
the chain order; written by `make views` and copied by `make views-commit`, compared by sign-off's `rebuilt` check),
and the hand-off documents (`doc/tap.rst` with its TCK listing checked against the RTL, `doc/integration.rst`). GDS,
netlist and SPEF are built by `make views` and not committed.

Closed with release 1.1: the outline that the die limit gives, the spare cells and the clock ECO's first form.

Closed with release 1.2: the two RTL faults (R18, R19) with their tests, the constraints of the new scan hop (R20),
the ECO's window measured as sign-off measures it and the clock nets mended before the timing ECO (R21,
`flow/clock_window.tcl`, `flow/eco_clock.tcl`), the shift-mode hold of the chains that start at TAP flops
(`flow/eco_hold.tcl`), the renewed `runs/signoff.csv` and views, and, on its netlist (md5
bbea559b723d4fce968c20bd505551a0), the gate-level MBIST record (`runs/mbist_final.rst`), the chain trace and the scan
shift simulation in Verilator and four-state Icarus (`runs/scan_final.rst`) and the own checks.

Closed after release 1.2, with no change to the RTL, constraints or layout: tests for two one-line faults outside
the mutant draw (`runs/mutants.rst`, Two faults outside the draw). `tests/cases/base_rows.vec` puts conditionals at
one base counter position in base rows 0 and 64 and is replayed in `+test=update`; the checker times the first block
after each held start redirect, 8 cycles after its last cycle as the interface description's latency table gives.
`make bench-cases` shows each fault failing and is part of `make ci`. On the bench of commit 1c71db2,
`signoff run --only lock,design,bench,coverage,mutants` passes with the figures of release 1.2 (mutants 28 of 30
and 16 of 20, coverage 98.5% and 97.2%).

Open:
- The gate-level bench (sign-off's `gatesim`) has not been run with this bench on the final netlist, which only a
  full `make signoff` (about 6 hours) rebuilds; the gate-level figure above is release 1.2's, with its bench. On the
  synthesized netlist of the same RTL, `gatesim` passes all 12 runs of this bench from four starts each.
- Hold at FF is +1.8 ps, on a scan hop in `u_ftq1` (release 1.1: +1.4 ps on `u_t3_bank0`'s write data into its
  macro). The macros' hold times come from their typical-only views, so hold into a macro is an estimate.
- The ECO's own timing reads input paths up to 8 ps better than sign-off does, since its session with two corners
  picks another reference register for the port budgets than sign-off's sessions of one corner each; its setup
  margin of 15 ps covers that on this layout (+7.5 ps at SS in sign-off against +15.5 ps in the ECO), but the two
  are not made to agree.
- Why the detailed route took 2 h 30 min here against 4 h 14 min for release 1.1, and whether the routed database
  before the ECO already missed the shift-mode hold, were not traced.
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
| `make ci` | the test command (about 20 to 30 minutes): model tests, vector check, the own checks' bad cases, the reset X check, the MBIST status crossing simulation with its bad cases, then the sign-off function checks (lock, design, bench, coverage, mutants) beside the bench's fault cases (`make bench-cases`) and the flow through global placement with the spare cells, `signoff --early` on the placed database, the floorplan and scan check, the cell mix check and the spare cell check |
| `make bench-cases` | builds the bench on the RTL and on a patched copy for each fault in `tests/cases/bench/`, and shows each fault failing the runs named in its case, with the text on its `expect:` line, where the RTL passes them (`scripts/bench_case.py`, about 8 minutes) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make vectors` | regenerates `tests/cases/*.vec` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages to GDS; a stage is redone when the content of its inputs changes (`make grt` stops after global route, for trials) |
| `make signoff` | the whole flow, the hand-off views, `signoff run signoff/bpu.toml` and the own checks (several hours) |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF, SDC per mode and the scan chain order |
| `make own-checks` | the project's own checks of the final database: bump feed points, floorplan and scan chains, cell mix with hold-buffer area and the 52.0 to 53.0% utilization window, the spare cells, the reset X check and the scan shift simulation with its bad cases |
| `make check-spares`, `make check-spares-cases` | the spare cells of a database listed by type and cluster with their places and tie nets, and checked against `flow/spares.plan`; and the check's bad cases |
| `make scan-sim`, `make scan-sim-cases` | the scan shift simulation of `6_final.v` (Verilator; `scan-sim-icarus` for four-state Icarus), and its bad cases |
| `make early`, `make check-floorplan`, `make timing-modes` | checks of the placed database |
| `make eco-clock`, `make eco` | the ECO on the routed database, a flow variant of its own (`build/flow/results/asap7/bpu/eco`), which is the final database. `eco-clock` first (`flow/eco_clock.tcl`, three OpenROAD runs): a buffer beside the far loads of each clock leaf whose register or clock-gate pins see more than 60 ps at the slow corner, and of the clock net with the longest wire above a port register outside the window (`flow/clock_window.tcl`, measured as sign-off measures it), other slow leaves routed again on M4 to M7, with every other cell and wire left in place. Then `eco`: threshold-voltage swaps between flavours of one cell for the port window, slow leaf drivers, setup and hold (`flow/eco_vt.tcl`, no wire moves); only where misses remain, new and resized cells and a detailed route (`flow/eco.tcl`, then `flow/eco_route.tcl` if the incremental route stops); last, a check run that extracts the result and stops on a slow clock pin, a setup or hold miss, or a port register within 3 ps of the window's edge |
| `make hold-classes`, `make clock-report` | hold cells of a database by the paths they delay, and clock latency and skew per tree at the slow and fast corners |
| `make scan-chains-final` | the chain order traced from the final database (the hand-off file); `scan-chains-final-cases` shows it failing on broken chains |
| `make mbist-gate` | March C- on all 14 macros through the TAP on the final netlist, clean and with two planted stuck bits (`mbist-gate-cases` for its bad cases) |
| `make status-crossing` | reads MBIST_STATUS through the TAP pins at 50 ps steps over a `tck` period around each status change, with the code bits skewed (`status-crossing-cases` for its bad cases, in CI) |
| `make tap-sequence` | drives the TCK listing of `doc/tap.rst` into the RTL and checks every TDO bit (`tap-sequence-cases` for its bad cases, in CI) |
| `make views-commit` | copies the text views into `views/`, which sign-off compares with `build/views/` |
| `make layout-png` | redraws `runs/layout_final.png` from the final database |
| `make xcheck`, `make check-cells` | the reset X check and the cell mix check; `make xcheck-cases` and `make check-cells-cases` show them failing on bad inputs |

`build/` holds every generated file and is not committed.

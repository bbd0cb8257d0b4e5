# Spoonsful-BPU

Spoonsful-BPU is the dual-stream branch predictor of a wide CPU front end, one in each core of a 48-core server
processor. The block `bpu` predicts up to two 32-byte fetch blocks per cycle for two decode clusters that take
alternate code segments. It holds a 2,048-branch BTB, a bimodal base table and four tagged direction tables in 14
SRAM macros, two fetch-target queues, full scan, March C- memory BIST through an IEEE 1149.1 TAP, and an AXI4-Lite
control port. It is built in ASAP7 for 937.5 MHz at the slow corner (SS, 0.63 V, 100 C).

![Final layout, coloured by unit](runs/layout_final.png)

Routed layout of the first closure pass (`runs/closure.rst`): the 14 macros in one row on the south edge, the queues
(blue) along the north edge, the lookup pipelines (orange), the history (green), the arbiter (red) and the update unit
(purple) at mid-length, the test and control units (pink) at the west edge, and fill (grey).

The design is **not signed off**. It has been taken through the whole flow to GDS twice. On the routed database of
the closure pass, `signoff run signoff/bpu.toml -D variant=base` ends `SIGNOFF OPEN`: 26 checks pass, among them hold
in every mode at every corner, the clock tree, the port buffers and the 53% outline, and two items stay open, both
listed in `signoff/pending`: one setup endpoint by 3.9 ps and the slew on the test enables of the split clock gates. The timing ECO that repairs both
(`make eco`) had not finished routing when this was written.

The RTL is frozen at commit dafc9b4: every result below was built from it, and neither pass called for an RTL change.

## Targets

Figures from the first closure pass: the routed database built by the flow scripts of commit 69b85ec from the RTL of
dafc9b4 (`make place cts route finish`), and the full sign-off run on it with `-D variant=base --record` and the
configuration of commit e291790 (`SIGNOFF OPEN`, 26 passed). Own checks are the project's scripts on the same database. The first
pass's figures are in `runs/first_pass.rst`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup, func and mbist | 1.0667 ns, no negative slack at any corner | -3.9 ps at SS on 1 endpoint (`u_update/entry_ftq[0]` to `u_update/buffer[1][131]`); met at TT and FF | open |
| Hold, every mode | no negative slack at any corner | +4.4 ps at FF, +14.2 ps at TT, +20.9 ps at SS | met |
| Scan shift setup | 10 ns on every tree | met at every corner | met |
| Port skew at port registers | within sign-off's window | `clk` 38.8 ps of 53 ps, `cfg_clk` 12 of 107 ps | met |
| `cfg_clk` insertion balanced to `clk` | balanced | mean arrival 420.0 against 384.1 ps at SS (14 balance buffers) | met |
| Clock slew | 60 ps | 47.8 ps at TT | met |
| Data slew | 320 ps | 900.8 ps at SS on the test enables of the split clock gates (101 to 114 pins by corner) | open |
| Port buffers | every port | every port | met |
| Routing | M1 to M7, no violation | 0 router violations, no global-route overflow, 543,706 um of wire | met |
| DRC, LVS | the kit's deck; pins on their nets | both pass | met |
| Equivalence | final netlist equal to the synthesized one and the RTL | both pass | met |
| Gate-level bench | every run on both netlists | 24 of 24 pass | met |
| Crossings | every crossing listed with its scheme | 34 crossings, all pass | met |
| Power, MBIST workload | recorded | 36.2 mW (24.8 mW of macros) | recorded |
| IR drop | 2.4% per rail at the MBIST power | 1.10% (7.7 mV) | met |
| Die area | 31,183 um2 or less | 31,183 um2 (349.974 x 89.10 um) | met |
| Peak delivery | 200 blocks per 100 cycles | 200 | met |
| Handoff | 4 cycles or less | 2 | met |
| Sustained delivery | recorded | 66.1 blocks per 100 cycles | recorded |
| Size | about 50,000 placed cells | 60,843 synthesized, 63,507 placed and routed (taps and fill aside) | recorded |
| Utilization | 53% | 50.5% (cells 9,512, taps 142, macros 5,618 um2) | met |
| SLVT share | 28% of cells or less | 10.82% | met |
| Hold buffers | under 10% of cell area | 2.89% (2,725 cells, 274.6 um2) | met |
| Scan chains | 12, within 8 flops, hops of 30 um or less, lockups between trees | 982 to 983 flops, longest hop 27.0 um, 34 lockup latches | met |
| Scan shift simulation | every chain of the final netlist | 12 of 12 chains pass (24,176 bits), in Verilator and four-state in Icarus | met |
| MBIST on the final netlist | every macro through the TAP; planted faults found | 14 of 14 pass in 2,566 core cycles; stuck bits read in `u_btb2` and `u_t3_bank0` only | met |
| Mutants | 85% of 30 and 70% of 20 in control logic | 93% and 80% | met |
| Coverage | 90% of lines and branches | 98.5% of lines, 97.2% of branches | met |
| Reset X check | no control output unknown after reset | none unknown in 301 cycles | met |

Timing is sign-off's, at the slow (SS, 0.63 V, 100 C, maximum RC), typical and fast (FF, minimum RC) corners with
5% OCV, on extracted parasitics. The macros' timing comes from their typical-only Liberty view.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`), the
reference model and its vectors, the RTL of every unit at full size, a self-checking testbench with its coverage and
mutant checks in CI, constraints for the three modes, the flow from synthesis to GDS at the 53% outline, and the
hand-off documents (`doc/tap.rst` with its TCK listing checked against the RTL, `doc/integration.rst`). The closure
pass (`runs/closure.rst`) cut the hold cells from 10,299 to 2,725 by stitching the chains again in the order of the
clock leaves, shortened the `clk` tree from 13 to 10 levels by splitting the queue-entry clock gates, gave each SRAM
a clock buffer of its own, buffered the scan ports, and set the repair margins from the first pass's correlation.

Open (each with its figure and cause in `signoff/pending` and `runs/closure.rst`):
- setup at the slow corner, -3.9 ps on one endpoint, which routed 34 ps below the global router's estimate;
- slew on the test enables of the split clock gates: the copies joined `scan_en` nets that the flow's repair leaves
  alone under case analysis. `flow/cts_setup.tcl` now repairs them after the split, which has been run through the
  tree step only;
- the timing ECO (`make eco`) repairs both on the extracted wires, but its incremental route spread to over 1,000
  violations and had not finished; where it stops, `flow/eco_route.tcl` routes every net again, which has not been run.

The text views that integration reads (LEF, Liberty for the slow and fast corners, SDC for each mode, the chain order)
are committed in `views/`, written by `make views` from the closure pass's routed database and copied by `make
views-commit`; sign-off's `rebuilt` check compares them with `build/views/` and passes (7 of 7). GDS, netlist and SPEF
are built by `make views` and not committed. Once the ECO's database is the final one, the views are written again
from it.

Not yet done: `make signoff` from a clean checkout in one piece (release 1.0).

## Using the repository

The tools are those of the machine: the `signoff` command (the sign-off, which this project configures in
`signoff/` and never wraps), OpenROAD-flow-scripts with its asap7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and `bc`.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 15 minutes): model tests, vector check, the own checks' bad cases, the reset X check, then the sign-off function checks (lock, design, bench, coverage, mutants) beside the flow through global placement, `signoff --early` on the placed database, the floorplan and scan check and the cell mix check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make vectors` | regenerates `tests/cases/*.vec` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages to GDS; a stage is redone when the content of its inputs changes |
| `make signoff` | the whole flow, the hand-off views, `signoff run signoff/bpu.toml` and the own checks (several hours) |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF, SDC per mode and the scan chain order |
| `make own-checks` | the project's own checks of the final database: bump feed points, floorplan and scan chains, cell mix with hold-buffer area and utilization, the reset X check and the scan shift simulation with its bad cases |
| `make scan-sim`, `make scan-sim-cases` | the scan shift simulation of `6_final.v` (Verilator; `scan-sim-icarus` for four-state Icarus), and its bad cases |
| `make early`, `make check-floorplan`, `make timing-modes` | checks of the placed database |
| `make eco` | the timing ECO on the routed database, a flow variant of its own (`build/flow/results/asap7/bpu/eco`), which is the final database; where its incremental detailed route stops, `flow/eco_route.tcl` routes every net again on the global routes |
| `make hold-classes`, `make clock-report` | hold cells of a database by the paths they delay, and clock latency and skew per tree at the slow and fast corners |
| `make scan-chains-final` | the chain order traced from the final database (the hand-off file); `scan-chains-final-cases` shows it failing on broken chains |
| `make mbist-gate` | March C- on all 14 macros through the TAP on the final netlist, clean and with two planted stuck bits (`mbist-gate-cases` for its bad cases) |
| `make tap-sequence` | drives the TCK listing of `doc/tap.rst` into the RTL and checks every TDO bit (`tap-sequence-cases` for its bad cases, in CI) |
| `make views-commit` | copies the text views into `views/`, which sign-off compares with `build/views/` |
| `make layout-png` | redraws `runs/layout_final.png` from the final database |
| `make xcheck`, `make check-cells` | the reset X check and the cell mix check; `make xcheck-cases` and `make check-cells-cases` show them failing on bad inputs |

`build/` holds every generated file and is not committed.

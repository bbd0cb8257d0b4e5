# Spoonsful-BPU

Spoonsful-BPU is the dual-stream branch predictor of a wide CPU front end, one in each core of a 48-core server
processor. The block `bpu` predicts up to two 32-byte fetch blocks per cycle for two decode clusters that take
alternate code segments. It holds a 2,048-branch BTB, a bimodal base table and four tagged direction tables in 14
SRAM macros, two fetch-target queues, full scan, March C- memory BIST through an IEEE 1149.1 TAP, and an AXI4-Lite
control port. It is built in ASAP7 for 937.5 MHz at the slow corner (SS, 0.63 V, 100 C).

![Final layout, coloured by unit](runs/layout_final.png)

Final layout of the first full pass (`runs/first_pass.rst`): the 14 macros in one row on the south edge, the queues
(blue) along the north edge, the lookup pipelines (orange), the history (green), the arbiter (red) and the update unit
(purple) at mid-length, the test and control units (pink) at the west edge, and fill (grey).

The design is **not signed off**. It has been taken through the whole flow to GDS once, and `signoff run
signoff/bpu.toml` on the routed database ends `SIGNOFF OPEN`: 26 checks pass, and slack, clocks and electrical
stay open. What it still fails is listed in `signoff/pending`,
with the project's own misses under keys without a colon. A timing ECO on the routed database that repairs most of
those misses was tried and does not route yet.

The RTL is frozen at commit dafc9b4: every result below was built from it, and the first pass called for no RTL
change.

## Targets

Figures from the first full pass: the database built by the scripts of commit d7ce110 from the RTL of dafc9b4, and
the second full sign-off run on it with the configuration of commit a2fb67b (`runs/first_pass.rst`). Own checks are
`make own-checks` on the same database.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup, func and mbist | 1.0667 ns, no negative slack at any corner | -24.4 ps at SS (48 endpoints, TNS -650 ps); met at TT and FF | open |
| Hold, every mode | no negative slack at any corner | -12.9 ps at FF in func and mbist, -13.2 ps in shift, -4.4 and -4.9 ps at TT; met at SS | open |
| Scan shift setup | 10 ns on every tree | met at every corner | met |
| Port skew at port registers | within sign-off's window | `clk` 31 ps of 53 ps, `cfg_clk` 13 of 107 ps | met |
| `cfg_clk` insertion balanced to `clk` | balanced | mean arrival 490.6 against 455.9 ps at SS (17 balance buffers) | met |
| Clock slew | 60 ps | 76.9 ps at TT on 27 pins beside SRAM clock pins | open |
| Data slew | 320 ps | 364.8 ps at SS on 15 SRAM address register inputs | open |
| Port buffers | every port | `scan_en` and `scan_in[0]` have none | open |
| Routing | M1 to M7, no violation | 0 router violations, no global-route overflow, 499,699 um of wire | met |
| DRC, LVS | the kit's deck; pins on their nets | both pass | met |
| Equivalence | final netlist equal to the synthesized one and the RTL | both pass | met |
| Gate-level bench | every run on both netlists | 24 of 24 pass | met |
| Crossings | every crossing listed with its scheme | 34 crossings, all pass | met |
| Power, MBIST workload | recorded | 35.5 mW (24.8 mW of macros) | recorded |
| IR drop | 2.4% per rail at the MBIST power | 1.18% (8.2 mV) | met |
| Peak delivery | 200 blocks per 100 cycles | 200 | met |
| Handoff | 4 cycles or less | 2 | met |
| Sustained delivery | recorded | 66.1 blocks per 100 cycles | recorded |
| Size | about 50,000 placed cells | 60,843 synthesized, 71,386 placed and routed (taps and fill aside) | recorded |
| Utilization | 53% | 55.0% (cells 10,267, taps 141, macros 5,618 um2) | open |
| SLVT share | 28% of cells or less | 9.71% | met |
| Hold buffers | under 10% of cell area | 9.95% (10,299 cells, 1,021 um2) | met |
| Scan chains | 12, within 8 flops, hops of 30 um or less, lockups between trees | 982 to 984 flops, longest hop 26.4 um, 66 lockup latches | met |
| Scan shift simulation | every chain of the final netlist | 12 of 12 chains pass (24,212 bits); fails on a broken chain | met |
| Mutants | 85% of 30 and 70% of 20 in control logic | 93% and 80% | met |
| Coverage | 90% of lines and branches | 98.5% of lines, 97.2% of branches | met |
| Reset X check | no control output unknown after reset | none unknown in 301 cycles | met |

Timing is sign-off's, at the slow (SS, 0.63 V, 100 C, maximum RC), typical and fast (FF, minimum RC) corners with
5% OCV, on extracted parasitics. The macros' timing comes from their typical-only Liberty view.

## Die outline at 53%

The routed pass fills 55.0% of the core with cells, taps and macros (10,267, 141 and 5,618 um2 in a core of 341.28
x 85.32 um). At the same cell area a core of 347.814 x 86.94 um (322 rows) gives 53.0%, which with the 1.08 um margin
makes a die of 349.974 x 89.10 um, or 31,183 um2. That is the outline that this pass gives for a goal on
`die_area_um2`. The floorplan itself has not been changed.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`), the
reference model and its vectors, the RTL of every unit at full size, a self-checking testbench of twelve runs with
its coverage and mutant checks in CI, constraints for the three modes, and the flow from synthesis to GDS with its
own floorplan, grid, scan stitching and clock-tree balancing. On the routed design sign-off passes
equivalence with the synthesized netlist and with the RTL, the bench on both netlists, crossings, structure,
placement, macros, grid, routing (0 router violations), DRC and LVS, power and static drop, the constraints checks,
port skew and the clock tree but its slew. The scan shift simulation passes through all 12 chains of the final netlist.

Open (each with its figure and cause in `signoff/pending` and `runs/first_pass.rst`):
- setup at the slow corner (-24.4 ps) and hold at the typical and fast corners (-13.2 ps), which the flow repaired
  on the global router's estimate. The timing ECO (`make eco`) reads the same slack on extracted wires and
  repairs it, but its detailed routing stops with `DRT-1231` on pins that it did not touch, so it has no result;
- clock slew beside the SRAM clock pins, data slew on SRAM address registers and the port buffers of `scan_en` and
  `scan_in[0]`, which the same ECO repairs;
- utilization, 55.0% against 53%: the outline above gives 53%.

Not yet done: `make signoff` has not been run from a clean checkout in one piece; the stages were run one after
another (`make cts`, `route`, `finish`, then `make views` and `make own-checks`) at the commits named in
`runs/first_pass.rst`.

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
| `make eco` | the timing ECO on the routed database, a flow variant of its own (`build/flow/results/asap7/bpu/eco`); its detailed routing stops with `DRT-1231` so far |
| `make layout-png` | redraws `runs/layout_final.png` from the final database |
| `make xcheck`, `make check-cells` | the reset X check and the cell mix check; `make xcheck-cases` and `make check-cells-cases` show them failing on bad inputs |

`build/` holds every generated file and is not committed.

# Spoonsful-BPU

Spoonsful-BPU is the dual-stream branch predictor of a wide CPU front end, one in each core of a 48-core server
processor. The block `bpu` predicts up to two 32-byte fetch blocks per cycle for two decode clusters that take
alternate code segments. It holds a 2,048-branch BTB, a bimodal base table and four tagged direction tables in 14
SRAM macros, two fetch-target queues, full scan, March C- memory BIST through an IEEE 1149.1 TAP, and an AXI4-Lite
control port. It is built in ASAP7 for 937.5 MHz at the slow corner (SS, 0.63 V, 100 C).

![Placed layout, coloured by unit](runs/layout_place.png)

Placed layout at global placement (commit abd6275, `runs/placement.rst`): the 14 macros in one row on the south
edge, the queues (blue) along the north edge, the lookup pipelines (orange), the history (green), the arbiter (red)
and the update unit (purple) at mid-length, and the test and control units (pink) at the west edge.

The design is **not signed off**. It has been taken through global placement and a clock-tree run; hold after the
tree, routing and the full sign-off run are still open.

## Targets

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Core clock, func mode | 1.0667 ns, no negative slack | setup -1.6 ps, TNS -3.1 ps, hold -11.2 ps (ideal clocks) | abd6275, `runs/placement.rst` |
| MBIST mode | 1.0667 ns | same paths as func: -1.6 ps | abd6275, `runs/placement.rst` |
| Scan shift | 10 ns on every tree | setup met, hold -11.2 ps (ideal clocks) | abd6275, `runs/placement.rst` |
| Clock tree | all modes closed after the tree | functional setup -49 ps, func hold -233 ps, shift hold -74 ps (clock wires on M5) | 9f03cac, `runs/cts_balance.rst` |
| Port budgets and uncertainty | fe 430, be 530, AXI 960 ps, TAP 8 ns; 32/8 ps | `signoff --early`: sdc, constrained, exceptions pass | abd6275, placed database |
| Peak delivery | 200 blocks per 100 cycles | 200 | dafc9b4, bench `+test=workload` |
| Handoff | 4 cycles or less | 2 (3 with a conflict) | dafc9b4, bench `+test=workload` |
| Sustained delivery | recorded | 66.1 blocks per 100 cycles | dafc9b4, bench `+test=workload` |
| Size | about 50,000 placed cells | 60,857 synthesized, 61,078 placed (taps aside) at `FTQ_DEPTH` 12 | abd6275, `runs/first_synthesis.rst` |
| Utilization | 53% at the end of the flow | 49.8% at global placement | abd6275, `runs/placement.rst` |
| SLVT share | 28% of cells or less | 10.8% of placed cells (14.0% of synthesized) | abd6275, `make check-cells` |
| Scan chains | 12, within 8 flops, hops of 30 um or less | 982 to 984 flops, longest hop 26.7 um, 76 lockup latches | abd6275, `runs/placement.rst` |
| Hold buffers | under 10% of cell area | not judged: hold repair does not finish (8,596 cells inserted) | 9f03cac, `runs/cts_balance.rst` |
| IR drop | 2.4% per rail at the MBIST power | not run | |
| MBIST | March C- passes on all 14 macros through the TAP | passes on the RTL; not yet on a netlist | dafc9b4, bench `+test=mbist` |
| Mutants | 85% of 30 and 70% of 20 in control logic | 28 of 30 (93%) and 16 of 20 (80%); 28 and 19 with `--seed 2` | dbca240, `make ci` and `signoff --only mutants --seed 2` |
| Coverage | 90% of lines and branches | 98.5% of lines, 97.2% of branches | dbca240, `make ci` |
| Reset X check | no control output unknown after reset | none unknown in 301 cycles | dafc9b4, `make xcheck` |

Timing figures rest on the macros' typical-only Liberty view and are estimates.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`), the
reference model and its vectors, the RTL of every unit at full size, a self-checking testbench of twelve runs that
passes under sign-off with its coverage and mutant checks, constraints for the three modes that pass
`signoff --early`, the flow through global placement on the designed floorplan with 12 stitched scan chains, and the
project's own checks of the floorplan and scan, the cell mix and the reset X state, each shown failing on its bad
cases.

Open:
- the clock tree: hold repair stops on scan hops from the `cfg_clk` and `tck` lockup latches into `clk` flops, and
  the tree stage is not yet part of `make` (`runs/cts_balance.rst`);
- routing, antennas, fill, GDS, DRC and LVS, power and IR drop, gate-level simulation, equivalence, crossings and
  the full timing run in every mode and corner. No full sign-off run has been made, so `signoff/pending` does not
  exist yet;
- the scan shift simulation on the final netlist, and the hold-buffer figure, which needs hold repair;
- RTL freeze and the die outline at 53% utilization, which wait for the first routed pass.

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
| `make layout-png` | redraws `runs/layout_place.png` |
| `make xcheck`, `make check-cells` | the reset X check and the cell mix check; `make xcheck-cases` and `make check-cells-cases` show them failing on bad inputs |

`build/` holds every generated file and is not committed.

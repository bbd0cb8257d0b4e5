#!/usr/bin/env python3
"""Write the spare check's cases from the facts of a real database"""

import argparse
import copy
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import spares  # noqa: E402

# One cluster on each clock: the TAP's on tck, the CSR block's on cfg_clk and
# the tables' on clk. tests/cases/spares/spares.plan names the same clusters.
KEPT = ("spare_tap_", "spare_csr_", "spare_tables_")


def pin(facts, name, pin_name):
    spare = next(spare for spare in facts["spares"] if spare["name"] == name)
    return spare, next(entry for entry in spare["pins"] if entry["pin"] == pin_name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", help="facts saved by scripts/spares.py --save")
    parser.add_argument("out", help="folder of the cases")
    args = parser.parse_args()
    facts = json.loads(pathlib.Path(args.facts).read_text())
    out = pathlib.Path(args.out)

    # Keep the three clusters and the clock and scan enable nets above their flops
    facts["spares"] = [spare for spare in facts["spares"] if spare["name"].startswith(KEPT)]
    nets = {}
    for spare in facts["spares"]:
        for entry in spare["pins"]:
            if spare["master"].startswith("SDF") and entry["pin"] in ("CLK", "SE") and entry["net"]:
                for net, tree_entry in spares.climb(entry["net"], facts["tree_nets"]):
                    if tree_entry is not None:
                        nets[net] = tree_entry
    facts["tree_nets"] = dict(sorted(nets.items()))
    good = spares.facts_text(facts)
    (out / "good.json").write_text(good)

    def write(name, change):
        case = copy.deepcopy(facts)
        change(case)
        (out / f"{name}.json").write_text(spares.facts_text(case))

    def missing_cell(case):
        case["spares"] = [spare for spare in case["spares"] if spare["name"] != "spare_tap_0_nor2x1_1"]

    def off_grid(case):
        spare, _ = pin(case, "spare_tables_0_xor2x1_0", "A")
        spare["x"] += 27

    def signal_input(case):
        _, scan_input = pin(case, "spare_tap_0_sdfhx1_0", "SI")
        _, gate_input = pin(case, "spare_csr_0_nand2x1_1", "B")
        gate_input.update({key: scan_input[key] for key in ("net", "driver", "driver_master", "driver_port")})
        gate_input["loads"] = scan_input["loads"] + 1
        scan_input["loads"] += 1

    def driven_output(case):
        _, output = pin(case, "spare_tables_0_invx1_0", "Y")
        output.update(net="spare_tables_0_invx1_0_y", loads=1, driver="spare_tables_0_invx1_0",
                      driver_master="INVx1_ASAP7_75t_L")

    def open_pin(name, pin_name):
        def change(case):
            _, entry = pin(case, name, pin_name)
            entry.update(net=None, loads=0, driver=None, driver_master=None, driver_port=None)
        return change

    def wrong_clock(case):
        _, tables_clock = pin(case, "spare_tables_0_sdfhx1_0", "CLK")
        _, tap_clock = pin(case, "spare_tap_0_sdfhx1_0", "CLK")
        tap_clock.update({key: tables_clock[key] for key in ("net", "driver", "driver_master", "driver_port")})

    write("missing_cell", missing_cell)
    write("off_grid", off_grid)
    write("signal_input", signal_input)
    write("driven_output", driven_output)
    write("open_scan_input", open_pin("spare_csr_0_sdfhx1_0", "SI"))
    write("open_clock", open_pin("spare_tables_0_sdfhx1_0", "CLK"))
    write("wrong_clock", wrong_clock)
    (out / "truncated.json").write_text(good[: len(good) * 3 // 5])
    return 0


if __name__ == "__main__":
    sys.exit(main())

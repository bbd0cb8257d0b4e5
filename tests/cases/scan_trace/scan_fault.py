"""Scan chain fault in a copy of a database"""

import argparse
import pathlib
import re
import sys

import odb

FAULTS = {
    "open": re.compile(r"open chain (\d+) position (\d+)"),
    "rewire": re.compile(r"rewire chain (\d+) position (\d+) from chain (\d+) position (\d+)"),
    "short": re.compile(r"short chain (\d+) position (\d+) onto chain (\d+) position (\d+)"),
}


def log(message):
    print(f"scan_fault: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database to copy")
    parser.add_argument("--order", required=True, help="chain order traced in that database")
    parser.add_argument("--case", required=True, help="case file with one fault line")
    parser.add_argument("--out", required=True, help="database to write")
    args = parser.parse_args()

    # Read the fault
    lines = [line.strip() for line in pathlib.Path(args.case).read_text().splitlines()]
    faults = [line for line in lines if line and not line.startswith(("#", "expect "))]
    if len(faults) != 1:
        log(f"{args.case} must hold exactly one fault line")
        return 2
    kind, match = next(((kind, pattern.fullmatch(faults[0])) for kind, pattern in FAULTS.items()
                        if pattern.fullmatch(faults[0])), (None, None))
    if match is None:
        log(f"{args.case}: cannot parse '{faults[0]}'")
        return 2

    # Find the flops by chain and position
    order = {}
    for line in pathlib.Path(args.order).read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            order[(int(fields[0]), int(fields[1]))] = fields[2]
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    numbers = [int(number) for number in match.groups()]
    flops = []
    for chain, position in zip(numbers[::2], numbers[1::2]):
        inst = block.findInst(order.get((chain, position), ""))
        if inst is None or not inst.getMaster().getName().startswith("SDF"):
            log(f"chain {chain} position {position} is not a scan flop in {args.odb}")
            return 2
        flops.append(inst)

    # Break the connection
    scan_in = flops[0].findITerm("SI")
    if kind == "open":
        scan_in.disconnect()
        log(f"{flops[0].getName()}/SI left open")
    elif kind == "rewire":
        net = flops[1].findITerm("QN").getNet()
        scan_in.disconnect()
        scan_in.connect(net)
        log(f"{flops[0].getName()}/SI moved to {net.getName()}")
    else:
        # Two drivers on one net, as a bad netlist edit would leave them
        net = flops[1].findITerm("QN").getNet()
        output = flops[0].findITerm("QN")
        output.disconnect()
        output.connect(net)
        log(f"{flops[0].getName()}/QN moved onto {net.getName()}")

    # Write the copy
    odb.write_db(database, args.out)
    log(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

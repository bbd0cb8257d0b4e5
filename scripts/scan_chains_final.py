#!/usr/bin/env python3
"""Scan chain order of the final database"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile
import time

LOCKUP_NAME = re.compile(r"(?:.*/)?scan_lockup_\w+")
CLOCK_MUX_NAME = re.compile(r".*/u_(cfg_clk|tck)_mux/.*")
PASS_THROUGH = ("BUF", "HB", "INV")
LATCHES = ("DLL", "DHL")

# Edge at which an element passes its bit on. A DLL lockup latch opens when
# its clock falls.
EDGES = {"SDFH": "rise", "SDFL": "fall", "DLL": "fall", "DHL": "rise"}
HEADER = "# chain position instance cell clock x_um y_um unit leaf edge lockup"


def log(message):
    print(f"scan_chains_final: {message}", flush=True)


# ----------------------------------------------------------------------------
# Chains from the database, traced inside openroad -python


def extract(odb_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    top = block.getName()

    def is_pass_through(inst):
        return inst.getMaster().getName().startswith(PASS_THROUGH)

    def is_inverter(inst):
        return inst.getMaster().getName().startswith("INV")

    # Clock tree root of a leaf net, with the inverters on the way, cached per net
    roots = {}

    def clock_root(net):
        visited = []
        inversions = 0
        root, above = "none", 0
        for _ in range(256):
            if net is None:
                break
            if net.getName() in roots:
                root, above = roots[net.getName()]
                break
            visited.append((net.getName(), inversions))
            ports = [bterm.getName() for bterm in net.getBTerms()]
            if ports:
                root = ports[0]
                break
            driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
            if driver is None:
                break
            inst = driver.getInst()

            # Both clock muxes pass clk in test mode, so a tree is named by the
            # mux's functional input (B1) and not by the shift clock behind it
            if CLOCK_MUX_NAME.fullmatch(inst.getName()):
                net = inst.findITerm("B1").getNet()
            elif inst.getMaster().getName().startswith("ICG"):
                net = inst.findITerm("CLK").getNet()
            elif is_pass_through(inst):
                inversions += is_inverter(inst)
                net = inst.findITerm("A").getNet()
            else:
                break
        total = above + inversions
        for name, below in visited:
            roots[name] = (root, total - below)
        return root, total

    def element(inst):
        cell = inst.getMaster().getName()
        name = inst.getName()
        box = inst.getBBox()
        clock = inst.findITerm("CLK")
        net = clock.getNet() if clock is not None else None
        root, inversions = clock_root(net)
        edge = next((edge for prefix, edge in EDGES.items() if cell.startswith(prefix)), "none")
        if inversions % 2:
            edge = "rise" if edge == "fall" else "fall"
        return {"name": name, "cell": cell, "unit": name.split("/")[0] if "/" in name else top,
                "root": root, "leaf": net.getName() if net is not None else "-", "edge": edge,
                "x": round((box.xMin() + box.xMax()) / 2 / dbu, 3),
                "y": round((box.yMin() + box.yMax()) / 2 / dbu, 3),
                "lockup": not cell.startswith("SDF")}

    # Scan inputs and scan_out ports reachable from a net through buffers and inverters
    def next_elements(net):
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, buffers, inverters = stack.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for bterm in net.getBTerms():
                if bterm.getName().startswith("scan_out"):
                    found.append({"port": bterm.getName(), "buffers": buffers, "inverters": inverters})
            for term in net.getITerms():
                if not term.isInputSignal():
                    continue
                inst = term.getInst()
                cell = inst.getMaster().getName()
                pin = term.getMTerm().getName()
                if (cell.startswith("SDF") and pin == "SI") or \
                        (LOCKUP_NAME.fullmatch(inst.getName()) and cell.startswith(LATCHES) and pin == "D"):
                    found.append({"inst": inst, "buffers": buffers, "inverters": inverters})
                elif is_pass_through(inst) and pin == "A":
                    output = next((out for out in inst.getITerms() if out.isOutputSignal()), None)
                    if output is not None:
                        stack.append((output.getNet(), buffers + 1, inverters + is_inverter(inst)))
        return found

    # Walk each chain from scan_in to the first port or dead end
    chains = []
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        started = time.time()
        chain = {"port": f"scan_in[{index}]", "elements": [], "end": None, "stop": None, "forks": [],
                 "buffers": 0, "inverters": 0}
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        on_chain = set()
        previous = chain["port"]
        while True:
            found = next_elements(net)
            if not found:
                chain["stop"] = f"no scan input is reached from {previous}"
                break
            if len(found) > 1:
                names = sorted(item["port"] if "port" in item else item["inst"].getName() for item in found)
                chain["forks"].append({"from": previous, "position": len(chain["elements"]) - 1, "to": names})
                chain["stop"] = f"{previous} drives {len(found)} scan inputs"
                break
            step = found[0]
            chain["buffers"] += step["buffers"]
            chain["inverters"] += step["inverters"]
            if "port" in step:
                chain["end"] = step["port"]
                break
            inst = step["inst"]
            if inst.getName() in on_chain:
                chain["stop"] = f"the chain loops back to {inst.getName()}"
                break
            on_chain.add(inst.getName())
            chain["elements"].append(element(inst))
            previous = inst.getName()
            output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
            net = output.getNet() if output is not None else None
            if net is None:
                chain["stop"] = f"{previous} has no output net"
                break
        print(f"scan_chains_final: traced {chain['port']}, {len(chain['elements'])} elements, "
              f"{time.time() - started:.1f} s", flush=True)
        chains.append(chain)
        index += 1

    scan_flops = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
    facts = {"odb": str(odb_path), "top": top, "chains": chains, "scan_flops": scan_flops}
    pathlib.Path(out_path).write_text(json.dumps(facts))


# ----------------------------------------------------------------------------
# Checks and the order file


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--out", required=True, help="chain order file to write")
    parser.add_argument("--extract", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.extract:
        extract(args.odb, args.extract)
        return 0
    started = time.time()

    # Trace the chains in a separate openroad, which aborts on a database it cannot read
    if not pathlib.Path(args.odb).is_file():
        log(f"no database at {args.odb}")
        log("FAIL (could not run)")
        return 2
    log(f"reading {args.odb}")
    with tempfile.TemporaryDirectory() as folder:
        facts_path = pathlib.Path(folder) / "chains.json"
        try:
            result = subprocess.run(["openroad", "-threads", "1", "-python", "-exit", __file__,
                                     "--odb", args.odb, "--out", args.out, "--extract", str(facts_path)],
                                    capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            log(f"openroad did not finish: {error}")
            log("FAIL (could not run)")
            return 2
        for line in result.stdout.splitlines():
            if line.startswith("scan_chains_final:"):
                print(line, flush=True)
        if result.returncode != 0 or not facts_path.is_file():
            print(result.stdout[-2000:], result.stderr[-2000:])
            log(f"openroad exited with status {result.returncode}")
            log("FAIL (could not run, the database could not be read)")
            return 2
        facts = json.loads(facts_path.read_text())
    chains = facts["chains"]

    problems = []

    def problem(kind, detail):
        problems.append(kind)
        log(f"FAIL {kind}: {detail}")

    # Chain ends and forks
    if not chains:
        problem("chain end", "the database has no scan_in[0] port")
    for number, chain in enumerate(chains):
        expected = f"scan_out[{number}]"
        if chain["end"] != expected:
            if chain["end"]:
                problem("chain end", f"chain {number} ends at {chain['end']}, not at {expected}")
            else:
                problem("chain end", f"chain {number} stops after position {len(chain['elements']) - 1}, "
                                     f"not at {expected} ({chain['stop']})")
        for fork in chain["forks"]:
            problem("fork", f"chain {number} position {fork['position']} ({fork['from']}) drives "
                            f"{len(fork['to'])} scan inputs: {', '.join(fork['to'][:4])}")

    # Elements on two chains and scan flops on none
    owners = {}
    for number, chain in enumerate(chains):
        for element in chain["elements"]:
            owners.setdefault(element["name"], []).append(number)
    shared = sorted(name for name, numbers in owners.items() if len(numbers) > 1)
    if shared:
        problem("two chains", f"{len(shared)} elements are on more than one chain, such as {shared[0]} "
                              f"on chains {owners[shared[0]]}")
    loose = [name for name in facts["scan_flops"] if name not in owners]
    if loose:
        problem("no chain", f"{len(loose)} of {len(facts['scan_flops'])} scan flops are on no chain, "
                            f"such as {loose[0]}")

    # Chain summary
    lengths = []
    longest_overall = (0.0, None)
    for number, chain in enumerate(chains):
        flops = [element for element in chain["elements"] if not element["lockup"]]
        lockups = len(chain["elements"]) - len(flops)
        longest = (0.0, None)
        positions = {element["name"]: position for position, element in enumerate(chain["elements"])}
        for before, after in zip(flops, flops[1:]):
            hop = abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])
            if hop > longest[0]:
                longest = (hop, f"positions {positions[before['name']]} to {positions[after['name']]}")
        if longest[0] > longest_overall[0]:
            longest_overall = (longest[0], f"chain {number}")
        lengths.append(len(flops))
        unknown = sum(1 for element in chain["elements"] if element["root"] not in ("clk", "cfg_clk", "tck"))
        detail = f", {unknown} without a known clock root" if unknown else ""
        log(f"chain {number}: {len(flops)} flops, {lockups} lockup latches, {chain['buffers']} buffers, "
            f"{chain['inverters']} inverters, longest hop {longest[0]:.1f} um"
            f"{' (' + longest[1] + ')' if longest[1] else ''}{detail}")

    elapsed = time.time() - started
    if problems:
        log(f"FAIL: {len(problems)} problems, no order written, {elapsed:.0f} s")
        return 1

    # Write the order, stitched columns first so that the scan shift simulation reads it as before
    lines = [f"# Scan chains of {facts['top']}, traced in {facts['odb']} by scripts/scan_chains_final.py", HEADER]
    for number, chain in enumerate(chains):
        for position, element in enumerate(chain["elements"]):
            lines.append(f"{number} {position} {element['name']} {element['cell']} {element['root']} "
                         f"{element['x']:.3f} {element['y']:.3f} {element['unit']} {element['leaf']} "
                         f"{element['edge']} {'yes' if element['lockup'] else 'no'}")
    out_path = pathlib.Path(args.out)
    out_path.parent.mkdir(parents=True, exist_ok=True)
    out_path.write_text("\n".join(lines) + "\n")
    lockups = sum(1 for chain in chains for element in chain["elements"] if element["lockup"])
    log(f"PASS: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches, "
        f"longest hop {longest_overall[0]:.1f} um ({longest_overall[1]}), written to {out_path}, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

UTILIZATION_LIMIT = 53.0
ASPECT_RATIO = 4.0
ASPECT_TOLERANCE = 0.02
HALO_LIMIT = 2.0
CHAIN_COUNT = 12
CHAIN_SPREAD = 8
HOP_LIMIT = 30.0
TOP_SIGNAL_LAYER = "M7"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
MACRO_COUNTS = {"fakeram_256x64": 4, "fakeregfile_128x64": 10}
ROW_ORDER = ["base0", "t1", "t1", "t2", "t2", "btb", "btb", "btb", "btb",
             "t3", "t3", "t4", "t4", "base1"]
SETTINGS = ["MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
            "BPU_SCAN_CHAINS", "CORE_AREA", "DIE_AREA"]


def macro_slot(name, master):
    """Name a macro's place in the row from its instance name."""
    if master == "fakeram_256x64" and re.search(r"btb_?[0-3]", name):
        return "btb"
    match = re.search(r"base_?([01])", name)
    if master == "fakeregfile_128x64" and match:
        return "base" + match.group(1)
    match = re.search(r"t([1-4])_?bank_?[01]", name)
    if master == "fakeregfile_128x64" and match:
        return "t" + match.group(1)
    return None


# ----------------------------------------------------------------------------
# Facts from the database, read inside openroad -python


def extract(odb_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    facts = {"odb": str(odb_path), "core": box(block.getCoreArea()), "die": box(block.getDieArea())}

    # Area of cells, taps and macros
    cell_area = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros.append({"name": inst.getName(), "master": master.getName(),
                           "orient": inst.getOrient(), "status": inst.getPlacementStatus(),
                           "box": box(inst.getBBox())})
        elif master.getType() not in ("CORE_SPACER",) and not master.getName().startswith(("FILLER", "DECAP")):
            cell_area += area
    facts["cell_area"] = cell_area
    facts["macros"] = macros
    facts["rows"] = [box(row.getBBox()) for row in block.getRows()]

    # Ports
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [(bpin, shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not shapes:
            pins.append({"name": bterm.getName(), "layer": None, "x": None, "y": None})
            continue
        shape = shapes[0][1]
        rect = box(shape)
        pins.append({"name": bterm.getName(), "layer": shape.getTechLayer().getName(),
                     "x": (rect[0] + rect[2]) / 2, "y": (rect[1] + rect[3]) / 2})
    facts["pins"] = pins

    # Signal wiring, where routed
    layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                layers.add(layer.getName())
    facts["signal_wire_layers"] = sorted(layers)

    # Clock tree of a flop: walk back from its clock pin to a port or a clock mux
    def clock_tree(iterm):
        net = iterm.getNet()
        for _ in range(64):
            if net is None:
                return None
            for bterm in net.getBTerms():
                return bterm.getName()
            driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
            if driver is None:
                return None
            inst = driver.getInst()
            cell = inst.getMaster().getName()
            if "_mux" in inst.getName():
                return inst.getName()
            if cell.startswith("ICG"):
                net = inst.findITerm("CLK").getNet()
            else:
                source = next((term for term in inst.getITerms() if term.isInputSignal()), None)
                net = source.getNet() if source else None
        return None

    def element(inst):
        center = inst.getBBox()
        return {"name": inst.getName(), "cell": inst.getMaster().getName(),
                "x": (center.xMin() + center.xMax()) / 2 / dbu,
                "y": (center.yMin() + center.yMax()) / 2 / dbu,
                "tree": clock_tree(inst.findITerm("CLK"))}

    def scan_step(net, depth=0):
        """The next scan element on a net, through repair and hold buffers."""
        buffers = []
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            cell = inst.getMaster().getName()
            pin = term.getMTerm().getName()
            if (cell.startswith("SDF") and pin == "SI") or (cell.startswith("DLL") and pin == "D"):
                return inst
            if cell.startswith(("BUF", "HB")) and pin == "A":
                buffers.append(inst)
        for inst in buffers:
            output = inst.findITerm("Y").getNet()
            if output is None:
                continue
            if any(b.getName().startswith("scan_out") for b in output.getBTerms()):
                return inst
            if depth < 12:
                found = scan_step(output, depth + 1)
                if found is not None:
                    return found
        return None

    # Scan chains, traced from each scan_in port along SI and lockup D pins
    scan_flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    facts["scan_flops"] = len(scan_flops)
    chains = []
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        chain = {"port": f"scan_in[{index}]", "elements": [], "end": None}
        seen = set()
        while net is not None:
            if any(bterm.getName().startswith("scan_out") for bterm in net.getBTerms()):
                chain["end"] = next(b.getName() for b in net.getBTerms() if b.getName().startswith("scan_out"))
                break
            step = scan_step(net)
            if step is None or step.getName() in seen:
                break
            seen.add(step.getName())
            cell = step.getMaster().getName()
            if not cell.startswith(("BUF", "HB")):
                chain["elements"].append(element(step))
            output = "QN" if cell.startswith("SDF") else ("Q" if cell.startswith("DLL") else "Y")
            net = step.findITerm(output).getNet()
        chains.append(chain)
        index += 1
    facts["chains"] = chains

    pathlib.Path(out_path).write_text(json.dumps(facts, indent=1))


# ----------------------------------------------------------------------------
# Checks on the facts


def flow_settings(config):
    """Read the flow's effective settings through the flow's own makefile."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={pathlib.Path(config).resolve()}"] + [f"print-{name}" for name in SETTINGS]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in SETTINGS:
            settings[name] = value.strip()
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise RuntimeError(f"flow settings not readable: {missing}\n{result.stderr[-2000:]}")
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def check(facts, settings):
    report = Report()
    core_x0, core_y0, core_x1, core_y1 = facts["core"]
    die_x0, die_y0, die_x1, die_y1 = facts["die"]
    width = core_x1 - core_x0
    height = core_y1 - core_y0
    middle = (core_x0 + core_x1) / 2

    # Outline and utilization
    ratio = width / height
    report.item("outline", abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
                f"core {width:.2f} x {height:.2f} um, {ratio:.3f}:1")
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    utilization = 100 * (facts["cell_area"] + macro_area) / (width * height)
    report.item("utilization", utilization <= UTILIZATION_LIMIT,
                f"{utilization:.1f} % (cells and taps {facts['cell_area']:.0f} um2, macros {macro_area:.0f} um2)")

    # Macros: count, orientation, row order and facing
    macros = facts["macros"]
    counts = {master: sum(1 for m in macros if m["master"] == master) for master in MACRO_COUNTS}
    report.item("macro count", counts == MACRO_COUNTS and len(macros) == sum(MACRO_COUNTS.values()),
                f"{counts}, {len(macros)} in all")
    bad_orient = [m["name"] for m in macros if m["orient"] not in ("R0", "MY")]
    report.item("macro orientation", not bad_orient, "all R0 or MY" if not bad_orient else f"rotated: {bad_orient}")
    unfixed = [m["name"] for m in macros if m["status"] not in ("FIRM", "LOCKED", "COVER")]
    report.item("macro status", not unfixed, "all fixed" if not unfixed else f"movable: {unfixed}")
    off_edge = [m["name"] for m in macros if m["box"][1] - core_y0 > 0.1]
    report.item("macro row on south edge", not off_edge,
                "all flush with the core's south edge" if not off_edge else f"above it: {off_edge}")
    row = sorted(macros, key=lambda m: m["box"][0])
    order = [macro_slot(m["name"], m["master"]) for m in row]
    report.item("macro row order", order == ROW_ORDER, " ".join(str(slot) for slot in order))
    facing = []
    for first, second in zip(row[1:-1:2], row[2:-1:2]):
        if (first["orient"], second["orient"]) != ("MY", "R0"):
            facing.append(f"{first['name']} {first['orient']} / {second['name']} {second['orient']}")
    if row and (row[0]["orient"] != "MY" or row[-1]["orient"] != "R0"):
        facing.append("base copies do not face the row")
    report.item("macro pairs face their channels", not facing, "every pin edge faces a channel" if not facing
                else "; ".join(facing))

    # Keep-outs: halo settings and rows cut around each macro
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    report.item("halo size", 0 < halo_x <= HALO_LIMIT and 0 < halo_y <= HALO_LIMIT,
                f"{halo_x} x {halo_y} um, at most {HALO_LIMIT}")
    intruding = 0
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        for rx0, ry0, rx1, ry1 in facts["rows"]:
            if rx0 < x1 + halo_x - 0.01 and rx1 > x0 - halo_x + 0.01 and ry0 < y1 + halo_y - 0.01 \
                    and ry1 > y0 - halo_y + 0.01:
                intruding += 1
    report.item("keep-outs", intruding == 0, f"{intruding} rows inside a macro's halo")

    # Pins: sides, halves and the centre gap
    gaps = [(row[i]["box"][2], row[i + 1]["box"][0]) for i in range(len(row) - 1)]
    centre_gap = max(gaps, key=lambda gap: gap[1] - gap[0]) if gaps else (middle, middle)
    misplaced = []
    for pin in facts["pins"]:
        name, x, y = pin["name"], pin["x"], pin["y"]
        if x is None:
            misplaced.append(f"{name} unplaced")
            continue
        side = ("west" if abs(x - die_x0) < 0.5 else "east" if abs(x - die_x1) < 0.5
                else "south" if abs(y - die_y0) < 0.5 else "north" if abs(y - die_y1) < 0.5 else "inside")
        if name.startswith("fe_") or name == "clk":
            expected = "north"
        elif name.startswith("be_"):
            expected = "south"
        else:
            expected = "west"
        if side != expected:
            misplaced.append(f"{name} {side}, not {expected}")
        elif name.startswith("fe_s0_") and x > middle:
            misplaced.append(f"{name} in the east half")
        elif name.startswith("fe_s1_") and x < middle:
            misplaced.append(f"{name} in the west half")
        elif name == "clk" and abs(x - middle) > 0.02 * width:
            misplaced.append(f"clk {x - middle:+.1f} um from mid-length")
        elif name.startswith("be_") and not centre_gap[0] <= x <= centre_gap[1]:
            misplaced.append(f"{name} outside the centre gap")
    report.item("pin sides", not misplaced, f"{len(facts['pins'])} ports" if not misplaced
                else f"{len(misplaced)} wrong: " + "; ".join(misplaced[:8]))

    # Routing layers
    top = settings["MAX_ROUTING_LAYER"]
    report.item("signal layer setting", top == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER {top}")
    limit = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    high = sorted({pin["layer"] for pin in facts["pins"] if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > limit}
                  | {layer for layer in facts["signal_wire_layers"] if LAYER_ORDER.index(layer) > limit})
    report.item("signal layers used", not high, "pins and wires on M1 to M7" if not high
                else f"above {TOP_SIGNAL_LAYER}: {high}")

    # Scan chains, once stitched
    chains = facts["chains"]
    stitched = [chain for chain in chains if chain["elements"]]
    if not stitched:
        report.item("scan chains", False, "no chain is stitched")
        return report.failures
    report.item("chain count", len(chains) == CHAIN_COUNT and int(settings["BPU_SCAN_CHAINS"]) == CHAIN_COUNT,
                f"{len(chains)} scan_in ports, {settings['BPU_SCAN_CHAINS']} in the flow settings")
    ends = [f"{chain['port']} -> {chain['end']}" for chain in chains
            if chain["end"] != chain["port"].replace("scan_in", "scan_out")]
    report.item("chain ends", not ends, "each chain ends at its own scan_out" if not ends else "; ".join(ends))
    lengths = [sum(1 for e in chain["elements"] if e["cell"].startswith("SDF")) for chain in chains]
    on_chains = sum(lengths)
    report.item("every flop on a chain", on_chains == facts["scan_flops"],
                f"{on_chains} of {facts['scan_flops']} scan flops")
    spread = max(lengths) - min(lengths)
    report.item("chain balance", spread <= CHAIN_SPREAD, f"lengths {min(lengths)} to {max(lengths)}, spread {spread}")
    hops = []
    crossings = []
    for chain in chains:
        previous = None
        latch = None
        for element in chain["elements"]:
            if element["cell"].startswith("DLL"):
                latch = element
                continue
            if previous is not None:
                hops.append((abs(element["x"] - previous["x"]) + abs(element["y"] - previous["y"]),
                             previous["name"], element["name"]))
                if element["tree"] != previous["tree"] and (latch is None or latch["tree"] != previous["tree"]):
                    crossings.append(f"{previous['name']} ({previous['tree']}) -> {element['name']} ({element['tree']})")
            previous = element
            latch = None
    long_hops = sorted((hop for hop in hops if hop[0] > HOP_LIMIT), reverse=True)
    longest = max(hop[0] for hop in hops) if hops else 0.0
    report.item("scan hops", not long_hops, f"longest {longest:.1f} um" if not long_hops
                else f"{len(long_hops)} over {HOP_LIMIT:.0f} um, longest {long_hops[0][0]:.1f} um "
                     f"({long_hops[0][1]} -> {long_hops[0][2]})")
    report.item("lockup latches", not crossings, "every tree crossing has one" if not crossings
                else f"{len(crossings)} missing: " + "; ".join(crossings[:4]))
    return report.failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="placed database")
    parser.add_argument("--facts", help="facts read earlier from a database (JSON)")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--save", help="write the facts read from --odb here")
    parser.add_argument("--extract", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.extract:
        extract(args.odb, args.extract)
        return 0

    if args.odb:
        target = args.save or tempfile.mkstemp(suffix=".json")[1]
        print(f"check_floorplan: reading {args.odb}", flush=True)
        result = subprocess.run(["openroad", "-python", "-exit", __file__, "--odb", args.odb,
                                 "--config", args.config, "--extract", target],
                                capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not pathlib.Path(target).stat().st_size:
            print(result.stdout[-3000:], result.stderr[-3000:])
            print("FAIL check_floorplan: the database could not be read")
            return 1
        facts = json.loads(pathlib.Path(target).read_text())
    elif args.facts:
        facts = json.loads(pathlib.Path(args.facts).read_text())
    else:
        parser.error("give --odb or --facts")

    print(f"check_floorplan: reading flow settings from {args.config}", flush=True)
    settings = flow_settings(args.config)
    failures = check(facts, settings)
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

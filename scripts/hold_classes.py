#!/usr/bin/env python3
"""Hold cell classes"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_cells import HOLD_NAME  # noqa: E402

CLASSES = (
    "scan hop on one leaf",
    "scan hop across leaves",
    "functional path inside one tree",
    "ungated to gated subtree",
    "input port",
    "across trees",
    "other",
)
SCAN_CLASSES = CLASSES[:2]
HOP_CLASSES = SCAN_CLASSES + ("across trees", "from port", "unconnected")
ROOTS = ("clk", "cfg_clk", "tck")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

# Each clock mux passes its functional clock on B1 and clk on A1 for scan
# test. The root is taken through B1, as the func constraints time it.
CLOCK_MUXES = {
    "u_clock_reset/u_cfg_clk_mux/u_mux": "B1",
    "u_clock_reset/u_tck_mux/u_mux": "B1",
}

# A combinational driver or endpoint is followed through at most this many
# cells, and the nearest registers found are taken as the path's ends.
CONE_DEPTH = 8


def log(message):
    print(f"hold_classes: {message}", flush=True)


# ----------------------------------------------------------------------------
# Facts from the database, read inside openroad -python


def extract(odb_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise RuntimeError(f"{odb_path} holds no block")
    for name in CLOCK_MUXES:
        if block.findInst(name) is None:
            raise RuntimeError(f"clock mux {name} is not in {odb_path}")
    dbu = block.getDbUnitsPerMicron()

    def master(inst):
        return inst.getMaster().getName()

    def is_hold(inst):
        return HOLD_NAME.fullmatch(inst.getName()) is not None

    def passes(inst):
        return is_hold(inst) or BUFFER.match(master(inst)) is not None

    def clock_pins(inst):
        return [iterm for iterm in inst.getITerms()
                if iterm.getMTerm().getSigType() == "CLOCK" and iterm.getMTerm().getIoType() == "INPUT"]

    def data_inputs(inst):
        return [iterm for iterm in inst.getITerms()
                if iterm.isInputSignal() and iterm.getMTerm().getSigType() != "CLOCK"]

    def outputs(inst):
        return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]

    def kind(inst):
        name = master(inst)
        if inst.getMaster().isBlock():
            return "macro"
        if CLOCK_GATE.match(name):
            return "gate"
        if name.startswith("DLL") or name.startswith("DHL"):
            return "latch"
        if clock_pins(inst):
            return "flop"
        return "logic"

    def source_of(net):
        if net is None:
            return None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        return None

    # Walk a clock net up to its root port, noting the first clock gate
    clock_cache = {}

    def clock_of(net):
        if net is None:
            return {"leaf": None, "root": None, "gate": None}
        leaf = net.getName()
        if leaf in clock_cache:
            return clock_cache[leaf]
        gate = None
        root = None
        for _ in range(100):
            source = source_of(net)
            if source is None:
                break
            if isinstance(source, odb.dbBTerm):
                root = source.getName()
                break
            inst = source.getInst()
            if inst.getName() in CLOCK_MUXES:
                net = inst.findITerm(CLOCK_MUXES[inst.getName()]).getNet()
            elif CLOCK_GATE.match(master(inst)):
                gate = gate or inst.getName()
                net = inst.findITerm("CLK").getNet()
            elif CLOCK_BUFFER.match(master(inst)):
                net = data_inputs(inst)[0].getNet()
            else:
                root = "unknown " + inst.getName()
                break
        clock_cache[leaf] = {"leaf": leaf, "root": root, "gate": gate}
        return clock_cache[leaf]

    def point(inst, pin=None):
        pins = clock_pins(inst)
        entry = {"name": inst.getName(), "kind": kind(inst), **clock_of(pins[0].getNet() if pins else None)}
        if pin:
            entry["pin"] = pin
        return entry

    def port_point(bterm, pin=None):
        entry = {"name": bterm.getName(), "kind": "port", "leaf": None, "root": None, "gate": None}
        if pin:
            entry["pin"] = pin
        return entry

    # Walk back from an input pin through buffers and hold cells
    def walk_back(iterm):
        chain = []
        source = source_of(iterm.getNet())
        while isinstance(source, odb.dbITerm) and passes(source.getInst()):
            chain.append(source.getInst().getName())
            source = source_of(data_inputs(source.getInst())[0].getNet())
        return source, chain

    # Walk forward from a cell through buffers and hold cells
    def walk_forward(inst, found):
        for output in outputs(inst):
            net = output.getNet()
            if net is None:
                continue
            for load in net.getITerms():
                if load.isInputSignal():
                    if passes(load.getInst()):
                        walk_forward(load.getInst(), found)
                    else:
                        found.append(load)
            found.extend(bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        return found

    # Find the nearest registers and ports behind a logic cell
    def launch_cone(inst):
        level = [inst]
        seen = {inst.getName()}
        for _ in range(CONE_DEPTH):
            points = []
            following = []
            for cell in level:
                for iterm in data_inputs(cell):
                    source = source_of(iterm.getNet())
                    if isinstance(source, odb.dbBTerm):
                        points.append(port_point(source))
                    elif source is not None and source.getInst().getName() not in seen:
                        source_inst = source.getInst()
                        seen.add(source_inst.getName())
                        if kind(source_inst) != "logic":
                            points.append(point(source_inst))
                        elif not master(source_inst).startswith("TIE"):
                            following.append(source_inst)
            if points:
                return points
            level = following
        return []

    # Find the nearest register pins and ports ahead of a logic cell
    def capture_cone(inst):
        level = [inst]
        seen = {inst.getName()}
        for _ in range(CONE_DEPTH):
            points = []
            following = []
            for cell in level:
                for output in outputs(cell):
                    net = output.getNet()
                    if net is None:
                        continue
                    for load in net.getITerms():
                        load_inst = load.getInst()
                        if not load.isInputSignal() or load_inst.getName() in seen:
                            continue
                        seen.add(load_inst.getName())
                        if kind(load_inst) != "logic":
                            points.append(point(load_inst, load.getMTerm().getName()))
                        else:
                            following.append(load_inst)
                    points.extend(port_point(bterm, "port") for bterm in net.getBTerms()
                                  if bterm.getIoType() == "OUTPUT")
            if points:
                return points
            level = following
        return []

    # Keep one entry per distinct clock and pin, so that a hold cell on the
    # scan_en tree does not list every flop
    def distinct(points):
        kept = {}
        for entry in points:
            key = (entry["kind"], entry["leaf"], entry["root"], entry["gate"], entry.get("pin"))
            kept.setdefault(key, entry)
        return list(kept.values())

    # Describe every hold cell
    log(f"reading hold cells of {odb_path}")
    cells = []
    for inst in block.getInsts():
        if not is_hold(inst):
            continue
        source, _ = walk_back(data_inputs(inst)[0])
        if source is None:
            driver = None
            launch = []
        elif isinstance(source, odb.dbBTerm):
            driver = {"name": source.getName(), "master": "port", "pin": "port"}
            launch = [port_point(source)]
        else:
            source_inst = source.getInst()
            driver = {"name": source_inst.getName(), "master": master(source_inst),
                      "pin": source.getMTerm().getName()}
            launch = [point(source_inst)] if kind(source_inst) != "logic" else launch_cone(source_inst)

        endpoint_pins = {}
        capture = []
        for load in walk_forward(inst, []):
            if isinstance(load, odb.dbBTerm):
                endpoint_pins["port"] = endpoint_pins.get("port", 0) + 1
                capture.append(port_point(load, "port"))
                continue
            load_inst = load.getInst()
            pin = load.getMTerm().getName()
            label = f"{short_master(master(load_inst))}/{pin}"
            endpoint_pins[label] = endpoint_pins.get(label, 0) + 1
            if kind(load_inst) != "logic":
                capture.append(point(load_inst, pin))
            else:
                capture.extend(capture_cone(load_inst))

        box = inst.getMaster()
        cells.append({
            "name": inst.getName(),
            "master": master(inst),
            "area": round(box.getWidth() * box.getHeight() / dbu / dbu, 6),
            "driver": driver,
            "launch": distinct(launch),
            "endpoints": endpoint_pins,
            "capture": distinct(capture),
        })
    log(f"{len(cells)} hold cells described")

    # Find every scan hop, from a scan input back to the previous element
    hops = []
    for inst in block.getInsts():
        scan_in = inst.findITerm("SI")
        if scan_in is None or kind(inst) != "flop":
            continue
        source, chain = walk_back(scan_in)
        holds = sum(1 for name in chain if HOLD_NAME.fullmatch(name))
        hop = {"name": inst.getName(), "capture": point(inst, "SI"), "lockup": None}
        if isinstance(source, odb.dbITerm) and kind(source.getInst()) == "latch":
            hop["lockup"] = source.getInst().getName()
            source, chain = walk_back(source.getInst().findITerm("D"))
            holds += sum(1 for name in chain if HOLD_NAME.fullmatch(name))
        if source is None:
            hop["launch"] = None
        elif isinstance(source, odb.dbBTerm):
            hop["launch"] = port_point(source)
        else:
            hop["launch"] = point(source.getInst())
        hop["holds"] = holds
        hops.append(hop)
    log(f"{len(hops)} scan inputs described")

    facts = {"odb": str(odb_path), "cells": cells, "hops": hops}
    pathlib.Path(out_path).write_text(json.dumps(facts))


def short_master(name):
    return re.sub(r"_ASAP7_75t_\w+$", "", name)


# ----------------------------------------------------------------------------
# Classes


def classify(cell):
    """Return a hold cell's class, and a reason where it is other.

    A cell on a scan hop inside one tree is a scan cell even where it also
    drives data pins. The third value is true where the walk found no class.
    """
    driver = cell["driver"]
    launch = cell["launch"]
    capture = cell["capture"]
    if driver is None:
        return "other", "no driver", True
    if driver["master"] == "port" or (launch and all(entry["kind"] == "port" for entry in launch)):
        return "input port", None, False
    if not launch:
        return "other", "no register or port behind", True
    if not capture:
        return "other", "no register or port ahead", True

    launch_registers = [entry for entry in launch if entry["kind"] != "port"]
    capture_registers = [entry for entry in capture if entry["kind"] != "port"]
    roots = {entry["root"] for entry in launch_registers + capture_registers}
    unknown = sorted(str(root) for root in roots if root not in ROOTS)
    if unknown:
        return "other", f"clock root {unknown[0]}", True

    # Scan hop inside one tree
    scan = [entry for entry in capture_registers if entry.get("pin") == "SI"]
    if scan and len({entry["root"] for entry in launch_registers + scan}) == 1:
        leaves = {entry["leaf"] for entry in launch_registers + scan}
        return ("scan hop on one leaf" if len(leaves) == 1 else "scan hop across leaves"), None, False

    if len(roots) > 1:
        return "across trees", None, False
    if len(capture_registers) < len(capture):
        return "other", "reaches an output port", False

    launch_gated = {entry["gate"] is not None for entry in launch_registers}
    capture_gated = {entry["gate"] is not None for entry in capture_registers}
    if launch_gated != capture_gated or len(launch_gated) > 1:
        return "ungated to gated subtree", None, False
    return "functional path inside one tree", None, False


def check_facts(facts):
    """Check the facts' form, and raise ValueError where it is wrong."""
    cells = facts["cells"]
    hops = facts["hops"]
    if not isinstance(cells, list) or not isinstance(hops, list):
        raise ValueError("cells and hops must be lists")
    for cell in cells:
        for field in ("name", "master", "area", "driver", "launch", "endpoints", "capture"):
            if field not in cell:
                raise ValueError(f"hold cell {cell.get('name', '?')} has no {field}")
        if float(cell["area"]) <= 0:
            raise ValueError(f"hold cell {cell['name']} has no area")
    if not hops:
        raise ValueError("no scan inputs, so this is not a scanned database")
    return cells, hops


def hop_class(hop):
    launch = hop["launch"]
    capture = hop["capture"]
    if launch is None:
        return "unconnected"
    if launch["kind"] == "port":
        return "from port"
    if launch["root"] != capture["root"]:
        return "across trees"
    return "scan hop on one leaf" if launch["leaf"] == capture["leaf"] else "scan hop across leaves"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="routed database")
    parser.add_argument("--facts", help="facts read earlier from a database (JSON)")
    parser.add_argument("--save", help="write the table here (JSON)")
    parser.add_argument("--save-facts", help="keep the facts read from --odb here")
    parser.add_argument("--extract", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.extract:
        extract(args.odb, args.extract)
        return 0

    # Read the facts, from the database or from a file
    temporary = None
    if args.odb:
        if not pathlib.Path(args.odb).is_file():
            log(f"no database at {args.odb}")
            log("FAIL (could not run)")
            return 2
        target = args.save_facts or tempfile.mkstemp(suffix=".json")[1]
        log(f"reading {args.odb}")
        try:
            result = subprocess.run(["openroad", "-threads", "1", "-python", "-exit", __file__,
                                     "--odb", args.odb, "--extract", target],
                                    capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            log(f"openroad did not finish: {error}")
            log("FAIL (could not run)")
            return 2
        for line in result.stdout.splitlines():
            if line.startswith("hold_classes:"):
                print(line, flush=True)
        if result.returncode != 0 or not pathlib.Path(target).stat().st_size:
            print(result.stdout[-3000:], result.stderr[-3000:])
            log("FAIL (could not run, the database could not be read)")
            return 2
        facts_path = target
        if not args.save_facts:
            temporary = target
    elif args.facts:
        facts_path = args.facts
    else:
        parser.error("give --odb or --facts")

    try:
        facts = json.loads(pathlib.Path(facts_path).read_text())
        cells, hops = check_facts(facts)
    except (OSError, ValueError, KeyError, TypeError) as error:
        log(f"{facts_path} cannot be used: {error!r}")
        log("FAIL (could not run)")
        return 2
    finally:
        if temporary:
            pathlib.Path(temporary).unlink(missing_ok=True)
    log(f"{len(cells)} hold cells and {len(hops)} scan inputs in {facts.get('odb', facts_path)}")

    # Sort the hold cells
    table = {name: {"count": 0, "area": 0.0} for name in CLASSES}
    classes = {}
    reasons = {}
    unclassified = []
    for cell in cells:
        name, reason, failed = classify(cell)
        classes[cell["name"]] = name
        table[name]["count"] += 1
        table[name]["area"] += cell["area"]
        if reason:
            reasons[cell["name"]] = reason
        if failed:
            unclassified.append(cell["name"])
    count = sum(row["count"] for row in table.values())
    area = sum(row["area"] for row in table.values())

    # Note the scan cells that also drive data pins or join a gated leaf
    by_name = {cell["name"]: cell for cell in cells}
    scan_and_data = 0
    scan_gating = 0
    for name, found in classes.items():
        if found not in SCAN_CLASSES:
            continue
        cell = by_name[name]
        scan = [entry for entry in cell["capture"] if entry.get("pin") == "SI"]
        scan_and_data += len(scan) < len(cell["capture"])
        scan_gating += len({entry["gate"] is not None for entry in cell["launch"] + scan}) > 1

    # Count scan hops, all against those with hold cells
    hop_table = {}
    for hop in hops:
        row = hop_table.setdefault(hop_class(hop), {"hops": 0, "with_hold": 0, "hold_cells": 0})
        row["hops"] += 1
        row["with_hold"] += hop["holds"] > 0
        row["hold_cells"] += hop["holds"]

    # Print both tables
    print(f"{'class':34s} {'cells':>7s} {'area um2':>10s} {'% area':>7s}")
    for name in CLASSES:
        row = table[name]
        share = 100 * row["area"] / area if area else 0.0
        print(f"{name:34s} {row['count']:7d} {row['area']:10.2f} {share:7.1f}")
    print(f"{'total':34s} {count:7d} {area:10.2f} {100.0 if count else 0.0:7.1f}")
    print()
    print(f"{'scan hop':34s} {'hops':>7s} {'with hold':>10s} {'cells':>7s}")
    for name in HOP_CLASSES:
        if name in hop_table:
            row = hop_table[name]
            print(f"{name:34s} {row['hops']:7d} {row['with_hold']:10d} {row['hold_cells']:7d}")
    print(f"{'total':34s} {len(hops):7d} {sum(row['with_hold'] for row in hop_table.values()):10d} "
          f"{sum(row['hold_cells'] for row in hop_table.values()):7d}")
    print()
    log(f"{scan_and_data} hold cells of the scan classes also drive data pins")
    log(f"{scan_gating} hold cells of the scan classes join an ungated and a gated leaf")
    other = {}
    for reason in reasons.values():
        other[reason] = other.get(reason, 0) + 1
    for reason, number in sorted(other.items()):
        log(f"other: {number} hold cells, {reason}")

    if args.save:
        pathlib.Path(args.save).parent.mkdir(parents=True, exist_ok=True)
        report = {
            "odb": facts.get("odb", str(facts_path)),
            "classes": {name: {"count": row["count"], "area_um2": round(row["area"], 4)}
                        for name, row in table.items()},
            "total": {"count": count, "area_um2": round(area, 4)},
            "scan_hops": hop_table,
            "scan_cells_driving_data_pins": scan_and_data,
            "scan_cells_joining_ungated_and_gated_leaves": scan_gating,
            "other": reasons,
            "unclassified": unclassified,
            "cells": classes,
        }
        pathlib.Path(args.save).write_text(json.dumps(report, indent=1) + "\n")
        log(f"wrote {args.save}")

    if unclassified:
        for name in unclassified[:10]:
            log(f"unclassified: {name}: {reasons[name]}")
        log(f"FAIL ({len(unclassified)} hold cells could not be classified)")
        return 1
    log(f"PASS ({count} hold cells classified)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

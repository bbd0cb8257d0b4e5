#!/usr/bin/env python3
"""Spare cell check and listing"""

import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys
import tempfile

PLAN = pathlib.Path(__file__).resolve().parent.parent / "flow" / "spares.plan"
SHARE_WINDOW = (0.3, 1.0)
CLOCK_PORT = "clk"
# The test clock muxes pass the functional clock from B1 (cfg_clk, tck) and
# clk from A1 in scan test
CLOCK_MUX = re.compile(r"(?:.*/)?u_(?:cfg_clk|tck)_mux/u_mux")
CLOCK_MUX_INPUT = "B1"
SCAN_ENABLE_PORT = "scan_en"
FLOP_TIED_PINS = ("D",)
TIE_LABEL = "tielo"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
FIXED = ("FIRM", "LOCKED")
FAULTS_SHOWN = 5
# spare_<unit>_<cluster>_<cell>_<index>, the unit without its u_
SPARE_NAME = re.compile(r"spare_(.+?)_(\d+)_")


def log(message):
    print(f"spares: {message}", flush=True)


def cell_of(master):
    """Cell name of a kit master, without its library and flavour."""
    return master.split("_ASAP7_75t_")[0]


# ----------------------------------------------------------------------------
# Facts from the database, read inside openroad -python


def extract(odb_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Rows by their y
    rows = collections.defaultdict(list)
    for row in block.getRows():
        box = row.getBBox()
        origin = row.getOrigin()
        rows[origin[1]].append({
            "name": row.getName(), "x": origin[0], "y": origin[1], "x_max": box.xMax(),
            "site_width": row.getSite().getWidth(), "orient": row.getOrient(),
        })

    def row_of(x, y, height):
        for row in rows.get(y, []):
            if row["x"] <= x < row["x_max"]:
                return row
        for row_y, row_list in rows.items():
            for row in row_list:
                if row["x"] <= x < row["x_max"] and row_y <= y < row_y + height:
                    return row
        return None

    def driver_of(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def input_port(net):
        for bterm in net.getBTerms():
            if bterm.getIoType() in ("INPUT", "INOUT"):
                return bterm.getName()
        return None

    def other_loads(net, iterm):
        loads = sum(1 for term in net.getITerms() if term.isInputSignal() and term != iterm)
        return loads + sum(1 for bterm in net.getBTerms() if bterm.getIoType() in ("OUTPUT", "INOUT"))

    # Nets above the flops' clock and scan enable, walked back through
    # buffers and inverters to the port or cell that drives them
    tree_nets = {}

    def climb(net):
        for _ in range(256):
            name = net.getName()
            if name in tree_nets:
                return
            port = input_port(net)
            driver = driver_of(net)
            if port:
                tree_nets[name] = {"port": port}
                return
            if driver is None:
                tree_nets[name] = {}
                return
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if master.startswith(BUFFERS + INVERTERS):
                source = inst.findITerm("A")
            elif CLOCK_MUX.fullmatch(inst.getName()):
                source = inst.findITerm(CLOCK_MUX_INPUT)
            else:
                source = None
            source_net = source.getNet() if source is not None else None
            tree_nets[name] = {"driver": inst.getName(), "master": master,
                               "source": source_net.getName() if source_net is not None else None}
            if source_net is None:
                return
            net = source_net

    # Standard cell area, without macros, taps and fill
    cell_area = 0.0
    cell_count = 0
    spare_area = 0.0
    spares = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        if name.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
        cell_count += 1
        if inst.getName().startswith("spare_"):
            spare_area += master.getWidth() * master.getHeight() / dbu / dbu
            spares.append(inst)

    # Each spare with its row and pins
    spare_facts = []
    for inst in sorted(spares, key=lambda inst: inst.getName()):
        master = inst.getMaster()
        x, y = inst.getLocation()
        pins = []
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            net = iterm.getNet()
            pin = {"pin": mterm.getName(), "direction": mterm.getIoType(),
                   "net": None, "loads": 0, "driver": None, "driver_master": None, "driver_port": None}
            if net is not None:
                driver = driver_of(net)
                pin.update(net=net.getName(), loads=other_loads(net, iterm), driver_port=input_port(net))
                if driver is not None:
                    pin.update(driver=driver.getInst().getName(), driver_master=driver.getInst().getMaster().getName())
                if master.getName().startswith("SDF") and mterm.getName() in ("CLK", "SE"):
                    climb(net)
            pins.append(pin)
        spare_facts.append({
            "name": inst.getName(), "master": master.getName(), "status": inst.getPlacementStatus(),
            "x": x, "y": y, "orient": inst.getOrient(), "width": master.getWidth(), "height": master.getHeight(),
            "row": row_of(x, y, master.getHeight()), "pins": pins,
        })

    # Reach: distance from each cell of a unit to the nearest cluster of that
    # unit, cluster centres and cell centres, in um
    centres = collections.defaultdict(list)
    for inst in spares:
        match = SPARE_NAME.match(inst.getName())
        if match:
            box = inst.getBBox()
            centres[(match.group(1), match.group(2))].append(
                ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    targets = collections.defaultdict(list)
    for (unit, _), points in sorted(centres.items()):
        targets[unit].append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    distances = collections.defaultdict(list)
    for inst in block.getInsts():
        name = inst.getName()
        unit = name.split("/", 1)[0][2:] if name.startswith("u_") and "/" in name else None
        if unit not in targets or inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
        distances[unit].append(min(((x - tx) ** 2 + (y - ty) ** 2) ** 0.5 for tx, ty in targets[unit]))
    reach = {}
    for unit, values in sorted(distances.items()):
        values.sort()
        reach["u_" + unit] = {"cells": len(values), "clusters": len(targets[unit]),
                              "median": round(values[len(values) // 2], 1),
                              "p95": round(values[int(len(values) * 0.95)], 1), "max": round(values[-1], 1)}

    # Scan and clock context
    def port_net(port):
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            return None
        return bterm.getNet().getName()

    facts = {
        "odb": str(odb_path), "block": block.getName(), "dbu": dbu,
        "cell_area": round(cell_area, 4), "cell_count": cell_count, "spare_area": round(spare_area, 4),
        "clock_port": CLOCK_PORT, "clock_net": port_net(CLOCK_PORT),
        "scan_enable_port": SCAN_ENABLE_PORT, "scan_enable_net": port_net(SCAN_ENABLE_PORT),
        "spares": spare_facts, "tree_nets": dict(sorted(tree_nets.items())), "reach": reach,
    }
    pathlib.Path(out_path).write_text(facts_text(facts))


def facts_text(facts):
    """JSON with one spare or net a line, so that a case differs from the good facts in one line."""
    entries = []
    for key, value in facts.items():
        if isinstance(value, list) and value:
            value = "[\n" + ",\n".join("  " + json.dumps(item, separators=(",", ":")) for item in value) + "\n ]"
        elif isinstance(value, dict) and value:
            value = "{\n" + ",\n".join(f"  {json.dumps(name)}: {json.dumps(item, separators=(',', ':'))}"
                                        for name, item in value.items()) + "\n }"
        else:
            value = json.dumps(value)
        entries.append(f" {json.dumps(key)}: {value}")
    return "{\n" + ",\n".join(entries) + "\n}\n"


# ----------------------------------------------------------------------------
# Plan and facts


def read_plan(path):
    """Read the cell mix, tie cell and units, and raise ValueError on a line that does not parse."""
    cells, units = [], []
    tie = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        size = 4 if words[0] == "unit" else 3
        if len(words) != size or words[0] not in ("cell", "tie", "unit") or not words[2].isdigit() or int(words[2]) < 1:
            raise ValueError(f"unparsed plan line {number}: '{line}'")
        kind, name, count = words[0], words[1], int(words[2])
        if kind == "cell":
            cells.append((name, count))
        elif kind == "tie":
            tie = (name, count)
        else:
            units.append((name.removeprefix("u_"), count, words[3]))
    if tie is None or not cells or not units:
        raise ValueError("the plan names no tie cell, cell or unit")
    return cells, tie, units


def read_facts(facts):
    """Check the facts' form, and raise ValueError where it is wrong."""
    for key, kind in (("dbu", int), ("cell_area", float), ("spare_area", float), ("spares", list),
                      ("tree_nets", dict), ("clock_port", str), ("scan_enable_port", str)):
        value = facts[key]
        if kind is float and isinstance(value, int):
            value = float(value)
        if not isinstance(value, kind):
            raise ValueError(f"{key} is not a {kind.__name__}")
    if facts["cell_area"] <= 0:
        raise ValueError("no standard cell area")
    for spare in facts["spares"]:
        for key in ("name", "master", "status", "orient"):
            if not isinstance(spare[key], str):
                raise ValueError(f"{key} of {spare.get('name')} is not a string")
        for key in ("x", "y", "width", "height"):
            if not isinstance(spare[key], int):
                raise ValueError(f"{key} of {spare['name']} is not a whole number of database units")
        row = spare["row"]
        if row is not None:
            for key in ("x", "y", "x_max", "site_width"):
                if not isinstance(row[key], int):
                    raise ValueError(f"row {key} of {spare['name']} is not a whole number of database units")
            if row["site_width"] <= 0:
                raise ValueError(f"row of {spare['name']} has no site width")
        for pin in spare["pins"]:
            if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
                raise ValueError(f"pin {pin['pin']} of {spare['name']} has direction {pin['direction']}")
            for key in ("pin", "net", "driver", "driver_master"):
                if key not in pin:
                    raise ValueError(f"a pin of {spare['name']} has no {key}")
            if not isinstance(pin["loads"], int) or pin["loads"] < 0:
                raise ValueError(f"pin {pin['pin']} of {spare['name']} has {pin['loads']} loads")
    for net, entry in facts["tree_nets"].items():
        if not isinstance(entry, dict):
            raise ValueError(f"tree net {net} is not an object")
    return facts["spares"]


# ----------------------------------------------------------------------------
# Checks on the facts


def tie_count(cells, inputs, fanout):
    """Tie cells of one cluster, grouped as flow/spares.tcl groups them, or None for an unknown cell."""
    ties = 0
    free = 0
    for cell, count in cells:
        if cell not in inputs:
            return None
        for _ in range(count):
            if inputs[cell] > free:
                ties += 1
                free = fanout
            free -= inputs[cell]
    return ties


def tied_pins(spare):
    inputs = [pin for pin in spare["pins"] if pin["direction"] == "INPUT"]
    if cell_of(spare["master"]).startswith("SDF"):
        return [pin for pin in inputs if pin["pin"] in FLOP_TIED_PINS]
    return inputs


def climb(net, tree_nets):
    """Nets and their drivers from a net up to the port or cell that drives it."""
    hops = []
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net not in tree_nets:
            hops.append((net, None))
            break
        hops.append((net, tree_nets[net]))
        net = tree_nets[net].get("source")
    return hops


def describe(hops):
    words = []
    for net, entry in hops:
        if entry is None:
            words.append(f"net {net} not read")
        elif "port" in entry:
            words.append(f"port {entry['port']}")
        elif "driver" in entry:
            words.append(f"{entry['driver']} ({cell_of(entry['master'])})")
        else:
            words.append(f"undriven net {net}")
    return " <- ".join(words) if words else "nothing"


def reaches_port(hops, port, inverters_allowed):
    """Whether the nets climb through buffers (and inverters in pairs, where allowed) to the port."""
    inversions = 0
    for _, entry in hops:
        if entry is None:
            return False
        if "port" in entry:
            return entry["port"] == port and inversions % 2 == 0
        master = entry.get("master") or ""
        if master.startswith(BUFFERS):
            continue
        if inverters_allowed and CLOCK_MUX.fullmatch(entry.get("driver") or ""):
            continue
        if inverters_allowed and master.startswith(INVERTERS):
            inversions += 1
            continue
        return False
    return False


def check(facts, plan):
    cells, (tie_cell, tie_fanout), units = plan
    spares = {spare["name"]: spare for spare in facts["spares"]}
    dbu = facts["dbu"]
    failures = 0

    def item(name, faults, detail):
        nonlocal failures
        count = f" ({len(faults)} {'fault' if len(faults) == 1 else 'faults'})" if faults else ""
        print(f"{'FAIL' if faults else 'PASS'} {name}: {detail}{count}", flush=True)
        for fault in faults[:FAULTS_SHOWN]:
            print(f"  {fault}", flush=True)
        if len(faults) > FAULTS_SHOWN:
            print(f"  and {len(faults) - FAULTS_SHOWN} more", flush=True)
        failures += bool(faults)

    # Input pins that each planned cell ties, read from any spare of that cell
    inputs = {}
    for spare in spares.values():
        inputs.setdefault(cell_of(spare["master"]), len(tied_pins(spare)))
    ties = tie_count(cells, inputs, tie_fanout)

    # Names that the plan implies, by cluster
    clusters = {}
    clock_of = {}
    for unit, count, clock in units:
        for k in range(count):
            prefix = f"spare_{unit}_{k}"
            clock_of[prefix] = clock
            names = {}
            for cell, cell_count in cells:
                for i in range(cell_count):
                    names[f"{prefix}_{cell.lower()}_{i}"] = cell
            for i in range(ties or 0):
                names[f"{prefix}_{TIE_LABEL}_{i}"] = tie_cell
            clusters[prefix] = names
    planned = {name: cell for names in clusters.values() for name, cell in names.items()}
    cluster_of = {name: prefix for prefix, names in clusters.items() for name in names}

    # 1. Clusters against the plan
    faults = []
    if ties is None:
        faults.append("no spare of some planned cell, so the tie count is unknown")
    for prefix, names in clusters.items():
        missing = sorted(name for name in names if name not in spares)
        if missing:
            faults.append(f"{prefix} lacks {', '.join(missing)}")
    for name in sorted(spares):
        if name not in planned:
            faults.append(f"{name} ({spares[name]['master']}) is outside the plan")
        elif cell_of(spares[name]["master"]) != planned[name]:
            faults.append(f"{name} is a {spares[name]['master']}, not a {planned[name]}")
    flavours = {spare["master"].split("_ASAP7_75t_")[-1] for spare in spares.values()}
    if len(flavours) > 1:
        faults.append(f"spares of flavours {', '.join(sorted(flavours))}, not one")
    per_cluster = sum(count for _, count in cells) + (ties or 0)
    tie_text = "an unknown number of" if ties is None else ties
    item("clusters", faults, f"{len(clusters)} clusters of {per_cluster} cells with {tie_text} ties planned, "
                             f"{len(spares)} spares found")

    # 2. Fixed and on the sites
    faults = []
    for name, spare in sorted(spares.items()):
        row = spare["row"]
        where = f"({spare['x'] / dbu:.3f}, {spare['y'] / dbu:.3f}) {spare['orient']}"
        if spare["status"] not in FIXED:
            faults.append(f"{name} is {spare['status']}, not FIRM or LOCKED")
        if row is None:
            faults.append(f"{name} at {where} stands in no row")
            continue
        if spare["y"] != row["y"]:
            faults.append(f"{name} at {where} is off the y of row {row['name']} ({row['y'] / dbu:.3f})")
        if (spare["x"] - row["x"]) % row["site_width"]:
            faults.append(f"{name} at {where} is off the site grid of row {row['name']}, "
                          f"{(spare['x'] - row['x']) % row['site_width']} units past a site")
        if spare["orient"] != row["orient"]:
            faults.append(f"{name} at {where} is not in the orientation {row['orient']} of its row")
        if spare["x"] < row["x"] or spare["x"] + spare["width"] > row["x_max"]:
            faults.append(f"{name} at {where} lies outside row {row['name']}")
    if not spares:
        faults.append("no spare to check")
    item("placement", faults, f"{len(spares)} spares checked for a fixed status, a row's y and site grid, "
                              f"its orientation and its extent")

    # 3. Inputs on the cluster's ties
    faults = []
    tied = 0
    tie_loads = []
    for name, spare in sorted(spares.items()):
        if name not in cluster_of:
            continue
        prefix = cluster_of[name]
        if planned[name] == tie_cell:
            output = next((pin for pin in spare["pins"] if pin["direction"] == "OUTPUT"), None)
            loads = output["loads"] if output and output["net"] else 0
            tie_loads.append(loads)
            if loads > tie_fanout:
                faults.append(f"{name} drives {loads} inputs, more than {tie_fanout}")
            continue
        expected = len(tied_pins(spare))
        if expected != inputs.get(planned[name]):
            faults.append(f"{name} has {expected} inputs to tie, its cell elsewhere {inputs.get(planned[name])}")
        for pin in tied_pins(spare):
            tied += 1
            driver = pin["driver"] or ""
            if (not driver.startswith(f"{prefix}_{TIE_LABEL}_") or driver not in planned
                    or cell_of(pin["driver_master"] or "") != tie_cell):
                source = f"{driver} ({pin['driver_master']})" if driver else "no driver"
                faults.append(f"{name}/{pin['pin']} is on net {pin['net']} from {source}, "
                              f"not on a tie cell of {prefix}")
    if not tied:
        faults.append("no spare input to check")
    item("tied inputs", faults, f"{tied} inputs to tie, {len(tie_loads)} tie cells driving at most "
                                f"{max(tie_loads, default=0)} each, limit {tie_fanout}")

    # 4. Open gate outputs
    faults = []
    outputs = 0
    for name, spare in sorted(spares.items()):
        if name not in planned or planned[name] == tie_cell or planned[name].startswith("SDF"):
            continue
        for pin in spare["pins"]:
            if pin["direction"] != "OUTPUT":
                continue
            outputs += 1
            if pin["net"] is not None and pin["loads"]:
                faults.append(f"{name}/{pin['pin']} drives {pin['loads']} {'load' if pin['loads'] == 1 else 'loads'} "
                              f"on net {pin['net']}")
    if not outputs:
        faults.append("no spare gate output to check")
    item("open outputs", faults, f"{outputs} gate outputs checked for loads")

    # 5. Clock and scan of the flops
    faults = []
    flops = [spare for name, spare in sorted(spares.items()) if name in planned and planned[name].startswith("SDF")]
    drivers = collections.Counter()
    for flop in flops:
        name = flop["name"]
        pins = {pin["pin"]: pin for pin in flop["pins"]}
        clock = pins.get("CLK")
        if clock is None or clock["net"] is None:
            faults.append(f"{name}/CLK is open")
        else:
            hops = climb(clock["net"], facts["tree_nets"])
            port = clock_of.get(cluster_of.get(name), facts["clock_port"])
            if not reaches_port(hops, port, True):
                faults.append(f"{name}/CLK is on net {clock['net']}, driven by {describe(hops)}, "
                              f"not from port {port}, the clock of its unit")
            else:
                entry = hops[0][1]
                drivers[f"port {entry['port']}" if "port" in entry else cell_of(entry["master"])] += 1
        enable = pins.get("SE")
        if enable is None or enable["net"] is None:
            faults.append(f"{name}/SE is open")
        else:
            hops = climb(enable["net"], facts["tree_nets"])
            if not reaches_port(hops, facts["scan_enable_port"], False):
                faults.append(f"{name}/SE is on net {enable['net']}, driven by {describe(hops)}, "
                              f"not through buffers from port {facts['scan_enable_port']}")
        scan_input = pins.get("SI")
        if scan_input is None or scan_input["net"] is None or not (scan_input["driver"] or scan_input.get("driver_port")):
            faults.append(f"{name}/SI is open")
        output = pins.get("QN")
        if output is None or output["net"] is None or not output["loads"]:
            faults.append(f"{name}/QN drives no load, so the flop is on no scan chain")
    if not flops:
        faults.append("no spare flop to check")
    clocking = ", ".join(f"{count} by {driver}" for driver, count in sorted(drivers.items()))
    item("spare flops", faults, f"{len(flops)} flops, clocked {clocking or 'from nowhere'}, "
                                f"checked for {facts['scan_enable_port']} on SE and a scan chain through SI and QN")

    # 6. Share of cell area
    share = 100 * facts["spare_area"] / facts["cell_area"]
    low, high = SHARE_WINDOW
    item("share", [] if low <= share <= high else [f"{share:.3f} % is outside the window"],
         f"{share:.3f} % of standard cell area ({facts['spare_area']:.2f} of {facts['cell_area']:.1f} um2), "
         f"window {low} to {high} %")

    listing(facts, spares, clusters, cluster_of, planned, tie_cell, flops)
    return failures


def listing(facts, spares, clusters, cluster_of, planned, tie_cell, flops):
    dbu = facts["dbu"]
    by_cell = collections.Counter(cell_of(spare["master"]) for spare in spares.values())
    log("cells by type")
    for cell, count in sorted(by_cell.items()):
        print(f"  {cell:<12} {count:4d}")

    log("clusters, lower left of the first cell")
    print(f"  {'cluster':<20} {'cells':>5} {'x um':>9} {'y um':>8} {'orient':<6} tie nets")
    for prefix in clusters:
        members = [spares[name] for name in clusters[prefix] if name in spares]
        if not members:
            print(f"  {prefix:<20} {0:5d}  missing")
            continue
        first = min(members, key=lambda spare: (spare["y"], spare["x"]))
        tie_nets = sorted({pin["net"] for spare in members if planned[spare["name"]] == tie_cell
                           for pin in spare["pins"] if pin["direction"] == "OUTPUT" and pin["net"]})
        print(f"  {prefix:<20} {len(members):5d} {first['x'] / dbu:9.3f} {first['y'] / dbu:8.3f} "
              f"{first['orient']:<6} {' '.join(tie_nets)}")
    log("flops, their clock driver and scan wiring")
    print(f"  {'flop':<26} {'clock net':<28} {'clock driver':<34} {'SE buffers':>10}  scan input from")
    for flop in flops:
        pins = {pin["pin"]: pin for pin in flop["pins"]}
        clock = pins.get("CLK") or {"net": None}
        hops = climb(clock["net"], facts["tree_nets"]) if clock["net"] else []
        driver = describe(hops[:1]) if hops else "open"
        enable = pins.get("SE") or {"net": None}
        hops = climb(enable["net"], facts["tree_nets"]) if enable["net"] else []
        buffers = sum(1 for _, entry in hops if entry and "driver" in entry)
        scan_input = pins.get("SI") or {}
        source = scan_input.get("driver") or scan_input.get("driver_port") or "open"
        print(f"  {flop['name']:<26} {clock['net'] or 'open':<28} {driver:<34} {buffers:>10}  {source}")
    # Listed only: not a check item, and absent from facts read before it was added
    if facts.get("reach"):
        log("reach: distance from a unit's cells to its nearest cluster, um")
        print(f"  {'unit':<12} {'cells':>6} {'clusters':>8} {'median':>7} {'95%':>7} {'max':>7}")
        for unit, entry in facts["reach"].items():
            print(f"  {unit:<12} {entry['cells']:6d} {entry['clusters']:8d} {entry['median']:7.1f} "
                  f"{entry['p95']:7.1f} {entry['max']:7.1f}")
    stray = sorted(name for name in spares if name not in cluster_of)
    if stray:
        log(f"{len(stray)} spares outside the plan: {' '.join(stray)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="placed or final database")
    parser.add_argument("--facts", help="facts read earlier from a database (JSON)")
    parser.add_argument("--save", help="write the facts read from --odb here")
    parser.add_argument("--plan", default=str(PLAN), help="spare cell plan")
    parser.add_argument("--extract", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.extract:
        extract(args.odb, args.extract)
        return 0

    # Read the plan
    try:
        plan = read_plan(args.plan)
    except (OSError, ValueError) as error:
        log(f"{args.plan} cannot be used: {error}")
        log("FAIL (could not run)")
        return 2
    log(f"plan {args.plan}: {len(plan[0])} cells, tie {plan[1][0]}, {sum(unit[1] for unit in plan[2])} clusters")

    # Read the facts, from the database or from a file
    if args.odb:
        if not pathlib.Path(args.odb).is_file():
            log(f"no database at {args.odb}")
            log("FAIL (could not run)")
            return 2
        if args.save:
            target = pathlib.Path(args.save)
            target.parent.mkdir(parents=True, exist_ok=True)
            target.unlink(missing_ok=True)
        else:
            scratch = tempfile.TemporaryDirectory()
            target = pathlib.Path(scratch.name) / "spare_facts.json"
        log(f"reading {args.odb}")
        try:
            result = subprocess.run(["openroad", "-threads", "1", "-python", "-exit", __file__,
                                     "--odb", args.odb, "--extract", str(target)],
                                    capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            log(f"openroad did not finish: {error}")
            log("FAIL (could not run)")
            return 2
        if result.returncode != 0 or not target.is_file() or not target.stat().st_size:
            print(result.stdout[-3000:], result.stderr[-3000:])
            log("FAIL (could not run, the database could not be read)")
            return 2
        facts_path = target
    elif args.facts:
        facts_path = args.facts
    else:
        parser.error("give --odb or --facts")

    try:
        facts = json.loads(pathlib.Path(facts_path).read_text())
        read_facts(facts)
    except (OSError, ValueError, KeyError, TypeError, IndexError, AttributeError) as error:
        log(f"{facts_path} cannot be used: {error!r}")
        log("FAIL (could not run)")
        return 2
    log(f"{len(facts['spares'])} spares among {facts.get('cell_count', '?')} cells of {facts.get('odb', facts_path)}")

    try:
        failures = check(facts, plan)
    except (ValueError, KeyError, TypeError, IndexError, AttributeError, ZeroDivisionError) as error:
        log(f"{facts_path} cannot be checked: {error!r}")
        log("FAIL (could not run)")
        return 2
    log(f"{'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

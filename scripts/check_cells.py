#!/usr/bin/env python3
"""Cell mix check"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile

SLVT_LIMIT = 28.0
HOLD_LIMIT = 10.0
# Utilization window of the final database: the outline is sized for 53 %,
# and a figure under 52 % means the block is larger than it needs to be
UTILIZATION_WINDOW = (52.0, 53.0)
SLVT_SUFFIX = "_ASAP7_75t_SL"
KINDS = ("cell", "hold", "tap", "fill", "macro")

# The resizer names each buffer that repair_timing inserts for hold "hold<N>", under the
# hierarchy of the driver's module where there is one (u_update/hold9731).
HOLD_NAME = re.compile(r"(?:.*/)?hold\d+")


# ----------------------------------------------------------------------------
# Facts from the database, read inside openroad -python


def extract(odb_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    # Sort every instance by kind and master
    groups = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            kind = "macro"
        elif master.getType() == "CORE_WELLTAP":
            kind = "tap"
        elif master.getType() == "CORE_SPACER" or name.startswith(("FILLER", "DECAP")):
            kind = "fill"
        elif HOLD_NAME.fullmatch(inst.getName()):
            kind = "hold"
        else:
            kind = "cell"
        group = groups.setdefault((kind, name), {"master": name, "kind": kind, "count": 0, "area": 0.0})
        group["count"] += 1
        group["area"] += master.getWidth() * master.getHeight() / dbu / dbu

    facts = {
        "odb": str(odb_path),
        "core": [core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu],
        "groups": [dict(group, area=round(group["area"], 4))
                   for group in sorted(groups.values(), key=lambda group: (group["kind"], group["master"]))],
    }
    pathlib.Path(out_path).write_text(json.dumps(facts, indent=1))


# ----------------------------------------------------------------------------
# Checks on the facts


def read_groups(facts):
    """Check the facts' form, and raise ValueError where it is wrong."""
    core = facts["core"]
    if len(core) != 4 or core[2] <= core[0] or core[3] <= core[1]:
        raise ValueError(f"core box {core} is empty")
    groups = facts["groups"]
    for group in groups:
        if group["kind"] not in KINDS:
            raise ValueError(f"unknown kind {group['kind']} for {group['master']}")
        if int(group["count"]) < 0 or float(group["area"]) < 0:
            raise ValueError(f"negative count or area for {group['master']}")
    if not any(group["kind"] in ("cell", "hold") and group["count"] > 0 for group in groups):
        raise ValueError("no standard cells")
    return core, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="placed or final database")
    parser.add_argument("--facts", help="facts read earlier from a database (JSON)")
    parser.add_argument("--save", help="write the facts read from --odb here")
    parser.add_argument("--check-utilization", action="store_true",
                        help="also fail outside %.1f to %.1f %% utilization" % UTILIZATION_WINDOW)
    parser.add_argument("--extract", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.extract:
        extract(args.odb, args.extract)
        return 0

    # Read the facts, from the database or from a file
    if args.odb:
        if not pathlib.Path(args.odb).is_file():
            print(f"check_cells: no database at {args.odb}")
            print("check_cells: FAIL (could not run)")
            return 2
        target = args.save or tempfile.mkstemp(suffix=".json")[1]
        print(f"check_cells: reading {args.odb}", flush=True)
        try:
            result = subprocess.run(["openroad", "-threads", "1", "-python", "-exit", __file__,
                                     "--odb", args.odb, "--extract", target],
                                    capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"check_cells: openroad did not finish: {error}")
            print("check_cells: FAIL (could not run)")
            return 2
        if result.returncode != 0 or not pathlib.Path(target).stat().st_size:
            print(result.stdout[-3000:], result.stderr[-3000:])
            print("check_cells: FAIL (could not run, the database could not be read)")
            return 2
        facts_path = target
    elif args.facts:
        facts_path = args.facts
    else:
        parser.error("give --odb or --facts")

    try:
        facts = json.loads(pathlib.Path(facts_path).read_text())
        core, groups = read_groups(facts)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"check_cells: {facts_path} cannot be used: {error!r}")
        print("check_cells: FAIL (could not run)")
        return 2
    print(f"check_cells: {len(groups)} masters in {facts.get('odb', facts_path)}", flush=True)

    failures = 0

    def item(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            failures += 1

    def total(kinds, field, master_filter=lambda master: True):
        return sum(group[field] for group in groups if group["kind"] in kinds and master_filter(group["master"]))

    # Threshold voltage mix over standard cells, taps and fill left out
    standard = ("cell", "hold")
    cell_count = total(standard, "count")
    slvt_count = total(standard, "count", lambda master: master.endswith(SLVT_SUFFIX))
    lvt_count = total(standard, "count", lambda master: master.endswith("_ASAP7_75t_L"))
    rvt_count = total(standard, "count", lambda master: master.endswith("_ASAP7_75t_R"))
    slvt_share = 100 * slvt_count / cell_count
    print(f"check_cells: {cell_count} standard cells, RVT {rvt_count}, LVT {lvt_count}, SLVT {slvt_count}, "
          f"other {cell_count - rvt_count - lvt_count - slvt_count}", flush=True)
    item("slvt share", slvt_share <= SLVT_LIMIT,
         f"{slvt_share:.2f} % of cells ({slvt_count} of {cell_count}), at most {SLVT_LIMIT:.0f} %")

    # Hold buffer area over standard cell area
    cell_area = total(standard, "area")
    hold_area = total(("hold",), "area")
    hold_count = total(("hold",), "count")
    hold_share = 100 * hold_area / cell_area
    detail = f"{hold_share:.2f} % of cell area ({hold_count} buffers, {hold_area:.1f} of {cell_area:.1f} um2)"
    if hold_count == 0:
        detail += ", no hold repair has run on this database"
    item("hold buffer share", hold_share < HOLD_LIMIT, f"{detail}, under {HOLD_LIMIT:.0f} %")

    # Utilization of the core by cells, taps and macros
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    tap_area = total(("tap",), "area")
    macro_area = total(("macro",), "area")
    utilization = 100 * (cell_area + tap_area + macro_area) / core_area
    detail = (f"{utilization:.2f} % of {core_area:.0f} um2 (cells {cell_area:.0f}, taps {tap_area:.0f}, "
              f"macros {macro_area:.0f} um2), window {UTILIZATION_WINDOW[0]:.1f} to {UTILIZATION_WINDOW[1]:.1f} %")
    if args.check_utilization:
        item("utilization", UTILIZATION_WINDOW[0] <= utilization <= UTILIZATION_WINDOW[1], detail)
    else:
        print(f"check_cells: utilization {detail}, not checked", flush=True)

    print(f"check_cells: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

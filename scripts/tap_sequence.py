#!/usr/bin/env python3
"""TAP listing simulation"""

import argparse
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
import types

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_shift import CouldNotRun, write_cell_models  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "tap" / "tap_sequence_tb.sv"
MODELS = (ROOT / "sim" / "fakeram_256x64.sv", ROOT / "sim" / "fakeregfile_128x64.sv")
LISTING_HEADER = ["TCK", "TMS", "TDI", "State entered", "TDO"]

THREADS = 2
COMPILE_TIMEOUT = 900
SIM_TIMEOUT = 120

IR_LENGTH = 4
MASK_LENGTH = 14
MBIST_START = 0b1000
MBIST_STATUS = 0b1001
IDCODE = 0b0001

# Next state for tms 0 and tms 1
NEXT_STATE = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"),
    "Run-Test/Idle": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-DR-Scan": ("Capture-DR", "Select-IR-Scan"),
    "Capture-DR": ("Shift-DR", "Exit1-DR"),
    "Shift-DR": ("Shift-DR", "Exit1-DR"),
    "Exit1-DR": ("Pause-DR", "Update-DR"),
    "Pause-DR": ("Pause-DR", "Exit2-DR"),
    "Exit2-DR": ("Shift-DR", "Update-DR"),
    "Update-DR": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-IR-Scan": ("Capture-IR", "Test-Logic-Reset"),
    "Capture-IR": ("Shift-IR", "Exit1-IR"),
    "Shift-IR": ("Shift-IR", "Exit1-IR"),
    "Exit1-IR": ("Pause-IR", "Update-IR"),
    "Pause-IR": ("Pause-IR", "Exit2-IR"),
    "Exit2-IR": ("Shift-IR", "Update-IR"),
    "Update-IR": ("Run-Test/Idle", "Select-DR-Scan"),
}


class Mismatch(Exception):
    pass


class Log:
    def __init__(self):
        self.lines = []

    def __call__(self, message):
        line = f"tap_sequence: {message}"
        self.lines.append(line)
        print(line, flush=True)

    def save(self, path):
        path.write_text("\n".join(self.lines) + "\n")


log = Log()


# ----------------------------------------------------------------------------
# Document


def list_tables(text):
    """Return every list-table as a list of rows, each (line number, cells)."""
    lines = text.splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if not lines[index].lstrip().startswith(".. list-table::"):
            index += 1
            continue
        directive_indent = len(lines[index]) - len(lines[index].lstrip())
        rows = []
        cell_indent = None
        index += 1
        while index < len(lines):
            line = lines[index]
            stripped = line.strip()
            indent = len(line) - len(line.lstrip())
            if stripped and indent <= directive_indent:
                break
            if stripped.startswith("* -") and stripped[3:4] in ("", " "):
                rows.append((index + 1, [stripped[3:].strip()]))
                cell_indent = indent + 2
            elif rows and indent == cell_indent and stripped.startswith("-") and stripped[1:2] in ("", " "):
                rows[-1][1].append(stripped[1:].strip())
            elif rows and stripped and indent > cell_indent:
                rows[-1][1][-1] = f"{rows[-1][1][-1]} {stripped}".strip()
            index += 1
        tables.append(rows)
    return tables


def find_table(tables, header, what):
    found = [rows for rows in tables if rows and rows[0][1][:len(header)] == header]
    if len(found) != 1:
        raise CouldNotRun(f"expected one table of {what} with the columns {', '.join(header)}, found {len(found)}")
    return found[0][1:]


def bit_values(text, count, column, line, allow_empty):
    """Read one 0 or 1 for every cycle of a row, or a list with one per cycle."""
    if not text:
        if allow_empty:
            return [None] * count
        raise CouldNotRun(f"line {line}: the {column} cell is empty")
    items = [item.strip() for item in text.split(",")]
    if any(item not in ("0", "1") for item in items):
        raise CouldNotRun(f"line {line}: cannot read {column} '{text}', expected 0, 1 or a list of them")
    if len(items) == 1:
        return [int(items[0])] * count
    if len(items) != count:
        raise CouldNotRun(f"line {line}: {column} lists {len(items)} values for {count} TCK cycles")
    return [int(item) for item in items]


def read_listing(rows):
    """Expand the listing into one (tck, tms, tdi, tdo, state, line) per cycle."""
    steps = []
    for line, cells in rows:
        if len(cells) != len(LISTING_HEADER):
            raise CouldNotRun(f"line {line}: {len(cells)} cells, expected {len(LISTING_HEADER)}")
        match = re.fullmatch(r"(\d+)(?: to (\d+))?", cells[0])
        if not match:
            raise CouldNotRun(f"line {line}: cannot read the TCK cell '{cells[0]}', expected N or N to M")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        expected_first = steps[-1][0] + 1 if steps else first
        if first != expected_first or last < first:
            raise CouldNotRun(f"line {line}: TCK {cells[0]} does not follow TCK {expected_first - 1}")
        count = last - first + 1
        tms = bit_values(cells[1], count, "TMS", line, False)
        tdi = bit_values(cells[2], count, "TDI", line, False)
        tdo = bit_values(cells[4], count, "TDO", line, True)
        state = re.match(r"[A-Za-z0-9/-]*", cells[3]).group(0)
        if state not in NEXT_STATE:
            raise CouldNotRun(f"line {line}: '{cells[3]}' does not begin with a TAP state")
        for offset in range(count):
            steps.append((first + offset, tms[offset], tdi[offset], tdo[offset], state, line))
    if not steps:
        raise CouldNotRun("the listing is empty")
    return steps


def walk_listing(steps):
    """Follow the TAP through the listing and find the start request and the status read."""
    state = "Test-Logic-Reset"
    instruction = IDCODE
    shifted = []
    marks = {"request": 0, "capture": 0, "status": 0, "mask": None}
    for tck, tms, tdi, _tdo, named, line in steps:
        if state in ("Shift-IR", "Shift-DR"):
            shifted.append(tdi)
        if state == "Shift-DR" and instruction == MBIST_STATUS and marks["capture"] and not marks["status"]:
            marks["status"] = tck
        state = NEXT_STATE[state][tms]
        if state != named:
            raise Mismatch(f"line {line}: TMS {tms} at TCK {tck} enters {state}, the listing says {named}")
        if state in ("Capture-IR", "Capture-DR"):
            shifted = []
        if state == "Capture-DR" and instruction == MBIST_STATUS:
            marks["capture"] = tck
            marks["status"] = 0
        if state == "Update-IR" and len(shifted) >= IR_LENGTH:
            instruction = sum(bit << i for i, bit in enumerate(shifted[-IR_LENGTH:]))
        if state == "Update-DR" and instruction == MBIST_START:
            marks["request"] = tck
            marks["mask"] = sum(bit << i for i, bit in enumerate(shifted[-MASK_LENGTH:]))
        if state == "Test-Logic-Reset":
            instruction = IDCODE
    return marks


def read_idcode(tables):
    rows = find_table(tables, ["Instruction", "Code", "Data register"], "instructions")
    for line, cells in rows:
        if cells[0] == "IDCODE":
            match = re.search(r"\b0x([0-9A-Fa-f]{8})\b", " ".join(cells))
            if match:
                return match.group(1).upper()
            raise CouldNotRun(f"line {line}: the IDCODE row gives no 32-bit value")
    raise CouldNotRun("the instruction table has no IDCODE row")


# ----------------------------------------------------------------------------
# Simulation


def run(command, timeout, log_path, cwd=None):
    with open(log_path, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=cwd).returncode
        except FileNotFoundError:
            raise CouldNotRun(f"{command[0]} is not on PATH")
        except subprocess.TimeoutExpired:
            raise CouldNotRun(f"{command[0]} did not finish in {timeout} s, see {log_path}")


def compile_bench(obj_dir, out_dir):
    """Build the bench once and reuse it while its sources and the tool stay the same."""
    design = json.loads((ROOT / "design.json").read_text())
    rtl_files = [ROOT / name for name in design.get("files", [])]
    if not rtl_files:
        raise CouldNotRun("design.json lists no RTL files")
    missing = [str(path) for path in [TESTBENCH, *rtl_files, *MODELS] if not path.is_file()]
    if missing:
        raise CouldNotRun(f"missing {missing[0]}")

    # Model the kit cells that the RTL places itself, the clock gate and clock mux
    cells = sorted({name for path in rtl_files
                    for name in re.findall(r"^\s*(\w+_ASAP7_75t_[RLS]+)\s", path.read_text(), re.M)})
    cell_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    cell_models = out_dir / "cells.v"
    write_cell_models(types.SimpleNamespace(instances={cell: {"cell": cell} for cell in cells}),
                      cell_dir, cell_models, False)
    sources = [TESTBENCH, *rtl_files, *MODELS, obj_dir / "cells.v"]
    try:
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    except FileNotFoundError:
        raise CouldNotRun("verilator is not on PATH")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1fs",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tap_sequence_tb",
               "--Mdir", str(obj_dir), "-o", "tap_sequence", *map(str, sources)]

    digest = hashlib.sha256(version.encode() + " ".join(command[:-len(sources)]).encode())
    for path in sources[:-1]:
        digest.update(path.read_bytes())
    digest.update(cell_models.read_bytes())
    stamp = obj_dir / "sources.sha256"
    binary = obj_dir / "tap_sequence"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        log(f"reusing the bench built in {obj_dir}")
        return binary

    log(f"compiling {len(rtl_files)} RTL files, 2 macro models and {len(cells)} kit cells with {version}, "
        f"{THREADS} jobs")
    shutil.rmtree(obj_dir, ignore_errors=True)
    obj_dir.mkdir(parents=True)
    shutil.copy(cell_models, obj_dir / "cells.v")
    start = time.monotonic()
    status = run(command, COMPILE_TIMEOUT, obj_dir / "compile.log", cwd=ROOT)
    if status != 0 or not binary.is_file():
        print("\n".join((obj_dir / "compile.log").read_text().splitlines()[-20:]))
        raise CouldNotRun(f"verilator failed (status {status}), see {obj_dir / 'compile.log'}")
    stamp.write_text(digest.hexdigest())
    log(f"compiled in {time.monotonic() - start:.0f} s")
    return binary


def simulate(binary, out_dir, steps, marks, idcode, plusargs):
    steps_file = out_dir / "steps.txt"
    steps_file.write_text("".join(f"{tck} {tms} {tdi} {'-' if tdo is None else tdo}\n"
                                  for tck, tms, tdi, tdo, _state, _line in steps))
    command = [str(binary), f"+steps={steps_file}", f"+idcode={idcode}", f"+request_tck={marks['request']}",
               f"+capture_tck={marks['capture']}", f"+status_tck={marks['status']}", *plusargs]
    log("simulating")
    status = run(command, SIM_TIMEOUT, out_dir / "sim.log")
    results = [line for line in (out_dir / "sim.log").read_text().splitlines() if line.startswith("tap_sequence:")]
    for line in results:
        log(line.split(":", 1)[1].strip())
    if status == 0 and "tap_sequence: PASS" in results:
        return 0
    if any(line.startswith("tap_sequence: FAIL") for line in results):
        return 1
    raise CouldNotRun(f"the simulation ended without a result (status {status}), see {out_dir / 'sim.log'}")


# ----------------------------------------------------------------------------
# Main


def prepare_document(document, patch, out_dir):
    if not document.is_file():
        raise CouldNotRun(f"no document {document}")
    if not patch:
        return document
    if not patch.is_file():
        raise CouldNotRun(f"no patch {patch}")
    copy = out_dir / "doc" / document.name
    copy.parent.mkdir(parents=True)
    shutil.copy(document, copy)
    log(f"applying {patch} to a copy of {document.name}")
    with open(patch) as patch_input, open(out_dir / "patch.log", "w") as output:
        status = subprocess.run(["patch", "--batch", "--forward", "-p1", "-d", str(out_dir)],
                                stdin=patch_input, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print((out_dir / "patch.log").read_text())
        raise CouldNotRun("the patch does not apply")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", type=pathlib.Path, default=ROOT / "doc" / "tap.rst")
    parser.add_argument("--patch", type=pathlib.Path, help="change to a copy of the document before the run")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "tap_sequence" / "listing")
    parser.add_argument("--obj", type=pathlib.Path, default=ROOT / "build" / "tap_sequence" / "verilator")
    parser.add_argument("--exit-tlr-in-reset", action="store_true",
                        help="leave Test-Logic-Reset while rst_n is low, before the listing")
    args = parser.parse_args()

    start = time.monotonic()
    out_dir = args.out.resolve()
    status = 2
    try:
        shutil.rmtree(out_dir, ignore_errors=True)
        out_dir.mkdir(parents=True)

        # Read the listing and the IDCODE from the document
        document = prepare_document(args.doc, args.patch, out_dir)
        tables = list_tables(document.read_text())
        steps = read_listing(find_table(tables, LISTING_HEADER, "TCK steps"))
        idcode = read_idcode(tables)
        checked = sum(step[3] is not None for step in steps)
        log(f"{document.name}: {len(steps)} TCK cycles, {checked} TDO values, IDCODE 0x{idcode}")

        # Follow the TAP states of the listing
        marks = walk_listing(steps)
        if marks["mask"] is not None:
            log(f"MBIST_START mask 0x{marks['mask']:04X} at the Update-DR of TCK {marks['request']}")
        else:
            log("the listing never updates MBIST_START")
        if marks["capture"]:
            log(f"MBIST_STATUS captured at TCK {marks['capture']}, bit 0 seen at TCK {marks['status']}")

        # Simulate the RTL
        binary = compile_bench(args.obj.resolve(), out_dir)
        plusargs = ["+exit_tlr_in_reset"] if args.exit_tlr_in_reset else []
        status = simulate(binary, out_dir, steps, marks, idcode, plusargs)
    except Mismatch as error:
        log(f"mismatch: {error}")
        status = 1
    except CouldNotRun as error:
        log(str(error))
        status = 2

    verdict = {0: "PASS", 1: "FAIL", 2: "FAIL (could not run)"}[status]
    log(f"{verdict} in {time.monotonic() - start:.0f} s")
    if out_dir.is_dir():
        log.save(out_dir / "run.log")
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Run the testbench on the RTL or on a patched copy of it.

A case file in tests/cases/bench holds a one-line description, an 'expect:' line
with the text that the failing run must print, a 'runs:' line with the bench runs
to make (plusargs, separated by ';') and a patch of the RTL. With --patch the
case's runs are made on a copy of the RTL with its patch applied. Without it, the
runs of every case given are made on the RTL itself, and each must pass.

Exit status: 0 when every run ends BENCH PASS, 1 when a run ends BENCH FAIL and
prints the expected text, 2 when the bench cannot be built or run, or a run ends
without a result or fails for another reason.
"""

import argparse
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
MODELS = (ROOT / "sim" / "fakeram_256x64.sv", ROOT / "sim" / "fakeregfile_128x64.sv")

# The bench's main test process is one coroutine of about 240,000 lines of C++,
# which takes about 50 minutes to compile at -Os and about 3 minutes at -O0.
# The runs are short, so the slower model costs little.
THREADS = 2
COMPILE_TIMEOUT = 1800
RUN_TIMEOUT = 300


def log(message):
    print(f"bench_case: {message}", flush=True)


def read_case(path):
    if not path.is_file():
        raise CouldNotRun(f"no case file {path}")
    text = path.read_text()
    expect = re.search(r"^expect: (.+)$", text, re.M)
    runs = re.search(r"^runs: (.+)$", text, re.M)
    if not expect or not runs:
        raise CouldNotRun(f"{path} has no 'expect:' or no 'runs:' line")
    if "\n--- a/" not in text:
        raise CouldNotRun(f"{path} holds no patch")
    return expect.group(1).strip(), [run.split() for run in runs.group(1).split(";") if run.strip()]


def prepare_rtl(rtl_files, patch, out_dir):
    """Copy the RTL into out_dir and apply the patch there."""
    copies = []
    for path in rtl_files:
        copy = out_dir / path.relative_to(ROOT)
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, copy)
        copies.append(copy)
    log(f"applying {patch.relative_to(ROOT) if patch.is_relative_to(ROOT) else patch} to a copy of the RTL")
    with open(patch) as patch_input, open(out_dir / "patch.log", "w") as output:
        status = subprocess.run(["patch", "--batch", "--forward", "-p1", "-d", str(out_dir)],
                                stdin=patch_input, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print((out_dir / "patch.log").read_text())
        raise CouldNotRun("the patch does not apply")
    changed = [copy for copy, path in zip(copies, rtl_files) if copy.read_bytes() != path.read_bytes()]
    if not changed:
        raise CouldNotRun("the patch changes no RTL file")
    return copies


def build(design, rtl_files, out_dir):
    bench = design["bench"]
    tb_files = [ROOT / name for name in bench["files"]]
    include = [ROOT / name for name in bench.get("inc", [])]
    missing = [str(path) for path in [*tb_files, *rtl_files, *MODELS] if not path.is_file()]
    if missing:
        raise CouldNotRun(f"missing {missing[0]}")

    # Model the kit cells that the RTL places itself
    cells = sorted({name for path in rtl_files
                    for name in re.findall(r"^\s*(\w+_ASAP7_75t_[RLS]+)\s", path.read_text(), re.M)})
    cell_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    cell_models = out_dir / "cells.v"
    write_cell_models(types.SimpleNamespace(instances={cell: {"cell": cell} for cell in cells}),
                      cell_dir, cell_models, False)

    obj_dir = out_dir / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS),
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", bench["top"], "--Mdir", str(obj_dir), "-o", "bench",
               *[f"-I{path}" for path in include],
               *map(str, [*rtl_files, *MODELS, cell_models, *tb_files])]
    try:
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    except FileNotFoundError:
        raise CouldNotRun("verilator is not on PATH")
    log(f"compiling {len(rtl_files)} RTL files and the bench with {version}, {THREADS} jobs")
    start = time.monotonic()
    with open(out_dir / "compile.log", "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=COMPILE_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise CouldNotRun(f"verilator did not finish in {COMPILE_TIMEOUT} s")
    binary = obj_dir / "bench"
    if status != 0 or not binary.is_file():
        print("\n".join((out_dir / "compile.log").read_text().splitlines()[-20:]))
        raise CouldNotRun(f"verilator failed (status {status}), see {out_dir / 'compile.log'}")
    log(f"compiled in {time.monotonic() - start:.0f} s")
    return binary


def run_bench(binary, plusargs, period_ns, out_dir):
    """Make one run from the repository's root, as the bench reads its vectors from there."""
    name = ",".join(arg.lstrip("+") for arg in plusargs)
    log_path = out_dir / f"run.{name}.log"
    command = [str(binary), *plusargs, f"+period_ns={period_ns}"]
    with open(log_path, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise CouldNotRun(f"run {name} did not finish in {RUN_TIMEOUT} s, see {log_path}")
    lines = log_path.read_text().splitlines()
    result = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if result == ["BENCH PASS"] and not errors and status == 0:
        log(f"run {name}: BENCH PASS")
        return name, "pass", lines
    if "BENCH FAIL" in result:
        log(f"run {name}: BENCH FAIL, first error: {errors[0] if errors else '(none printed)'}")
        return name, "fail", lines
    print("\n".join(lines[-20:]))
    raise CouldNotRun(f"run {name} ended without a result (status {status}), see {log_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--case", type=pathlib.Path, action="append", required=True,
                        help="case file; its runs and expected text are used (once with --patch)")
    parser.add_argument("--patch", action="store_true", help="apply the case's patch to a copy of the RTL")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    if arguments.patch and len(arguments.case) != 1:
        parser.error("--patch takes one --case")

    try:
        case = arguments.case[0].resolve()
        expect, runs = read_case(case)
        if not arguments.patch:
            for other in arguments.case[1:]:
                runs += [run for run in read_case(other.resolve())[1] if run not in runs]
        design = json.loads((ROOT / "design.json").read_text())
        rtl_files = [ROOT / name for name in design.get("files", [])]
        if not rtl_files:
            raise CouldNotRun("design.json lists no RTL files")
        period_ns = design["clocks"][0]["period_ns"]
        out_dir = arguments.out.resolve()
        shutil.rmtree(out_dir, ignore_errors=True)
        out_dir.mkdir(parents=True)
        if arguments.patch:
            rtl_files = prepare_rtl(rtl_files, case, out_dir)
        binary = build(design, rtl_files, out_dir)
        results = [run_bench(binary, plusargs, period_ns, out_dir) for plusargs in runs]
    except CouldNotRun as error:
        log(f"could not run: {error}")
        return 2

    failed = [(name, lines) for name, verdict, lines in results if verdict == "fail"]
    if not failed:
        log("PASS: every run passed")
        return 0
    if not arguments.patch:
        log(f"FAIL: {', '.join(name for name, _lines in failed)} failed on the RTL")
        return 1
    for name, lines in failed:
        if any(expect in line for line in lines if line.startswith("ERROR")):
            log(f"FAIL: run {name} failed with '{expect}'")
            return 1
    log(f"could not run: the runs failed, but none printed '{expect}'")
    return 2


if __name__ == "__main__":
    sys.exit(main())

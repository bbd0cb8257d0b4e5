#!/usr/bin/env python3
"""MBIST simulation of a gate-level netlist"""

import argparse
import datetime
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_shift import CouldNotRun, Netlist, tool_version, write_cell_models  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "mbist" / "mbist_gate_tb.sv"

# Units in the order of the TAP's mask and fail flags
MACROS = ("u_btb0", "u_btb1", "u_btb2", "u_btb3", "u_base0", "u_base1",
          "u_t1_bank0", "u_t1_bank1", "u_t2_bank0", "u_t2_bank1",
          "u_t3_bank0", "u_t3_bank1", "u_t4_bank0", "u_t4_bank1")
INSTANCE = re.compile(r"^u_tables/(\w+)/u_macro$")
MACRO_CELLS = {"fakeram_256x64": MACROS[:4], "fakeregfile_128x64": MACROS[4:]}

# One bit of a BTB bank stuck at 1 and one of a T3 bank stuck at 0
DEFAULT_PLANTS = ("u_btb2:37:1", "u_t3_bank0:12:0")

IDCODE = "1b9e0001"

# March C- takes each BTB bank's 256 rows through its single port 10 times
MARCH_CYCLES = 2560

THREADS = 2
COMPILE_TIMEOUT = 1800
SIM_TIMEOUT = {"verilator": 900, "icarus": 1800}


def log(message):
    print(f"mbist_gate: {message}", flush=True)


# ----------------------------------------------------------------------------
# Faults and expectations


def parse_plant(text):
    """Read NAME:BIT:VALUE, such as u_btb2:37:1."""
    fields = text.split(":")
    if len(fields) != 3 or fields[0] not in MACROS or not fields[1].isdigit() or fields[2] not in ("0", "1") \
            or int(fields[1]) > 63:
        raise CouldNotRun(f"cannot read the stuck bit '{text}', expected NAME:BIT:VALUE with NAME one of "
                          f"{', '.join(MACROS)}")
    return fields[0], int(fields[1]), int(fields[2])


def parse_names(text):
    names = [name for name in re.split(r"[,\s]+", text.strip()) if name and name != "none"]
    unknown = [name for name in names if name not in MACROS]
    if unknown:
        raise CouldNotRun(f"unknown macro {unknown[0]}")
    return set(names)


def read_case(path):
    """Read 'plant NAME BIT VALUE' and 'expect NAME ...' lines."""
    if not path.is_file():
        raise CouldNotRun(f"no case file {path}")
    plants = []
    expected = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "plant" and len(words) == 4:
            plants.append(parse_plant(":".join(words[1:])))
        elif words[0] == "expect" and expected is None:
            expected = parse_names(" ".join(words[1:]))
        else:
            raise CouldNotRun(f"{path}:{number}: cannot parse '{line.strip()}'")
    if expected is None:
        raise CouldNotRun(f"{path} has no expect line")
    return plants, expected


# ----------------------------------------------------------------------------
# Netlist and bench sources


def find_macros(netlist):
    """Return the instance of each macro unit, checked against its cell."""
    found = {}
    for name, instance in netlist.instances.items():
        if instance["cell"] not in MACRO_CELLS:
            continue
        match = INSTANCE.match(name)
        if not match or match.group(1) not in MACRO_CELLS[instance["cell"]]:
            raise CouldNotRun(f"macro {name} ({instance['cell']}) is not one of the 14 units")
        found[match.group(1)] = name
    missing = [unit for unit in MACROS if unit not in found]
    if missing:
        raise CouldNotRun(f"the netlist has no macro {missing[0]}")
    return found


def write_macro_include(path, instances):
    """Arm the models' stuck bits from +stuck_<macro>=<bit>:<value>.

    The models' own +stuck_macro takes one name fragment per run, and no fragment of these
    instance names matches exactly one 256x64 and one 128x64 macro, so the bench sets the
    same three fields of each model itself."""
    parts = []
    for number, unit in enumerate(MACROS):
        reference = f"dut.\\{instances[unit]} "
        parts.append(f"""  // Arm macro {number} after its model's own initial block
  initial begin : arm_{number}
    bit requested;
    int bit_index;
    int value;
    macro_names[{number}] = "{unit}";
    #(0.01);
    plant_request({number}, requested, bit_index, value);
    if (requested) begin
      {reference}.stuck_bit = bit_index;
      {reference}.stuck_value = value[0];
      {reference}.stuck = 1'b1;
      $display("mbist_gate: macro {number} {unit}: read bit %0d stuck at %0d", bit_index, value);
    end
  end
""")
    path.write_text("\n".join(parts))


def run(command, log_path, timeout, echo=True):
    start = time.time()
    with open(log_path, "w") as output:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                output.write(line)
                if echo and line.startswith("mbist_gate:"):
                    print(line, end="", flush=True)
            status = process.wait(timeout=max(1, timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            raise CouldNotRun(f"ran past {timeout} s, see {log_path}")
    if time.time() - start > timeout:
        raise CouldNotRun(f"ran past {timeout} s, see {log_path}")
    if status != 0:
        print("\n".join(log_path.read_text().splitlines()[-20:]))
        raise CouldNotRun(f"exit status {status}, see {log_path}")
    return time.time() - start


def build(simulator, netlist_path, cell_models, macros, out_dir):
    """Compile the bench and return the command that runs it."""
    sources = [str(TESTBENCH), str(cell_models), *map(str, macros), str(netlist_path)]
    if simulator == "icarus":
        log(f"compiling with {tool_version(['iverilog', '-V'])}")
        binary = out_dir / "mbist_gate.vvp"
        seconds = run(["iverilog", "-g2012", "-s", "mbist_gate_tb", "-I", str(out_dir), "-o", str(binary), *sources],
                      out_dir / "compile.log", COMPILE_TIMEOUT)
        log(f"compiled in {seconds:.0f} s")
        return ["vvp", "-n", str(binary)]
    log(f"compiling with {tool_version(['verilator', '--version'])}, {THREADS} jobs")
    objects = out_dir / "verilator"
    seconds = run(["verilator", "--binary", "--timing", "-j", str(THREADS), "-O3", "--x-initial", "unique",
                   "--x-assign", "unique", "--timescale", "1ns/10ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "mbist_gate_tb", "-I" + str(out_dir), "--Mdir", str(objects),
                   "-o", "mbist_gate", *sources],
                  out_dir / "compile.log", COMPILE_TIMEOUT)
    log(f"compiled in {seconds:.0f} s")
    return [str(objects / "mbist_gate")]


# ----------------------------------------------------------------------------
# Result of one run


def read_result(log_path):
    """Pick the bench's report out of a simulation log."""
    text = log_path.read_text()
    if "mbist_gate: TIMEOUT" in text:
        raise CouldNotRun(f"the bench timed out, see {log_path}")
    if "mbist_gate: simulation done" not in text:
        raise CouldNotRun(f"the simulation ended early, see {log_path}")

    def find(pattern):
        match = re.search(r"^mbist_gate: " + pattern, text, re.M)
        if match is None:
            raise CouldNotRun(f"no line '{pattern}' in {log_path}")
        return match

    result = {
        "idcode": find(r"IDCODE (\S+)").group(1),
        "ir_capture": find(r"IR capture (\S+), status before the run (\S+)").group(1),
        "status_before": find(r"IR capture (\S+), status before the run (\S+)").group(2),
        "start": find(r"start at ([\d.]+) ns .*cycle (\d+)"),
        "first_poll": find(r"status (\S+) at the first poll").group(1),
        "status": find(r"status (\S+), read again (\S+)"),
        "busy": re.search(r"^mbist_gate: busy (\d+) core cycles .*cycles (\d+) to (\d+), ([\d.]+) to ([\d.]+) ns",
                          text, re.M),
        "done": re.search(r"^mbist_gate: done at ([\d.]+) ns .*poll (\d+)\), cycle (\d+)", text, re.M),
        "unknown": re.findall(r"^mbist_gate: (\S+ was unknown.*)$", text, re.M),
        "armed": re.findall(r"^mbist_gate: macro \d+ (\w+): read bit (\d+) stuck at (\d)", text, re.M),
        "flags": dict(re.findall(r"^mbist_gate: macro \d+ (\w+) (PASS|FAIL|UNKNOWN)$", text, re.M)),
    }
    if sorted(result["flags"]) != sorted(MACROS):
        raise CouldNotRun(f"{log_path} reports {len(result['flags'])} of 14 macros")
    return result


def judge(result, plants, expected):
    """Return the differences from the expected result."""
    problems = []
    armed = {(name, int(bit), int(value)) for name, bit, value in result["armed"]}
    if armed != set(plants):
        problems.append(f"stuck bits armed {sorted(armed)}, asked for {sorted(plants)}")
    if result["idcode"] != IDCODE:
        problems.append(f"IDCODE {result['idcode']}, expected {IDCODE}")
    if result["ir_capture"] != "0001":
        problems.append(f"IR captured {result['ir_capture']}, expected 0001")
    if result["status_before"] != "0000":
        problems.append(f"status {result['status_before']} before the run, expected 0000")
    if result["first_poll"] != "0002":
        problems.append(f"status {result['first_poll']} at the first poll, expected 0002 (busy)")
    if result["done"] is None:
        problems.append("done never read through the TAP")
    status, again = result["status"].group(1), result["status"].group(2)
    if status != again:
        problems.append(f"status {status} changed to {again} when read again")
    if not re.fullmatch(r"[0-9a-f]{4}", again) or int(again, 16) & 3 != 1:
        problems.append(f"final status {again}, expected done high and busy low")
    if result["busy"] is None:
        problems.append("be_upd_ready never fell during the run")
    elif int(result["busy"].group(1)) < MARCH_CYCLES:
        problems.append(f"busy for {result['busy'].group(1)} core cycles, fewer than March C- needs "
                        f"({MARCH_CYCLES})")
    problems += result["unknown"]
    for name in MACROS:
        want = "FAIL" if name in expected else "PASS"
        if result["flags"][name] != want:
            problems.append(f"macro {MACROS.index(name)} {name} reads {result['flags'][name]}, expected {want}")
    return problems


def report(name, result):
    start = result["start"]
    log(f"{name}: start {float(start.group(1)):.3f} ns at cycle {start.group(2)}")
    if result["done"]:
        done = result["done"]
        log(f"{name}: done read at {float(done.group(1)):.3f} ns (poll {done.group(2)}, cycle {done.group(3)})")
    if result["busy"]:
        busy = result["busy"]
        log(f"{name}: busy {busy.group(1)} core cycles at be_upd_ready, {float(busy.group(4)):.3f} to "
            f"{float(busy.group(5)):.3f} ns")
    failing = [unit for unit in MACROS if result["flags"][unit] != "PASS"]
    log(f"{name}: final status {result['status'].group(2)}, failing: {', '.join(failing) or 'none'}")


# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "mbist_gate")
    parser.add_argument("--top", default="bpu")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--plant", action="append", help="stuck bit of the faulty run, NAME:BIT:VALUE")
    parser.add_argument("--expect-fail", help="macros that must fail in the faulty run (default: the planted ones)")
    parser.add_argument("--case", type=pathlib.Path, help="plants and expectation of a single faulty run")
    args = parser.parse_args()
    start = time.time()

    try:
        # Set up the clean and faulty runs
        if args.case:
            plants, expected = read_case(args.case)
            runs = [(args.case.stem, plants, expected)]
        else:
            plants = [parse_plant(text) for text in (args.plant or DEFAULT_PLANTS)]
            expected = parse_names(args.expect_fail) if args.expect_fail is not None else {p[0] for p in plants}
            runs = [("clean", [], set()), ("stuck", plants, expected)]

        # Read the netlist and find the macros
        if not args.netlist.is_file():
            raise CouldNotRun(f"no netlist {args.netlist}")
        if not TESTBENCH.is_file():
            raise CouldNotRun(f"missing testbench {TESTBENCH}")
        args.out.mkdir(parents=True, exist_ok=True)
        digest = hashlib.md5(args.netlist.read_bytes()).hexdigest()
        modified = datetime.datetime.fromtimestamp(args.netlist.stat().st_mtime, datetime.timezone.utc)
        log(f"reading {args.netlist} (md5 {digest}, written {modified:%Y-%m-%d %H:%M} UTC)")
        netlist = Netlist(args.netlist, args.top)
        instances = find_macros(netlist)
        log(f"{len(netlist.instances)} instances, 14 macros found")

        # Write the cell models and the macro include, then compile
        cell_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
        cell_models = args.out / "cells.v"
        _, macro_models = write_cell_models(netlist, cell_dir, cell_models, args.simulator == "icarus")
        write_macro_include(args.out / "mbist_gate_macros.svh", instances)
        command = build(args.simulator, args.netlist, cell_models, macro_models, args.out)

        # A two-state simulator has no unknown value, so each run starts from all zeros,
        # all ones and a random state in turn, and every start must give the expected result
        if args.simulator == "verilator":
            states = [("zeros", ["+verilator+rand+reset+0"]), ("ones", ["+verilator+rand+reset+1"]),
                      ("random", ["+verilator+rand+reset+2", "+verilator+seed+7"])]
        else:
            states = [("four-state", [])]

        # Simulate each run
        results = []
        for name, run_plants, run_expected in runs:
            plusargs = [f"+stuck_{MACROS.index(unit)}={bit}:{value}" for unit, bit, value in run_plants]
            log(f"{name}: stuck bits {', '.join(f'{u} bit {b} at {v}' for u, b, v in run_plants) or 'none'}, "
                f"expected to fail: {', '.join(sorted(run_expected, key=MACROS.index)) or 'none'}")
            for index, (state, state_plusargs) in enumerate(states):
                label = f"{name}, {state}"
                log(f"{label}: simulating")
                log_path = args.out / f"{name}_{state}.log"
                seconds = run(command + plusargs + state_plusargs, log_path, SIM_TIMEOUT[args.simulator],
                              echo=index == 0)
                log(f"{label}: simulated in {seconds:.0f} s")
                result = read_result(log_path)
                report(label, result)
                results.append((label, judge(result, run_plants, run_expected)))
    except (CouldNotRun, OSError) as error:
        log(str(error))
        log(f"FAIL (could not run), {time.time() - start:.0f} s")
        return 2

    # A netlist that ends early trips the reader with an error of its own
    except Exception as error:
        log(f"{type(error).__name__}: {error}")
        log(f"FAIL (could not run), {time.time() - start:.0f} s")
        return 2

    elapsed = time.time() - start
    failed = [name for name, problems in results if problems]
    for name, problems in results:
        for problem in problems:
            log(f"{name}: {problem}")
        log(f"{name}: {'FAIL' if problems else 'PASS'}")
    if failed:
        log(f"FAIL: {', '.join(failed)} differ from the expected result, {elapsed:.0f} s")
        return 1
    log(f"PASS: {', '.join(name for name, _ in results)} as expected, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

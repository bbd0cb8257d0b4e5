#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import math
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
MACRO_MODELS = ROOT / "sim"
CELL_FILES = (
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
)
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL\w*|FILLER\w*|DECAPx\d+)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)$")
INVERTER = re.compile(r"^INVx\w+$")

# Chain elements by cell: input pin, output pin, clock phase, inverting
ELEMENTS = {
    "SDFH": ("SI", "QN", "rising", True),
    "SDFL": ("SI", "QN", "falling", True),
    "DLL": ("D", "Q", "low", False),
    "DHL": ("D", "Q", "high", False),
}

# Shift at 100 MHz. With the kit's own sequential models (Icarus) every flop and
# data latch gets a 20 ps clock-to-output delay, because the models have none
# and a zero-delay flop would race the clock tree buffers of the next flop.
PERIOD_NS = 10.0
CLOCK_TO_OUTPUT_NS = 0.02
MARGIN = 16
# Time-outs in seconds, from measured runs of the whole chain set (about
# 12,000 flops): the four-state Icarus simulation took 664 s on one host and
# about 960 s on another of the same kind, and hosts of that kind differ by
# up to two in speed, so it gets 3,600 s; Verilator's compile and runs took
# 44 s together and keep 900 s
COMPILE_TIMEOUT = 900
SIM_TIMEOUT = {"verilator": 900, "icarus": 3600}
THREADS = 4

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S", re.S)


class CouldNotRun(Exception):
    pass


def log(message):
    print(f"scan_shift: {message}", flush=True)


def base_name(cell):
    match = CELL_NAME.match(cell)
    return match.group(1) if match else None


def element_kind(cell):
    base = base_name(cell) or ""
    match = re.match(r"^(SDFH|SDFL|DLL|DHL)x", base)
    return match.group(1) if match else None


# ----------------------------------------------------------------------------
# Chain order file


def read_order(path):
    """Read 'chain position instance cell clock x_um y_um' lines, with or without the
    four columns 'unit leaf edge lockup' of the order traced in the final database."""
    if not path.is_file():
        raise CouldNotRun(f"no chain order file {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        try:
            if len(fields) not in (7, 11):
                raise ValueError
            chain, position = int(fields[0]), int(fields[1])
            float(fields[5]), float(fields[6])
        except ValueError:
            raise CouldNotRun(f"{path}:{number}: cannot parse '{text}'")
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise CouldNotRun(f"{path}:{number}: chain {chain} position {position} out of order")
        # The database escapes brackets in instance names, the netlist does not
        name = re.sub(r"\\(.)", r"\1", fields[2])
        members.append({"name": name, "cell": fields[3], "clock": fields[4]})
    if not chains:
        raise CouldNotRun(f"{path} lists no chains")
    if sorted(chains) != list(range(len(chains))):
        raise CouldNotRun(f"{path} numbers its chains {sorted(chains)}")
    return [chains[index] for index in range(len(chains))]


# ----------------------------------------------------------------------------
# Flat structural netlist


class Netlist:
    def __init__(self, path, top):
        if not path.is_file():
            raise CouldNotRun(f"no netlist {path}")
        self.path = path
        self.text = path.read_text()
        self.tokens = [match for match in TOKEN.finditer(self.text)
                       if not match.group().startswith(("//", "/*"))]
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.index = 0
        self.parse(top)

    def fail(self, message):
        line = self.text.count("\n", 0, self.tokens[min(self.index, len(self.tokens) - 1)].start()) + 1
        raise CouldNotRun(f"{self.path}:{line}: {message}")

    def next(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.index]
        self.index += 1
        return token.group()

    def peek(self):
        return self.tokens[self.index].group() if self.index < len(self.tokens) else ""

    def expect(self, text):
        token = self.next()
        if token != text:
            self.fail(f"expected '{text}', found '{token}'")

    def skip_to(self, text):
        while self.next() != text:
            pass

    def expression(self, closing):
        """Read tokens up to a closing token at depth zero; return (net key, span)."""
        parts = []
        depth = 0
        while True:
            if self.peek() == closing and depth == 0:
                break
            token = self.tokens[self.index]
            self.next()
            if token.group() in ("(", "{", "["):
                depth += 1
            elif token.group() in (")", "}", "]"):
                depth -= 1
            parts.append(token)
        if not parts:
            return None, None
        span = (parts[0].start(), parts[-1].end())
        words = [part.group() for part in parts]
        if len(words) == 1 and not words[0][0].isdigit() and words[0] not in "{}":
            return words[0].lstrip("\\"), span
        if len(words) == 4 and words[1] == "[" and words[3] == "]" and words[2].isdigit():
            return f"{words[0].lstrip(chr(92))}[{words[2]}]", span
        if len(words) == 1 and "'" in words[0]:
            return "'const", span
        return None, span

    def parse(self, top):
        while True:
            if self.index >= len(self.tokens):
                raise CouldNotRun(f"{self.path} has no module {top}")
            if self.next() == "module" and self.peek() == top:
                break
        self.next()
        self.skip_to(";")
        while True:
            keyword = self.next()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout"):
                bits = None
                if self.peek() == "[":
                    self.next()
                    msb = int(self.next())
                    self.expect(":")
                    lsb = int(self.next())
                    self.expect("]")
                    bits = range(min(msb, lsb), max(msb, lsb) + 1)
                while True:
                    name = self.next().lstrip("\\")
                    self.ports[name] = (keyword, bits)
                    if self.next() == ";":
                        break
            elif keyword in ("wire", "tri", "supply0", "supply1"):
                self.skip_to(";")
            elif keyword == "assign":
                left, _ = self.expression("=")
                self.expect("=")
                right, _ = self.expression(";")
                self.expect(";")
                if left is None or right is None:
                    self.fail("cannot follow a multi-bit assign")
                self.aliases[left] = right
            elif re.match(r"^[A-Za-z_\\]", keyword):
                self.instance(keyword)
            else:
                self.fail(f"cannot parse at '{keyword}'")

    def instance(self, cell):
        start = self.tokens[self.index - 1].start()
        if self.peek() == "#":
            self.next()
            self.expect("(")
            self.expression(")")
            self.expect(")")
        name = self.next().lstrip("\\")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            pins[pin] = self.expression(")")
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = {"cell": cell, "pins": pins, "span": (start, self.tokens[self.index - 1].end())}

    def input_bits(self):
        bits = set()
        for name, (direction, width) in self.ports.items():
            if direction == "input":
                bits.update([name] if width is None else (f"{name}[{bit}]" for bit in width))
        return bits

    def index_drivers(self, outputs):
        self.drivers = {}
        for name, instance in self.instances.items():
            for pin in outputs.get(instance["cell"], ()):
                net = instance["pins"].get(pin, (None, None))[0]
                if net is not None and net != "'const":
                    self.drivers[net] = (name, pin)
        self.inputs = self.input_bits()

    def trace(self, net):
        """Follow a net back through buffers and inverters to its source."""
        cells = {"buffers": 0, "inverters": 0}
        for _ in range(1000):
            if net is None:
                return ("open",), cells
            if net in self.drivers:
                name, pin = self.drivers[net]
                base = base_name(self.instances[name]["cell"]) or ""
                if BUFFER.match(base) or INVERTER.match(base):
                    cells["inverters" if INVERTER.match(base) else "buffers"] += 1
                    net = self.instances[name]["pins"].get("A", (None, None))[0]
                    continue
                return ("pin", name, pin), cells
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net in self.inputs:
                return ("port", net), cells
            return ("undriven", net), cells
        return ("loop", net), cells


def describe(source):
    if source[0] == "pin":
        return f"{source[1]}/{source[2]}"
    if source[0] == "port":
        return f"port {source[1]}"
    return " ".join(source)


# ----------------------------------------------------------------------------
# Faults from a case file, applied to a copy of the netlist


def apply_case(case_path, netlist, chains, out_path):
    if not case_path.is_file():
        raise CouldNotRun(f"no case file {case_path}")
    lines = [line.strip() for line in case_path.read_text().splitlines()]
    lines = [line for line in lines if line and not line.startswith("#")]
    if len(lines) != 1:
        raise CouldNotRun(f"{case_path} must hold exactly one fault line")
    words = lines[0].split()

    def element(chain, position):
        if chain >= len(chains) or position >= len(chains[chain]):
            raise CouldNotRun(f"{case_path}: chain {chain} has no position {position}")
        name = chains[chain][position]["name"]
        if name not in netlist.instances:
            raise CouldNotRun(f"{case_path}: {name} is not in the netlist")
        kind = element_kind(netlist.instances[name]["cell"])
        if kind is None:
            raise CouldNotRun(f"{case_path}: {name} is not a chain element")
        return name, ELEMENTS[kind]

    def connection(name, pin):
        key, span = netlist.instances[name]["pins"].get(pin, (None, None))
        if key is None:
            raise CouldNotRun(f"{case_path}: {name}/{pin} has no single net")
        return key, span

    edits = []
    try:
        if words[0] == "rewire" and len(words) == 10 and words[1] == "chain" and words[3] == "position" \
                and words[5:7] == ["from", "chain"] and words[8] == "position":
            sink, (sink_pin, _, _, _) = element(int(words[2]), int(words[4]))
            source, (_, source_pin, _, _) = element(int(words[7]), int(words[9]))
            _, sink_span = connection(sink, sink_pin)
            _, source_span = connection(source, source_pin)
            edits.append((sink_span, netlist.text[source_span[0]:source_span[1]]))
            log(f"case: {sink}/{sink_pin} now driven by {source}/{source_pin}")
        elif words[0] == "swap" and len(words) == 5 and words[1] == "chain" and words[3] == "position":
            chain, position = int(words[2]), int(words[4])
            edits = swap_edits(netlist, chains, chain, position, element, connection)
        else:
            raise ValueError
    except ValueError:
        raise CouldNotRun(f"{case_path}: cannot parse '{lines[0]}'")

    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    out_path.write_text(text)


def swap_edits(netlist, chains, chain, position, element, connection):
    """Exchange two neighbouring flops, at the first position from the given one
    where both are flops joined to their neighbours without buffers."""
    members = chains[chain]
    for first in range(max(1, position), len(members) - 2):
        names = [element(chain, first + offset) for offset in range(-1, 3)]
        if any(kind[0] != "SI" for _, kind in names[1:3]):
            continue
        before, one, two, after = [name for name, _ in names]
        before_out = connection(before, names[0][1][1])
        one_in, one_out = connection(one, "SI"), connection(one, "QN")
        two_in, two_out = connection(two, "SI"), connection(two, "QN")
        after_in = connection(after, names[3][1][0])
        if one_in[0] != before_out[0] or two_in[0] != one_out[0] or after_in[0] != two_out[0]:
            continue
        log(f"case: chain {chain} positions {first} and {first + 1} swapped ({one}, {two})")

        def text(item):
            return netlist.text[item[1][0]:item[1][1]]
        return [(two_in[1], text(one_in)), (one_in[1], text(two_out)), (after_in[1], text(one_out))]
    raise CouldNotRun(f"chain {chain} has no unbuffered pair of flops from position {position}")


# ----------------------------------------------------------------------------
# Cell models from the kit


def kit_models(cell_dir):
    modules = {}
    primitives = {}
    for file in CELL_FILES:
        path = cell_dir / file
        if not path.is_file():
            raise CouldNotRun(f"missing kit cell model {path}")
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group())
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group()
    return modules, primitives


# Sequential cells for Verilator, which turns the kit's UDP tables into logic
# that races the clock tree buffers. Non-blocking models sample every flop
# before any flop changes, however deep its clock tree.
BEHAVIOURAL = (
    (r"SDFHx\d+", "output reg QN;\n\tinput D, SE, SI, CLK;\n\talways @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFLx\d+", "output reg QN;\n\tinput D, SE, SI, CLK;\n\talways @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DFFHQNx\d+", "output reg QN;\n\tinput D, CLK;\n\talways @(posedge CLK) QN <= ~D;"),
    (r"DFFLQNx\d+", "output reg QN;\n\tinput D, CLK;\n\talways @(negedge CLK) QN <= ~D;"),
    (r"DFFHQx\d+", "output reg Q;\n\tinput D, CLK;\n\talways @(posedge CLK) Q <= D;"),
    (r"DFFLQx\d+", "output reg Q;\n\tinput D, CLK;\n\talways @(negedge CLK) Q <= D;"),
    (r"DLLx\d+", "output reg Q;\n\tinput D, CLK;\n\talways_latch if (!CLK) Q <= D;"),
    (r"DHLx\d+", "output reg Q;\n\tinput D, CLK;\n\talways_latch if (CLK) Q <= D;"),
    (r"ICGx\w+", "output GCLK;\n\tinput ENA, SE, CLK;\n\treg enable;\n"
                 "\talways_latch if (!CLK) enable <= ENA | SE;\n\tassign GCLK = CLK & enable;"),
)


def write_cell_models(netlist, cell_dir, out_path, kit_sequential):
    """Write models for the cells in the netlist and return their output pins."""
    modules, primitives = kit_models(cell_dir)
    cells = sorted({instance["cell"] for instance in netlist.instances.values()})
    outputs = {}
    parts = ["`timescale 1ns/10ps"] + (list(primitives.values()) if kit_sequential else [])
    macros = []
    for cell in cells:
        base = base_name(cell)
        if base is None:
            model = MACRO_MODELS / f"{cell}.sv"
            if not model.is_file():
                raise CouldNotRun(f"no model for {cell}")
            macros.append(model)
            continue
        if PHYSICAL_ONLY.match(base):
            parts.append(f"module {cell};\nendmodule")
            continue
        if base not in modules:
            raise CouldNotRun(f"the kit has no model of {cell}")
        text = modules[base].replace(f"{base}_ASAP7_75t_R", cell)
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        ports = re.findall(r"^\s*(input|output)\s+([\w\s,]+);", text, re.M)
        pins = {direction: [name.strip() for kind, names in ports if kind == direction for name in names.split(",")]
                for direction in ("input", "output")}
        outputs[cell] = pins["output"]
        sequential = "altos_" in text

        # Replace a sequential model for Verilator
        if sequential and not kit_sequential:
            body = next((body for pattern, body in BEHAVIOURAL if re.fullmatch(pattern, base)), None)
            if body is None:
                raise CouldNotRun(f"no two-state model of {cell}")
            header = re.match(r"module\s+\w+\s*\([^)]*\);", text).group()
            parts.append(f"{header}\n\t{body}\nendmodule")
            continue

        # Drive the timing-check copies of the inputs, left open once specify is gone
        delayed = [name for name in pins["input"] if re.search(rf"\bdelayed_{name}\b", text)]
        assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
        text = text.replace("endmodule", assigns + "endmodule")

        if sequential and "GCLK" not in outputs[cell]:
            text, count = re.subn(r"\bbuf\s*\((\s*(?:Q|QN)\s*,)", f"buf #({CLOCK_TO_OUTPUT_NS}) (\\1", text)
            if count != len(outputs[cell]):
                raise CouldNotRun(f"cannot find the output buffer of {cell}")
        parts.append(text)
    out_path.write_text("\n\n".join(parts) + "\n")
    return outputs, macros


# ----------------------------------------------------------------------------
# Chain structure and expected response


def output_time(phase, arrival):
    """Time in half periods (rising edges at even numbers) when an element passes a bit on."""
    step = 0.01
    if phase == "rising":
        return 2 * math.floor(arrival / 2) + 2 + step
    if phase == "falling":
        return 2 * math.floor((arrival - 1) / 2) + 3 + step
    if phase == "low":
        return arrival + step if arrival % 2 > 1 else 2 * math.floor(arrival / 2) + 1 + step
    return arrival + step if arrival % 2 < 1 else 2 * math.floor(arrival / 2) + 2 + step


def check_structure(netlist, chains):
    """Trace every chain in the netlist; return the problems and each chain's delay and inversion."""
    problems = []
    summaries = []
    on_chain = set()
    for chain, members in enumerate(chains):
        expected = ("port", f"scan_in[{chain}]")
        arrival = 0.5
        inversions = 0
        counts = {"flops": 0, "latches": 0, "buffers": 0, "inverters": 0}
        for position, member in enumerate(members):
            name = member["name"]
            on_chain.add(name)
            instance = netlist.instances.get(name)
            if instance is None:
                problems.append(f"chain {chain} position {position}: {name} is not in the netlist")
                kind = element_kind(member["cell"])
            else:
                kind = element_kind(instance["cell"])
                if kind != element_kind(member["cell"]):
                    problems.append(f"chain {chain} position {position}: {name} is a {instance['cell']}, "
                                    f"the order file says {member['cell']}")
            if kind is None:
                problems.append(f"chain {chain} position {position}: {member['cell']} is not a chain element")
                continue
            input_pin, output_pin, phase, inverting = ELEMENTS[kind]
            if instance is not None:
                net = instance["pins"].get(input_pin, (None, None))[0]
                source, cells = netlist.trace(net)
                if source != expected:
                    problems.append(f"chain {chain} position {position}: {name}/{input_pin} is driven from "
                                    f"{describe(source)}, expected {describe(expected)}")
                counts["buffers"] += cells["buffers"]
                counts["inverters"] += cells["inverters"]
                inversions += cells["inverters"]
            inversions += 1 if inverting else 0
            counts["latches" if kind in ("DLL", "DHL") else "flops"] += 1
            arrival = output_time(phase, arrival)
            expected = ("pin", name, output_pin)
        source, cells = netlist.trace(f"scan_out[{chain}]")
        if source != expected:
            problems.append(f"chain {chain}: scan_out[{chain}] is driven from {describe(source)}, "
                            f"expected {describe(expected)}")
        counts["buffers"] += cells["buffers"]
        counts["inverters"] += cells["inverters"]
        inversions += cells["inverters"]

        # Sample a quarter period before the rising edge, in half periods 2j + 1.5
        delay = math.floor((arrival - 1.5) / 2) + 1
        summaries.append({"delay": delay, "inverted": inversions % 2 == 1, **counts})

    loose = sorted(name for name, instance in netlist.instances.items()
                   if element_kind(instance["cell"]) in ("SDFH", "SDFL") and name not in on_chain)
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
    return problems, summaries


def patterns(chain, length):
    """Alternating 0011, then pseudo-random, then a pseudo-random flush, each of the given length."""
    generator = random.Random(7919 * (chain + 1))
    bits = [((cycle + chain) // 2) % 2 for cycle in range(length)]
    bits += [generator.getrandbits(1) for _ in range(2 * length)]
    return bits


# ----------------------------------------------------------------------------
# Simulation


def port_connections(netlist, top, chain_count):
    needed = {"clk": "input", "cfg_clk": "input", "tck": "input", "test_mode": "input", "scan_en": "input",
              "scan_in": "input", "scan_out": "output"}
    for port, direction in needed.items():
        if netlist.ports.get(port, (None,))[0] != direction:
            raise CouldNotRun(f"{netlist.path} has no {direction} port {port}")
    for port in ("scan_in", "scan_out"):
        width = netlist.ports[port][1]
        if width is None or list(width) != list(range(chain_count)):
            raise CouldNotRun(f"{port} is not [{chain_count - 1}:0] for {chain_count} chains")
    lines = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        if port in ("clk", "scan_in", "scan_out"):
            value = port
        elif port in ("test_mode", "scan_en"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{port}({value})")
    return f"  {top} dut (\n" + ",\n".join(lines) + "\n  );\n"


def run(command, out_dir, name, timeout):
    log_path = out_dir / f"{name}.log"
    start = time.time()
    with open(log_path, "w") as output:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                output.write(line)
                if line.startswith("scan_shift:"):
                    print(line, end="", flush=True)
            status = process.wait(timeout=max(1, timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            raise CouldNotRun(f"{name} ran past {timeout} s, see {log_path}")
    if time.time() - start > timeout:
        raise CouldNotRun(f"{name} ran past {timeout} s, see {log_path}")
    if status != 0:
        tail = log_path.read_text().splitlines()[-20:]
        print("\n".join(tail))
        raise CouldNotRun(f"{name} failed with status {status}, see {log_path}")
    log(f"{name} took {time.time() - start:.0f} s")
    return log_path


def tool_version(command):
    if shutil.which(command[0]) is None:
        raise CouldNotRun(f"{command[0]} is not on PATH")
    return subprocess.run(command, capture_output=True, text=True).stdout.splitlines()[0]


def read_response(path, cycles, chain_count):
    if not path.is_file():
        raise CouldNotRun(f"the simulation wrote no {path}")
    lines = path.read_text().split()
    if len(lines) != cycles or any(len(line) != chain_count for line in lines):
        raise CouldNotRun(f"{path} holds {len(lines)} lines for {cycles} cycles")
    return [line[::-1] for line in lines]


def simulate(simulator, netlist_path, cell_models, macros, dut, stimulus, out_dir):
    """Return scan_out per cycle as a string per cycle, chain 0 first."""
    if not TESTBENCH.is_file():
        raise CouldNotRun(f"missing testbench {TESTBENCH}")
    cycles = len(stimulus)
    chain_count = len(stimulus[0])
    (out_dir / "scan_shift_dut.svh").write_text(dut)
    stimulus_path = out_dir / "stimulus.mem"
    stimulus_path.write_text("".join("".join(str(bits[chain]) for chain in reversed(range(chain_count))) + "\n"
                                     for bits in stimulus))
    sources = [str(TESTBENCH), str(cell_models), *map(str, macros), str(netlist_path)]
    parameters = {"CHAINS": chain_count, "CYCLES": cycles, "PERIOD": PERIOD_NS}

    if simulator == "icarus":
        log(f"compiling with {tool_version(['iverilog', '-V'])}")
        binary = out_dir / "scan_shift.vvp"
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", str(out_dir), "-o", str(binary),
             *[f"-Pscan_shift_tb.{name}={value}" for name, value in parameters.items()], *sources],
            out_dir, "compile", COMPILE_TIMEOUT)
        runs = [("four-state", ["vvp", "-n", str(binary)])]
    else:
        log(f"compiling with {tool_version(['verilator', '--version'])}")
        objects = out_dir / "verilator"
        run(["verilator", "--binary", "--timing", "-j", str(THREADS), "-O3", "--x-initial", "unique",
             "--x-assign", "unique", "--timescale", "1ns/10ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "scan_shift_tb", "-I" + str(out_dir), "--Mdir", str(objects),
             "-o", "scan_shift", *[f"-G{name}={value}" for name, value in parameters.items()], *sources],
            out_dir, "compile", COMPILE_TIMEOUT)

        # A two-state simulator has no unknown value, so the design starts from all zeros,
        # all ones and a random state in turn, and a bit that differs between them is unknown
        binary = str(objects / "scan_shift")
        runs = [(f"initial state {name}", [binary, f"+verilator+rand+reset+{reset}", f"+verilator+seed+{seed}"])
                for name, reset, seed in (("zeros", 0, 1), ("ones", 1, 2), ("random", 2, 3))]

    responses = []
    for index, (name, command) in enumerate(runs):
        response_path = out_dir / f"response_{index}.txt"
        response_path.unlink(missing_ok=True)
        log(f"simulating {cycles} shift cycles, {name}")
        sim_log = run(command + [f"+stimulus={stimulus_path}", f"+response={response_path}"],
                      out_dir, f"simulate_{index}", SIM_TIMEOUT[simulator])
        if "scan_shift: simulation done" not in sim_log.read_text():
            raise CouldNotRun(f"the simulation ended early, see {sim_log}")
        responses.append(read_response(response_path, cycles, chain_count))
    return ["".join(bits[0] if len(set(bits)) == 1 else "x" for bits in zip(*lines)) for lines in zip(*responses)]


def compare(chain, summary, bits, response):
    delay = summary["delay"]
    checked = wrong = unknown = 0
    first = None
    for cycle in range(delay, len(response)):
        expected = str(bits[cycle - delay] ^ summary["inverted"])
        seen = response[cycle][chain]
        checked += 1
        if seen != expected:
            if seen in "01":
                wrong += 1
            else:
                unknown += 1
            if first is None:
                first = f"first at cycle {cycle}, expected {expected}, saw {seen}"
    return checked, wrong, unknown, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--order", required=True, type=pathlib.Path, help="chain order file written by the flow")
    parser.add_argument("--case", type=pathlib.Path, help="fault to apply to a copy of the netlist")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "scan_sim" / "netlist")
    parser.add_argument("--top", default="bpu")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    args = parser.parse_args()
    start = time.time()

    try:
        args.out.mkdir(parents=True, exist_ok=True)
        cell_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

        # Read the order file and the netlist
        chains = read_order(args.order)
        log(f"{args.order}: {len(chains)} chains of {[len(members) for members in chains]} elements")
        log(f"reading {args.netlist}")
        netlist = Netlist(args.netlist, args.top)
        netlist_path = args.netlist
        if args.case:
            netlist_path = args.out / "netlist.v"
            apply_case(args.case, netlist, chains, netlist_path)
            netlist = Netlist(netlist_path, args.top)
        log(f"{len(netlist.instances)} instances, {len(netlist.ports)} ports")

        # Write the models and trace the chains
        cell_models = args.out / "cells.v"
        outputs, macros = write_cell_models(netlist, cell_dir, cell_models, args.simulator == "icarus")
        netlist.index_drivers(outputs)
        dut = port_connections(netlist, args.top, len(chains))
        problems, summaries = check_structure(netlist, chains)
        for chain, summary in enumerate(summaries):
            log(f"chain {chain}: {summary['flops']} flops, {summary['latches']} lockup latches, "
                f"{summary['buffers']} hop buffers, {summary['inverters']} hop inverters, "
                f"delay {summary['delay']} cycles, {'inverted' if summary['inverted'] else 'not inverted'}")
        for problem in problems[:20]:
            log(f"structure: {problem}")
        if len(problems) > 20:
            log(f"structure: {len(problems) - 20} more problems")

        # Shift the patterns through
        length = max(summary["delay"] for summary in summaries) + MARGIN
        bits = [patterns(chain, length) for chain in range(len(chains))]
        stimulus = [[bits[chain][cycle] for chain in range(len(chains))] for cycle in range(3 * length)]
        log(f"patterns 0011 and pseudo-random, {length} cycles each, then {length} cycles of flush")
        response = simulate(args.simulator, netlist_path, cell_models, macros, dut, stimulus, args.out)
    except CouldNotRun as error:
        log(str(error))
        log("FAIL (could not run)")
        return 2

    failed = 0
    total = 0
    for chain, summary in enumerate(summaries):
        checked, wrong, unknown, first = compare(chain, summary, bits[chain], response)
        total += checked
        if wrong or unknown:
            failed += 1
            log(f"chain {chain} FAIL: {wrong} wrong and {unknown} unknown of {checked} bits, {first}")
        else:
            log(f"chain {chain} PASS: {checked} bits")
    elapsed = time.time() - start
    if failed or problems:
        log(f"FAIL: {failed} of {len(chains)} chains wrong in simulation, {len(problems)} structural problems, "
            f"{elapsed:.0f} s")
        return 1
    log(f"PASS: {len(chains)} chains, {total} bits checked, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Shift a pseudo-random sequence through every scan chain of a gate-level netlist.

Each chain is traced in the netlist from scan_in[i] along the SI connections to scan_out[i]. The
netlist is then simulated with Verilator in shift mode, and scan_out[i] must repeat scan_in[i] delayed
by exactly the traced flop count, either true or inverted as the trace predicts. Cell models are made
at run time from the kit's Liberty files, and the clock gate and SRAM macros use the project's own
models.

Exit status: 0 when every chain shifts, 1 when a chain fails, 2 when the check could not run.
"""

import argparse
import glob
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROJECT_MODELS = ["tb/cells/*.sv", "sram/*.sv"]
LIBERTY_PATTERNS = ["asap7sc7p5t_*_LVT_SS_nldm_2*.lib*", "asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*"]
BUFFER_PREFIXES = ("BUF", "HB", "CKBUF")
INVERTER_PREFIXES = ("INV", "CKINV")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"}
MIN_OVERLAP = 64
EXIT_FAIL = 1
EXIT_ERROR = 2

STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*\Z")
SIZED_NUMBER = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")


class SetupError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "name_span", "pins", "spans")

    def __init__(self, cell, name, name_span):
        self.cell = cell
        self.name = name
        self.name_span = name_span
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path, top):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.top = top
        self.ports = {}
        self.ranges = {}
        self.nets = set()
        self.instances = []
        self.assigns = []
        self.modules = re.findall(r"^\s*module\s+(\\\S+|\w+)", self.text, re.M)
        self.parse()

    # statements of the top module

    def parse(self):
        header = re.search(r"^\s*module\s+" + re.escape(self.top) + r"\b", self.text, re.M)
        if not header:
            raise SetupError(f"{self.path}: no module {self.top}")
        end = self.text.find("endmodule", header.end())
        if end < 0:
            raise SetupError(f"{self.path}: module {self.top} has no endmodule")
        body = self.text[header.start():end]
        if "//" in body or "/*" in body:
            raise SetupError(f"{self.path}: comments inside {self.top} are not supported")

        statements = STATEMENT.finditer(self.text, header.start(), end)
        next(statements)
        for match in statements:
            tokens = [(token.group(), token.start()) for token in TOKEN.finditer(match.group())]
            if not tokens:
                continue
            offset = match.start()
            keyword = tokens[0][0]
            if keyword in DECLARATIONS:
                self.declare(tokens)
            elif keyword == "assign":
                self.assign(tokens)
            else:
                self.instance(tokens, offset)

    def declare(self, tokens):
        words = [token for token, _ in tokens[1:-1]]
        direction = tokens[0][0] if tokens[0][0] in ("input", "output", "inout") else None
        bounds = None
        if words and words[0] == "[":
            close = words.index("]")
            msb, lsb = words[1:close][0], words[1:close][2]
            bounds = (int(msb), int(lsb))
            words = words[close + 1:]
        for word in words:
            if word in (",", "wire", "logic", "reg"):
                continue
            name = normal(word)
            self.nets.add(name)
            if bounds:
                self.ranges[name] = bounds
            if direction:
                width = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
                self.ports[name] = (direction, width)

    def assign(self, tokens):
        equal = [token for token, _ in tokens].index("=")
        left = self.expression(tokens[1:equal])
        right = self.expression(tokens[equal + 1:-1])
        if len(left) != len(right):
            raise SetupError(f"{self.path}: assign with unequal widths")
        self.assigns.extend(zip(right, left))

    def instance(self, tokens, offset):
        words = [token for token, _ in tokens]
        if len(words) < 5:
            raise SetupError(f"{self.path}: cannot read the statement {' '.join(words)}")
        if words[1] == "#":
            raise SetupError(f"{self.path}: parameterized instance of {words[0]} is not supported")
        name_span = (offset + tokens[1][1], offset + tokens[1][1] + len(words[1]))
        instance = Instance(words[0], normal(words[1]), name_span)
        if words[2] != "(" or words[-2] != ")":
            raise SetupError(f"{self.path}: cannot read the statement at {words[0]} {words[1]}")
        position = 3
        while position < len(words) - 2:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise SetupError(f"{self.path}: {instance.name} does not connect its pins by name")
            pin = words[position + 1]
            depth = 1
            close = position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(words[close], 0)
                close += 1
            inner = tokens[position + 3:close - 1]
            if inner:
                instance.pins[pin] = self.expression(inner)
                instance.spans[pin] = (offset + inner[0][1], offset + inner[-1][1] + len(inner[-1][0]))
            position = close
        self.instances.append(instance)

    # an expression becomes its list of bits, most significant first

    def expression(self, tokens):
        words = [token for token, _ in tokens]
        if words[0] == "{":
            bits = []
            depth = 0
            start = 1
            for index, word in enumerate(words[1:], 1):
                if word in ("{", "("):
                    depth += 1
                elif word in ("}", ")"):
                    depth -= 1
                if depth < 0 or (word == "," and depth == 0):
                    bits.extend(self.expression(tokens[start:index]))
                    start = index + 1
            return bits
        number = SIZED_NUMBER.fullmatch(words[0])
        if number:
            width = int(number.group(1) or 32)
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[number.group(2).lower()]
            digits = number.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                return ["'x"] * width
            return ["'" + bit for bit in format(int(digits, base), f"0{width}b")[-width:]]
        if words[0].isdigit():
            return ["'" + bit for bit in format(int(words[0]), "032b")]
        name = normal(words[0])
        if len(words) == 1:
            if name in self.ranges:
                return bus_bits(name, *self.ranges[name])
            return [name]
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{int(words[2])}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":":
            return bus_bits(name, int(words[2]), int(words[4]))
        raise SetupError(f"{self.path}: cannot read the expression {' '.join(words)}")


def normal(name):
    if name.startswith("\\") and PLAIN_NAME.match(name[1:]):
        return name[1:]
    return name


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def single(instance, pin):
    bits = instance.pins.get(pin)
    return bits[0] if bits and len(bits) == 1 else None


def is_buffer(cell):
    return cell.startswith(BUFFER_PREFIXES)


def is_inverter(cell):
    return cell.startswith(INVERTER_PREFIXES)


def is_scan_flop(instance):
    return "SI" in instance.pins and "SE" in instance.pins and ("QN" in instance.pins or "Q" in instance.pins)


def is_clock_gate(instance):
    return "GCLK" in instance.pins and "CLK" in instance.pins


# chain tracing

class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.sinks = {}
        self.drivers = {}
        for instance in netlist.instances:
            cell = instance.cell
            if is_scan_flop(instance):
                self.add_sink(single(instance, "SI"), instance, "SI")
            elif is_buffer(cell) or is_inverter(cell):
                self.add_sink(single(instance, "A"), instance, "A")
                self.add_driver(single(instance, "Y"), instance)
            elif is_clock_gate(instance):
                self.add_driver(single(instance, "GCLK"), instance)
        for source, target in netlist.assigns:
            self.sinks.setdefault(source, []).append((None, target))
        self.roots = {}

    def add_sink(self, net, instance, pin):
        if net is not None:
            self.sinks.setdefault(net, []).append((instance, pin))

    def add_driver(self, net, instance):
        if net is not None:
            self.drivers[net] = instance

    def endpoints(self, net, ports):
        """Scan inputs and scan ports reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ports:
                found.append((current, inversions))
            for instance, pin in self.sinks.get(current, []):
                if instance is None:
                    stack.append((pin, inversions))
                elif pin == "SI":
                    found.append((instance, inversions))
                else:
                    output = single(instance, "Y")
                    if output is not None:
                        stack.append((output, inversions + is_inverter(instance.cell)))
        return found

    def clock_root(self, net):
        start = net
        path = []
        while net in self.drivers and net not in self.roots and len(path) < 1000:
            path.append(net)
            driver = self.drivers[net]
            net = single(driver, "CLK" if is_clock_gate(driver) else "A")
        if net in self.roots:
            root = self.roots[net]
        elif self.netlist.ports.get(net, ("",))[0] == "input":
            root = net
        else:
            root = "?"
        for visited in path + [start]:
            self.roots[visited] = root
        return root

    def trace(self, index, ports, taken):
        """Flops of chain index in shift order, the inversions along it, and a fault or None."""
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        flops = []
        inversions = 0
        while True:
            found = self.endpoints(net, ports)
            if not found:
                where = flops[-1].name if flops else f"scan_in[{index}]"
                return flops, inversions, f"ends after {where} without reaching {end}"
            if len(found) > 1:
                where = flops[-1].name if flops else f"scan_in[{index}]"
                return flops, inversions, f"forks after {where} into {len(found)} branches"
            target, steps = found[0]
            inversions += steps
            if isinstance(target, str):
                if target != end:
                    return flops, inversions, f"reaches {target} instead of {end}"
                return flops, inversions, None
            if target.name in taken:
                return flops, inversions, f"runs into {target.name}, already on chain {taken[target.name]}"
            taken[target.name] = index
            flops.append(target)
            if "QN" in target.pins:
                inversions += 1
                net = single(target, "QN")
            else:
                net = single(target, "Q")
            if net is None:
                return flops, inversions, f"{target.name} has no single-bit scan output"


# models and testbench

def liberty_files(arguments):
    if arguments.liberty:
        files = arguments.liberty
    else:
        folder = Path(arguments.platform_dir) / "lib" / "NLDM"
        files = sorted(path for pattern in LIBERTY_PATTERNS for path in glob.glob(str(folder / pattern)))
    if not files:
        raise SetupError(f"no Liberty files found under {arguments.platform_dir}/lib/NLDM")
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        raise SetupError(f"Liberty file not found: {missing[0]}")
    return files


def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)


def write_models(netlist, arguments, out):
    yosys = shutil.which("yosys")
    if not yosys:
        raise SetupError("yosys is not on PATH")
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty_files(arguments))
    kit_models = out / "liberty_cells.v"
    result = subprocess.run([yosys, "-q", "-l", str(out / "yosys.log"), "-p", f"{reads}; write_verilog -noattr {kit_models}"],
                            capture_output=True, text=True)
    if result.returncode:
        raise SetupError(f"yosys could not read the Liberty files: {result.stderr.strip()[-400:]}")
    liberty_modules = {}
    for match in re.finditer(r"^module (\S+)\(.*?^endmodule\n", kit_models.read_text(), re.M | re.S):
        liberty_modules[match.group(1)] = match.group()

    project_files = sorted(path for pattern in PROJECT_MODELS for path in glob.glob(str(ROOT / pattern)))
    provided = {name for path in project_files for name in module_names(path)}
    provided |= set(netlist.modules) - {netlist.top}

    used = {}
    for instance in netlist.instances:
        used.setdefault(instance.cell, []).append(instance)

    # physical-only cells (taps, fillers, decaps) have no logic pins and get empty modules
    models = []
    missing = []
    for cell in sorted(used):
        if cell in provided:
            continue
        if cell in liberty_modules:
            models.append(liberty_modules[cell])
        elif all(not instance.pins for instance in used[cell]):
            models.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        raise SetupError(f"no simulation model for {', '.join(missing)}")
    cells = out / "cells.v"
    cells.write_text("\n".join(models))
    return [cells] + [Path(path) for path in project_files]


TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int Cycles = {cycles};

  logic clock = 1'b0;
  logic [{msb}:0] scan_in;
  wire [{msb}:0] scan_out;
  logic [{msb}:0] stimulus [0:Cycles-1];
  string stimulus_file;
  string response_file;
  int response;

  {top} dut (
{connections}
  );

  // scan_in changes and scan_out is sampled half a period before each rising edge
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "scan_shift_tb needs +stimulus= and +response=");
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #{half};
      $fdisplay(response, "%b", scan_out);
      clock = 1'b1;
      #{half};
      clock = 1'b0;
    end
    $fclose(response);
    $finish;
  end
endmodule
"""


def write_testbench(netlist, arguments, chains, cycles, out):
    ports = netlist.ports
    held = {}
    for setting in arguments.hold.split(","):
        name, _, value = setting.partition("=")
        held[name.strip()] = value.strip()
    clocks = [name.strip() for name in arguments.clocks.split(",")]
    for name in clocks + list(held):
        if ports.get(name, ("",))[0] != "input":
            raise SetupError(f"{netlist.top} has no input {name}")

    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks:
            value = "clock"
        elif name in held:
            value = f"{width}'d{held[name]}"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    half = 500.0 / arguments.frequency
    testbench = out / "scan_shift_tb.sv"
    testbench.write_text(TESTBENCH.format(cycles=cycles, msb=chains - 1, top=netlist.top, half=f"{half:g}",
                                          connections=",\n".join(connections)))
    return testbench


def build(sources, out):
    verilator = shutil.which("verilator")
    if not verilator:
        raise SetupError("verilator is not on PATH")
    obj = out / "obj"

    # The shift runs in well under a second, so the model is compiled without optimization. At -Os the
    # C++ compile of the whole block takes about six times longer.
    command = [verilator, "--binary", "--timing", "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--threads", "1", "-j", "2",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(obj)] + [str(source) for source in sources]
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = obj / "sources.sha256"
    binary = obj / "Vscan_shift_tb"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print("simulator is up to date")
        return binary

    shutil.rmtree(obj, ignore_errors=True)
    started = time.monotonic()
    with open(out / "verilator.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode or not binary.is_file():
        tail = (out / "verilator.log").read_text().splitlines()[-15:]
        raise SetupError("verilator failed:\n" + "\n".join(tail))
    stamp.write_text(digest.hexdigest())
    print(f"built the simulator in {time.monotonic() - started:.0f} s")
    return binary


def simulate(binary, stimulus, cycles, arguments, out):
    response_file = out / "response.txt"
    response_file.unlink(missing_ok=True)
    command = [str(binary), f"+stimulus={stimulus}", f"+response={response_file}",
               "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed + 1}"]
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise SetupError(f"simulation did not finish within {arguments.timeout} s")
    (out / "simulation.log").write_text(result.stdout + result.stderr)
    lines = response_file.read_text().split() if response_file.is_file() else []
    if result.returncode or len(lines) != cycles:
        raise SetupError(f"simulation stopped after {len(lines)} of {cycles} cycles (status {result.returncode})")
    print(f"simulated {cycles} shift cycles in {time.monotonic() - started:.0f} s")
    return lines


# comparison

def bits_to_int(bits):
    value = 0
    for position, bit in enumerate(bits):
        if bit == "1":
            value |= 1 << position
    return value


def shift_delays(sent, seen, cycles):
    """Every (delay, inverted) for which seen[t] == sent[t - delay] over the whole overlap."""
    sent_bits = bits_to_int(sent)
    seen_bits = bits_to_int(seen)
    unknown = bits_to_int(["1" if bit not in "01" else "0" for bit in seen])
    matches = []
    for delay in range(cycles - MIN_OVERLAP + 1):
        window = ((1 << cycles) - 1) ^ ((1 << delay) - 1)
        if unknown & window:
            continue
        difference = ((sent_bits << delay) ^ seen_bits) & window
        if difference == 0:
            matches.append((delay, False))
        elif difference == window:
            matches.append((delay, True))
    return matches


def describe_output(seen, length):
    tail = seen[-max(MIN_OVERLAP, len(seen) - length):]
    if any(bit not in "01" for bit in tail):
        return "scan_out is unknown (x or z)"
    if len(set(tail)) == 1:
        return f"scan_out stays at {tail[0]}"
    return "scan_out does not repeat scan_in at any delay"


def polarity(inverted):
    return "inverted" if inverted else "true"


# deliberate fault for the failing run

def edited_copy(netlist, edits, path):
    pieces = []
    last = 0
    for start, end, text in sorted(edits):
        pieces += [netlist.text[last:start], text]
        last = end
    pieces.append(netlist.text[last:])
    path.write_text("".join(pieces))
    return path


def simulation_netlist(netlist, out):
    """Netlist for Verilator, with instances renamed where they share a name with a net."""
    edits = []
    for instance in netlist.instances:
        if instance.name in netlist.nets:
            renamed = instance.name + "_cell"
            while renamed in netlist.nets:
                renamed += "_"
            start, end = instance.name_span
            edits.append((start, end, renamed))
    if not edits:
        return netlist.path.resolve()
    print(f"{len(edits)} instances share a name with a net and are renamed for Verilator")
    return edited_copy(netlist, edits, out / "simulated_netlist.v").resolve()


def break_chain(netlist, chains, index, kind, out):
    flops = chains[index][0]
    if not flops:
        raise SetupError(f"chain {index} has no traced flop to break")
    flop = flops[len(flops) // 2]
    pin = "SE" if kind == "enable" else "SI"
    if pin not in flop.spans:
        raise SetupError(f"{flop.name} has no {pin} connection")
    start, end = flop.spans[pin]
    broken = edited_copy(netlist, [(start, end, "1'b0")], out / "broken_netlist.v")
    print(f"chain {index}: {pin} of {flop.name} (flop {len(flops) // 2 + 1} of {len(flops)}) tied to 1'b0 in {broken}")
    return broken


def read_chains(netlist_path, arguments):
    started = time.monotonic()
    netlist = Netlist(netlist_path, arguments.top)
    for name in ("scan_in", "scan_out"):
        if name not in netlist.ports:
            raise SetupError(f"{netlist.top} has no port {name}")
    count = netlist.ports["scan_in"][1]
    if netlist.ports["scan_out"][1] != count:
        raise SetupError("scan_in and scan_out differ in width")
    print(f"read {netlist_path}: {len(netlist.instances)} instances in {time.monotonic() - started:.0f} s")

    tracer = Tracer(netlist)
    ports = {f"scan_out[{index}]" for index in range(count)}
    taken = {}
    chains = [tracer.trace(index, ports, taken) for index in range(count)]
    scan_flops = [instance for instance in netlist.instances if is_scan_flop(instance)]
    unchained = [instance.name for instance in scan_flops if instance.name not in taken]
    return netlist, tracer, chains, scan_flops, unchained


def run(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").unlink(missing_ok=True)
    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        raise SetupError(f"netlist not found: {netlist_path}")

    netlist, tracer, chains, scan_flops, unchained = read_chains(netlist_path, arguments)
    if arguments.break_chain is not None:
        if not 0 <= arguments.break_chain < len(chains):
            raise SetupError(f"there is no chain {arguments.break_chain}")
        netlist_path = break_chain(netlist, chains, arguments.break_chain, arguments.break_kind, out)
        netlist, tracer, chains, scan_flops, unchained = read_chains(netlist_path, arguments)
    count = len(chains)

    # stimulus twice as long as the longest chain, so every flop is overwritten before the comparison
    longest = max([len(flops) for flops, _, _ in chains] + [len(scan_flops) // max(count, 1)])
    cycles = arguments.cycles or 2 * longest + MIN_OVERLAP
    if cycles < longest + MIN_OVERLAP:
        raise SetupError(f"{cycles} cycles are too few for a chain of {longest} flops")
    generator = random.Random(arguments.seed)
    sent = [[str(generator.getrandbits(1)) for _ in range(cycles)] for _ in range(count)]
    stimulus = out / "stimulus.txt"
    stimulus.write_text("".join("".join(sent[index][cycle] for index in reversed(range(count))) + "\n"
                                for cycle in range(cycles)))

    sources = write_models(netlist, arguments, out)
    sources += [write_testbench(netlist, arguments, count, cycles, out), simulation_netlist(netlist, out)]
    binary = build(sources, out)
    lines = simulate(binary, stimulus, cycles, arguments, out)
    seen = [[line[count - 1 - index] for line in lines] for index in range(count)]

    rows = []
    failed = []
    for index, (flops, inversions, fault) in enumerate(chains):
        clocks = sorted({tracer.clock_root(single(flop, "CLK")) for flop in flops})
        expected = bool(inversions % 2)
        matches = shift_delays(sent[index], seen[index], cycles)
        if fault:
            result = f"trace {fault}"
        elif not matches:
            result = describe_output(seen[index], len(flops))
        elif (len(flops), expected) not in matches:
            delay, inverted = matches[0]
            result = f"shifts by {delay} {polarity(inverted)}, traced {len(flops)} {polarity(expected)}"
        else:
            matches = [(len(flops), expected)]
            result = "pass"
        if result != "pass":
            failed.append(index)
        shift = f"{matches[0][0]} {polarity(matches[0][1])}" if matches else "none"
        rows.append((str(index), "/".join(clocks) or "-", str(len(flops)), polarity(expected), shift, result))

    header = ("chain", "clock", "flops", "traced", "shift", "result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    table = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    summary = table + [f"scan flops: {len(scan_flops)}, on chains: {sum(len(flops) for flops, _, _ in chains)}"]
    if unchained:
        summary.append(f"scan flops on no chain: {len(unchained)} (first {unchained[0]})")
    summary.append("failed chains: " + (" ".join(str(index) for index in failed) or "none"))
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return EXIT_FAIL if failed or unchained else 0


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="example: scripts/scan_shift.py build/flow/final.v --out build/scan_shift")
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--out", default=str(ROOT / "build" / "scan_shift"), help="work folder (%(default)s)")
    parser.add_argument("--top", default="charadrius_loe", help="top module (%(default)s)")
    parser.add_argument("--clocks", default="clk,pclk", help="inputs driven by the shift clock (%(default)s)")
    parser.add_argument("--hold", default="scan_en=1,scan_mode=1,rst_n=1,presetn=1",
                        help="inputs held at a value, every other input is held at 0 (%(default)s)")
    parser.add_argument("--frequency", type=float, default=100.0, help="shift clock in MHz (%(default)s)")
    parser.add_argument("--cycles", type=int, default=0, help="shift cycles (twice the longest chain plus 64)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the scan_in sequence and initial state")
    parser.add_argument("--timeout", type=int, default=1200, help="simulation time limit in seconds (%(default)s)")
    parser.add_argument("--platform-dir", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")),
        help="ASAP7 platform folder of the flow (%(default)s)")
    parser.add_argument("--liberty", nargs="+", help="Liberty files for the cell models, in place of the "
                        "platform's LVT and SLVT slow-corner files")
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="tie one pin of the middle flop of chain N to 0 in a copy of the netlist, "
                             "so that the check must fail on chain N")
    parser.add_argument("--break-kind", choices=["enable", "stitch"], default="enable",
                        help="pin tied by --break-chain, SE for enable or SI for stitch (%(default)s)")
    arguments = parser.parse_args()

    try:
        return run(arguments)
    except SetupError as error:
        print(f"scan shift check could not run: {error}", file=sys.stderr)
        return EXIT_ERROR


if __name__ == "__main__":
    sys.exit(main())

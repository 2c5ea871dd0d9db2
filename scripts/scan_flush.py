#!/usr/bin/env python3
"""Scan flush simulation through every chain of a level's final netlist."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
WORK = BUILD / "scan_flush"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_MODELS = PLATFORM / "verilog" / "stdcell"
LEVELS = ("frl_bank", "frl_ack", "frl_top")
PARTITIONS = ("frl_bank", "frl_ack")
SHIFT_PERIOD = 10.0
RANDOM_BITS = 64
THREADS = 3
# The top's netlist takes about 200 s to verilate on three threads, longer
# beside the sign-off runs; the limit catches a hung compile, not a slow one
COMPILE_TIMEOUT = 900
RUN_TIMEOUT = 120


class FlushError(Exception):
    pass


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise FlushError(f"missing {what}: {path}")
    return path


# Chain reports

def read_chains(path, name):
    chains = []
    for number, line in enumerate(require(path, "chain report").read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line)
        if header:
            if int(header[1]) != len(chains):
                raise FlushError(f"{path}:{number}: chain {header[1]} out of order")
            chains.append({"index": len(chains), "clock": header[2], "length": int(header[3]),
                           "flops": [], "path": f"{name} chain {header[1]}"})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise FlushError(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        raise FlushError(f"{path}: no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise FlushError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, "
                             f"not {chain['length']}")
    return chains


# The top's own chains take the low scan indices. Each partition instance
# takes a slice of scan_in and scan_out for its chains, as the top RTL
# connects them.
def top_chains():
    chains = read_chains(BUILD / "frl_top" / "scan_chains.txt", "frl_top")
    partition_chains = {name: read_chains(BUILD / name / "scan_chains.txt", name) for name in PARTITIONS}
    source = require(ROOT / "rtl" / "frl_top.sv", "top RTL").read_text()
    passing = {}
    for module, instance, body in re.findall(r"^\s*(frl_bank|frl_ack)\s+(\w+)\s*\((.*?)\);", source, re.S | re.M):
        bits = re.search(r"\.scan_in\s*\(\s*scan_in\s*\[(\d+):(\d+)\]\s*\)", body)
        if not bits:
            raise FlushError(f"top RTL: no scan_in slice on {instance}")
        low = int(bits[2])
        if int(bits[1]) - low + 1 != len(partition_chains[module]):
            raise FlushError(f"top RTL: {instance} takes {int(bits[1]) - low + 1} chains, "
                             f"{module} has {len(partition_chains[module])}")
        for chain in partition_chains[module]:
            passing[low + chain["index"]] = dict(chain, path=f"{instance} chain {chain['index']}")
    indices = sorted(passing)
    if indices != list(range(len(chains), len(chains) + len(indices))):
        raise FlushError(f"top RTL: partition chains take scan indices {indices}")
    return chains + [dict(passing[index], index=index) for index in indices]


# Netlists
# A small reader for the structural Verilog that OpenROAD writes: ports,
# wires, assigns and instances with named connections.

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []
        self.statements = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = 1 if high < low else -1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def parse_expression(tokens, position, module):
    def item(position):
        value = tokens[position][0]
        if value.startswith("\\"):
            return [value], position + 1
        if re.fullmatch(r"\d+'\S+", value):
            return [None], position + 1
        if position + 1 < len(tokens) and tokens[position + 1][0] == "[":
            index = tokens[position + 2][0]
            if tokens[position + 3][0] != "]":
                raise FlushError(f"{module.name}: cannot read a part select of {value}")
            return [f"{value}[{index}]"], position + 4
        return module.bits(value), position + 1

    if tokens[position][0] != "{":
        return item(position)
    bits = []
    position += 1
    while True:
        more, position = item(position)
        bits += more
        if tokens[position][0] == "}":
            return bits, position + 1
        if tokens[position][0] != ",":
            raise FlushError(f"{module.name}: cannot read a concatenation")
        position += 1


def parse_netlist(text):
    text = re.sub(r"(?<!\S)//[^\n]*|/\*.*?\*/", lambda comment: re.sub(r"\S", " ", comment[0]), text, flags=re.S)
    tokens = [(match[0], match.start(), match.end()) for match in TOKEN.finditer(text)]
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        value, start, _ = tokens[position]
        if value == "module":
            module = Module(tokens[position + 1][0], text)
            modules[module.name] = module
        if value == "endmodule":
            module = None
            position += 1
            continue
        if module is None:
            raise FlushError(f"netlist: '{value}' outside a module")
        end = position
        while tokens[end][0] != ";":
            end += 1
        statement = tokens[position:end + 1]
        kind = statement[0][0]
        instance = None
        if kind in ("input", "output", "inout", "wire"):
            width = None
            names = statement[1:-1]
            if names[0][0] == "[":
                width = (int(names[1][0]), int(names[3][0]))
                names = names[5:]
            for name in [token[0] for token in names if token[0] != ","]:
                if width:
                    module.ranges[name] = width
                if kind != "wire":
                    module.directions[name] = kind
        elif kind == "assign":
            equals = [token[0] for token in statement].index("=")
            left, _ = parse_expression(statement, 1, module)
            right, _ = parse_expression(statement, equals + 1, module)
            module.assigns.append((left, right))
        elif kind == "module":
            module.ports = [token[0] for token in statement[3:-2] if token[0] != ","]
        else:
            instance = Instance(kind, statement[1][0])
            cursor = 3
            while statement[cursor][0] == ".":
                pin = statement[cursor + 1][0]
                bits, after = parse_expression(statement, cursor + 3, module)
                instance.pins[pin] = bits
                instance.spans[pin] = (statement[cursor + 3][1], statement[after - 1][2])
                cursor = after + 1
                if statement[cursor][0] == ",":
                    cursor += 1
            module.instances.append(instance)
        module.statements.append((start, statement[-1][2], instance))
        position = end + 1
    return modules


def instance_name(name):
    return name[1:] if name.startswith("\\") else name


# Pin directions of the kit cells and of our macro models
def cell_directions():
    directions = {}
    for model in sorted(CELL_MODELS.glob("*.v")) + sorted((ROOT / "macros").glob("*.v")):
        text = model.read_text()
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            pins = directions.setdefault(match[1], {})
            for line in match[2].splitlines():
                declaration = re.match(r"\s*(input|output)\b(.*)", line)
                if declaration:
                    names = re.findall(r"\w+", re.sub(r"\[[^\]]*\]", "", declaration[2]))
                    for name in set(names) - {"wire", "reg", "logic"}:
                        pins[name] = declaration[1]
    for name in [name for name in directions if name.endswith("_ASAP7_75t_R")]:
        for flavour in ("L", "SL"):
            directions[name[:-1] + flavour] = directions[name]
    return directions


# Logic cone of the scan outputs
# Only logic that can reach a scan output is simulated. The D pin of every
# scan flop is driven with X and the enable of every clock gate with 0,
# instead of their functional logic. A flop whose SE is not held by scan_en
# then loads the X, and a clock gate whose SE is not held stops its clock,
# so the flush fails rather than hides the fault.
def open_pins(master):
    if master.startswith("SDFH"):
        return {"D": "1'bx"}
    if master.startswith("ICG"):
        return {"ENA": "1'b0"}
    return {}


def scan_cone(module, directions, partitions):
    drivers = {}
    for name, kind in module.directions.items():
        if kind == "input":
            for bit in module.bits(name):
                drivers[bit] = ("port", bit)
    for left, right in module.assigns:
        for target, source in zip(left, right):
            drivers[target] = ("assign", source)
    for instance in module.instances:
        pins = directions.get(instance.master)
        if pins is None and instance.pins:
            raise FlushError(f"{module.name}: no model for {instance.master} ({instance.name})")
        for pin, bits in instance.pins.items():
            if pins.get(pin) == "output":
                for bit in bits:
                    drivers[bit] = ("instance", instance)

    kept = set()
    inputs = set()
    pending = module.bits("scan_out")
    seen = set()
    while pending:
        bit = pending.pop()
        if bit is None or bit in seen or bit not in drivers:
            continue
        seen.add(bit)
        kind, source = drivers[bit]
        if kind == "port":
            inputs.add(bit)
        elif kind == "assign":
            pending.append(source)
        elif source not in kept:
            kept.add(source)
            pins = directions[source.master]
            for pin, bits in source.pins.items():
                if pins.get(pin) != "input" or pin in open_pins(source.master):
                    continue
                # A partition passes on only the inputs that reach its own
                # scan outputs
                if source.master in partitions:
                    inner, reached = partitions[source.master]
                    bits = [bit for inner_bit, bit in zip(inner.bits(pin), bits) if inner_bit in reached]
                pending += bits
    return kept, inputs


def write_module(module, kept, full):
    pieces = []
    for start, end, instance in module.statements:
        text = module.text[start:end]
        if instance is not None and not full:
            if instance not in kept:
                continue
            tied = open_pins(instance.master)
            for pin in sorted(set(tied) & set(instance.spans), key=lambda pin: -instance.spans[pin][0]):
                first, last = instance.spans[pin]
                text = text[:first - start] + tied[pin] + text[last - start:]
        pieces.append(text)
    return "\n ".join(pieces) + "\nendmodule\n"


# Cell library
# The kit has models for the RVT cells only, so every other flavour gets a
# copy of the RVT module under its own name. Each flop's state table becomes
# a non-blocking register. Verilator does not schedule a primitive's output
# as a register update, so a flop behind a deeper clock buffer would take
# its neighbour's new value on the same edge. An unknown clock still gives
# an unknown state, as in the table.
FLOP_TABLES = re.compile(r"altos_dff_err \(xcr_0, (\w+), (\w+)\);\s*altos_dff \((\w+), notifier, \1, \2, xcr_0\);")
FLOP_REGISTER = r"reg state;\n\talways @(posedge \1) state <= \1 === 1'b1 ? \2 : 1'bx;\n\tassign \3 = state;"


# The timing section goes, since the run has zero delays. Its checks create
# the delayed copies of the inputs that the function reads, and these become
# plain copies.
TIMING_CHECK = re.compile(r"\$setuphold\s*\(\s*(?:posedge|negedge)?\s*(\w+)[^,]*,\s*(?:posedge|negedge)?\s*(\w+)"
                          r"[^;]*,\s*(\w+)\s*,\s*(\w+)\s*\)\s*;")


def strip_timing(text, master):
    timing = re.search(r"[ \t]*// Timing.*?endspecify", text, re.S)
    if not timing:
        if "delayed_" in text:
            raise FlushError(f"cannot find the timing section of {master}")
        return text
    copies = {}
    for reference, data, delayed_reference, delayed_data in TIMING_CHECK.findall(timing[0]):
        copies[delayed_reference] = reference
        copies[delayed_data] = data
    names = set(re.findall(r"\bdelayed_\w+", text[:timing.start()]))
    inputs = re.findall(r"\w+", " ".join(re.findall(r"^\s*input\s+([^;]*);", text, re.M)))
    declared = {f"delayed_{name}" for name in inputs} & names
    if declared != set(copies):
        raise FlushError(f"{master}: the timing checks do not give {sorted(declared - set(copies))}")
    assigns = "".join(f"\tassign {copy} = {name};\n" for copy, name in sorted(copies.items()))
    return text[:timing.start()] + assigns + text[timing.end():]


def write_cell_library(masters, path):
    modules = {}
    primitives = {}
    for model in sorted(CELL_MODELS.glob("*.v")):
        if model.name == "dff.v":
            continue
        text = model.read_text()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match[1], match[0])
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match[1], match[0])

    lines = ["// Written by scripts/scan_flush.py from the kit's cell models", "`timescale 1ns/10ps", ""]
    lines += [primitives[name] + "\n" for name in sorted(primitives)]
    for master in sorted(masters):
        flavour = re.fullmatch(r"(\w+_ASAP7_75t_)(R|L|SL)", master)
        text = modules.get(flavour[1] + "R") if flavour else None
        if text is None:
            raise FlushError(f"no kit model for {master}")
        text = re.sub(r"^module\s+\w+", f"module {master}", text, count=1)
        text = strip_timing(text, master)
        if "altos_dff" in text:
            text, count = FLOP_TABLES.subn(FLOP_REGISTER, text)
            if count != 1 or "altos_dff" in text:
                raise FlushError(f"cannot read the flop model of {master}")
        lines.append(text + "\n")
    path.write_text("\n".join(lines))


# Stimulus
# Every chain starts with random bits of its own, so that a chain crossed
# into another cannot match at any length. A walking 1 follows, then 0011
# pairs until the longest chain has shifted them through once.
def chain_stream(index, longest):
    generator = random.Random(index + 1)
    stream = [generator.randrange(2) for _ in range(RANDOM_BITS)]
    stream += [1] + [0] * longest
    while len(stream) < RANDOM_BITS + 1 + 3 * longest:
        stream.append((len(stream) // 2) % 2)
    return stream


BENCH = """\
// Written by scripts/scan_flush.py
`timescale 1ns/10ps

module scan_flush_bench;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  integer trace;

{port_lines}

  {level} dut (
{connections}
  );

  // Both clocks shift once a cycle
  initial begin
    $readmemb("{stimulus}", stimulus);
    trace = $fopen("{trace}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #{quarter};
      $fdisplay(trace, "%b", scan_out);
      #{quarter};
      clk_core = 1'b1;
      clk_ring = 1'b1;
      #{half};
      clk_core = 1'b0;
      clk_ring = 1'b0;
    end
    $fdisplay(trace, "done");
    $fclose(trace);
    $finish;
  end

endmodule
"""


def write_bench(module, chain_count, cycles, folder):
    for name in ("clk_core", "clk_ring", "scan_en", "scan_in", "scan_out"):
        if name not in module.directions:
            raise FlushError(f"{module.name}: no port {name}")
    if len(module.bits("scan_in")) != chain_count or len(module.bits("scan_out")) != chain_count:
        raise FlushError(f"{module.name}: scan ports are not {chain_count} wide")
    port_lines = []
    connections = []
    for name in module.ports:
        width = len(module.bits(name))
        if name in ("clk_core", "clk_ring", "scan_in", "scan_out"):
            pass
        elif module.directions[name] == "input":
            # Resets are active low and held off, scan_en is held on
            value = "'1" if name == "scan_en" or re.fullmatch(r"rst\w*_n", name) else "'0"
            port_lines.append(f"  wire [{width - 1}:0] {name} = {value};")
        else:
            port_lines.append(f"  wire [{width - 1}:0] {name};")
        connections.append(f"    .{name}({name})")
    text = BENCH.format(chains=chain_count, cycles=cycles, port_lines="\n".join(port_lines), level=module.name,
                        connections=",\n".join(connections), stimulus=folder / "stimulus.txt",
                        trace=folder / "trace.txt", quarter=SHIFT_PERIOD / 4, half=SHIFT_PERIOD / 2)
    (folder / "bench.sv").write_text(text)


# Comparison
# Before edge t the scan output shows the bit shifted in L edges earlier,
# inverted once for every flop of the chain.
def shifted(stream, delay):
    return "".join("01"[bit ^ (delay % 2)] for bit in stream)


# A length counts only if the random bits, the walking 1 and the longest
# chain's worth of zeros all come out behind it
def measure(observed, stream, longest):
    patterns = [shifted(stream, 0), shifted(stream, 1)]
    for delay in range(len(observed) - RANDOM_BITS - longest):
        if observed[delay:] == patterns[delay % 2][:len(observed) - delay]:
            return delay
    return None


def first_mismatch(observed, stream, delay):
    pattern = shifted(stream, delay)
    for cycle in range(delay, len(observed)):
        if observed[cycle] != pattern[cycle - delay]:
            return cycle
    return None


def run(command, log, timeout, what):
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise FlushError(f"{what} timed out after {timeout} s (see {log})")
        except FileNotFoundError:
            raise FlushError(f"{what}: {command[0]} not found")
    if result.returncode != 0:
        raise FlushError(f"{what} failed with exit code {result.returncode} (see {log})")
    return time.monotonic() - started


def flush(level, netlists, chains, folder, full, simulator):
    started = time.monotonic()
    folder.mkdir(parents=True, exist_ok=True)
    directions = cell_directions()
    modules = {}
    for name, path in netlists.items():
        parsed = parse_netlist(require(path, f"{name} netlist").read_text())
        if name not in parsed:
            raise FlushError(f"{path} has no module {name}")
        modules[name] = parsed[name]

    # Partitions first, so that the top follows only the inputs that reach
    # their scan outputs
    partitions = {}
    kept = {}
    for name in [name for name in netlists if name != level] + [level]:
        module = modules[name]
        kept[name], inputs = scan_cone(module, directions, partitions)
        partitions[name] = (module, inputs)
        directions[name] = {port: module.directions[port] for port in module.ports}

    masters = set()
    with open(folder / "netlist.v", "w") as handle:
        handle.write("// Written by scripts/scan_flush.py from the netlists of " + ", ".join(netlists) + "\n")
        for name, module in modules.items():
            handle.write(write_module(module, kept[name], full))
            masters.update(instance.master for instance in module.instances if full or instance in kept[name])
    masters -= set(netlists)
    macros = {path.stem: path for path in (ROOT / "macros").glob("*.v")}
    write_cell_library({master for master in masters if master not in macros}, folder / "cells.v")
    sources = [folder / "bench.sv", folder / "cells.v", folder / "netlist.v"]
    sources += [macros[master] for master in sorted(masters & set(macros))]

    longest = max(chain["length"] for chain in chains)
    streams = [chain_stream(chain["index"], longest) for chain in chains]
    cycles = len(streams[0])
    with open(folder / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
    write_bench(modules[level], len(chains), cycles, folder)

    cells = sum(len(kept[name]) if not full else len(module.instances) for name, module in modules.items())
    print(f"scan flush {level}: {len(chains)} chains, longest {longest}, {cycles} cycles, "
          f"{cells} instances simulated")
    if simulator == "icarus":
        compile_command = ["iverilog", "-g2012", "-o", str(folder / "bench.vvp"), "-s", "scan_flush_bench"]
        run_command = ["vvp", "-n", str(folder / "bench.vvp")]
    else:
        # The kit's models draw lint and style warnings. The C++ is built
        # without optimisation, which halves the build and costs a few
        # seconds in a run this short.
        compile_command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--Mdir", str(folder / "obj"),
                           "--top-module", "scan_flush_bench", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                           "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
        run_command = [str(folder / "obj" / "Vscan_flush_bench")]
    compile_time = run(compile_command + [str(path) for path in sources], folder / "compile.log",
                       COMPILE_TIMEOUT, "compile")
    run_time = run(run_command, folder / "run.log", RUN_TIMEOUT, "simulation")

    lines = require(folder / "trace.txt", "trace").read_text().splitlines()
    if len(lines) != cycles + 1 or lines[-1] != "done":
        raise FlushError(f"trace has {len(lines)} lines, not {cycles} cycles and the end mark")
    failed = []
    for chain, stream in zip(chains, streams):
        observed = "".join(line[len(chains) - 1 - chain["index"]] for line in lines[:-1])
        measured = measure(observed, stream, longest)
        label = f"chain {chain['index']:2d} {chain['clock']:8s} {chain['path']:16s} length {chain['length']:5d}"
        if measured == chain["length"]:
            print(f"{label} measured {measured:5d} {'inverted' if measured % 2 else 'true    '} PASS")
        else:
            found = "no match" if measured is None else f"measured {measured}"
            print(f"{label} {found}, first mismatch at cycle {first_mismatch(observed, stream, chain['length'])} FAIL")
            failed.append(chain["index"])
    print(f"scan flush {level}: compile {compile_time:.0f} s, simulation {run_time:.0f} s, "
          f"all {time.monotonic() - started:.0f} s")
    return failed


# Broken chain case
def read_case(folder):
    settings = {}
    for line in require(folder / "case.txt", "case file").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, value = line.split(None, 1)
            settings[key] = value.strip()
    for key in ("level", "flop", "source"):
        if key not in settings:
            raise FlushError(f"{folder}: case.txt has no '{key}' line")
    if settings["level"] not in PARTITIONS:
        raise FlushError(f"{folder}: level {settings['level']} is not a partition")
    return settings


def cross_chain(text, level, flop, source):
    instances = {instance_name(instance.name): instance for instance in parse_netlist(text)[level].instances}
    for name in (flop, source):
        if name not in instances:
            raise FlushError(f"no instance {name} in the {level} netlist")
    if "QN" not in instances[source].spans or "SI" not in instances[flop].spans:
        raise FlushError(f"{source} has no QN or {flop} has no SI")
    first, last = instances[source].spans["QN"]
    output = text[first:last]
    first, last = instances[flop].spans["SI"]
    return text[:first] + output + text[last:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", nargs="?", choices=LEVELS)
    parser.add_argument("--netlist", type=Path, help="the level's netlist (build/LEVEL/6_final.v)")
    parser.add_argument("--partition-netlist", action="append", default=[], metavar="NAME=PATH",
                        help="a partition's netlist at the top (build/NAME/6_final.v)")
    parser.add_argument("--broken", type=Path, metavar="CASE",
                        help="cross the chain that the case names, and pass only if the flush fails")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the scan cone")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--work", type=Path, metavar="DIR",
                        help="folder for the simulation's files (build/scan_flush/LEVEL); two flushes of one "
                             "level that may run at once, as the frozen and the ECO build's, need their own")
    options = parser.parse_args()
    if not options.level and not options.broken:
        parser.error("give a level or --broken")

    try:
        if options.broken:
            case = read_case(options.broken)
            level = case["level"]
            chains = read_chains(BUILD / level / "scan_chains.txt", level)
            crossed = [chain["index"] for chain in chains if case["flop"] in chain["flops"]]
            if not crossed:
                raise FlushError(f"{case['flop']} is in no chain of {level}")
            folder = WORK / "broken"
            folder.mkdir(parents=True, exist_ok=True)
            netlist = require(options.netlist or BUILD / level / "6_final.v", f"{level} netlist")
            copy = folder / f"{level}.v"
            copy.write_text(cross_chain(netlist.read_text(), level, case["flop"], case["source"]))
            print(f"scan flush {level}: SI of {case['flop']} (chain {crossed[0]}) taken from {case['source']}")
            failed = flush(level, {level: copy}, chains, folder, options.full, options.simulator)
            if failed == crossed:
                print(f"SCAN FLUSH BROKEN CASE PASS: only the crossed chain {crossed[0]} fails")
                return 0
            print(f"SCAN FLUSH BROKEN CASE FAIL: chains {failed} fail, expected only {crossed[0]}")
            return 1

        level = options.level
        netlists = {}
        if level == "frl_top":
            given = dict(item.split("=", 1) for item in options.partition_netlist)
            for name in PARTITIONS:
                netlists[name] = Path(given.get(name, BUILD / name / "6_final.v"))
            chains = top_chains()
        else:
            chains = read_chains(BUILD / level / "scan_chains.txt", level)
        netlists[level] = options.netlist or BUILD / level / "6_final.v"
        failed = flush(level, netlists, chains, options.work or WORK / level, options.full, options.simulator)
    except FlushError as error:
        print(f"scan flush: {error}")
        print("SCAN FLUSH FAIL")
        return 1

    print("SCAN FLUSH FAIL" if failed else "SCAN FLUSH PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

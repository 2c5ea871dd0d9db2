#!/usr/bin/env python3
"""List the register and macro pins whose fan-in cone differs between two synthesised netlists."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def read_aig(path):
    data = path.read_bytes()
    end = data.index(b"\n")
    header = data[:end].split()
    if header[0] != b"aig" or int(header[3]) != 0:
        sys.exit(f"{path}: not a combinational binary AIG")
    inputs, outputs_count, ands_count = int(header[2]), int(header[4]), int(header[5])
    position = end + 1
    outputs = []
    for _ in range(outputs_count):
        end = data.index(b"\n", position)
        outputs.append(int(data[position:end]))
        position = end + 1
    ands = []
    left = 2 * (inputs + 1)
    for _ in range(ands_count):
        deltas = []
        for _ in range(2):
            value, shift = 0, 0
            while True:
                byte = data[position]
                position += 1
                value |= (byte & 0x7F) << shift
                shift += 7
                if not byte & 0x80:
                    break
            deltas.append(value)
        first = left - deltas[0]
        ands.append((left, first, first - deltas[1]))
        left += 2
    return inputs, outputs, ands


def encode(value):
    out = bytearray()
    while value > 0x7F:
        out.append((value & 0x7F) | 0x80)
        value >>= 7
    out.append(value)
    return bytes(out)


def write_miter(frozen, patched, path):
    """One AIG over the shared inputs whose output k is frozen[k] XOR patched[k]."""
    inputs = frozen[0]
    gates = []
    next_variable = inputs + 1

    def copy(aig):
        nonlocal next_variable
        mapped = {0: 0}
        mapped.update({index: index for index in range(1, inputs + 1)})
        for left, first, second in aig[2]:
            gates.append((2 * next_variable, 2 * mapped[first >> 1] + (first & 1), 2 * mapped[second >> 1] + (second & 1)))
            mapped[left >> 1] = next_variable
            next_variable += 1
        return [2 * mapped[literal >> 1] + (literal & 1) for literal in aig[1]]

    def gate(first, second):
        nonlocal next_variable
        gates.append((2 * next_variable, first, second))
        next_variable += 1
        return 2 * (next_variable - 1)

    outputs = []
    for a, b in zip(copy(frozen), copy(patched)):
        outputs.append(gate(gate(a, b ^ 1) ^ 1, gate(a ^ 1, b) ^ 1) ^ 1)
    with open(path, "wb") as handle:
        handle.write(f"aig {next_variable - 1} {inputs} 0 {len(outputs)} {len(gates)}\n".encode())
        handle.write("".join(f"{literal}\n" for literal in outputs).encode())
        for left, first, second in gates:
            first, second = max(first, second), min(first, second)
            handle.write(encode(left - first) + encode(first - second))


def output_names(path):
    entries = []
    for line in path.read_text().splitlines():
        kind, index, bit, name = line.split()
        if kind == "output":
            entries.append((int(index), int(bit), name))
    widths = {}
    for _, bit, name in entries:
        widths[name] = max(widths.get(name, 0), bit + 1)
    names = {}
    for index, bit, name in entries:
        instance, _, pin = name.rpartition(".")
        pin = f"{pin}[{bit}]" if widths[name] > 1 else pin
        names[index] = f"{instance}/{pin}"
    return names


def abc(commands):
    result = subprocess.run(["yosys-abc", "-c", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"yosys-abc failed:\n{result.stdout}{result.stderr}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="the frozen synthesised netlist")
    parser.add_argument("--patched", required=True, help="the patched synthesised netlist")
    parser.add_argument("--design", default="frl_bank")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)
        environment = dict(os.environ, LIB_DIR=options.lib_dir, PLATFORM_DIR=options.platform, CONES_OUT=folder,
                           FROZEN_NETLIST=options.frozen, PATCHED_NETLIST=options.patched, DESIGN=options.design)
        script = Path(__file__).with_name("cones.tcl")
        result = subprocess.run(["yosys", "-q", "-c", str(script)], env=environment, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"yosys failed:\n{result.stdout[-3000:]}{result.stderr[-3000:]}")

        # The two cuts must give the same ports in the same order
        if (work / "frozen.map").read_text() != (work / "patched.map").read_text():
            sys.exit("the netlists' registers, clock gates or macro pins differ, so their cones can't be paired")
        names = output_names(work / "frozen.map")
        frozen = read_aig(work / "frozen.aig")
        patched = read_aig(work / "patched.aig")
        write_miter(frozen, patched, work / "miter.aig")

        # fraig proves the equal pairs, whose outputs become constant 0
        abc([f"read_aiger {work}/miter.aig", "strash", "dc2", "fraig -C 100000", f"write_aiger {work}/reduced.aig"])
        reduced = read_aig(work / "reduced.aig")
        left = [index for index, literal in enumerate(reduced[1]) if literal != 0]

        # Each pair left must differ for some input, else it is undecided
        changed, undecided = [], []
        for index in left:
            text = abc([f"read_aiger {work}/reduced.aig", f"cone -O {index} -R 1", "sat -C 1000000"])
            name = names.get(index, f"output {index}")
            if re.search(r"^SATISFIABLE", text, re.M):
                changed.append(name)
            else:
                undecided.append(name)

    ends = len(frozen[1])
    lines = [f"{ends} cone ends, {ends - len(left)} proved equal, {len(changed)} changed, "
             f"{len(undecided)} undecided"]
    lines += [f"changed {name}" for name in changed]
    lines += [f"undecided {name}" for name in undecided]
    Path(options.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if undecided:
        sys.exit("some cones are neither proved equal nor shown to differ")


if __name__ == "__main__":
    main()

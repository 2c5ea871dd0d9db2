#!/usr/bin/env python3
"""Four-state reset simulation of every level in Icarus: no control output may be unknown after reset."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/frl_reset_x_tb.sv"
BENCH_TOP = "frl_reset_x_tb"
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
COMPILE_SECONDS = 300
RUN_SECONDS = 300

# Icarus widens the sensitivity of an always_* process that reads a constant
# part select, and skips the kit models' ifnone paths. Neither changes the
# logic, so these are the only compiler lines that we let through.
COMPILE_NOTES = [
    re.compile(r"^\S+:\d+: sorry: constant selects in always_\* processes are not fully supported "
               r"\(the process will be sensitive to all bits in '.*'\)\.$"),
    re.compile(r"^\S+asap7sc7p5t_SEQ_\S+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
]

RUN_LINES = [
    re.compile(r"^RESET X both resets asserted for \d+ cycles$"),
    re.compile(r"^RESET X (?P<name>\S+ \S+) is \S+ at cycle \d+ \(.*\), .*$"),
    re.compile(r"^RESET X (?P<name>\S+ \S+) unknown on \d+ edges, first at cycle \d+ \(.*\)$"),
    re.compile(r"^RESET X (?P<edges>\d+) edges checked, (?P<controls>\d+) control outputs, "
               r"(?P<unknown>\d+) unknown values$"),
    re.compile(r"^RESET X (?P<verdict>PASS|FAIL)$"),
    re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$"),
]


class CheckError(Exception):
    pass


def run_logged(command, log, seconds):
    with open(log, "w") as output:
        output.write(" ".join(str(part) for part in command) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {seconds} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return log.read_text().splitlines()[1:]


def sources(work, patch):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    cell_model = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / CELL_MODEL
    for needed in (ROOT / BENCH, cell_model):
        if not needed.is_file():
            raise CheckError(f"missing {needed}")

    rtl = sorted((ROOT / "rtl").glob("*.sv"))
    macros = sorted((ROOT / "macros").glob("*.v"))
    if not rtl or not macros:
        raise CheckError("no RTL or no macro models found")
    if patch is None:
        return [ROOT / BENCH] + rtl + macros + [cell_model]

    # A bad case is applied to a copy of the RTL in the work folder
    copy = work / "copy"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    result = subprocess.run(["patch", "-p1", "-F0", "--no-backup-if-mismatch", "-d", str(copy), "-i", str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply to the RTL:\n{result.stdout}{result.stderr}")
    return [ROOT / BENCH] + sorted((copy / "rtl").glob("*.sv")) + macros + [cell_model]


def simulate(work, patch):
    work.mkdir(parents=True, exist_ok=True)
    files = sources(work, patch)

    # Compile
    image = work / "reset_x.vvp"
    if image.exists():
        image.unlink()
    compile_lines = run_logged(["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image)] + [str(f) for f in files],
                               work / "compile.log", COMPILE_SECONDS)
    notes = 0
    for line in compile_lines:
        if not any(pattern.match(line) for pattern in COMPILE_NOTES):
            raise CheckError(f"unexpected compiler line: {line}")
        notes += 1
    if not image.is_file():
        raise CheckError("iverilog wrote no image")
    print(f"note: {notes} Icarus 'sorry' lines on constant selects and ifnone paths, see {work / 'compile.log'}")

    # Run
    run_lines = run_logged(["vvp", "-n", str(image)], work / "run.log", RUN_SECONDS)
    unknown = set()
    verdict = None
    summary = None
    for line in run_lines:
        match = next((m for m in (pattern.match(line) for pattern in RUN_LINES) if m), None)
        if match is None:
            raise CheckError(f"unexpected simulation line: {line}")
        fields = match.groupdict()
        if "name" in fields:
            unknown.add(fields["name"])
            print(line)
        if "edges" in fields:
            summary = fields
            print(line)
        if "verdict" in fields:
            verdict = fields["verdict"]

    if verdict is None or summary is None:
        raise CheckError(f"the simulation ended without its summary, see {work / 'run.log'}")
    if int(summary["edges"]) == 0:
        raise CheckError("no clk_core edge was checked")
    if (verdict == "PASS") != (int(summary["unknown"]) == 0 and not unknown):
        raise CheckError("the simulation's verdict disagrees with its own counts")
    return unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect-x", metavar="CASE", type=Path,
                        help="a bad case (rtl.patch, expected_x.txt): pass only if the listed outputs go unknown")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "reset_x")
    arguments = parser.parse_args()

    try:
        if arguments.expect_x is None:
            unknown = simulate(arguments.build / "rtl", None)
            print("RESET X PASS" if not unknown else "RESET X FAIL")
            return 0 if not unknown else 1

        case = arguments.expect_x.resolve()
        patch = case / "rtl.patch"
        expected_file = case / "expected_x.txt"
        for needed in (patch, expected_file):
            if not needed.is_file():
                raise CheckError(f"missing {needed}")
        expected = {line.strip() for line in expected_file.read_text().splitlines() if line.strip()}
        if not expected:
            raise CheckError(f"{expected_file} names no output")
        unknown = simulate(arguments.build / case.name, patch)
        missed = sorted(expected - unknown)
        if missed:
            print(f"RESET X CASE FAIL {case.name}: not reported unknown: {', '.join(missed)}")
            return 1
        print(f"RESET X CASE PASS {case.name}: reported unknown as expected: {', '.join(sorted(expected))}")
        return 0
    except CheckError as error:
        print(f"error: {error}")
        print("RESET X FAIL" if arguments.expect_x is None else f"RESET X CASE FAIL {arguments.expect_x.name}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Descriptor-to-verdict latency of frl_top in Icarus, against the specification's limit of 16 cycles."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/frl_latency_tb.sv"
BENCH_TOP = "frl_latency_tb"
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
LATENCY_LIMIT = 16
COMPILE_SECONDS = 120
RUN_SECONDS = 120

# Icarus widens the sensitivity of an always_* process that reads a constant
# part select, and skips the kit models' ifnone paths. Neither changes the
# logic, so these are the only compiler lines that we let through.
COMPILE_NOTES = [
    re.compile(r"^\S+:\d+: sorry: constant selects in always_\* processes are not fully supported "
               r"\(the process will be sensitive to all bits in '.*'\)\.$"),
    re.compile(r"^\S+asap7sc7p5t_SEQ_\S+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
]

RUN_LINES = [
    re.compile(r"^LATENCY descriptors per bank (?P<bank0>\d+) (?P<bank1>\d+) (?P<bank2>\d+) (?P<bank3>\d+)$"),
    re.compile(r"^LATENCY descriptors sent (?P<sent>\d+) of (?P<planned>\d+), (?P<back_to_back>\d+) back-to-back$"),
    re.compile(r"^LATENCY verdicts received (?P<received>\d+)$"),
    re.compile(r"^LATENCY minimum (?P<least>-?\d+) cycles$"),
    re.compile(r"^LATENCY maximum (?P<most>-?\d+) cycles, limit (?P<limit>\d+)$"),
    re.compile(r"^LATENCY (?P<error>error at cycle \d+: .*)$"),
    re.compile(r"^LATENCY (?P<verdict>PASS|FAIL)$"),
    re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$"),
]

SUMMARY_FIELDS = ["bank0", "bank1", "bank2", "bank3", "sent", "planned", "back_to_back", "received", "least", "most",
                  "limit", "verdict"]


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
    image = work / "latency.vvp"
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
    summary = {}
    errors = []
    for line in run_lines:
        match = next((m for m in (pattern.match(line) for pattern in RUN_LINES) if m), None)
        if match is None:
            raise CheckError(f"unexpected simulation line: {line}")
        fields = match.groupdict()
        if "error" in fields:
            errors.append(fields["error"])
        else:
            for name, value in fields.items():
                if name in summary:
                    raise CheckError(f"the simulation printed its {name} line twice, see {work / 'run.log'}")
                summary[name] = value
        if line.startswith("LATENCY"):
            print(line)

    missing = [name for name in SUMMARY_FIELDS if name not in summary]
    if missing:
        raise CheckError(f"the simulation ended without its summary ({', '.join(missing)}), see {work / 'run.log'}")
    for name in SUMMARY_FIELDS[:-1]:
        summary[name] = int(summary[name])
    if summary["limit"] != LATENCY_LIMIT:
        raise CheckError(f"the bench checks against {summary['limit']} cycles, not {LATENCY_LIMIT}")
    summary["errors"] = errors
    return summary


def complete(summary):
    """Every descriptor was sent and answered, with no error from the bench."""
    banks = [summary[f"bank{bank}"] for bank in range(4)]
    return (not summary["errors"] and summary["planned"] > 0 and summary["sent"] == summary["planned"]
            and summary["received"] == summary["sent"] and min(banks) > 0 and 0 <= summary["least"] <= summary["most"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad", metavar="CASE", type=Path,
                        help="a bad case (rtl.patch): pass only if the latency check fails on it")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "latency")
    arguments = parser.parse_args()

    try:
        if arguments.bad is None:
            summary = simulate(arguments.build / "rtl", None)
            passed = complete(summary) and summary["most"] <= LATENCY_LIMIT
            if passed != (summary["verdict"] == "PASS"):
                raise CheckError("the simulation's verdict disagrees with its own figures")
            figures = (f"{summary['sent']} descriptors, latency {summary['least']} to {summary['most']} cycles "
                       f"(limit {LATENCY_LIMIT})")
            print(f"LATENCY CHECK {'PASS' if passed else 'FAIL'}: {figures}")
            return 0 if passed else 1

        case = arguments.bad.resolve()
        patch = case / "rtl.patch"
        if not patch.is_file():
            raise CheckError(f"missing {patch}")
        summary = simulate(arguments.build / case.name, patch)
        figures = f"maximum {summary['most']} cycles (limit {LATENCY_LIMIT})"
        if summary["verdict"] == "PASS":
            print(f"LATENCY CASE FAIL {case.name}: the check passed on the bad case, {figures}")
            return 1
        if not complete(summary):
            print(f"LATENCY CASE FAIL {case.name}: the check failed, but not on latency, see the lines above")
            return 1
        if summary["most"] <= LATENCY_LIMIT:
            raise CheckError("the simulation's verdict disagrees with its own figures")
        print(f"LATENCY CASE PASS {case.name}: the check failed as expected, {figures}")
        return 0
    except CheckError as error:
        print(f"error: {error}")
        print("LATENCY CHECK FAIL" if arguments.bad is None else f"LATENCY CASE FAIL {arguments.bad.name}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

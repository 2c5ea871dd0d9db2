#!/usr/bin/env python3
"""Four-state reset simulation of every level in Icarus: no control output may be unknown after reset."""

import argparse
import re
import sys
from pathlib import Path

import icarus
from icarus import ROOT, CheckError

BENCH = "tb/frl_reset_x_tb.sv"
BENCH_TOP = "frl_reset_x_tb"
COMPILE_SECONDS = 300
RUN_SECONDS = 300

RUN_LINES = [
    re.compile(r"^RESET X both resets asserted for \d+ cycles$"),
    re.compile(r"^RESET X (?P<name>\S+ \S+) is \S+ at cycle \d+ \(.*\), .*$"),
    re.compile(r"^RESET X (?P<name>\S+ \S+) unknown on \d+ edges, first at cycle \d+ \(.*\)$"),
    re.compile(r"^RESET X (?P<edges>\d+) edges checked, (?P<controls>\d+) control outputs, "
               r"(?P<unknown>\d+) unknown values$"),
    re.compile(r"^RESET X (?P<verdict>PASS|FAIL)$"),
]


def simulate(work, patch):
    run_lines = icarus.simulate(work, patch, [BENCH], BENCH_TOP, "reset_x.vvp", COMPILE_SECONDS, RUN_SECONDS)
    unknown = set()
    verdict = None
    summary = None
    for line, fields in icarus.parse(run_lines, RUN_LINES):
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

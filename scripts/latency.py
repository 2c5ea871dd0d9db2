#!/usr/bin/env python3
"""Descriptor-to-verdict latency of frl_top in Icarus over pass, drop and tarpit traffic, against the 16-cycle limit."""

import argparse
import re
import sys
from pathlib import Path

import icarus
from icarus import ROOT, CheckError

BENCH = "tb/frl_latency_tb.sv"
BENCH_TOP = "frl_latency_tb"
LATENCY_LIMIT = 16
COMPILE_SECONDS = 120
RUN_SECONDS = 120

RUN_LINES = [
    re.compile(r"^LATENCY descriptors per bank (?P<bank0>\d+) (?P<bank1>\d+) (?P<bank2>\d+) (?P<bank3>\d+)$"),
    re.compile(r"^LATENCY descriptors sent (?P<sent>\d+) of (?P<planned>\d+), (?P<back_to_back>\d+) back-to-back$"),
    re.compile(r"^LATENCY verdicts received (?P<received>\d+)$"),
    re.compile(r"^LATENCY verdicts pass (?P<passed>\d+) drop (?P<dropped>\d+) tarpit (?P<tarpitted>\d+), "
               r"at least (?P<least_each>\d+) each$"),
    re.compile(r"^LATENCY ACK requests (?P<ack_requests>\d+), headers sent (?P<headers>\d+), "
               r"ACK frames (?P<ack_frames>\d+)$"),
    re.compile(r"^LATENCY minimum (?P<least>-?\d+) cycles$"),
    re.compile(r"^LATENCY maximum by verdict pass (?P<most_pass>-?\d+) drop (?P<most_drop>-?\d+) "
               r"tarpit (?P<most_tarpit>-?\d+)$"),
    re.compile(r"^LATENCY maximum (?P<most>-?\d+) cycles, limit (?P<limit>\d+)$"),
    re.compile(r"^LATENCY (?P<error>error at cycle \d+: .*)$"),
    re.compile(r"^LATENCY (?P<verdict>PASS|FAIL)$"),
]

SUMMARY_FIELDS = ["bank0", "bank1", "bank2", "bank3", "sent", "planned", "back_to_back", "received", "passed",
                  "dropped", "tarpitted", "least_each", "ack_requests", "headers", "ack_frames", "least", "most_pass",
                  "most_drop", "most_tarpit", "most", "limit", "verdict"]
VERDICTS = ["passed", "dropped", "tarpitted"]


def simulate(work, patch):
    run_lines = icarus.simulate(work, patch, [BENCH], BENCH_TOP, "latency.vvp", COMPILE_SECONDS, RUN_SECONDS)
    summary = {}
    errors = []
    for line, fields in icarus.parse(run_lines, RUN_LINES):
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
    """Every descriptor was sent and answered, pass, drop and tarpit each often enough, with no error from the bench."""
    banks = [summary[f"bank{bank}"] for bank in range(4)]
    counts = [summary[name] for name in VERDICTS]
    answered = (not summary["errors"] and summary["planned"] > 0 and summary["sent"] == summary["planned"]
                and summary["received"] == summary["sent"] and min(banks) > 0
                and 0 <= summary["least"] <= summary["most"])
    mixed = (summary["least_each"] > 0 and min(counts) >= summary["least_each"]
             and sum(counts) == summary["received"]
             and max(summary["most_pass"], summary["most_drop"], summary["most_tarpit"]) == summary["most"])
    acknowledged = summary["headers"] == summary["ack_requests"] and summary["ack_frames"] == summary["ack_requests"]
    return answered and mixed and acknowledged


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
            figures = (f"{summary['sent']} descriptors ({summary['passed']} pass, {summary['dropped']} drop, "
                       f"{summary['tarpitted']} tarpit), latency {summary['least']} to {summary['most']} cycles "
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

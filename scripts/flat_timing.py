#!/usr/bin/env python3
"""Runs flat timing of the whole block in every mode at the slow and fast corners, and exits non-zero on any miss.

Each corner and mode is one sta session of flat_timing.tcl, whose log is kept
in the output folder.
"""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
MACROS = ("fakeregfile_128x64", "fakeregfile_32x46", "fakeram_256x128", "fakeram7_64x256")
DERATE = {"max": 1.10, "min": 0.90}
DERATE_TOLERANCE = 0.002
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
NUMBER = r"(-?[\d.]+(?:e[-+]?\d+)?|INF|-INF)"


def run(corner, mode, args, folder):
    log = folder / f"{corner}_{mode}.log"
    environment = dict(os.environ, CORNER=corner, MODE=mode, NETLIST=args.netlist, SPEF=args.spef, SDC=args.sdc)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)],
                                cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    return judge(corner, mode, log, result.returncode, time.monotonic() - start)


def judge(corner, mode, log, returncode, seconds):
    text = log.read_text(errors="replace")
    misses = []
    figures = {"seconds": seconds}

    def miss(what):
        misses.append(f"{corner} {mode}: {what}")

    if returncode != 0 or "flat_timing: done" not in text:
        errors = re.findall(r"^Error.*$", text, re.M)
        miss(f"sta stopped with {returncode}: {errors[0] if errors else 'see ' + str(log)}")
        return corner, mode, figures, misses

    # Links and parasitics
    # Taps and fill are in the netlist but have no Liberty view, and become
    # empty black boxes.
    for kind in ("v", "spef"):
        warnings = [(path, words) for path, words in re.findall(rf"^Warning \d+: (\S+\.{kind}) line \d+, (.*)$", text, re.M)
                    if not re.fullmatch(r"module (\S+) not found\..*", words) or not PHYSICAL_ONLY.match(words.split()[1])]
        if warnings:
            miss(f"{len(warnings)} warnings on the {kind} files, such as {warnings[0][0]}: {warnings[0][1]}")
    annotation = re.search(r"^flat_timing: annotation unannotated (\d+) partial (\d+) dangling (\d+)$", text, re.M)
    if annotation:
        unannotated, partial, _ = (int(value) for value in annotation.groups())
        figures["annotation"] = f"{unannotated}/{partial}"
        if unannotated or partial:
            names = re.findall(r"^flat_timing: not annotated (\S+)$", text, re.M)
            miss(f"{unannotated} drivers without and {partial} with partial parasitics, such as {', '.join(names[:3])}")
    else:
        miss("no annotation figures")

    # Slack
    for check in ("setup", "hold"):
        found = re.search(rf"^flat_timing: {check} wns {NUMBER} tns {NUMBER}$", text, re.M)
        if not found:
            miss(f"no {check} figures")
            continue
        wns, tns = (float(value.replace("INF", "inf")) for value in found.groups())
        figures[check] = (wns, tns)
        if wns < 0:
            miss(f"{check} WNS {wns:.1f} ps, TNS {tns:.1f} ps")

    # Macro derate
    ratios = []
    for macro in MACROS:
        found = re.search(rf"^flat_timing: derate {macro} (.*)$", text, re.M)
        values = dict(re.findall(r"(max|min) ([\d.]+)", found.group(1))) if found else {}
        for side, factor in DERATE.items():
            if side not in values:
                miss(f"no {side} derate figure for {macro}")
            elif abs(float(values[side]) - factor) > DERATE_TOLERANCE:
                miss(f"{macro} is derated by {values[side]} ({side}), not {factor:.2f}")
            else:
                ratios.append(float(values[side]))
    figures["derate"] = "yes" if len(ratios) == 2 * len(MACROS) else "no"
    return corner, mode, figures, misses


def cell(figures, check, index):
    return f"{figures[check][index]:.1f}" if check in figures else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], choices=["ss", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--netlist", default="build/NAME/6_final.v", help="netlist of each level, NAME for the level")
    parser.add_argument("--spef", default="build/NAME/NAME.CORNER.spef", help="parasitics of each level and corner")
    parser.add_argument("--sdc", default="build/frl_top/6_final.MODE.sdc",
                        help="the top's constraints of each mode as its final stage wrote them, MODE for the mode")
    parser.add_argument("--out", default="build/flat", help="folder of the session logs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=3600, help="seconds a session may take")
    args = parser.parse_args()
    folder = ROOT / args.out
    folder.mkdir(parents=True, exist_ok=True)

    sessions = [(corner, mode) for corner in args.corners for mode in args.modes]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, corner, mode, args, folder) for corner, mode in sessions]
        results = []
        for future in futures:
            try:
                results.append(future.result())
            except subprocess.TimeoutExpired as error:
                results.append(("?", "?", {}, [f"a session ran past {error.timeout:.0f} s"]))

    print("Slack in ps; unannotated drivers, those without and with partial parasitics")
    print(f"{'Corner':<6} {'Mode':<5} {'Setup WNS':>10} {'Setup TNS':>11} {'Hold WNS':>9} {'Hold TNS':>10} "
          f"{'Unannotated':>11} {'Derate':>6} {'Seconds':>7}")
    for corner, mode, figures, _ in results:
        print(f"{corner:<6} {mode:<5} {cell(figures, 'setup', 0):>10} {cell(figures, 'setup', 1):>11} "
              f"{cell(figures, 'hold', 0):>9} {cell(figures, 'hold', 1):>10} {figures.get('annotation', '-'):>11} "
              f"{figures.get('derate', '-'):>6} {figures.get('seconds', 0):>7.0f}")
    misses = [item for *_, items in results for item in items]
    for item in misses:
        print(f"MISS {item}")
    if misses:
        print(f"flat_timing: FAILED, {len(misses)} misses")
        return 1
    print("flat_timing: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

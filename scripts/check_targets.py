#!/usr/bin/env python3
"""Holds the final layouts to the targets that sign-off does not measure, and exits non-zero on any miss.

A level is read from BUILD/NAME/STAGE.odb, or from STAGE.def with the
settings.txt of a dump beside it.
"""

import argparse
import json
import re
import sys
import tempfile
from pathlib import Path

from check_floorplan import (MAX_CHANNEL, PARTITION_ROW, PARTITIONS, PLATFORM, ROOT, UTILISATION,
                             UTILISATION_TOLERANCE, Misses, component_box, dump, read_def, read_lefs,
                             read_settings)

LEVELS = ("frl_bank", "frl_ack", "frl_top")
COPIES = {"frl_bank": 4, "frl_ack": 1, "frl_top": 1}
MAX_SLVT = 0.32
MAX_IR_DROP = 3.0
# Shares of the static drop on each rail
IR_SHARE = {"frl_bank": 1.0, "frl_ack": 1.0, "frl_top": 2.0}
RAILS = ("VDD", "VSS")


def read_level(name, build, stage, masters):
    folder = build / name
    with tempfile.TemporaryDirectory() as workdir:
        database = folder / f"{stage}.odb"
        if database.exists():
            defname, settings_file = dump(database, Path(workdir))
        elif (folder / f"{stage}.def").exists() and (folder / "settings.txt").exists():
            defname, settings_file = folder / f"{stage}.def", folder / "settings.txt"
        else:
            return None, None, f"{database} not found"
        design = read_def(defname)
        settings = read_settings(settings_file)
    unknown = {component["master"] for component in design["components"].values()} - masters.keys()
    if unknown:
        return None, None, f"no LEF for {sorted(unknown)[:5]}"
    return design, settings, None


# Standard cells are every CORE master but taps, fill and decaps
def standard_cells(design, masters):
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] == "CORE" and master["subclass"] not in ("WELLTAP", "SPACER"):
            yield component["master"], master["width"] * master["height"]


def core_area(settings):
    if "core_width" not in settings or "core_height" not in settings:
        return None
    return float(settings["core_width"]) * float(settings["core_height"])


def check_utilisation(name, design, settings, masters, misses):
    area = core_area(settings)
    if not misses.check(area, f"{name}: no core size in the flow settings"):
        return None
    if not misses.check("cell_area" in settings and "macro_area" in settings, f"{name}: floorplan areas are not recorded"):
        return None
    floorplan = (float(settings["cell_area"]) + float(settings["macro_area"])) / area
    target = UTILISATION[name]
    misses.check(abs(floorplan - target) <= UTILISATION_TOLERANCE,
                 f"{name}: utilisation at the floorplan {100 * floorplan:.1f}%, target {100 * target:.0f}%")
    cells = sum(cell_area for _, cell_area in standard_cells(design, masters))
    macros = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"]
                 for component in design["components"].values() if masters[component["master"]]["class"] == "BLOCK")
    return floorplan, (cells + macros) / area


def check_channels(design, masters, misses):
    boxes = []
    for inst in PARTITION_ROW:
        component = design["components"].get(inst)
        if not misses.check(component and component["placed"], f"frl_top: partition {inst} is missing or not placed"):
            return []
        boxes.append(component_box(component, masters[component["master"]]))
    boxes.sort()
    channels = [east[0] - west[2] for west, east in zip(boxes, boxes[1:])]
    for channel in channels:
        misses.check(0 < channel <= MAX_CHANNEL + 1e-6, f"frl_top: a channel between partitions is {channel:.2f} um wide")
    return channels


# The ir check gives each rail an item drop/NET, whose text starts with the drop in percent
def ir_drops(name, signoff, misses, run=None):
    path = signoff / (run or name) / "report.json"
    if not misses.check(path.exists(), f"{name}: {path} not found"):
        return {}
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if not misses.check(check and not report.get("early") and "ir" not in report.get("not_run", []),
                        f"{name}: {path} is not from a whole run with the ir check"):
        return {}
    drops = {}
    for item in check.get("items", []):
        rail = item.get("name", "").removeprefix("drop/")
        match = re.match(r"\s*([-+\d.eE]+) %", item.get("text", ""))
        if rail in RAILS and misses.check(match, f"{name}: no drop on {rail} in {path} ({item.get('text')})"):
            drops[rail] = float(match.group(1))
    for rail in RAILS:
        misses.check(rail in drops, f"{name}: {path} has no drop on {rail}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help=f"some of {', '.join(LEVELS)}, all by default")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--signoff", help="the whole sign-off runs, BUILD/signoff by default")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=RUN",
                        help="read LEVEL's IR drop from the run RUN (frl_bank=frl_bank_eco), LEVEL's own by default")
    args = parser.parse_args()
    build = Path(args.build)
    signoff = Path(args.signoff) if args.signoff else build / "signoff"
    levels = list(dict.fromkeys(args.levels)) or list(LEVELS)
    unknown = set(levels) - set(LEVELS)
    if unknown:
        sys.exit(f"check_targets: unknown levels {sorted(unknown)}")
    runs = {}
    for entry in args.run:
        level, _, run = entry.partition("=")
        if level not in LEVELS or not run:
            sys.exit(f"check_targets: --run {entry} is not LEVEL=RUN with a level of {', '.join(LEVELS)}")
        runs[level] = run

    lefs = sorted(PLATFORM.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(PLATFORM.glob("lef/fake*.lef"))
    if "frl_top" in levels:
        lefs += [build / name / f"{name}.lef" for name in PARTITIONS]
    missing = [path for path in lefs if not Path(path).exists()]
    if missing:
        sys.exit(f"check_targets: missing views {missing}")
    masters = read_lefs(lefs)

    misses = Misses()
    rows = []
    counts = {}
    for name in levels:
        design, settings, problem = read_level(name, build, args.stage, masters)
        if not misses.check(design, f"{name}: {problem}"):
            continue
        cells = [master for master, _ in standard_cells(design, masters)]
        slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
        counts[name] = (len(cells), slvt)
        utilisation = ""
        if name in PARTITIONS:
            figures = check_utilisation(name, design, settings, masters, misses)
            if figures:
                utilisation = f"{100 * figures[0]:.1f}% at the floorplan, {100 * figures[1]:.1f}% at {args.stage}"
        else:
            channels = check_channels(design, masters, misses)
            utilisation = "channels " + (", ".join(f"{channel:.2f}" for channel in channels) or "-") + " um"
        rows.append((name, COPIES[name], len(cells), slvt, utilisation))

    print(f"{'Level':<9} {'Copies':>6} {'Cells':>8} {'SLVT':>7}  Utilisation or channels")
    for name, copies, cells, slvt, utilisation in rows:
        print(f"{name:<9} {copies:>6} {cells:>8,} {slvt:>7,}  {utilisation}")

    # Whole block
    if misses.check(set(LEVELS) <= set(levels), "the SLVT share and the IR split need frl_bank, frl_ack and frl_top"):
        if len(counts) == len(LEVELS):
            total = sum(COPIES[name] * counts[name][0] for name in LEVELS)
            slvt = sum(COPIES[name] * counts[name][1] for name in LEVELS)
            share = slvt / total if total else 1.0
            print(f"SLVT share {slvt:,} of {total:,} cells, {100 * share:.1f}% (at most {100 * MAX_SLVT:.0f}%)")
            misses.check(total and share <= MAX_SLVT, f"SLVT share {100 * share:.1f}% is over {100 * MAX_SLVT:.0f}%")
        drops = {name: ir_drops(name, signoff, misses, runs.get(name)) for name in LEVELS}
        for rail in RAILS:
            for name in LEVELS:
                if rail in drops[name]:
                    misses.check(drops[name][rail] <= IR_SHARE[name],
                                 f"{name}: IR drop on {rail} is {drops[name][rail]:.3f}%, over its share of "
                                 f"{IR_SHARE[name]:.1f}%")
            partition = max(PARTITIONS, key=lambda name: drops[name].get(rail, float("inf")))
            if all(rail in drops[name] for name in LEVELS):
                total = drops[partition][rail] + drops["frl_top"][rail]
                print(f"IR drop on {rail}: {drops[partition][rail]:.3f}% ({partition}, share "
                      f"{IR_SHARE[partition]:.1f}%) + {drops['frl_top'][rail]:.3f}% (top, share "
                      f"{IR_SHARE['frl_top']:.1f}%) = {total:.3f}% (at most {MAX_IR_DROP:.0f}%)")
                misses.check(total <= MAX_IR_DROP, f"IR drop on {rail} is {total:.3f}%, over {MAX_IR_DROP:.0f}%")

    for item in misses.items:
        print(f"MISS {item}")
    if misses.items:
        print(f"check_targets: FAILED, {len(misses.items)} misses")
        return 1
    print("check_targets: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

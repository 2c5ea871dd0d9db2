#!/usr/bin/env python3
"""Estimate of the drop on the top's M8 and M9 straps from the bumps, for sizing the straps."""

# The ir check of frl_top is the measure. This model holds only the two
# strap layers of one rail: M9 straps north to south, M8 straps east to
# west, joined at every crossing, the block's power drawn evenly at the
# crossings, and every point under a bump's pad held at the supply.

import argparse

import numpy

SUPPLY = 0.63
SHEET_RESISTANCE = 0.4
DIE = (382.86, 202.5)
CORE_MARGIN = 2.16
PAD = 16.0
BUMP_PITCH = 50.0
POINT_STEP = 4.0


def strap_centres(first, pitch, width, high):
    centres = []
    centre = first
    while centre + width / 2 <= high:
        centres.append(centre)
        centre += pitch
    return centres


def bumps(rail, layout):
    row_step = BUMP_PITCH / 2
    rows = int((DIE[1] - PAD) // row_step) + 1
    y0 = (DIE[1] - (rows - 1) * row_step) / 2
    if layout == "rows":
        column_step = BUMP_PITCH
        parity = {"VDD": (None, 0), "VSS": (None, 1)}[rail]
    else:
        column_step = BUMP_PITCH / 2
        parity = {"VDD": (0, 0), "VSS": (1, 1)}[rail]
    columns = int((DIE[0] - PAD) // column_step) + 1
    x0 = (DIE[0] - (columns - 1) * column_step) / 2
    return [(x0 + column * column_step, y0 + row * row_step)
            for column in range(columns) for row in range(rows)
            if row % 2 == parity[1] and (parity[0] is None or column % 2 == parity[0])]


def worst_drop(rail, width, pitch, layout, power):
    # VSS straps come first from the core's edge, VDD half a pitch later
    first = CORE_MARGIN + 0.2 + width / 2 + (pitch / 2 if rail == "VDD" else 0.0)
    columns = strap_centres(first, pitch, width, DIE[0] - CORE_MARGIN)
    rows = strap_centres(first, pitch, width, DIE[1] - CORE_MARGIN)

    sources = {}
    for bump_x, bump_y in bumps(rail, layout):
        for index, x in enumerate(columns):
            if abs(x - bump_x) <= PAD / 2:
                steps = int(PAD / POINT_STEP) + 1
                sources.setdefault(index, set()).update(round(bump_y - PAD / 2 + POINT_STEP * step, 3) for step in range(steps))

    nodes = {}
    for index in range(len(columns)):
        for y in sorted(set(rows) | sources.get(index, set())):
            nodes[(index, y)] = len(nodes)
    conductance = numpy.zeros((len(nodes), len(nodes)))

    def resistor(first_node, second_node, ohms):
        value = 1.0 / ohms
        conductance[first_node, first_node] += value
        conductance[second_node, second_node] += value
        conductance[first_node, second_node] -= value
        conductance[second_node, first_node] -= value

    for index in range(len(columns)):
        ys = sorted(y for column, y in nodes if column == index)
        for lower, upper in zip(ys, ys[1:]):
            resistor(nodes[(index, lower)], nodes[(index, upper)], SHEET_RESISTANCE * (upper - lower) / width)
    for y in rows:
        for index in range(len(columns) - 1):
            resistor(nodes[(index, y)], nodes[(index + 1, y)], SHEET_RESISTANCE * (columns[index + 1] - columns[index]) / width)

    load = numpy.zeros(len(nodes))
    for index in range(len(columns)):
        for y in rows:
            load[nodes[(index, y)]] = power / SUPPLY / (len(columns) * len(rows))
    fed = {nodes[(index, y)] for index, ys in sources.items() for y in ys}
    free = [node for node in range(len(nodes)) if node not in fed]
    voltages = numpy.linalg.solve(conductance[numpy.ix_(free, free)], -load[free])
    return -voltages.min() / SUPPLY * 100


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", type=float, default=0.2775, help="the block's power in W")
    options = parser.parse_args()
    print("Straps      Bumps     VDD     VSS")
    for width, pitch in ((1.6, 6.4), (2.0, 6.4)):
        for layout in ("diagonal", "rows"):
            drops = [worst_drop(rail, width, pitch, layout, options.power) for rail in ("VDD", "VSS")]
            print(f"{width} / {pitch}   {layout:9} {drops[0]:.2f}%   {drops[1]:.2f}%")


if __name__ == "__main__":
    main()

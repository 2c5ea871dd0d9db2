#!/usr/bin/env python3
"""Holds a placed level to the floorplan and scan targets, and exits non-zero on any miss.

DATABASE is a stage's .odb (build/DESIGN/2_place.odb by default), which
openroad dumps to a DEF and a settings file, or a DEF with the settings
file of such a dump.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
PARTITIONS = ("frl_bank", "frl_ack")
UTILISATION = {"frl_bank": 0.54, "frl_ack": 0.52}
UTILISATION_TOLERANCE = 0.005
MAX_CHANNEL = 12.0
TOP_LAYER = {"frl_bank": 6, "frl_ack": 6, "frl_top": 7}
SCAN_CHAINS = {"frl_bank": 4, "frl_ack": 4, "frl_top": 22}
SYNCHRONISER = re.compile(r"(^|[./])stage_(first|second)($|[^a-z])")
PARTITION_ROW = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_ack"]

DUMP = """
read_db {source}
set block [ord::get_db_block]
write_def {defname}
set handle [open {settings} w]
foreach property [odb::dbProperty_getProperties $block] {{
  set name [$property getName]
  if {{[string match flow_* $name]}} {{
    puts $handle "$name [[odb::dbStringProperty_find $block $name] getValue]"
  }}
}}
set tech [ord::get_db_tech]
foreach {{key level}} [list min_routing_layer [$block getMinRoutingLayer] max_routing_layer [$block getMaxRoutingLayer]] {{
  puts $handle "$key [[$tech findRoutingLayer $level] getName]"
}}
close $handle
"""


class Misses:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)

    def check(self, condition, text):
        if not condition:
            self.add(text)
        return condition


def layer_level(name):
    match = re.fullmatch(r"M(\d)", name)
    return int(match.group(1)) if match else 99


# LEF: sizes, classes and the signal pins' boxes of every master
def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
            pins = []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rect:
                    pins.append(tuple(float(value) for value in rect.groups()))
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1) if kind else "", "subclass": kind.group(2) if kind else None,
                             "pins": pins}
    return masters


# DEF: the parts that a placed database has
def read_def(path):
    text = Path(path).read_text()
    design = {"units": 1000, "components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "special_layers": defaultdict(set)}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    scale = float(design["units"])
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(row.group(2)) / scale, int(row.group(3)) / scale
        count, step = int(row.group(4)), int(row.group(6)) / scale
        design["rows"].append((x, y, x + count * step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        design["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        design["pins"][match.group(1).replace("\\", "")] = {
            "net": match.group(2).replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" not in entry:
            continue
        component = re.search(r"\+\s+COMPONENT\s+(\S+)", entry)
        soft = "SOFT" in entry or "PARTIAL" in entry
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            box = tuple(int(value) / scale for value in rect.groups())
            design["blockages"].append({"box": box, "component": component.group(1).replace("\\", "") if component else None,
                                        "soft": soft})

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["special_vias"] = []
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED)\s+", entry)[1:]:
            layer = re.match(r"(M\d)\s+(\d+)", segment)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", segment)
            if not layer or not points:
                continue
            if int(layer.group(2)) > 0 and len(points) >= 2:
                design["special_layers"][name.group(1)].add(layer.group(1))
            via = re.search(r"\)\s+(\w*[vV][iI][aA]\w*)\s*$", segment.strip())
            if via and len(points) == 1:
                design["special_vias"].append((int(points[0][0]) / scale, int(points[0][1]) / scale, via.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        connections = [(inst.replace("\\", ""), pin.replace("\\", ""))
                       for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        design["nets"][name.group(1).replace("\\", "")] = connections
    return design


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, value = line.partition(" ")
            settings[key.removeprefix("flow_")] = value.strip()
    return settings


def component_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pins_face(master, orient):
    """The side that a master's signal pins face once placed in this orientation."""
    centre = sum((rect[0] + rect[2]) / 2 for rect in master["pins"]) / len(master["pins"])
    side = "west" if centre < master["width"] / 2 else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    elif orient not in ("N", "FS"):
        side = "rotated"
    return side


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_macros(name, design, masters, settings, misses, core):
    macros = {inst: component for inst, component in design["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    halo = float(settings.get("halo", "nan"))
    misses.check(halo == halo and halo > 0, "no macro halo in the flow settings")
    boxes = {}
    for inst, component in macros.items():
        master = masters[component["master"]]
        if not misses.check(component["placed"], f"macro {inst} is not placed"):
            continue
        box = component_box(component, master)
        boxes[inst] = box
        misses.check(core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6,
                     f"macro {inst} lies outside the core")
        blocked = [blockage for blockage in design["blockages"] if not blockage["soft"] and (
            blockage["component"] == inst or (blockage["box"][0] <= box[0] - halo + 1e-6 and blockage["box"][2] >= box[2] + halo - 1e-6
                                              and blockage["box"][1] <= box[1] - halo + 1e-6 and blockage["box"][3] >= box[3] + halo - 1e-6))]
        misses.check(blocked, f"macro {inst} has no placement blockage for its halo")
        for row_x0, row_y, row_x1 in design["rows"]:
            if overlaps((row_x0, row_y, row_x1, row_y + 0.27), (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)):
                misses.add(f"a row runs into the halo of macro {inst} at y {row_y:.3f}")
                break
    for first in boxes:
        for second in boxes:
            if first < second and overlaps(boxes[first], boxes[second]):
                misses.add(f"macros {first} and {second} overlap")
    for inst, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"] == "BLOCK" or not component["placed"]:
            continue
        box = component_box(component, master)
        for macro, macro_box in boxes.items():
            grown = (macro_box[0] - halo + 0.01, macro_box[1] - halo + 0.01, macro_box[2] + halo - 0.01, macro_box[3] + halo - 0.01)
            if overlaps(box, grown):
                misses.add(f"cell {inst} lies in the halo of macro {macro}")
                break

    # Memories on the partition's edges with their pins facing the logic
    rules = {"frl_bank": {"fakeregfile_128x64": "west", "fakeregfile_32x46": "west", "fakeram_256x128": "east"},
             "frl_ack": {"fakeram7_64x256": "east"}}.get(name, {})
    expected_counts = {"frl_bank": {"fakeregfile_128x64": 4, "fakeregfile_32x46": 1, "fakeram_256x128": 1},
                       "frl_ack": {"fakeram7_64x256": 2}}.get(name, {})
    for master_name, count in expected_counts.items():
        found = sum(1 for component in macros.values() if component["master"] == master_name)
        misses.check(found == count, f"{found} {master_name} macros, expected {count}")
    for inst, component in macros.items():
        edge = rules.get(component["master"])
        if not edge or inst not in boxes:
            continue
        box = boxes[inst]
        facing = "east" if edge == "west" else "west"
        at_edge = box[0] - core[0] <= halo + 1e-6 if edge == "west" else core[2] - box[2] <= halo + 1e-6
        misses.check(at_edge, f"macro {inst} is not on the {edge} edge")
        side = pins_face(masters[component["master"]], component["orient"])
        misses.check(side == facing, f"macro {inst} ({component['orient']}) has its pins facing {side}, not {facing}")
    if name == "frl_bank":
        tokens = sorted((box for inst, box in boxes.items() if macros[inst]["master"] == "fakeregfile_128x64"), key=lambda b: b[1])
        for lower, upper in zip(tokens, tokens[1:]):
            misses.check(abs(lower[0] - upper[0]) < 1e-6 and upper[1] - lower[3] < 2 * halo + 1e-6,
                         "token macros do not form one column")
        for inst, box in boxes.items():
            if macros[inst]["master"] == "fakeregfile_32x46" and tokens:
                gap = min(abs(box[3] - token[1]) for token in tokens + [tokens[0]])
                gap = min(gap, min(abs(token[3] - box[1]) for token in tokens))
                misses.check(abs(box[0] - tokens[0][0]) < 1e-6 and gap <= 2 * halo + 1e-6,
                             f"profile macro {inst} is not at the token column")
    return boxes


def check_top_row(design, masters, misses, core, settings):
    boxes = {}
    for inst in PARTITION_ROW:
        component = design["components"].get(inst)
        if not misses.check(component and component["placed"], f"partition {inst} is missing or not placed"):
            return
        misses.check(component["orient"] == "N", f"partition {inst} is placed {component['orient']}, not R0")
        boxes[inst] = component_box(component, masters[component["master"]])
    ordered = [boxes[inst] for inst in PARTITION_ROW]
    for (west_name, west), (east_name, east) in zip(zip(PARTITION_ROW, ordered), zip(PARTITION_ROW[1:], ordered[1:])):
        channel = east[0] - west[2]
        misses.check(0 < channel <= MAX_CHANNEL + 1e-6, f"channel between {west_name} and {east_name} is {channel:.2f} um")
        misses.check(abs(west[1] - east[1]) < 1e-6, f"{west_name} and {east_name} are not in one row")
    strip = core[3] - max(box[3] for box in ordered)
    misses.check(strip > 0, "no strip north of the partitions")
    if "strip" in settings:
        misses.check(strip + 1e-3 >= float(settings["strip"]), f"strip of {strip:.2f} um is under the planned {settings['strip']} um")
    width, height = design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]
    misses.check(1.6 <= width / height <= 2.5, f"die aspect {width / height:.2f} is not about 2:1")


def check_utilisation(name, design, masters, settings, misses, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if name not in UTILISATION:
        return
    target = UTILISATION[name]
    if not misses.check("utilisation_target" in settings and abs(float(settings["utilisation_target"]) - target) < 1e-9,
                        f"flow utilisation target {settings.get('utilisation_target')} is not {target}"):
        return
    if not misses.check("cell_area" in settings and "macro_area" in settings, "floorplan areas are not recorded"):
        return
    floorplan = (float(settings["cell_area"]) + float(settings["macro_area"])) / core_area
    misses.check(abs(floorplan - target) <= UTILISATION_TOLERANCE,
                 f"utilisation at the floorplan {100 * floorplan:.1f}%, target {100 * target:.0f}%")
    placed = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["class"] in ("CORE", "BLOCK"):
            placed += master["width"] * master["height"]
    print(f"check_floorplan: {name} utilisation {100 * floorplan:.1f}% at the floorplan, {100 * placed / core_area:.1f}% placed")


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def check_pins(name, design, misses):
    die = design["die"]
    signals = {pin: data for pin, data in design["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    for pin, data in signals.items():
        if not misses.check(data["x"] is not None, f"pin {pin} is not placed"):
            continue
        misses.check(data["layer"] and layer_level(data["layer"]) <= TOP_LAYER[name], f"pin {pin} is on {data['layer']}")
    placed = {pin: data for pin, data in signals.items() if data["x"] is not None}
    if name in PARTITIONS:
        for pin, data in placed.items():
            expected = "west" if pin.startswith("ring_in_") else "east" if pin.startswith("ring_out_") else "north"
            side = edge_of(data, die)
            misses.check(side == expected, f"pin {pin} is on the {side} edge, not {expected}")
        for suffix in ["valid"] + [f"data[{bit}]" for bit in range(8)]:
            into, out = placed.get("ring_in_" + suffix), placed.get("ring_out_" + suffix)
            if into and out:
                misses.check(abs(into["y"] - out["y"]) < 1e-3, f"ring_in_{suffix} and ring_out_{suffix} are at different heights")
        return
    order_file = ROOT / "flow" / "pin_order.txt"
    order = {"north": [], "west": []}
    for line in order_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            edge, pin = line.split()
            order[edge].append(pin)
    misses.check(len(order["north"]) == 778, f"pin order has {len(order['north'])} north pins, not 778")
    listed = set(order["north"]) | set(order["west"])
    for pin in placed:
        misses.check(pin in listed, f"pin {pin} is not in the pin order")
    for edge, key, reverse in (("north", "x", False), ("west", "y", True)):
        pins = [pin for pin in order[edge] if pin in placed]
        for pin in pins:
            side = edge_of(placed[pin], die)
            misses.check(side == edge, f"pin {pin} is on the {side} edge, not {edge}")
        along = sorted(pins, key=lambda pin: placed[pin][key], reverse=reverse)
        if along != pins:
            first = next(index for index, (a, b) in enumerate(zip(along, pins)) if a != b)
            misses.add(f"{edge} pins leave the pin order at {pins[first]}")


def check_layers(name, design, masters, settings, misses):
    for key in ("min_routing_layer", "max_routing_layer"):
        misses.check(key in settings, f"no {key} in the database")
    if "max_routing_layer" in settings:
        misses.check(layer_level(settings["max_routing_layer"]) == TOP_LAYER[name],
                     f"signals route up to {settings['max_routing_layer']}, not M{TOP_LAYER[name]}")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        misses.check(layers, f"supply {net} has no grid")
        if name in PARTITIONS:
            above = sorted(layer for layer in layers if layer_level(layer) > 6)
            misses.check(not above, f"supply {net} uses {above} in a partition")
            pins = [pin for pin, data in design["pins"].items() if data["net"] == net]
            misses.check(pins and all(design["pins"][pin]["layer"] == "M6" for pin in pins), f"supply {net} pins are not on M6")
        else:
            misses.check({"M8", "M9"} <= layers, f"supply {net} has no M8 and M9 straps")
            misses.check("M7" not in layers, f"supply {net} has straps on M7, which is for signals")
    if name == "frl_top":
        for inst in PARTITION_ROW:
            component = design["components"].get(inst)
            if not component or not component["placed"]:
                continue
            box = component_box(component, masters[component["master"]])
            drops = sum(1 for x, y, via in design["special_vias"]
                        if via.lower().startswith("via6_7") and box[0] <= x <= box[2] and box[1] <= y <= box[3])
            misses.check(drops > 0, f"no supply vias drop onto the M6 pins of {inst}")


# Scan: from each scan_in through SI and QN to its scan_out
def driver_input(master, pin):
    if master.startswith("ICG") and pin == "GCLK":
        return "CLK"
    if re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "Y":
        return "A"
    return None


def check_scan(name, design, misses):
    components, nets = design["components"], design["nets"]
    pins_of = defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
    port_net = {pin: data["net"] for pin, data in design["pins"].items()}

    def clock_root(net, depth=0):
        if depth > 32:
            return None
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return pin
        for inst, pin in nets.get(net, []):
            component = components.get(inst)
            if component:
                source = driver_input(component["master"], pin)
                if source and source in pins_of[inst]:
                    return clock_root(pins_of[inst][source], depth + 1)
        return None

    def is_synchroniser(inst):
        if SYNCHRONISER.search(inst):
            return True
        if re.search(r"(^|[./])stage_first($|[^a-z])", pins_of[inst].get("D", "")):
            return True
        outputs = [pins_of[inst].get("QN", "")]
        for load, pin in nets.get(outputs[0], []):
            if load in components and components[load]["master"].startswith("INV") and pin == "A":
                outputs.append(pins_of[load].get("Y", ""))
        return any(SYNCHRONISER.search(output) for output in outputs)

    flops = {inst for inst, component in components.items() if re.match(r"(SDFH|DFFHQN)", component["master"])}
    scan_flops = {inst for inst in flops if components[inst]["master"].startswith("SDFH") and not inst.startswith("spare_")}
    for inst in flops - scan_flops:
        if inst.startswith("spare_"):
            continue
        misses.check(is_synchroniser(inst), f"flop {inst} ({components[inst]['master']}) is neither a scan flop nor a synchroniser")
    for inst in scan_flops:
        misses.check(not is_synchroniser(inst), f"synchroniser flop {inst} is a scan flop")

    chains = SCAN_CHAINS[name]
    own = chains if name in PARTITIONS else 2
    lengths = {}
    seen = set()
    # Repair may have put buffers or inverters on a chain's nets
    def scan_loads(net, chain):
        found, ends, pending, visited = [], False, [net], set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    ends = ends or pin == f"scan_out[{chain}]"
                elif pin == "SI":
                    found.append(inst)
                elif inst in components and re.match(r"(BUF|INV)", components[inst]["master"]) and pin == "A":
                    pending.append(pins_of[inst].get("Y", ""))
        return found, ends

    for chain in range(own):
        net = port_net.get(f"scan_in[{chain}]")
        order = []
        while True:
            loads, ends = scan_loads(net, chain)
            if ends and not loads:
                break
            if not misses.check(len(loads) == 1, f"scan chain {chain} breaks after {order[-1] if order else 'scan_in'}"):
                order = None
                break
            inst = loads[0]
            if not misses.check(inst not in seen, f"scan chain {chain} loops at {inst}"):
                order = None
                break
            seen.add(inst)
            order.append(inst)
            net = pins_of[inst].get("QN")
        if order is None:
            continue
        if not misses.check(order, f"scan chain {chain} is empty"):
            continue
        domain = "clk_ring" if chain == 0 else "clk_core"
        roots = {clock_root(pins_of[inst].get("CLK", "")) for inst in order}
        misses.check(roots == {domain}, f"scan chain {chain} is clocked by {sorted(str(root) for root in roots)}, not {domain}")
        for end in (order[0], order[-1]):
            misses.check(not is_synchroniser(end), f"scan chain {chain} starts or ends on synchroniser {end}")
        lengths[chain] = len(order)
    missing = scan_flops - seen
    misses.check(not missing, f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[:3]}")
    core_lengths = [length for chain, length in lengths.items() if chain > 0]
    if core_lengths:
        misses.check(max(core_lengths) - min(core_lengths) <= 1, f"clk_core chains are not balanced: {core_lengths}")
    print(f"check_floorplan: {name} scan chains {dict(sorted(lengths.items()))}")

    # Through buffers and inverters, forwards from a net
    def reached(net):
        found, pending, visited = set(), [net], set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in nets.get(current, []):
                found.add((inst, pin))
                if inst in components and re.match(r"(BUF|INV)", components[inst]["master"]) and pin == "A":
                    pending.append(pins_of[inst].get("Y", ""))
        return found

    if name == "frl_top":
        for index, inst in enumerate(PARTITION_ROW):
            for bit in range(4):
                chain = 2 + 4 * index + bit
                into = port_net.get(f"scan_in[{chain}]")
                misses.check(into and (inst, f"scan_in[{bit}]") in reached(into), f"scan_in[{chain}] does not reach {inst}/scan_in[{bit}]")
                out = pins_of[inst].get(f"scan_out[{bit}]")
                misses.check(out and ("PIN", f"scan_out[{chain}]") in reached(out), f"{inst}/scan_out[{bit}] does not reach scan_out[{chain}]")


def dump(database, workdir):
    defname, settings = workdir / "design.def", workdir / "settings.txt"
    script = workdir / "dump.tcl"
    script.write_text(DUMP.format(source=Path(database).resolve(), defname=defname, settings=settings))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not defname.exists():
        sys.exit(f"check_floorplan: openroad could not dump {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return defname, settings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", choices=["frl_bank", "frl_ack", "frl_top"])
    parser.add_argument("database", nargs="?")
    parser.add_argument("--settings")
    args = parser.parse_args()
    if args.database is None:
        args.database = str(ROOT / "build" / args.design / "2_place.odb")
    if not Path(args.database).exists():
        sys.exit(f"check_floorplan: {args.database} not found")

    with tempfile.TemporaryDirectory() as folder:
        if args.database.endswith(".odb"):
            defname, settings_file = dump(args.database, Path(folder))
        else:
            if not args.settings:
                sys.exit("check_floorplan: a DEF needs its settings file")
            defname, settings_file = Path(args.database), Path(args.settings)
        design = read_def(defname)
        settings = read_settings(settings_file)

    lefs = sorted(PLATFORM.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(PLATFORM.glob("lef/fake*.lef"))
    build = Path(args.database).resolve().parent.parent
    if args.design == "frl_top":
        lefs += [build / name / f"{name}.lef" for name in PARTITIONS]
    missing = [path for path in lefs if not Path(path).exists()]
    if missing:
        sys.exit(f"check_floorplan: missing views {missing}")
    masters = read_lefs(lefs)
    unknown = {component["master"] for component in design["components"].values()} - masters.keys()
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {sorted(unknown)}")

    misses = Misses()
    if "core_width" not in settings or "core_height" not in settings:
        sys.exit("check_floorplan: no core size in the flow settings")
    die = design["die"]
    margin_x = (die[2] - die[0] - float(settings["core_width"])) / 2
    margin_y = (die[3] - die[1] - float(settings["core_height"])) / 2
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)

    check_utilisation(args.design, design, masters, settings, misses, core)
    check_macros(args.design, design, masters, settings, misses, core)
    if args.design == "frl_top":
        check_top_row(design, masters, misses, core, settings)
    check_pins(args.design, design, misses)
    check_layers(args.design, design, masters, settings, misses)
    check_scan(args.design, design, misses)

    for item in misses.items:
        print(f"MISS {args.design}: {item}")
    if misses.items:
        print(f"check_floorplan: {args.design} FAILED, {len(misses.items)} misses")
        return 1
    print(f"check_floorplan: {args.design} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

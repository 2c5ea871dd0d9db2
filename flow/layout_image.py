# Picture of a placed or routed level
# klayout -zz -r flow/layout_image.py -rd layout=FILE.def -rd lefs=A.lef,B.lef -rd out=FILE.png -rd width=W -rd height=H [-rd wires=M2,M3]
# With wires, the routing on the named layers is drawn over the cells.
import os
import re

import pya

# Cell sizes from the LEFs, since cells without geometry have no box
sizes = {}
for name in lefs.split(","):
    if name:
        with open(name) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [name for name in lefs.split(",") if name]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"
# Supply rails and straps would cover the signal wires
config.produce_special_routing = False
source = pya.Layout()
source.read(layout, options)
top = source.top_cell()

# A plain drawing: die, cells, macros, halos and signal pins
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("LEVEL")
styles = [
    ("die", "#f4f4f4", 0),
    ("cells", "#a0a8b8", 0),
    ("macros", "#4060c0", 0),
    ("halos", "#e06000", 1),
    ("pins", "#00a000", 0),
]
wire_layers = [name for name in globals().get("wires", "").split(",") if name]
wire_colors = ["#c03030", "#30a030", "#3050d0", "#d09000", "#a030c0", "#20a0a0"]
for index, name in enumerate(wire_layers):
    styles.append((name, wire_colors[index % len(wire_colors)], 0))
layers = {name: picture.layer(pya.LayerInfo(index + 1, 0, name)) for index, (name, _, _) in enumerate(styles)}

canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.upper().startswith("VIA"):
        continue
    if name not in sizes:
        continue
    kind = "macros" if name.startswith(("fake", "frl_")) else "cells"
    cell_width, cell_height = sizes[name]
    outline = pya.Box(0, 0, round(cell_width / source.dbu), round(cell_height / source.dbu))
    canvas.shapes(layers[kind]).insert(outline.transformed(instance.trans))
for index in source.layer_indexes():
    info = source.get_info(index)
    text = str(info)
    target = None
    if text.startswith("PLACEMENT_BLK"):
        target = "halos"
    elif text.startswith(("M4.PIN", "M5.PIN")):
        target = "pins"
    elif text.split(" ")[0] in wire_layers:
        target = text.split(" ")[0]
    if target:
        canvas.shapes(layers[target]).insert(top.shapes(index))

drawing = out + ".oas"
picture.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for name, color, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{name} {styles.index((name, color, pattern)) + 1}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 2 if pattern else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
os.remove(drawing)

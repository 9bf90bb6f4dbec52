#!/usr/bin/env python3
"""Picture of a placed DEF: die, core rows, SRAMs, cells, blockages and pins."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=2400)
args = parser.parse_args()

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
placed = db.Layout()
placed.read(args.def_file, options)
top = placed.top_cell()

# Cell sizes from the LEF views; the DEF reader leaves the cells empty
sizes = {}
for lef in args.lef:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = db.Box(0, 0, round(float(width) / placed.dbu), round(float(height) / placed.dbu))

# Redraw as plain boxes, one layer for each kind of object
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("placement")
kinds = {
    "die": (0x808080, False),
    "sram": (0x4a78c2, True),
    "cell": (0xe8c547, True),
    "blockage": (0xd0473f, True),
    "pin": (0x6ad06a, True),
}
layers = {name: picture.layer(index, 0) for index, name in enumerate(kinds)}

canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    cell = placed.cell(instance.cell_index)
    if cell.name not in sizes:
        continue
    box = sizes[cell.name].transformed(instance.trans)
    if cell.name.startswith("RM_IHPSG13"):
        canvas.shapes(layers["sram"]).insert(box)
    elif cell.name.startswith("sg13g2_"):
        canvas.shapes(layers["cell"]).insert(box)
for name in ("PLACEMENT_BLK", "Metal2.LABEL", "Metal3.LABEL"):
    index = placed.find_layer(db.LayerInfo(name))
    if index is None:
        continue
    kind = "blockage" if name == "PLACEMENT_BLK" else "pin"
    for shape in top.shapes(index).each():
        canvas.shapes(layers[kind]).insert(shape.bbox().enlarged(0 if kind == "blockage" else round(4 / placed.dbu)))

view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.show_layout(picture, False)
view.clear_layers()
for name, (color, filled) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(kinds).index(name)}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = canvas.dbbox()
view.save_image(args.png, args.width, round(args.width * box.height() / box.width()))

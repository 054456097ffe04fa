"""Draws the boxes from layout_image.tcl or routed_image.tcl as a PNG: layout_image.py BOXES PNG."""
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_image.py BOXES PNG")
boxes_file, png_file = sys.argv[1], sys.argv[2]

# Kinds, in drawing order, with their colours
colours = {
    "die": 0x202020,
    "macro": 0x6070a0,
    "tap": 0x707070,
    "logic": 0x40b040,
    "buffer": 0xe0c020,
    "register": 0xe04040,
    "cell": 0x505050,
    "wire_M1": 0x6080a0,
    "wire_M2": 0x4060ff,
    "wire_M3": 0x40c040,
    "wire_M4": 0xe0a020,
    "wire_M5": 0xe04040,
    "wire_M6": 0xc060e0,
    "pin_M3": 0xff80ff,
    "pin_M5": 0x40e0ff,
    "pin_M6": 0xffffff,
    "pin_other": 0xffffff,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(colours)}
count = 0
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind.startswith("pin_") and kind not in layers:
            kind = "pin_other"
        if kind not in layers or len(corners) != 4:
            sys.exit(f"layout_image.py: cannot read line: {line.strip()}")
        x1, y1, x2, y2 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))
        count += 1
if count == 0:
    sys.exit("layout_image.py: no boxes")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placed"
for kind, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind)}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
# 1,000 pixels wide, and as tall as the die's shape asks, with a small margin
die = top.dbbox()
height = max(200, round(1000 * die.height() / die.width() * 1.05))
view.save_image(png_file, 1000, height)
print(f"Image: {png_file} from {count} boxes")

"""Boxes of a routed level's GDS for layout_image.py: routed_boxes.py GDS BOXES.

The die, the macros, the standard cells (taps, fill and decaps left out) and the signal
and supply wires of M2 to M6 drawn in the level's own cell. Vias are left out, and so are
the SRAMs, whose cells the kit leaves empty in the GDS.
"""
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: routed_boxes.py GDS BOXES")
gds_file, boxes_file = sys.argv[1], sys.argv[2]

# The kit's stream numbers of the routing layers (its KLayout technology's layer map)
wire_layers = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60}
left_out = ("TAPCELL", "FILLER", "DECAP", "VIA_")

layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"routed_boxes.py: {len(tops)} top cells in {gds_file}")
top = tops[0]


def line(kind, box):
    return f"{kind} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n"


counts = {"macro": 0, "cell": 0, "wire": 0}
with open(boxes_file, "w") as out:
    out.write(line("die", top.dbbox()))
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith(left_out):
            continue
        if inst.dbbox().empty():
            continue
        kind = "macro" if name.startswith("fakeram") else "cell"
        out.write(line(kind, inst.dbbox()))
        counts[kind] += 1
    for name, number in wire_layers.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            out.write(line(f"wire_{name}", shape.dbbox()))
            counts["wire"] += 1
if counts["cell"] == 0 or counts["wire"] == 0:
    sys.exit(f"routed_boxes.py: no cells or no wires in {gds_file}: {counts}")
print(f"Routed boxes: {counts} from {gds_file}")

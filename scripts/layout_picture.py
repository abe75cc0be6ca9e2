#!/usr/bin/env python3
"""PNG picture of a routed level from its merged GDS, drawn by KLayout."""

import argparse
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# Layers 1000 and up are markers that exist only in memory for this picture.
# In drawing order, the last on top: name, layer, datatype, fill, frame, frame width
LAYERS = [
    ("Metal1", 8, 0, "#c8d4e0", "#c8d4e0", 1),
    ("Activ", 1, 0, "#9cc79c", "#9cc79c", 1),
    ("macros", 1002, 0, "#fbe3c0", "#c05000", 3),
    ("partitions", 1001, 0, None, "#1f3fbf", 3),
    ("die", 1000, 0, None, "#000000", 2),
    ("supply pins", 1004, 0, "#8000c0", "#8000c0", 1),
    ("signal pins", 1003, 0, "#e00000", "#e00000", 1),
]
SIGNAL_PINS = [(8, 2), (10, 2), (30, 2), (50, 2), (67, 2)]
SUPPLY_PINS = [(126, 2), (134, 2)]
MACRO = re.compile(r"^RM_")
FILLER = re.compile(r"_(fill|decap)_")


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=2400)
args = parser.parse_args()

start = time.time()
if not os.path.isfile(args.gds):
    fail(f"no GDS {args.gds}")
view = lay.LayoutView()
view.load_layout(args.gds, False)
cellview = view.active_cellview()
layout = cellview.layout()
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")
cellview.cell = top
die = top.bbox()
pixel = die.width() / args.width


def marker(name):
    number, datatype = next((entry[1], entry[2]) for entry in LAYERS if entry[0] == name)
    return top.shapes(layout.layer(number, datatype))


# die, partitions and macros
marker("die").insert(die)
for instance in top.each_inst():
    if MACRO.search(instance.cell.name):
        marker("macros").insert(instance.bbox())
    elif instance.cell.child_cells() > 0:
        marker("partitions").insert(instance.bbox())
        for inner in instance.cell.each_inst():
            if MACRO.search(inner.cell.name):
                marker("macros").insert(inner.bbox().transformed(instance.cplx_trans))

# Only the ends of pins within a pixel of the die edge are drawn, since supply
# straps are pins along their whole length.  Each end is grown to at least
# five pixels square, or it would vanish at this scale.
band = max(1, int(pixel))
edge = db.Region(die) - db.Region(die.enlarged(-band, -band))
for name, pins in (("signal pins", SIGNAL_PINS), ("supply pins", SUPPLY_PINS)):
    for number, datatype in pins:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for polygon in (db.Region(top.shapes(index)) & edge).each():
            box = polygon.bbox()
            grow_x = max(0, int(5 * pixel - box.width()) // 2)
            grow_y = max(0, int(5 * pixel - box.height()) // 2)
            marker(name).insert(box.enlarged(grow_x, grow_y))

# layer properties
view.clear_layers()
for name, number, datatype, fill, frame, width in LAYERS:
    index = layout.find_layer(number, datatype)
    if index is None or top.bbox_per_layer(index).empty():
        continue
    properties = lay.LayerProperties()
    properties.source = f"{number}/{datatype}@1"
    properties.name = name
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int((fill or frame)[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    print(f"  {name:12} {f'{number}/{datatype}':7} fill {fill or 'none':8} frame {frame}")
print("  not drawn: Metal2 to TopMetal2 and their vias, filler cells")

# Filler cells are hidden: their Activ would cover every row, and the rows
# left empty then show only the Metal1 rails.
for cell in layout.each_cell():
    if FILLER.search(cell.name):
        view.hide_cell(cell.cell_index(), 0)

# drawing
view.set_config("background-color", "#ffffff")
view.set_config("inst-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 30
margin = 10 * pixel * layout.dbu
target = die.to_dtype(layout.dbu).enlarged(margin, margin)
height = round(args.width * target.height() / target.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, target, False)
print(f"{args.out}: {args.top} {die.width() * layout.dbu:.0f} x {die.height() * layout.dbu:.0f} um, "
      f"{args.width} x {height} pixels, {time.time() - start:.0f} s")

"""Reads a GDS of the block and fails when any shape of it lies in the notch, or when its boundary is not the L.

Usage: python check_notch_gds.py GDS [--top forssa_cce] [--die X Y] [--notch X Y] [--boundary L/D]

The notch is the rectangle from its inner corner (--notch) to the die's northeast corner (--die); the defaults are
the specification's frozen outline (Floorplan). Every layer of the flattened layout is read, wells, implants and the
cells' own layouts included. A shape that only touches the notch's edges (the pixel input pins lie against them) is
not in it. The boundary layer (the kit's DIEAREA layer, 189/4) must equal the L. Prints one line per miss and exits
non-zero on any miss, and on a GDS that cannot be read.
"""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="forssa_cce")
parser.add_argument("--die", nargs=2, type=float, default=[3386.88, 1693.44])
parser.add_argument("--notch", nargs=2, type=float, default=[1693.44, 846.72])
parser.add_argument("--boundary", default="189/4")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    print(f"MISS gds: no top cell {args.top}")
    sys.exit(1)

dbu = layout.dbu
die_x, die_y = (round(value / dbu) for value in args.die)
notch_x, notch_y = (round(value / dbu) for value in args.notch)
notch = db.Box(notch_x, notch_y, die_x, die_y)
notch_region = db.Region(notch)
l_shape = db.Region(db.Polygon([db.Point(0, 0), db.Point(die_x, 0), db.Point(die_x, notch_y),
                                db.Point(notch_x, notch_y), db.Point(notch_x, die_y), db.Point(0, die_y)]))
boundary_layer, boundary_datatype = (int(value) for value in args.boundary.split("/"))

misses = 0
layers = 0
boundary = None
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layers += 1
    if (info.layer, info.datatype) == (boundary_layer, boundary_datatype):
        boundary = db.Region(top.begin_shapes_rec(index))
        boundary.merge()
    inside = db.Region(top.begin_shapes_rec_overlapping(index, notch)) & notch_region
    inside.merge()
    if not inside.is_empty():
        misses += 1
        box = inside.bbox()
        print(f"MISS notch: layer {info.layer}/{info.datatype}: {inside.count()} shapes, {inside.area() * dbu * dbu:.3f} um2 "
              f"inside, reaching from ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
              f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")

if layers == 0:
    print("MISS gds: no layers")
    misses += 1
if boundary is None or boundary.is_empty():
    print(f"MISS boundary: nothing on layer {args.boundary}")
    misses += 1
elif not (boundary ^ l_shape).is_empty():
    box = boundary.bbox()
    print(f"MISS boundary: layer {args.boundary} is not the L: {boundary.count()} polygons, {boundary.area() * dbu * dbu:.0f} um2 "
          f"within ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}), "
          f"the L is {l_shape.area() * dbu * dbu:.0f} um2")
    misses += 1

print(f"{args.gds}: {layers} layers read, notch from ({args.notch[0]:.2f}, {args.notch[1]:.2f}) um, {misses} misses")
sys.exit(1 if misses else 0)

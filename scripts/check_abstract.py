"""Reads the block's abstract (LEF) back and fails when it does not describe the L.

Usage: python check_abstract.py LEF [--macro forssa_cce] [--die X Y] [--notch X Y]

Misses: an obstruction or pin shape in the notch (from its inner corner, --notch, to the die's northeast corner,
--die; the defaults are the specification's frozen outline, Floorplan); no OVERLAP shape, or one that is not the L;
a SIZE that is not the die; an obstruction on TopMetal2, which belongs to the chip; a supply pin off TopMetal1; an
obstructed layer whose shapes do not cover the L. Shapes that only touch the notch's edges are not in it. A statement
inside a pin port or the obstructions that the script does not read is a miss too. Prints one line per miss and exits
non-zero on any.
"""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--macro", default="forssa_cce")
parser.add_argument("--die", nargs=2, type=float, default=[3386.88, 1693.44])
parser.add_argument("--notch", nargs=2, type=float, default=[1693.44, 846.72])
args = parser.parse_args()

dbu = 0.001
misses = []


def miss(text):
    misses.append(text)
    if len(misses) <= 30:
        print(f"MISS {text}")


def point(x, y):
    return db.Point(round(float(x) / dbu), round(float(y) / dbu))


die_x, die_y = args.die
notch_x, notch_y = args.notch
notch = db.Region(db.Box(point(notch_x, notch_y), point(die_x, die_y)))
l_shape = db.Region(db.Polygon([point(0, 0), point(die_x, 0), point(die_x, notch_y), point(notch_x, notch_y),
                                point(notch_x, die_y), point(0, die_y)]))

# READ
# Statements are split on ';' within the macro. Each shape is kept with its owner (a pin or OBS) and its layer.
text = open(args.lef).read()
start = text.find(f"MACRO {args.macro}")
end = text.find(f"END {args.macro}", start)
if start < 0 or end < 0:
    print(f"MISS lef: no macro {args.macro} in {args.lef}")
    sys.exit(1)
body = text[start + len(f"MACRO {args.macro}"):end]
statements = [" ".join(part.split()) for part in body.replace("\n", " ;\n").split(";")]
statements = [statement for statement in statements if statement]

shapes = []  # (owner, layer, region)
size = None
owner = None
layer = None
in_port = False
pins = {}
for statement in statements:
    words = statement.split()
    key = words[0]
    if key == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif key == "PIN":
        owner = words[1]
        pins[owner] = {"use": None}
    elif key == "USE" and owner in pins:
        pins[owner]["use"] = words[1]
    elif key == "PORT":
        in_port = True
        layer = None
    elif key == "OBS":
        owner = "OBS"
        layer = None
    elif key == "END":
        if in_port and len(words) == 1:
            in_port = False
        elif owner == "OBS" and len(words) == 1:
            owner = None
        elif len(words) == 2 and words[1] == owner:
            owner = None
    elif key == "LAYER" and (in_port or owner == "OBS"):
        layer = words[1]
    elif key == "RECT" and (in_port or owner == "OBS"):
        values = words[1:]
        if values[0] == "MASK":
            values = values[2:]
        shapes.append((owner, layer, db.Region(db.Box(point(*values[0:2]), point(*values[2:4])))))
    elif key == "POLYGON" and (in_port or owner == "OBS"):
        values = words[1:]
        if values[0] == "MASK":
            values = values[2:]
        points = [point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
        shapes.append((owner, layer, db.Region(db.Polygon(points))))
    elif in_port or owner == "OBS":
        miss(f"lef: statement not read in {owner}: {statement}")

# CHECKS
if size is None or abs(size[0] - die_x) > 1e-6 or abs(size[1] - die_y) > 1e-6:
    miss(f"size: {size}, the die is {die_x} x {die_y} um")
overlap = db.Region()
obstructed = {}
for owner, layer, region in shapes:
    if owner == "OBS" and layer == "OVERLAP":
        overlap += region
        continue
    inside = region & notch
    if not inside.is_empty():
        box = inside.bbox()
        miss(f"notch: {'obstruction' if owner == 'OBS' else 'pin ' + owner} on {layer} reaches "
             f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um inside the notch")
    if owner == "OBS":
        if layer == "TopMetal2":
            miss("topmetal2: obstruction on TopMetal2")
        obstructed.setdefault(layer, db.Region())
        obstructed[layer] += region
    elif pins[owner]["use"] in ("POWER", "GROUND") and layer != "TopMetal1":
        miss(f"supply: pin {owner} on {layer}, not TopMetal1")
overlap.merge()
if overlap.is_empty():
    miss("overlap: no OVERLAP shape")
elif not (overlap ^ l_shape).is_empty():
    miss(f"overlap: the OVERLAP shape is not the L ({overlap.area() * dbu * dbu:.0f} um2, "
         f"the L is {l_shape.area() * dbu * dbu:.0f} um2)")
for layer, region in sorted(obstructed.items()):
    if not (l_shape - region).is_empty():
        miss(f"cover: obstructions on {layer} leave {(l_shape - region).area() * dbu * dbu:.0f} um2 of the L open")
if not any(pins[name]["use"] in ("POWER", "GROUND") for name in pins):
    miss("supply: no supply pins")

print(f"{args.lef}: {len(pins)} pins, {len(shapes)} shapes, obstructed layers {' '.join(sorted(obstructed)) or 'none'}, "
      f"{len(misses)} misses")
sys.exit(1 if misses else 0)

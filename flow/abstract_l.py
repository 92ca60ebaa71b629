"""Cuts OpenROAD's abstract of the block down to its L.

Usage: python3 abstract_l.py LEF_IN LEF_OUT DIE_X DIE_Y NOTCH_X NOTCH_Y   (um)

write_abstract_lef blocks each occupied layer over the whole bounding box. Every obstruction rectangle is clipped to
the L (the bounding box less the notch, from its inner corner to the die's northeast corner), which splits it into at
most two rectangles, and the L is added as the macro's OVERLAP shape. SIZE stays the bounding box, as LEF wants.
Pins are left as written; one that lies in the notch, an obstruction that is not a rectangle, or a file without
exactly one macro stops the script.
"""
import re
import sys

lef_in, lef_out = sys.argv[1:3]
die_x, die_y, notch_x, notch_y = (float(value) for value in sys.argv[3:7])


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def clip(x0, y0, x1, y1):
    """The parts of a rectangle that lie in the L: the south band and the west arm."""
    parts = []
    south = (x0, y0, x1, min(y1, notch_y))
    west = (x0, max(y0, notch_y), min(x1, notch_x), y1)
    for px0, py0, px1, py1 in (south, west):
        if px1 > px0 and py1 > py0:
            parts.append((px0, py0, px1, py1))
    return parts


def in_notch(x0, y0, x1, y1):
    return x1 > notch_x and y1 > notch_y and x0 < die_x and y0 < die_y


lines = open(lef_in).read().split("\n")
macros = [line for line in lines if re.match(r"^MACRO\s", line)]
if len(macros) != 1:
    sys.exit(f"error: {lef_in} holds {len(macros)} macros, one expected")

out = []
section = None
clipped = 0
dropped = 0
for line in lines:
    words = line.split()
    if re.match(r"^\s*OBS\s*$", line):
        section = "obs"
        out.append(line)
        continue
    if re.match(r"^\s*PIN\s", line):
        section = "pin"
    if section == "obs" and words and words[0] == "END":
        indent = line[:len(line) - len(line.lstrip())] + "  "
        out.append(f"{indent}LAYER OVERLAP ;")
        points = [(0, 0), (die_x, 0), (die_x, notch_y), (notch_x, notch_y), (notch_x, die_y), (0, die_y)]
        out.append(f"{indent}  POLYGON " + " ".join(f"{fmt(x)} {fmt(y)}" for x, y in points) + " ;")
        out.append(line)
        section = None
        continue
    if section == "obs" and words and words[0] not in ("LAYER", "RECT"):
        sys.exit(f"error: obstruction statement not read: {line.strip()}")
    if section == "obs" and words and words[0] == "RECT":
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        indent = line[:len(line) - len(line.lstrip())]
        parts = clip(x0, y0, x1, y1)
        if len(parts) != 1 or parts[0] != (x0, y0, x1, y1):
            clipped += 1
        if not parts:
            dropped += 1
        for px0, py0, px1, py1 in parts:
            out.append(f"{indent}RECT {fmt(px0)} {fmt(py0)} {fmt(px1)} {fmt(py1)} ;")
        continue
    if section == "pin" and words and words[0] == "RECT" and in_notch(*(float(value) for value in words[1:5])):
        sys.exit(f"error: a pin shape lies in the notch: {line.strip()}")
    if section == "pin" and words and words[0] == "POLYGON":
        sys.exit(f"error: pin polygon not read: {line.strip()}")
    if section == "pin" and re.match(r"^\s*END\s", line) and len(words) == 2 and not line.startswith("    "):
        section = None
    out.append(line)

open(lef_out, "w").write("\n".join(out))
print(f"{lef_out}: {clipped} obstruction rectangles cut to the L ({dropped} wholly in the notch), OVERLAP added")

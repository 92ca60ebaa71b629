"""Reads the report of the stricter antenna reading and judges it.

Usage: python antenna_strict.py REPORT.lyrdb [--limit 200] [--stand 220]

The stricter reading is the kit's antenna deck changed as the sign-off tool's closing notes give it (section
ihp-sg13g2): a driver counts only on the layers where it already joins the gate's net. Its Ant.b_<metal> items are
gates with their ratio per layer as properties; a gate's reading at a metal is the sum of its ratios from Metal1 up
to that metal, and its reading is the largest of those (a gate drawn as two polygons is listed twice). Every gate
above --limit is listed; one above --stand, or an item of any other rule, fails the check. A report that cannot be
read, or an item whose ratios are missing, fails too.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--limit", type=float, default=200.0)
parser.add_argument("--stand", type=float, default=220.0)
args = parser.parse_args()

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
KEYS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]

try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"FAIL report not read: {error}")
    sys.exit(1)
items = root.find("items")
if items is None:
    print("FAIL report has no items section")
    sys.exit(1)

gates = {}
others = {}
errors = 0
for item in items.findall("item"):
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    values = [value.text or "" for value in item.iter("value")]
    match = re.fullmatch(r"Ant\.b_(\w+)", category)
    if not match:
        others.setdefault(category, []).append((cell, values[:1]))
        continue
    metal = match.group(1)
    if metal not in METALS:
        print(f"FAIL unknown metal in category {category}")
        errors += 1
        continue
    shape = next((value for value in values if value.startswith("polygon:") or value.startswith("box:")), None)
    ratios = {}
    for value in values:
        found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
        if found:
            ratios[found.group(1)] = float(found.group(2))
    needed = KEYS[:METALS.index(metal) + 1]
    if shape is None or any(key not in ratios for key in needed):
        print(f"FAIL item of {category} in {cell} without its shape or ratios: {values[:3]}")
        errors += 1
        continue
    reading = sum(ratios[key] for key in needed)
    key = (cell, shape)
    if reading > gates.get(key, (0.0, ""))[0]:
        gates[key] = (reading, metal)

above = sorted(((reading, metal, cell, shape) for (cell, shape), (reading, metal) in gates.items()
                if reading > args.limit), reverse=True)
for reading, metal, cell, shape in above:
    print(f"gate {reading:.1f} at {metal} in {cell}: {shape}")
for category, found in sorted(others.items()):
    print(f"FAIL {category}: {len(found)} items, first in {found[0][0]}: {found[0][1]}")
    errors += 1
failing = [gate for gate in above if gate[0] > args.stand]
worst = max((reading for reading, _ in gates.values()), default=0.0)
print(f"strict antenna reading: {len(gates)} gate shapes reported, worst {worst:.1f}, {len(above)} above {args.limit:g}, "
      f"{len(failing)} above {args.stand:g}, {sum(len(found) for found in others.values())} items of other rules")
if failing or errors:
    print("ANTENNA STRICT FAIL")
    sys.exit(1)
print("ANTENNA STRICT PASS")

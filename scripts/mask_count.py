# Usage: python mask_count.py START.gds FIX.gds --start-def START.def --fix-def FIX.def --spares spares.txt
#          --spares-used spares_used.txt [--plant LAYER/DATATYPE]
import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech")

parser = argparse.ArgumentParser()
parser.add_argument("start_gds")
parser.add_argument("fix_gds")
parser.add_argument("--start-def", required=True)
parser.add_argument("--fix-def", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--spares-used", required=True)
parser.add_argument("--top", default="forssa_cce")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--plant")
args = parser.parse_args()

misses = []


def miss(text):
    misses.append(text)
    print("MISS " + text)


# LAYER NAMES AND CLASSES
# A layer that the kit's layer map gives to Metal*, Via*, TopMetal* or TopVia* is a metal or via layer. Every other
# layer (wells, implants, active, poly, contacts, boundary, text) is a base layer and must not change.
names = {}
for properties in re.findall(r"<properties>(.*?)</properties>", open(os.path.join(TECH, "sg13g2.lyp")).read(), re.S):
    name = re.search(r"<name>([^<]*)</name>", properties)
    source = re.search(r"<source>(\d+)/(\d+)", properties)
    if name and source:
        names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))

metal_layers = []
for line in open(os.path.join(TECH, "sg13g2.map")):
    fields = line.split()
    if len(fields) == 4 and not line.startswith("#") and re.match(r"(Top)?(Metal|Via)\d$", fields[0]):
        if int(fields[2]) not in metal_layers:
            metal_layers.append(int(fields[2]))
if not metal_layers:
    print("no metal layer found in the layer map")
    sys.exit(2)


def layer_name(layer, datatype):
    return names.get((layer, datatype), "unnamed") + f" {layer}/{datatype}"


# LAYOUTS
started = time.time()
layouts = []
for path in (args.start_gds, args.fix_gds):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"{path} cannot be read: {error}")
        sys.exit(2)
    if not layout.has_cell(args.top):
        print(f"{path} has no cell {args.top}")
        sys.exit(2)
    layouts.append(layout)
start, fix = layouts
if start.dbu != fix.dbu:
    print(f"the database units differ: {start.dbu} against {fix.dbu}")
    sys.exit(2)

# A 1 um square on the fix's top cell, to see the check fail.
if args.plant:
    layer, datatype = (int(part) for part in args.plant.split("/"))
    top = fix.cell(args.top)
    box = top.bbox()
    square = int(round(1.0 / fix.dbu))
    top.shapes(fix.layer(layer, datatype)).insert(db.Box(box.center().x, box.center().y,
                                                         box.center().x + square, box.center().y + square))
    print(f"planted a 1 um square on {layer_name(layer, datatype)} of {args.fix_gds}")

# XOR BY LAYER
# Deep mode keeps the cells' own layouts hierarchical. Texts make no mask and are not compared.
layer_keys = sorted({(info.layer, info.datatype) for layout in layouts for info in
                     (layout.get_info(index) for index in layout.layer_indexes())})
store = db.DeepShapeStore()
store.threads = args.threads
changed = []
print(f"{'layer':30} {'class':6} {'xor polygons':>12} {'xor um2':>12}")
for layer, datatype in layer_keys:
    regions = [db.Region(layout.cell(args.top).begin_shapes_rec(layout.layer(layer, datatype)), store)
               for layout in layouts]
    difference = regions[0] ^ regions[1]
    polygons = difference.count()
    kind = "metal" if layer in metal_layers else "base"
    if polygons:
        changed.append((layer, datatype))
        area = difference.area() * start.dbu ** 2
        print(f"{layer_name(layer, datatype):30} {kind:6} {polygons:12} {area:12.3f}")
        if kind == "base":
            miss(f"base layer {layer_name(layer, datatype)} differs: {polygons} polygons, {area:.3f} um2")
xor_seconds = time.time() - started

masks = [layer for layer in metal_layers if any(layer == other for other, _ in changed)]
mask_names = [names.get((layer, 0), str(layer)).split(".")[0] for layer in masks]
print(f"{len(layer_keys)} layers compared, {len(changed)} differ, in {xor_seconds:.0f} s")
print(f"masks changed: {len(masks)} ({', '.join(mask_names) if mask_names else 'none'})")
base_changed = sorted({layer for layer, _ in changed if layer not in metal_layers})
print(f"base layers changed: {len(base_changed)}")

# SPARES
# Tie cells hold the unused inputs and are no logic spares.
spares = {}
for line in open(args.spares).read().splitlines()[1:]:
    fields = line.split()
    if len(fields) >= 2 and fields[1] != "sg13g2_tielo" and fields[1] != "sg13g2_tiehi":
        spares[fields[0]] = fields[1]
if not spares:
    miss(f"no spare cells listed in {args.spares}")

# A line of the fix's list names the spare (spare_GROUP_INDEX) and, after it, its master.
used = {}
for line in open(args.spares_used):
    fields = line.split()
    names = [index for index, word in enumerate(fields) if re.fullmatch(r"spare_\d+_\d+", word)]
    if not names:
        continue
    instance = fields[names[0]]
    master = fields[names[0] + 1] if names[0] + 1 < len(fields) else ""
    if instance not in spares:
        miss(f"{instance} is used but is no spare of {args.spares}")
    elif spares[instance] != master:
        miss(f"{instance} is listed as {master or 'no master'} but is a {spares[instance]}")
    used[instance] = (master, instance.split("_")[1])
print(f"spares: {len(used)} used, {len(spares) - len(used)} left of {len(spares)}, "
      f"in {len({group for _, group in used.values()})} groups")
for master in sorted(set(spares.values())):
    total = sum(1 for name in spares.values() if name == master)
    taken = sum(1 for name, _ in used.values() if name == master)
    print(f"  {master:20} {taken:4} used {total - taken:5} left")


# NEW WIRE FROM THE DEF FILES
# Each net's wire and via elements are compared as text, so an element that the fix left in place is not counted.
def routed_nets(path):
    nets = {}
    units = None
    inside = False
    name = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                fields = line.split()
                if fields and fields[0] == "-":
                    name = fields[1]
                    nets[name] = collections.Counter()
                    continue
                if name is None:
                    continue
                if "ROUTED" in fields or "NEW" in fields or "FIXED" in fields or "COVER" in fields:
                    keyword = next(i for i, field in enumerate(fields) if field in ("ROUTED", "NEW", "FIXED", "COVER"))
                    nets[name][" ".join(fields[keyword + 1:]).rstrip(" ;")] += 1
    if units is None:
        print(f"{path} has no UNITS line")
        sys.exit(2)
    return nets, units


def segment(element):
    # Returns the layer and length of a wire element, the via's name for a via, or None for a patch.
    match = re.match(r"(\S+)(?: \d+)? \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", element)
    if match:
        layer, x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        return layer, abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    match = re.match(r"\S+(?: \d+)? \( \S+ \S+(?: \S+)? \) (\S+)$", element)
    if match and match.group(1) != "RECT":
        return "via " + match.group(1), 1
    return None


started = time.time()
before, units = routed_nets(args.start_def)
after, _ = routed_nets(args.fix_def)
added = collections.Counter()
removed = collections.Counter()
nets_changed = 0
for name in sorted(set(before) | set(after)):
    old = before.get(name, collections.Counter())
    new = after.get(name, collections.Counter())
    if old == new:
        continue
    nets_changed += 1
    for elements, totals in ((new - old, added), (old - new, removed)):
        for element, count in elements.items():
            found = segment(element)
            if found:
                totals[found[0]] += found[1] * count
print(f"wiring from the DEF files: {nets_changed} nets changed, read in {time.time() - started:.0f} s")
print(f"{'layer':12} {'new um':>10} {'removed um':>10}")
for layer in sorted(key for key in set(added) | set(removed) if not key.startswith("via ")):
    print(f"{layer:12} {added[layer] / units:10.2f} {removed[layer] / units:10.2f}")
for via in sorted(key for key in set(added) | set(removed) if key.startswith("via ")):
    print(f"{via:24} {added[via]:5} new {removed[via]:5} removed")

print(f"mask_count: {len(misses)} misses")
sys.exit(1 if misses else 0)

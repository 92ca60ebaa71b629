import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, wires_path, used_path, image_path = sys.argv[1:5]
window = [float(value) for value in sys.argv[5:9]]  # optional x0 y0 x1 y1 in um
width = 1600

# OUTLINE, SRAMS AND USED SPARES
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text.split("\nCOMPONENTS")[1].split("END COMPONENTS")[0]
used = {line.split()[1] for line in open(used_path) if line.strip()}

kinds = [
    ("sram", 0xbdbdbd),
    ("spare", 0xd62728),
    ("group", 0xf4b6b6),
    ("Metal1", 0x1f77b4),
    ("Metal2", 0x2ca02c),
    ("Metal3", 0xff7f0e),
    ("outline", 0x000000),
]
picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("fix")
layers = {name: picture.layer(number + 1, 0) for number, (name, _) in enumerate(kinds)}

macro = re.compile(r"-\s+(\S+)\s+(RM_IHPSG13_1P_(\d+)x64\S*)\s+.*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
sram_sizes = {"256": (784.48, 118.78), "64": (784.48, 64.36)}
for name, master, words, x, y, orient in macro.findall(components):
    sram_width, sram_height = sram_sizes[words]
    if orient in ("E", "W", "FE", "FW"):
        sram_width, sram_height = sram_height, sram_width
    canvas.shapes(layers["sram"]).insert(db.Box(int(x), int(y), int(x) + round(sram_width * units),
                                                int(y) + round(sram_height * units)))

placement = r"-\s+(spare_(\d+)_\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
groups = {}
for name, group, x, y in re.findall(placement, components):
    point = db.Point(int(x), int(y))
    groups.setdefault(group, []).append(point)
    if name in used:
        half = 4 * units
        canvas.shapes(layers["spare"]).insert(db.Box(point.x - half, point.y - half, point.x + half, point.y + half))
half = 20 * units
for points in groups.values():
    x = sum(point.x for point in points) // len(points)
    y = sum(point.y for point in points) // len(points)
    canvas.shapes(layers["group"]).insert(db.Box(x - half, y - half, x + half, y + half))

# NEW WIRES
# Drawn 5 um wide, so that each leg shows at the block's scale.
for line in open(wires_path):
    name, layer, x0, y0, x1, y1 = line.split()
    path = db.Path([db.Point(int(x0), int(y0)), db.Point(int(x1), int(y1))], 5 * units)
    canvas.shapes(layers[layer]).insert(path)

die = [int(value) for value in re.search(r"DIEAREA\s*((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text).group(1)
       .replace("(", " ").replace(")", " ").split()]
points = [db.Point(die[i], die[i + 1]) for i in range(0, len(die), 2)]
outline = db.Polygon(points) if len(points) > 2 else db.Polygon(db.Box(points[0], points[1]))
region = db.Region(outline)
canvas.shapes(layers["outline"]).insert(region - region.sized(-4 * units))
picture_path = os.path.splitext(image_path)[0] + ".gds"
picture.write(picture_path)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(picture_path, False)
view.clear_layers()
for number, (name, color) in enumerate(kinds):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.dither_pattern = 0
    properties.fill_color = color
    properties.frame_color = color
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = outline.bbox()
shown = db.DBox(*window) if window else db.DBox(box.left / units, box.bottom / units, box.right / units, box.top / units)
view.zoom_box(shown)
view.save_image(image_path, width, round(width * shown.height() / shown.width()))
print(f"{len(used)} spares used, {len(groups)} groups drawn")

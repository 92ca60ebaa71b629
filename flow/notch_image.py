"""Picture of the notch's inner corner in the final GDS, for runs/: n-well, p-select, Metal1 to TopMetal1 and the
boundary, the cells' own drawing included, over a window of 40 x 24 um around the corner (--corner, the
specification's by default), with the notch's two edges drawn as rulers.

Usage: python notch_image.py GDS PNG [--corner X Y] [--size W H]
"""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--corner", nargs=2, type=float, default=[1693.44, 846.72])
parser.add_argument("--size", nargs=2, type=float, default=[40.0, 24.0])
args = parser.parse_args()
width = 1200

# Layer numbers of the kit's stream map; lower layers first.
layers = [
    ("NWell", "31/0", 0xa3c4e8),
    ("pSD", "14/0", 0xf2c38a),
    ("Metal1", "8/0", 0x1f4e9c),
    ("Metal2", "10/0", 0x4a90d9),
    ("Metal3", "30/0", 0x3fae49),
    ("Metal4", "50/0", 0xe0a020),
    ("Metal5", "67/0", 0xc2410c),
    ("TopMetal1", "126/0", 0x7c3aed),
    ("boundary", "189/4", 0x000000),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(args.gds, False)
view.clear_layers()
for name, source, color in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.dither_pattern = 1 if name == "boundary" else 0
    properties.fill_color = color
    properties.frame_color = color
    properties.transparent = True
    properties.width = 2 if name == "boundary" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
x, y = args.corner
w, h = args.size
box = db.DBox(x - w * 0.6, y - h * 0.6, x + w * 0.4, y + h * 0.4)
# The notch's edges as rulers, so that the halo shows between them and the last cells.
view.set_config("ruler-color", "#d00000")
for end in (db.DPoint(x, y + h * 0.4), db.DPoint(x + w * 0.4, y)):
    ruler = lay.Annotation()
    ruler.p1 = db.DPoint(x, y)
    ruler.p2 = end
    view.insert_annotation(ruler)
view.zoom_box(box)
view.save_image(args.png, width, round(width * box.height() / box.width()))

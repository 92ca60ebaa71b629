"""Layout picture of the final GDS: routing layers from Metal2 up, SRAM outlines and the die, for runs/."""
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = 1400

# Layer numbers of the kit's stream map; lower layers first, so that the upper ones stay visible.
layers = [
    ("Metal2", "10/0", 0x4a90d9),
    ("Metal3", "30/0", 0x3fae49),
    ("Metal4", "50/0", 0xe0a020),
    ("Metal5", "67/0", 0xc2410c),
    ("TopMetal1", "126/0", 0x7c3aed),
    ("TopMetal2", "134/0", 0x111827),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for name, source, color in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.dither_pattern = 0
    properties.fill_color = color
    properties.frame_color = color
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
# The cells' own drawing (SRAM arrays, standard cells) would hide the routing at this scale.
view.max_hier()
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
view.save_image(png, width, round(width * box.height() / box.width()))

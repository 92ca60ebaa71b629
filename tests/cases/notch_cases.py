"""Writes the small layouts that the notch checks must pass and fail, into the folder given.

notch_good.gds: the L boundary, an n-well box and a Metal3 pin box that end on the notch's west edge.
notch_bad.gds: release 1.0's faults: the boundary is the whole rectangle, and an n-well box at a row end crosses the
notch's west edge by 0.24 um.
The outline is the specification's (die 3386.88 x 1693.44 um, notch from (1693.44, 846.72) um). Generated at test
time; nothing here is committed as a layout.
"""
import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)
dbu = 0.001
die_x, die_y = 3386880, 1693440
notch_x, notch_y = 1693440, 846720
l_shape = db.Polygon([db.Point(0, 0), db.Point(die_x, 0), db.Point(die_x, notch_y), db.Point(notch_x, notch_y),
                      db.Point(notch_x, die_y), db.Point(0, die_y)])


def write(name, boundary, nwell_right):
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("forssa_cce")
    top.shapes(layout.layer(189, 4)).insert(boundary)
    cell = layout.create_cell("row_end_cell")
    cell.shapes(layout.layer(31, 0)).insert(db.Box(0, 0, 960 + nwell_right, 3780))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(notch_x - 960, 1000000))))
    top.shapes(layout.layer(30, 2)).insert(db.Box(notch_x - 1200, 1200000, notch_x, 1200300))
    layout.write(os.path.join(out, name))


write("notch_good.gds", l_shape, 0)
write("notch_bad.gds", db.Box(0, 0, die_x, die_y), 240)

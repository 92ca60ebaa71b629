# Usage: openroad -python -no_init eco/clock_shapes.py DB OUT [NET ...]
# Writes every shape of every clock net's wire, or of the named nets' wires, one per line: net and layer with a box,
# or net, 'via', the via's name and its origin, in database units.
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
nets = 0
shapes = 0
squares = 0
names = set(sys.argv[3:])
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        if names and net.getName() not in names:
            continue
        if (not names and net.getSigType() != "CLOCK") or net.isSpecial() or not net.getWire():
            continue
        nets += 1
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    out.write(f"{net.getName()} via {via.getName()} "
                              f"{path_shape.point.getX()} {path_shape.point.getY()}\n")
                else:
                    # The detailed router reads a special wire's box as a path along its longer side and extends
                    # it by half its width at each end, so each box is written shorter by that much.
                    x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                    if x1 - x0 > y1 - y0:
                        x0 += (y1 - y0) // 2
                        x1 -= (y1 - y0) // 2
                    elif y1 - y0 > x1 - x0:
                        y0 += (x1 - x0) // 2
                        y1 -= (x1 - x0) // 2
                    else:
                        squares += 1
                    out.write(f"{net.getName()} {shape.getTechLayer().getName()} {x0} {y0} {x1} {y1}\n")
                shapes += 1
print(f"clock_shapes: {nets} nets, {shapes} shapes, {squares} square boxes")
sys.stdout.flush()
os._exit(0 if nets and (not names or nets == len(names)) else 1)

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
patches = 0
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
        # Patches (the router's minimum-area rectangles) are not path shapes. Each is read from the wire's own
        # codes, four numbers relative to the last point on the current layer, and written like a segment.
        wire = net.getWire()
        rects = []
        for index in range(wire.length()):
            if wire.getOpcode(index) & 0x1f == 14:
                rects.append([wire.getData(index + k) for k in range(4)])
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        point = None
        used = 0
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
            elif opcode == odb.dbWireDecoder.RECT:
                dx0, dy0, dx1, dy1 = rects[used]
                used += 1
                x0, y0, x1, y1 = point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1
                if x1 - x0 > y1 - y0:
                    x0 += (y1 - y0) // 2
                    x1 -= (y1 - y0) // 2
                elif y1 - y0 > x1 - x0:
                    y0 += (x1 - x0) // 2
                    y1 -= (x1 - x0) // 2
                else:
                    squares += 1
                out.write(f"{net.getName()} {decoder.getLayer().getName()} {x0} {y0} {x1} {y1}\n")
                shapes += 1
                patches += 1
        if used != len(rects):
            print(f"clock_shapes: {net.getName()} has {len(rects)} patches in its codes and {used} in its decoding")
            sys.stdout.flush()
            os._exit(1)
print(f"clock_shapes: {nets} nets, {shapes} shapes ({patches} patches), {squares} square boxes")
sys.stdout.flush()
os._exit(0 if nets and (not names or nets == len(names)) else 1)

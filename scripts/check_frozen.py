# Usage: openroad -python -no_init scripts/check_frozen.py BASE.odb ECO.odb [--spares-used FILE]
#          [--plant macro|grid|clock|clock_move|spare|decap]
import os
import re
import sys

import odb


def shapes_of_wire(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                name = shape.getTechVia().getName() if shape.getTechVia() else shape.getVia().getName()
            else:
                name = shape.getTechLayer().getName()
            shapes.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    # Patches (the router's minimum-area rectangles) are not path shapes. Each is read from the wire's own codes,
    # four offsets from the last point, as in eco/clock_shapes.py.
    rects = [[wire.getData(index + k) for k in range(4)] for index in range(wire.length())
             if wire.getOpcode(index) & 0x1f == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            dx0, dy0, dx1, dy1 = rects.pop(0)
            shapes.append((decoder.getLayer().getName(), point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
    return sorted(shapes)


def macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                                     inst.getPlacementStatus())
    return found


def grid(block):
    found = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        boxes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    name = box.getTechVia().getName() if box.getTechVia() else box.getBlockVia().getName()
                else:
                    name = box.getTechLayer().getName()
                boxes.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        found[net.getName()] = sorted(boxes)
    return found


def clock_wires(block):
    found = {}
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.isSpecial():
            continue
        wire = net.getWire()
        found[net.getName()] = shapes_of_wire(wire) if wire else []
    return found


def spares(block, used=()):
    # Spare cells keep master, place, orientation and every pin's net, outputs open. A spare that a metal fix used
    # keeps all but its pins' nets.
    found = {}
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        pins = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or inst.getName() in used:
                continue
            net = iterm.getNet()
            pins.append((iterm.getMTerm().getName(), net.getName() if net else None))
        found[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), tuple(sorted(pins)))
    return found


def decap(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_decap_"):
            found[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
    return found


def move_wire(net, dx, dy):
    # Decodes the net's wire and encodes it again, every point moved by dx, dy. Junctions refer to the new wire's
    # points, so each old point's id is mapped to its new one. Patches are read as in shapes_of_wire.
    wire = net.getWire()
    rects = [[wire.getData(index + k) for k in range(4)] for index in range(wire.length())
             if wire.getOpcode(index) & 0x1f == 14]
    steps = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            steps.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.JUNCTION:
            steps.append(("junction", decoder.getJunctionValue(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.SHORT:
            steps.append(("short", decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.VWIRE:
            steps.append(("vwire", decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.POINT:
            steps.append(("point", decoder.getJunctionId(), *decoder.getPoint()[:2]))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            steps.append(("point_ext", decoder.getJunctionId(), *decoder.getPoint_ext()[:3]))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            steps.append(("tech_via", decoder.getJunctionId(), decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.VIA:
            steps.append(("via", decoder.getJunctionId(), decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            steps.append(("rect", *rects.pop(0)))
        elif opcode == odb.dbWireDecoder.ITERM:
            steps.append(("iterm", decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            steps.append(("bterm", decoder.getBTerm()))
    odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    ids = {}
    for step in steps:
        if step[0] == "path":
            encoder.newPath(step[1], step[2])
        elif step[0] == "junction":
            encoder.newPath(ids[step[1]], step[2])
        elif step[0] == "short":
            encoder.newPathShort(ids[step[1]], step[2], step[3])
        elif step[0] == "vwire":
            encoder.newPathVirtualWire(ids[step[1]], step[2], step[3])
        elif step[0] == "point":
            ids[step[1]] = encoder.addPoint(step[2] + dx, step[3] + dy)
        elif step[0] == "point_ext":
            ids[step[1]] = encoder.addPoint(step[2] + dx, step[3] + dy, step[4])
        elif step[0] == "tech_via":
            ids[step[1]] = encoder.addTechVia(step[2])
        elif step[0] == "via":
            ids[step[1]] = encoder.addVia(step[2])
        elif step[0] == "rect":
            encoder.addRect(*step[1:])
        elif step[0] == "iterm":
            encoder.addITerm(step[1])
        elif step[0] == "bterm":
            encoder.addBTerm(step[1])
    encoder.end()


def plant(block, kind):
    # Deliberate faults that the check must catch.
    if kind == "macro":
        inst = next(i for i in block.getInsts() if i.getMaster().isBlock())
        inst.setPlacementStatus("PLACED")
        x, y = inst.getLocation()
        inst.setLocation(x + 480, y)
    elif kind == "grid":
        net = next(n for n in block.getNets() if n.isSpecial() and n.getSWires())
        swire = net.getSWires()[0]
        box = next(b for b in swire.getWires() if not b.isVia())
        odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin() + 420, box.xMax(), box.yMax() + 420,
                          "STRIPE")
    elif kind == "spare":
        inst = next(i for i in block.getInsts() if i.getName().startswith("spare_") and
                    i.getMaster().getName().startswith("sg13g2_nand2"))
        inst.setDoNotTouch(False)
        inst.setPlacementStatus("PLACED")
        x, y = inst.getLocation()
        inst.setLocation(x + 480, y)
    elif kind == "decap":
        inst = next(i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_decap_"))
        odb.dbInst_destroy(inst)
    elif kind == "clock":
        net = next(n for n in block.getNets() if n.getSigType() == "CLOCK" and n.getWire())
        odb.dbWire_destroy(net.getWire())
    elif kind == "clock_move":
        net = next(n for n in block.getNets() if n.getSigType() == "CLOCK" and n.getWire())
        move_wire(net, 0, 480)
    else:
        print("unknown plant " + kind)
        sys.stdout.flush()
        os._exit(2)


def main():
    args = sys.argv[1:]
    kind = None
    if "--plant" in args:
        kind = args[args.index("--plant") + 1]
        args = [a for a in args if a not in ("--plant", kind)]
    used = set()
    if "--spares-used" in args:
        path = args[args.index("--spares-used") + 1]
        args = [a for a in args if a not in ("--spares-used", path)]
        if not os.path.exists(path):
            print(f"{path} does not exist")
            sys.stdout.flush()
            os._exit(2)
        # The spare's name is the first word of a line that looks like one (spare_GROUP_INDEX).
        for line in open(path):
            names = [word for word in line.split() if re.fullmatch(r"spare_\d+_\d+", word)]
            if names:
                used.add(names[0])
        print(f"{len(used)} spares used, read from {path}")
    base_db = odb.dbDatabase.create()
    odb.read_db(base_db, args[0])
    eco_db = odb.dbDatabase.create()
    odb.read_db(eco_db, args[1])
    base = base_db.getChip().getBlock()
    eco = eco_db.getChip().getBlock()
    if kind:
        plant(eco, kind)

    misses = 0
    counts = {}
    for label, read in (("macros", macros), ("grid", grid), ("clock wires", clock_wires),
                        ("spares", lambda block: spares(block, used)), ("decap cells", decap)):
        before = read(base)
        after = read(eco)
        counts[label] = len(before)
        if label == "spares":
            for name in sorted(used - set(before)):
                misses += 1
                print(f"spares: {name} is listed as used but is no spare")
        if not before:
            print(f"{label}: nothing found in the base database")
            misses += 1
        for name in sorted(set(before) | set(after)):
            if before.get(name) != after.get(name):
                misses += 1
                if misses <= 20:
                    print(f"{label}: {name} differs")
    print("compared: " + ", ".join(f"{count} {label}" for label, count in counts.items()))
    print(f"check_frozen: {misses} differences")
    # OpenROAD's Python takes any SystemExit for a failure, so the status is set directly.
    sys.stdout.flush()
    os._exit(1 if misses else 0)


main()

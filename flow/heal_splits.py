# openroad -python -no_init flow/heal_splits.py IN OUT (-all | NET...)
# The detailed router can store a straight wire as two segments split at a tile boundary, where the second
# begins with extension 0 on a pin of its own net. Read back for an ECO route, the tile beyond the split
# takes that end as a connection to the pin, finds none of the pin's access points inside itself and
# stops with DRT-1231. Each such split is merged into one segment covering the same metal.
import os
import sys
import odb

source, target = sys.argv[1:3]
if not os.path.exists(source):
    print(f"FAIL: no database {source}")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def paths_of(wire):
    # dbWireDecoder::getRect is not usable from Python, so patches are read from the raw wire data, where
    # a patch is opcode 14 followed by three operands
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            rects.append(tuple(wire.getData(index + step) for step in range(4)))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            paths.append({"layer": decoder.getLayer(), "points": [], "via": None, "rect": None})
        elif opcode == odb.dbWireDecoder.POINT:
            paths[-1]["points"].append((*decoder.getPoint(), -1))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            paths[-1]["points"].append(tuple(decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            paths[-1]["via"] = decoder.getTechVia()
        elif opcode == odb.dbWireDecoder.RECT:
            if not rects:
                raise ValueError("patch count")
            paths[-1]["rect"] = rects.pop(0)
        else:
            raise ValueError(f"opcode {opcode}")
    if rects:
        raise ValueError("patch count")
    for path in paths:
        count = len(path["points"])
        if count > 2 or (count == 2 and (path["via"] or path["rect"] is not None)):
            raise ValueError("path with more than one shape")
        if count == 2 and path["points"][0][:2] > path["points"][1][:2]:
            path["points"].reverse()
    return paths


def covered(layer, points):
    width = layer.getWidth()
    (x1, y1, e1), (x2, y2, e2) = points
    begin = width // 2 if e1 < 0 else e1
    end = width // 2 if e2 < 0 else e2
    if y1 == y2:
        return (x1 - begin, y1 - width // 2, x2 + end, y1 + width // 2)
    return (x1 - width // 2, y1 - begin, x1 + width // 2, y2 + end)


def pin_boxes(net):
    return [(layer.getName(), box) for iterm in net.getITerms() for layer, box in iterm.getGeometries()]


def on_pin(boxes, layer, point):
    return any(name == layer.getName() and box.xMin() <= point[0] <= box.xMax()
               and box.yMin() <= point[1] <= box.yMax() for name, box in boxes)


def merge(net, paths):
    boxes = pin_boxes(net)
    merged = 0
    while True:
        segments = [path for path in paths if len(path["points"]) == 2]
        pair = next(((first, second) for first in segments for second in segments
                     if first is not second and first["layer"] == second["layer"]
                     and first["points"][1][:2] == second["points"][0][:2]
                     and 0 in (first["points"][1][2], second["points"][0][2])
                     and (first["points"][0][0] == second["points"][1][0]
                          or first["points"][0][1] == second["points"][1][1])
                     and on_pin(boxes, first["layer"], first["points"][1])), None)
        if pair is None:
            return merged
        first, second = pair
        before = (covered(first["layer"], first["points"]), covered(second["layer"], second["points"]))
        first["points"] = [first["points"][0], second["points"][1]]
        after = covered(first["layer"], first["points"])
        union = (min(before[0][0], before[1][0]), min(before[0][1], before[1][1]),
                 max(before[0][2], before[1][2]), max(before[0][3], before[1][3]))
        if after != union:
            raise ValueError(f"merged segment {after} differs from its pieces {before}")
        paths.remove(second)
        merged += 1


def write(wire, paths):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        encoder.newPath(path["layer"], "ROUTED")
        for x, y, ext in path["points"]:
            if ext < 0:
                encoder.addPoint(x, y)
            else:
                encoder.addPoint(x, y, ext)
        if path["via"]:
            encoder.addTechVia(path["via"])
        if path["rect"] is not None:
            encoder.addRect(*path["rect"])
    encoder.end()


names = sys.argv[3:]
every = names == ["-all"]
nets = block.getNets() if every else [block.findNet(name) for name in names]
failed = False
healed = 0
splits = 0
skipped = 0
reasons = {}
for name, net in zip(names if not every else [None] * len(nets), nets):
    if every and net.getWire() is None:
        continue
    if net is None or net.getWire() is None:
        print(f"FAIL: net {name} has no wire")
        failed = True
        continue
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    try:
        paths = paths_of(net.getWire())
        count = merge(net, paths)
    except ValueError as error:
        if every:
            skipped += 1
            reasons[str(error)] = reasons.get(str(error), 0) + 1
            continue
        print(f"FAIL: net {net.getName()} cannot be rewritten ({error})")
        failed = True
        continue
    if count:
        write(net.getWire(), paths)
        healed += 1
        splits += count
        print(f"  healed {net.getName()}: {count} splits merged")
print(f"heal: {splits} splits merged in {healed} nets, {skipped} wires of another form left alone")
for reason, count in sorted(reasons.items()):
    print(f"  left alone for {reason}: {count}")
odb.write_db(db, target)
if failed:
    sys.exit(1)

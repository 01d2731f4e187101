# openroad -python -no_init eco/restore_wires.py START ROUTED OUT TOUCHED RULES
# After the metal fix's route: puts back the clock nets' non-default rules, which eco/metal_fix.tcl takes off
# for the route (listed in RULES as "net rule" lines), and gives every net that no edit touched (TOUCHED
# lists those that one did) the start's wire data again wherever the router rewrote it with the same
# geometry. A net whose geometry the router changed keeps its new wiring and is named, so the wire diff
# that follows counts it as rerouted.
import os
import sys
import odb

start_path, routed_path, out_path, touched_path, rules_path = sys.argv[1:6]
for path in (start_path, routed_path, touched_path, rules_path):
    if not os.path.exists(path):
        print(f"restore: FAIL, no file {path}")
        sys.exit(1)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


start = load(start_path)
routed = load(routed_path)
touched = set(open(touched_path).read().split())

DECODER = odb.dbWireDecoder


# The metal of a wire: its segments between points, its path starts with their extension, and its vias
# with their places. Patches (rectangles) are read from the raw data, where each is opcode 14 and three
# operands, since dbWireDecoder::getRect is not usable from Python. Rules are left out: the clock rule on
# these layers has the default width, so it changes spacing only.
def geometry(wire):
    shapes = set()
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            shapes.add(("rect", tuple(wire.getData(index + step) for step in range(4))))
    decoder = DECODER()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            break
        if opcode in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (DECODER.POINT, DECODER.POINT_EXT):
            if opcode == DECODER.POINT:
                x, y = decoder.getPoint()
                extension = -1
            else:
                x, y, extension = decoder.getPoint_ext()
            point = (x, y)
            if last is None:
                shapes.add((layer, "start", point, extension))
            elif last != point:
                shapes.add((layer, min(last, point), max(last, point), extension))
            last = point
        elif opcode in (DECODER.TECH_VIA, DECODER.VIA):
            via = decoder.getTechVia() if opcode == DECODER.TECH_VIA else decoder.getVia()
            shapes.add(("via", via.getName(), last))
            top = via.getTopLayer().getName()
            bottom = via.getBottomLayer().getName()
            layer = bottom if layer == top else top
    return shapes


def raw(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


# the rules first, so that the restored wires read them as the start did
rule_count = 0
for line in open(rules_path):
    if not line.strip():
        continue
    fields = line.split()
    if len(fields) != 2:
        print(f"restore: FAIL, unparsed line in {rules_path}: {line.rstrip()}")
        sys.exit(1)
    name, rule_name = fields
    net = routed.findNet(name)
    rule = routed.findNonDefaultRule(rule_name)
    if net is None or rule is None:
        print(f"restore: FAIL, no net {name} or rule {rule_name} in {routed_path}")
        sys.exit(1)
    net.setNonDefaultRule(rule)
    rule_count += 1

if len(start.getVias()) > len(routed.getVias()) or any(
        a.getName() != b.getName() for a, b in zip(start.getVias(), routed.getVias())):
    print("restore: FAIL, the start's block vias are not the first of the routed database's")
    sys.exit(1)

restored = []
changed = []
for net in start.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getName() in touched:
        continue
    other = routed.findNet(net.getName())
    if other is None:
        print(f"restore: FAIL, {net.getName()} is missing from {routed_path}")
        sys.exit(1)
    before, after = net.getWire(), other.getWire()
    if before is None or after is None:
        if (before is None) != (after is None):
            changed.append(net.getName())
        continue
    if raw(before) == raw(after):
        continue
    if geometry(before) != geometry(after):
        changed.append(net.getName())
        continue
    # same metal, other data: the start's data again, copied whole (instances and vias keep their ids)
    odb.dbWire.destroy(after)
    wire = odb.dbWire.create(other)
    wire.append(before)
    if raw(wire) != raw(before):
        print(f"restore: FAIL, {net.getName()}'s wire did not copy")
        sys.exit(1)
    restored.append(net.getName())

odb.write_db(routed.getDb(), out_path)
print(f"restore: {rule_count} non-default rules put back, {len(restored)} untouched nets given the start's "
      f"wire data again (same metal), {len(changed)} untouched nets with other metal"
      + (f": {', '.join(changed)}" if changed else ""))

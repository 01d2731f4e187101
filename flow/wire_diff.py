# openroad -python -no_init flow/wire_diff.py BEFORE AFTER [-list]
# Signal wiring compared net by net: added and removed nets, nets whose wire was destroyed or created, and
# nets whose wire data differ.
import hashlib
import os
import sys
import odb


def wiring(path):
    if not os.path.exists(path):
        print(f"FAIL: no database {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        print(f"FAIL: cannot read {path}: {error}")
        sys.exit(1)
    block = db.getChip().getBlock()
    found = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            found[net.getName()] = None
            continue
        digest = hashlib.sha1()
        for index in range(wire.length()):
            digest.update(f"{wire.getOpcode(index)},{wire.getData(index)};".encode())
        found[net.getName()] = digest.hexdigest()
    return found


before = wiring(sys.argv[1])
after = wiring(sys.argv[2])
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
common = set(before) & set(after)
destroyed = sorted(name for name in common if before[name] and not after[name])
changed = sorted(name for name in common if before[name] and after[name] and before[name] != after[name])
created = sorted(name for name in common if not before[name] and after[name])
same = sum(1 for name in common if before[name] and before[name] == after[name])
print(f"wire diff: {len(added)} nets added, {len(removed)} removed, {len(destroyed)} lost their wire, "
      f"{len(created)} gained one, {len(changed)} rewired, {same} unchanged")
if "-list" in sys.argv:
    for name in destroyed:
        print(f"  lost {name}")
    for name in changed:
        print(f"  rewired {name}")

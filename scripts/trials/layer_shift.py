# Trial, not a flow stage (run r14): signal nets over 60 um routed in two
# databases, and how much of each one's length moved onto M2 and M3 from the
# first to the second.
#
#   openroad -no_init -no_splash -exit -python scripts/trials/layer_shift.py \
#     build/flow/5_route.odb build/flow/5_3_swap.odb
import sys
import odb


def lengths(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    out = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        wire = net.getWire()
        if not wire:
            continue
        per = {}
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while True:
            path = odb.dbWirePath()
            if not paths.getNextPath(path):
                break
            while True:
                segment = odb.dbWirePathShape()
                if not paths.getNextShape(segment):
                    break
                shape = segment.shape
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                per[layer] = per.get(layer, 0) + max(shape.getDX(), shape.getDY()) / 1000.0
        out[net.getName()] = per
    return out


if len(sys.argv) != 3:
    sys.exit("layer_shift: give two routed databases")
first = lengths(sys.argv[1])
second = lengths(sys.argv[2])
if not first or not second:
    sys.exit("layer_shift: a database holds no routed signal net")
rows = []
for name, after in second.items():
    before = first.get(name)
    if not before:
        continue
    total_before = sum(before.values())
    total_after = sum(after.values())
    if total_after < 60 or total_before <= 0:
        continue
    low_before = (before.get("M2", 0) + before.get("M3", 0)) / total_before
    low_after = (after.get("M2", 0) + after.get("M3", 0)) / total_after
    rows.append((low_after - low_before, name, total_before, total_after, low_before, low_after))
rows.sort(reverse=True)
print("nets over 60 um routed in both:", len(rows))
print("share of M2+M3 up by more than 50 points:", sum(1 for row in rows if row[0] > 0.5))
print("up by more than 30 points:", sum(1 for row in rows if row[0] > 0.3))
for row in rows[:15]:
    print("%-50s %6.1f um -> %6.1f um, M2+M3 %3.0f%% -> %3.0f%%" % (row[1], row[2], row[3], 100 * row[4], 100 * row[5]))

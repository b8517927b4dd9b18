# Bad copies of the top for the layout checks

import os

import odb

kind = os.environ["BAD_KIND"]
source = os.environ["BAD_INPUT"]
target = os.environ["BAD_OUTPUT"]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"bad_copy: {kind} from {source}")

if kind == "tm2":
    # Add a 5 um line 4 um beside the first TopMetal2 strap, along it for 100 um
    layer = database.getTech().findLayer("TopMetal2")
    strap = None
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if strap is None and not box.isVia() and box.getTechLayer() == layer \
                        and min(box.getDX(), box.getDY()) >= 5 * dbu and max(box.getDX(), box.getDY()) >= 200 * dbu:
                    strap = (net, box)
    if strap is None:
        raise SystemExit("bad_copy: no TopMetal2 strap of 5 um by 200 um")
    net, box = strap
    if box.getDX() > box.getDY():
        x1 = (box.xMin() + box.xMax()) // 2
        y1 = box.yMax() + 4 * dbu
        x2, y2 = x1 + 100 * dbu, y1 + 5 * dbu
    else:
        x1 = box.xMax() + 4 * dbu
        y1 = (box.yMin() + box.yMax()) // 2
        x2, y2 = x1 + 5 * dbu, y1 + 100 * dbu
    wire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(wire, layer, x1, y1, x2, y2, "STRIPE")
    print(f"bad_copy: line ({x1 / dbu:.2f}, {y1 / dbu:.2f}) to ({x2 / dbu:.2f}, {y2 / dbu:.2f}) um beside a {net.getName()} strap")
elif kind == "alignment":
    # Move tile 1 north by one Metal3 track
    tile = block.findInst("u_tile1")
    x, y = tile.getLocation()
    status = tile.getPlacementStatus()
    track = round(0.42 * dbu)
    tile.setPlacementStatus("PLACED")
    tile.setLocation(x, y + track)
    tile.setPlacementStatus(status)
    print(f"bad_copy: u_tile1 moved from y {y / dbu:.2f} to {(y + track) / dbu:.2f} um")
else:
    raise SystemExit(f"bad_copy: unknown kind {kind}")

odb.write_db(database, target)
print(f"bad_copy: wrote {target}")

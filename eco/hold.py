"""Holds the routed nets of a patched database while the ECO routes.

Usage: openroad -python -exit eco/hold.py IN.odb OUT.odb [FREE]

The detailed router rips up and moves the wires of nets near the ones it
routes, so an incremental route on the whole database changes many nets
that the patch never touched. Here every signal net that kept its wires
gets a copy: a special net named eco_hold_ID (ID the net's own id) with
each shape of its wire (segments with their end extensions, patches and
vias) as a special wire, which the router keeps fixed and names in any
violation. The net itself is left as it is. eco/route.tcl takes each held
net out of the router's sight while it routes (its pins disconnected, its
wire detached) and puts it back after, and then deletes the copies. Nets
without wires (the patch's) and supply nets get no copy. FREE names nets,
one a line, that are not held but lose their wires and are routed again:
eco/route.tcl writes there the held nets that block a new one, and the
route stage then starts again from the patched database.
"""
import os
import sys

import odb


HOLD_PREFIX = "eco_hold_"


def hold(block, free):
    held = boxes = vias = freed = 0
    for net in list(block.getNets()):
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getName() in free:
            odb.dbWire_destroy(wire)
            freed += 1
            continue
        copy = odb.dbNet_create(block, f"{HOLD_PREFIX}{net.getId()}")
        if copy is None:
            raise SystemExit(f"hold: cannot create the copy of net {net.getName()}")
        copy.setSpecial()
        copy.setSigType("SIGNAL")
        swire = odb.dbSWire_create(copy, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia() or shape.getVia()
                    if via is None:
                        raise SystemExit(f"hold: via without a definition on net {net.getName()}")
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                    vias += 1
                else:
                    box = shape.getBox()
                    odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                                      box.xMax(), box.yMax(), "NONE")
                    boxes += 1
        held += 1
    return held, boxes, vias, freed


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: openroad -python -exit eco/hold.py IN.odb OUT.odb [FREE]")
    free = set()
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as names:
            free = {line.strip() for line in names if line.strip()}
    if not os.path.isfile(sys.argv[1]):
        raise SystemExit(f"hold: no database {sys.argv[1]}")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"hold: no block in {sys.argv[1]}")
    block = db.getChip().getBlock()
    held, boxes, vias, freed = hold(block, free)
    if held == 0:
        raise SystemExit("hold: no routed signal net found")
    if freed != len(free):
        raise SystemExit(f"hold: {len(free) - freed} of the {len(free)} nets to free are not routed nets")
    print(f"hold: {held} nets held as special wires ({boxes} segments and patches, {vias} vias), "
          f"{freed} freed to route again")
    odb.write_db(db, sys.argv[2])


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Half-perimeter wire length of the top's nets that merge's dispatch buses
drive, by bus, and the vertical span each bus covers, read from a placed or
routed top database.

    openroad -python -no_splash -exit runs/scripts/dispatch_wire.py TOP.odb

Every bus must be found (206 nets each), else it stops with exit 2."""
import sys

import odb

if len(sys.argv) != 2:
    print("usage: dispatch_wire.py TOP.odb")
    sys.exit(2)
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
merge = block.findInst("u_merge")
if merge is None:
    print("dispatch_wire: no u_merge")
    sys.exit(2)
total = 0.0
for bank in range(4):
    length, count, rise = 0.0, 0, 0.0
    for iterm in merge.getITerms():
        if not iterm.getMTerm().getName().startswith(f"dispatch{bank}_"):
            continue
        net = iterm.getNet()
        if net is None:
            continue
        xs, ys = [], []
        for other in net.getITerms():
            box = other.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2)
            ys.append((box.yMin() + box.yMax()) / 2)
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2)
            ys.append((box.yMin() + box.yMax()) / 2)
        length += (max(xs) - min(xs) + max(ys) - min(ys)) / units
        rise += (max(ys) - min(ys)) / units
        count += 1
    if count != 206:
        print(f"dispatch_wire: dispatch{bank} has {count} nets, not 206")
        sys.exit(2)
    total += length
    print(f"dispatch{bank}: {count} nets, {length:,.0f} um half-perimeter, {rise:,.0f} um of it vertical")
print(f"all four: {total:,.0f} um")

#!/usr/bin/env python3
"""Writes every port pin box and every hard instance box and orientation of a
top database, one a line, in database units, sorted by name, so that two
layouts can be compared with diff.

    openroad -python -no_splash -exit runs/scripts/hard_instances_pins.py TOP.odb OUT.txt
"""
import odb, sys

db=odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); b=db.getChip().getBlock()
with open(sys.argv[2],'w') as f:
    for bt in sorted(b.getBTerms(), key=lambda t:t.getName()):
        for bp in bt.getBPins():
            for box in bp.getBoxes():
                f.write(f"{bt.getName()} {box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for i in sorted(b.getInsts(), key=lambda t:t.getName()):
        if i.getMaster().isBlock():
            bb=i.getBBox(); f.write(f"INST {i.getName()} {bb.xMin()} {bb.yMin()} {bb.xMax()} {bb.yMax()} {i.getOrient()}\n")

# deliberate test bug: moves one south-edge pin of a bank floorplan into the
# span of a core supply strap pair of its layer, for
# flow/partition/pin_clearance.tcl to catch
# openroad -python -no_splash -exit tests/faults/pin_in_strap_span.py IN.odb OUT.odb
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# the first core M5 strap pair that reaches the south core edge
core = block.getCoreArea()
spans = []
for name in ("VDD", "VSS"):
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M5":
                continue
            if box.getDY() > box.getDX() and box.yMin() <= core.yMin() + 100:
                spans.append((box.xMin(), box.xMax()))
low, high = min(spans)

# dispatch_valid moved onto the strap's centre line
pin = block.findBTerm("dispatch_valid").getBPins()[0]
box = pin.getBoxes()[0]
layer, width, bottom, top = box.getTechLayer(), box.getDX(), box.yMin(), box.yMax()
centre = (low + high) // 2
odb.dbBox.destroy(box)
odb.dbBox.create(pin, layer, centre - width // 2, bottom, centre + width // 2, top)
odb.write_db(db, target)
print(f"dispatch_valid moved to x = {centre / 1000:.3f} um, in the M5 strap span {low / 1000:.3f} to {high / 1000:.3f} um")

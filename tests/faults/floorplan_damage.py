# deliberate test bug: damages a copy of a placed bank for floorplan_check to catch
# openroad -python -no_splash -exit tests/faults/floorplan_damage.py IN.odb OUT.odb
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# west quote macro turned back to R0, so its pins face the core edge
quote = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128")
left, bottom = quote.getBBox().xMin(), quote.getBBox().yMin()
quote.setPlacementStatus("PLACED")
quote.setOrient("R0")
quote.setLocation(left, bottom)

# one port moved to the north edge
die = block.getDieArea()
pin = block.findBTerm("scan_out[0]").getBPins()[0]
box = pin.getBoxes()[0]
layer, left, right = box.getTechLayer(), box.xMin(), box.xMax()
odb.dbBox.destroy(box)
odb.dbBox.create(pin, layer, left, die.yMax() - 192, right, die.yMax())

# chain 1 cut short: its tenth flop takes its scan input from the port
def scan_input(net):
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI":
            return iterm
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
            return scan_input(iterm.getInst().findITerm("Y").getNet())
    raise SystemExit("chain 1 cannot be followed")


head = block.findBTerm("scan_in[1]").getNet()
net = head
for _ in range(10):
    tenth = scan_input(net)
    net = tenth.getInst().findITerm("QN").getNet()
tenth.disconnect()
tenth.connect(head)

odb.write_db(db, target)
print(f"damaged copy written to {target}")

# deliberate test bug: the top's own chains each lose scan_en at one flop (chain 14 position 100, chain 15 position 50)
# openroad -python -no_splash -exit tests/faults/engine_scan_enable_cut.py IN.odb CHAINS.tsv OUT.odb
import sys

import odb

source, chains, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

rows = [line.split("\t") for line in open(chains).read().splitlines()[1:]]
tie = odb.dbInst_create(block, db.findMaster("TIELOx1_ASAP7_75t_R"), "fault_tie")
low = odb.dbNet_create(block, "fault_low")
tie.findITerm("L").connect(low)
for chain, position in (("14", "100"), ("15", "50")):
    wanted = next(name for c, p, name in rows if c == chain and p == position).replace("\\", "")
    victim = next(inst for inst in block.getInsts() if inst.getName().replace("\\", "") == wanted)
    victim.findITerm("SE").disconnect()
    victim.findITerm("SE").connect(low)
    print(f"{victim.getName()} now has SE tied low")

odb.write_db(db, target)

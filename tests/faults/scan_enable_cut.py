# deliberate test bug: one scan flop of chain 1 loses scan_en, so the chain captures functional data there
# openroad -python -no_splash -exit tests/faults/scan_enable_cut.py IN.odb CHAINS.tsv OUT.odb
import sys

import odb

source, chains, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

rows = [line.split("\t") for line in open(chains).read().splitlines()[1:]]
wanted = next(name for chain, position, name in rows if chain == "1" and position == "100").replace("\\", "")
victim = next(inst for inst in block.getInsts() if inst.getName().replace("\\", "") == wanted)

tie = odb.dbInst_create(block, db.findMaster("TIELOx1_ASAP7_75t_R"), "fault_tie")
low = odb.dbNet_create(block, "fault_low")
tie.findITerm("L").connect(low)
victim.findITerm("SE").disconnect()
victim.findITerm("SE").connect(low)

odb.write_db(db, target)
print(f"{victim.getName()} now has SE tied low in {target}")

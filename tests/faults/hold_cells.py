import sys

import odb
from openroad import Design, Tech

# the final database with more hold delay cells: one in front of the data input of each of
# the first flops by name, named as the hold repair names its cells
source, target, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
master = design.getDb().findMaster("sg13g2_dlygate4sd3_1")

flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdfrbpq")),
               key=lambda inst: inst.getName())
added = 0
for flop in flops:
    data = flop.findITerm("D")
    if data.getNet() is None:
        continue
    cell = odb.dbInst_create(block, master, f"hold_fault_{added}")
    net = odb.dbNet_create(block, f"hold_fault_{added}")
    cell.findITerm("A").connect(data.getNet())
    data.disconnect()
    data.connect(net)
    cell.findITerm("X").connect(net)
    cell.setLocation(*flop.getLocation())
    cell.setPlacementStatus("PLACED")
    added += 1
    if added == count:
        break
if added != count:
    sys.exit(f"{source}: {added} flops with a data input, {count} wanted")
design.writeDb(target)
print(f"{added} hold delay cells added")

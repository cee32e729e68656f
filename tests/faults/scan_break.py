import sys

from openroad import Design, Tech

# the final database with one chain cut: a flop's scan data input left open
source, target, flop = sys.argv[1], sys.argv[2], sys.argv[3]
tech = Tech()
design = Design(tech)
design.readDb(source)
found = [inst for inst in design.getBlock().getInsts() if inst.getName().replace("\\", "") == flop]
if len(found) != 1:
    sys.exit(f"{len(found)} instances named {flop} in {source}")
found[0].findITerm("SCD").disconnect()
design.writeDb(target)
print(f"{flop}: SCD left open")

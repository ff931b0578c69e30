import sys

import odb

if len(sys.argv) != 4:
    sys.exit("usage: eco_new_cells.py FINAL.odb START.odb OUTPUT.txt")

final = odb.dbDatabase.create()
odb.read_db(final, sys.argv[1])
start = odb.dbDatabase.create()
odb.read_db(start, sys.argv[2])
block = final.getChip().getBlock()
start_block = start.getChip().getBlock()

# cells of the final layout that the start database does not have, fill aside, with their boxes in um
count = 0
with open(sys.argv[3], "w") as out:
    for inst in block.getInsts():
        if inst.getMaster().getType() != "CORE" or start_block.findInst(inst.getName()) is not None:
            continue
        box = inst.getBBox()
        out.write(f"{inst.getName()} {box.xMin() / 1000} {box.yMin() / 1000} {box.xMax() / 1000} {box.yMax() / 1000}\n")
        count += 1
if count == 0:
    sys.exit("no new cell in the final layout")
print(f"{count} new cells")

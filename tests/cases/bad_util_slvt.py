#!/usr/bin/env python3
import sys

import odb

SHARE = 0.40

source, output = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
database = odb.read_db(database, source)
block = database.getChip().getBlock()

# Enough LVT cells move to their SLVT twins to put the share at 40%, just over the 35% limit.
cells = [inst for inst in block.getInsts() if "_ASAP7_75t_" in inst.getMaster().getName()
         and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
wanted = int(SHARE * len(cells)) - sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
swapped = 0
for inst in cells:
    if swapped >= wanted:
        break
    name = inst.getMaster().getName()
    if name.endswith("_ASAP7_75t_L"):
        twin = database.findMaster(name[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
print(f"swapped {swapped} of {len(cells)} cells to SLVT")
odb.write_db(database, output)

#!/usr/bin/env python3
import os
import sys

import odb

source, output = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
database = odb.read_db(database, source)
block = database.getChip().getBlock()

# One candidate SRAM is taken out, so the floorplan is about seven points under its target.
sram = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128")
print(f"removed {sram.getName()}")
odb.dbInst_destroy(sram)

# The area report is rewritten to match, so that only the utilization is wrong.
to_um = 1.0 / block.getDbUnitsPerMicron()
cells = 0.0
macros = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * to_um * master.getHeight() * to_um
    if master.isBlock():
        macros += area
    elif not master.getName().startswith("TAPCELL"):
        cells += area
core = block.getCoreArea()
width = core.dx() * to_um
height = core.dy() * to_um
os.makedirs(output, exist_ok=True)
with open(os.path.join(output, "2_floorplan.area"), "w") as report:
    report.write(f"cell_area_um2 {cells:.1f}\n")
    report.write(f"macro_area_um2 {macros:.1f}\n")
    report.write(f"core_um {width:.3f} {height:.3f}\n")
    report.write(f"utilization_pct {100.0 * (cells + macros) / (width * height):.1f}\n")
odb.write_db(database, os.path.join(output, "2_floorplan.odb"))

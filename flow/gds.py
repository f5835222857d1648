import re
import sys

import pya

# Run as: klayout -zz -r flow/gds.py -rd design=NAME -rd def_file=DEF -rd lef_files="..." -rd gds_files="..."
#   -rd tech_file=LYT -rd out_file=GDS
# The kit has no layout for its fake SRAMs and register files, so they stay empty cells (black boxes).
ALLOW_EMPTY = re.compile(r"fake(ram|regfile).*")

# DEF WITH ITS LEFS
# The LEFs are given by absolute path. The technology file's own list counts from the DEF's folder, where the vias
# would be lost without an error, and LEFs beside the DEF (the level's abstract) must not be read.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# Every cell but the vias is emptied of its LEF view and then filled from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# PARTITIONS
# A partition's own GDS fills its empty cell. Standard cells that it shares with the top keep the kit's layout.
blocks = globals().get("block_gds", "").split()
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in blocks:
    reader = pya.Layout()
    reader.read(path)
    name = reader.top_cell().name
    if not layout.has_cell(name):
        print(f"[ERROR] the DEF places no {name}")
        sys.exit(1)
    layout.cell(name).ghost_cell = True
    layout.read(path, block_options)
    print(f"[INFO] {name} from {path}")

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if ALLOW_EMPTY.match(cell.name):
            print(f"[INFO] {cell.name} has no layout in the kit and stays a black box")
        else:
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

result.write(out_file)
print(f"[INFO] wrote {out_file} with {result.cells()} cells")
sys.exit(1 if errors else 0)

# Run as: klayout -zz -r scripts/merge_gds.py -rd def=DEF -rd lyt=LYT -rd lefs="..." -rd gds="..." -rd out=GDS
#   [-rd empty=REGEX]
import re
import sys

import pya

# INPUTS
names = globals()
for key in ("def", "lyt", "lefs", "gds", "out"):
    if key not in names or not names[key]:
        sys.exit(f"merge_gds: -rd {key}=... is required")
def_file = names["def"]
lef_files = names["lefs"].split()
gds_files = names["gds"].split()
empty_pattern = re.compile(names.get("empty") or "^$")

# READ THE LAYOUT
# The LEF files are given with absolute paths, because the technology file's own
# paths count from the folder of the DEF and would lose the vias.
technology = pya.Technology()
technology.load(names["lyt"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell that the DEF places is replaced by its layout from the cell libraries.
# Cells without one must match the pattern of cells allowed to stay empty.
library = pya.Layout()
for path in gds_files:
    library.read(path)
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if empty_pattern.search(cell.name):
            cell.clear()
        elif cell.is_empty():
            missing.append(cell.name)
        # A via cell of the DEF keeps its own shapes
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

layout.write(names["out"])
print(f"merge_gds: {len(layout.top_cells())} top cell, {layout.cells()} cells written to {names['out']}")

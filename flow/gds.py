import os
import re
import sys

import pya

# LAYER TECHNOLOGY
# The kit's KLayout technology names its LEF by a path inside the platform,
# so a run-time copy names the LEFs of this level instead.
build = os.environ["OUT"]
platform = os.environ["PLATFORM_DIR"]
lefs = os.environ["LEF_FILES"].split()
gds_files = os.environ["GDS_FILES"].split()
design = os.environ["DESIGN"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# CELLS FROM THE DEF, LAYOUTS FROM THE LIBRARIES
layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files:
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# The SRAM macros have no layout in the kit, only their LEF.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not re.match(r"fake(ram|regfile)_", cell.name):
        print(f"GDS cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"GDS orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
merged.write(os.path.join(build, "6_final.gds"))
print(f"GDS {design}: {merged.cells()} cells written")

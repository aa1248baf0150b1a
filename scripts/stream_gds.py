# klayout -b -r scripts/stream_gds.py -rd design=NAME -rd def_file=DEF -rd out_file=GDS -rd lef_files="..." -rd gds_files="..."
import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
technology = pya.Technology()
technology.load(os.path.join(kit, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(kit, "sg13g2.map")
# the reader takes relative LEF paths from the DEF's folder, and drops a missing one with a warning only
lefs = [os.path.abspath(path) for path in lef_files.split()]
missing = [path for path in lefs if not os.path.exists(path)]
if missing:
    print(f"missing LEF: {' '.join(missing)}")
    sys.exit(1)
config.lef_files = lefs
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# the cells' abstracts are emptied so that the kit's and the blocks' layouts fill them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# a block's layout repeats the kit's cells, so each read replaces a cell rather than adding to it
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# the SRAM's own layout holds a few empty filler cells
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_16x2_", cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed")
        errors += 1
# no time stamps in the header, so that the same database always streams to the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out_file, save)
print(f"{out_file}: {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)

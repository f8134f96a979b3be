import re
import sys

import pya

# Arguments come from klayout -rd: def_file, gds_file, lef_files, gds_files, layer_map
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options

# The technology names its LEF relative to the DEF's folder. Given in full
# here, so that a DEF outside the platform keeps its vias.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_name = "sva"
top_index = layout.cell(top_name).cell_index()

# CELL LAYOUTS
# The DEF reader makes each cell from its LEF. Those are emptied and filled
# from the kit's GDS, except the vias that the DEF defines.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# The memories have no layout and stay empty, as black boxes.
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not re.match(r"fakeram_", cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
stream.write(gds_file)
print(f"wrote {gds_file}, {sum(1 for _ in stream.each_cell())} cells")

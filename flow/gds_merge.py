# Routed DEF to GDS with the cells' layouts

import sys
import pya

# Read the arguments given with -rd
lef_files = lef_files.split()
gds_files = gds_files.split()

# Give the LEFs by their full paths
# The technology file lists its LEF relative to the DEF's folder, and a DEF
# read from another folder then loses its vias with only a warning.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_layout_files = gds_files
options.lefdef_config.macro_resolution_mode = 0

print(f"gds: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Empty the SRAM stubs
# The kit has no layout for fakeram macros, so they stay black boxes, as in
# the stock flow, instead of carrying their LEF pins as metal.
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.clear()

# Check that every cell has a layout and the routing has its vias
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("fakeram"):
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    print(f"gds: cells without layout: {' '.join(sorted(set(empty))[:20])}")
    sys.exit(1)
# The DEF reader puts the vias into cells of their own
via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55}
for via, number in via_layers.items():
    shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != number:
            continue
        for cell in layout.each_cell():
            if cell.name.startswith("VIA"):
                shapes += cell.shapes(index).size()
    if shapes == 0:
        print(f"gds: no {via} shapes in the via cells")
        sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file} with top cell {top.name}")

# Merge the blocks' copies of cells into the pair's own

import re
import sys

import klayout.db as db

gds_file = sys.argv[1]
layout = db.Layout()
layout.read(gds_file)


# Return a cell's flattened shapes by layer
def flat_shapes(cell):
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            shapes[index] = region
    return shapes


# Two cells are the same if every layer's shapes match
def same_layout(first, second):
    a = flat_shapes(first)
    b = flat_shapes(second)
    if set(a) != set(b):
        return False
    return all((a[index] ^ b[index]).is_empty() for index in a)


# Replace each renamed copy that matches its original
merged = []
differing = []
for cell in list(layout.each_cell()):
    found = re.fullmatch(r"(.+)\$\d+", cell.name)
    if not found or not layout.has_cell(found.group(1)):
        continue
    original = layout.cell(found.group(1))
    if not same_layout(cell, original):
        differing.append(cell.name)
        continue
    for parent_index in list(cell.each_parent_cell()):
        parent = layout.cell(parent_index)
        for instance in list(parent.each_inst()):
            if instance.cell_index == cell.cell_index():
                instance.cell_index = original.cell_index()
    merged.append(cell.name)
    layout.delete_cell(cell.cell_index())

print(f"gds: merged {len(merged)} renamed copies into their originals")
if differing:
    print(f"gds: copies that differ from their originals: {' '.join(differing)}")
    sys.exit(1)
layout.write(gds_file)
print(f"gds: wrote {gds_file}")

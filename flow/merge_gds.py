import os
import re
import sys

import pya

design = os.environ["DESIGN_NAME"]
cell_gds = os.environ["GDS_FILES"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "") or "$^")

# DEF with the LEF views
# LEF paths in the kit's .lyt are relative to the DEF's folder, so they are given in full here.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options
lefs = [os.path.abspath(lef) for lef in os.environ["LEF_FILES"].split()]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF_FILE"], options)
top_index = layout.cell(design).cell_index()

# The DEF reader fills each cell from its LEF view. Those shapes go, so that the cell GDS
# replaces them, but the vias that the reader built from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cell_gds:
    layout.read(path)

# partitions
# A partition's GDS holds its own copies of the kit's cells, which give way to the kit's, and via
# cells that can share a name with the top's but not their shapes, so those are renamed.
errors = 0
for path in os.environ.get("BLOCK_GDS_FILES", "").split():
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    target = layout.cell(block_top.name)
    if abs(block.dbu - layout.dbu) > 1e-9 or target is None or target.parent_cells() == 0:
        print(f"merge: ERROR {path} does not fit {design} (cell {block_top.name}, dbu {block.dbu})")
        errors += 1
        continue
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index() or layout.cell(cell.name) is None:
            continue
        if cell.name.startswith("VIA_"):
            cell.name = f"{block_top.name}_{cell.name}"
        else:
            cell.clear()
    staged = os.environ["GDS_FILE"] + f".{block_top.name}.gds"
    block.write(staged)
    layout.read(staged)
    os.remove(staged)
    print(f"merge: {block_top.name} from {path}, {block_top.bbox().width() * block.dbu:.2f} um wide")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"merge: {cell.name} has no layout, kept as an empty cell")
        else:
            print(f"merge: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"merge: ERROR {cell.name} is not placed in {design}")
        errors += 1

merged.write(os.environ["GDS_FILE"])
print(f"merge: {os.environ['GDS_FILE']} written, {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)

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

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

errors = 0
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

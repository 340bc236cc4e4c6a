# Stream a routed DEF to GDS with the cells' own layouts
# (klayout -zz -r, with tech_file, def_file, top_cell, gds_file, lef_files, cell_gds and empty_cells given by -rd)
import re
import sys

import pya

# The technology file's LEF paths count from the DEF's folder, and a LEF that
# is not found costs the vias with only a warning, so every LEF is given here
# with its full path.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_cell).cell_index()

# Cells keep the names and places of the DEF and take their shapes from the
# libraries' GDS in place of the LEF abstracts. Vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_cell).copy_tree(layout.cell(top_cell))

allowed = re.compile(empty_cells)
errors = 0
blank = []
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            blank.append(cell.name)
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top_cell and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is placed nowhere")
        errors += 1

print(f"Cells {result.cells()} in {gds_file}")
print(f"Empty cells left as black boxes: {' '.join(sorted(blank)) or 'none'}")
if errors:
    sys.exit(1)
# The GDS carries no write dates, so that a rebuild from the same inputs
# gives the same file byte for byte.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(gds_file, options)

# GDS of the final DEF with the kit's cells (klayout -zz -r stream_gds.py -rd ...)

import re
import sys

import pya

# LEF paths are given whole, because relative ones count from the DEF's folder and vias then go missing.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# Only the SRAMs may stay empty: the kit ships no layout for them.
allowed = re.compile(allow_empty)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != design:
        if allowed.match(cell.name):
            print(f"empty cell allowed: {cell.name}")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

result.write(gds_file)
print(f"wrote {gds_file}, {errors} errors")
sys.exit(1 if errors else 0)

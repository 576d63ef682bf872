# GDS from the final DEF

import re
import sys

import pya

# Read the DEF with every LEF named by its full path
# The technology's own LEF path counts from the DEF's folder, and a GDS streamed without it loses its vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream_gds: {def_file} has no cell {top}")

# Replace the cell abstracts by the kit's layout
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split(","):
    print(f"stream_gds: merging {path}")
    layout.read(path)

# Copy the design alone into the output
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))

# Check that every cell has its layout
allowed = re.compile(allow_empty)
errors = 0
for cell in output.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} errors")

output.write(out_file)
print(f"stream_gds: wrote {out_file} with {output.cells()} cells")

# Top GDS with the tiles' layouts

# Run as: klayout -zz -rd design_name=... -rd in_def=... -rd tech_file=...
#   -rd cell_files="kit GDS files" -rd block_files="tile GDS" -rd allow_empty=REGEX
#   -rd out_file=... -r flow/scripts/stream_top.py
#
# The tile's GDS holds its own copies of the kit cells and of the vias that the
# top's DEF also defines. Read into the same layout with KLayout's default, a
# cell of the same name gets both copies' shapes, so every shape of those cells
# came out twice. The blocks are therefore read with SkipNewCell, which keeps a
# cell that already has shapes and still fills the empty cell of each block.

import re
import sys

import pya

errors = 0

# Read the DEF with the technology's LEF views
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design_name).cell_index()

# Empty the abstracts, keeping the DEF's own vias and the top
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the kit's cells, then the blocks'
for path in cell_files.split():
    print(f"stream: cells from {path}")
    layout.read(path)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in block_files.split():
    print(f"stream: blocks from {path}")
    layout.read(path, block_options)

# Copy the top's tree alone
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

# Check for empty and orphan cells
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"stream: {cell.name} left empty, as allowed")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"stream: error: orphan cell {cell.name}")
        errors += 1

if errors:
    print(f"stream: {errors} errors, no GDS written")
    sys.exit(1)
result.write(out_file)
print(f"stream: wrote {out_file} with {result.cells()} cells")

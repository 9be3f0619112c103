# Streams the final DEF to GDS with the platform's layer map, and merges the cells' own layouts.
import re
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Cells that the DEF places stand empty until the kit's GDS of the same name fills them.
for path in gds.split():
    layout.read(path)

missing = [cell.name for cell in layout.each_cell()
           if cell.is_ghost_cell() and not re.fullmatch(allow_empty, cell.name)]
if missing:
    raise RuntimeError("no layout for cells: " + " ".join(sorted(missing)[:10]))

# The reader draws every macro's LEF pins into its cell. A macro with no layout must stay empty,
# or sign-off takes those pins for a drawn layout and judges the spacing between them.
for cell in layout.each_cell():
    if re.fullmatch(allow_empty, cell.name):
        cell.clear_shapes()

# Top cells that came with the kit's files go, so that the design is the only one.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print("wrote", out, "with", layout.cells(), "cells")

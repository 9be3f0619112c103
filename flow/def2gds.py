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
# Cells that the DEF places hold only their LEF shapes until the kit's GDS of the same name fills
# them. The LEF shapes keep a cell from being a ghost, so the check for a missing layout compares
# names with the cells that the GDS files hold.
with open(def_file) as source:
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", source.read(), re.S | re.M)
if not components:
    raise RuntimeError(def_file + " has no COMPONENTS section")
placed = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M))
drawn = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path)

missing = [name for name in placed - drawn if not re.fullmatch(allow_empty, name)]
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

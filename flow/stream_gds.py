import os
import re

import pya

technology = pya.Technology()
technology.load(os.environ["LYT"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in os.environ["LEF"].split()]
lefdef.read_lef_with_def = False

# Every cell is taken from a GDS file. The LEF views only stand in until then, so cells that no
# GDS holds (the fake SRAMs of the kit) stay empty, as the kit ships them.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.environ["DEF_IN"], options)
top = layout.top_cell()

cells = pya.LoadLayoutOptions()
cells.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in os.environ["GDS_CELLS"].split():
    layout.read(path, cells)

empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if empty.fullmatch(cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    raise SystemExit("gds: no layout for " + " ".join(sorted(missing)))

# only the design and what it uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(os.environ["GDS_OUT"])
print(f"gds: {top.name}, {layout.cells()} cells")

"""Stream a routed DEF to GDS with the layouts of its cells and blocks.

Run as: klayout -zz -rd def=DEF -rd out=GDS -rd tech=LYT -rd lefs="..." -rd cells="..." -rd blocks="..." -r flow/gds.py
"""

import os
import sys

import pya

# The LEF/DEF reader takes relative LEF paths from the DEF's folder, and a
# block whose LEF it misses is then placed mirrored without its size.
def_file = globals()["def"]
lefs = [os.path.abspath(path) for path in lefs.split()]
missing = [path for path in lefs if not os.path.exists(path)]
if missing:
    sys.exit(f"gds: missing LEF {' '.join(missing)}")
cell_layouts = cells.split()
block_layouts = blocks.split()

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
# Every master is left as an empty cell, to be filled from the GDS files below
# rather than drawn from its LEF abstract.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells, then blocks
# A block brings the standard cells again, and those copies are skipped.
for path in cell_layouts:
    layout.read(path)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in block_layouts:
    layout.read(path, block_options)

for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell.cell_index(), -1)

# The DRC deck reads metal on datatype 0 only, and the DEF reader puts the
# port shapes on the pin datatype. They are copied down in the top cell.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    target = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(target).insert(shapes)

empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0)]
print(f"gds: {copied} pin shapes copied, cells without layout: {' '.join(sorted(empty)) or 'none'}")
layout.write(out)

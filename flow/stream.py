# ---------------------------------------------------------------
# stream.py  GDS of a routed level from its DEF
# ---------------------------------------------------------------
# Run as: klayout -zz -r flow/stream.py -rd design=NAME -rd def_file=DEF
#   -rd tech_file=LYT -rd lef_files="LEFS" -rd gds_files="GDS" -rd out_file=GDS

import os
import sys

import pya

# ---------------------------------------------------------------
# Routed level
# ---------------------------------------------------------------
# LEF paths are taken relative to the DEF's folder, so they are made
# absolute. A LEF that is not found loses the vias of the technology,
# or turns a block into a dummy whose flipped copies land off place.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

# Placement blockages and register regions have no mask layer.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells read from LEF are abstracts. They are emptied and marked as
# ghosts, so that the layouts read next fill them.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    cell.ghost_cell = True

# ---------------------------------------------------------------
# Cell and block layouts
# ---------------------------------------------------------------
# A block's GDS holds the library cells again. Those already filled
# are skipped, so that no shape is doubled.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files.split():
    layout.read(os.path.abspath(path), skip)

# ---------------------------------------------------------------
# Checks and output
# ---------------------------------------------------------------
# Only the top's own tree is written, so cells of the libraries that
# the level does not use are left out.
errors = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1

if errors:
    sys.exit(1)

writer = pya.SaveLayoutOptions()
writer.write_context_info = False
top.write(out_file, writer)
print(f"stream: wrote {out_file} with {len(top.called_cells())} cells under {design}")

# ----------------------------------------------------------------------------
# gds.py : routed DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r flow/lib/gds.py -rd lyt=LYT -rd def=DEF -rd lefs="..."
#         -rd layouts="..." -rd out=GDS
# Cells stay instances. Every cell of the DEF comes as an empty ghost cell
# and takes the layout of the first file in layouts that holds its name, so a
# block's GDS goes ahead of the kit's cell libraries.

import os
import sys

import klayout.db as db

tech = db.Technology()
tech.load(lyt)

options = tech.load_layout_options
lefdef = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder.
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
# Ghost cells only: no LEF geometry stands in for a missing layout.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Later files add no shapes to a cell that an earlier one filled
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in layouts.split():
    layout.read(path, merge)

empty = sorted(
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and cell.child_cells() == 0 and cell.cell_index() != top.cell_index()
)
allowed = [name for name in empty if name.startswith("fakeram")]
missing = [name for name in empty if name not in allowed]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# Only the design's hierarchy is written: library cells that it does not use stay out.
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
# Without time stamps the same layout gives the same file, which the top's
# sign-off compares with the band's.
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds: {top.name} with {len(list(top.each_inst()))} instances, black boxes {', '.join(allowed) or 'none'}")

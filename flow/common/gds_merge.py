# ==========================================================================
# gds_merge.py : final DEF and cell layouts into one GDS
# ==========================================================================
# Run in KLayout: klayout -zz -r gds_merge.py -rd def_file=F.def
# -rd gds_file=F.gds -rd tech_file=T.lyt -rd lefs="..." -rd cell_gds="..."
# -rd empty_cells=REGEXP

import re
import sys

import pya

# --------------------------------------------------------------------------
# Layout from the DEF
# --------------------------------------------------------------------------

# The technology file gives the layer map; its LEF paths count from the
# DEF's folder, so the LEFs are named here in full.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------

# Each DEF component comes in as an empty cell of its master's name, which
# the cell library's GDS then fills.
for path in cell_gds.split():
    layout.read(path)

used = set(top.called_cells())
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.cell_index() not in used and not cell.is_ghost_cell():
        cell.prune_cell()

empty = re.compile(empty_cells)
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print("gds_merge: no layout for %s" % ", ".join(sorted(set(missing))))
    sys.exit(1)

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

# No time stamps, so that the same layout always gives the same file and a
# rebuild keeps the sign-off of its level.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print("gds_merge: %s, %d cells" % (gds_file, len(top.called_cells()) + 1))

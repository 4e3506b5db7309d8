# ==========================================================================
# gds_merge.py : final DEF and cell layouts into one GDS
# ==========================================================================
# Run in KLayout: klayout -zz -r gds_merge.py -rd def_file=F.def
# -rd gds_file=F.gds -rd tech_file=T.lyt -rd lefs="..." -rd cell_gds="..."
# -rd empty_cells=REGEXP

import os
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
# the cell library's GDS then fills. A hardened block's GDS also holds the
# via cells of its own DEF, whose names the top's DEF can use for other
# geometry; reading both into one cell would add the shapes of each to
# the other. A via cell that is already drawn here keeps its name, and the
# block's copy is renamed after the block.
for path in cell_gds.split():
    part = pya.Layout()
    part.read(path)
    tops = part.top_cells()
    owner = tops[0].name if len(tops) == 1 else re.sub(r"\W", "_", path)
    renamed = 0
    for cell in list(part.each_cell()):
        if not cell.name.startswith("VIA_"):
            continue
        here = layout.cell(cell.name)
        if here is not None and not here.is_empty():
            cell.name = "%s_%s" % (owner, cell.name)
            renamed += 1
    if renamed:
        print("gds_merge: %d via cells of %s renamed after %s" % (renamed, path, owner))
        copy = gds_file + ".part.gds"
        part.write(copy, pya.SaveLayoutOptions())
        layout.read(copy)
        os.remove(copy)
    else:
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

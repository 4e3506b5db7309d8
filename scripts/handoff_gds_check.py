# ==========================================================================
# handoff_gds_check.py : merged GDS holds every hardened block
# ==========================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--blocks", nargs="+", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
misses = 0
if tops != [arguments.top]:
    print("MISS: top cells %s, expected only %s" % (tops, arguments.top))
    misses += 1

# --------------------------------------------------------------------------
# Blocks
# --------------------------------------------------------------------------

# Each block is placed in the top, and its cell holds its own wiring and
# cell instances rather than an empty frame.
top = layout.cell(arguments.top)
if top is None:
    print("FAIL: no cell %s in %s" % (arguments.top, arguments.gds))
    sys.exit(1)
for name in arguments.blocks:
    cell = layout.cell(name)
    if cell is None:
        print("MISS: %s is not in %s" % (name, arguments.gds))
        misses += 1
        continue
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    children = cell.child_instances()
    box = cell.dbbox()
    print("%s: %d placed, %d shapes, %d cell instances, %.3f x %.3f um"
          % (name, placed, shapes, children, box.width(), box.height()))
    if placed == 0 or shapes == 0 or children == 0:
        print("MISS: %s is empty or not placed in %s" % (name, arguments.top))
        misses += 1

if misses:
    print("FAIL: %d misses in %s" % (misses, arguments.gds))
    sys.exit(1)
print("PASS: %s holds %s" % (arguments.gds, ", ".join(arguments.blocks)))

#!/usr/bin/env python3
# ==========================================================================
# check_slvt.py : SLVT share of the cells at every level
# ==========================================================================

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 32.0
LEFT_OUT = {"CORE SPACER", "CORE WELLTAP", "ENDCAP"}


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

# --level NAME=FILE.def, the top first
parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--level", nargs="+", required=True)
options = parser.parse_args()

classes = {}
for lef in options.lef:
    for name, kind in re.findall(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+([A-Z ]+?)\s*;", read(lef), re.M):
        classes[name] = kind
if not classes:
    fail("no cell classes in " + " ".join(options.lef))

levels = []
for entry in options.level:
    name, _, path = entry.partition("=")
    if not path:
        fail(f"'{entry}' is not NAME=FILE")
    text = read(path)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no components")
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))
    levels.append((name, path, masters))

# --------------------------------------------------------------------------
# Shares
# --------------------------------------------------------------------------

# Fill, decap and tap cells are left out, and so are the SRAMs and
# partitions, which are in no cell library. A cell's Vt is the last field
# of its name.
def count(masters):
    cells = Counter()
    for master, number in masters.items():
        kind = classes.get(master)
        if kind is None and "_ASAP7_" in master:
            fail(f"{master} is in none of the cell libraries given")
        if kind is None or kind in LEFT_OUT or kind.startswith("ENDCAP"):
            continue
        vt = master.rsplit("_", 1)[-1]
        cells[vt] += number
    return cells

top_name, top_path, top_masters = levels[0]
rows = []
chip = count(top_masters)
for name, path, masters in levels:
    cells = count(masters)
    if not cells:
        fail(f"{path} holds no standard cells")
    rows.append((name, cells))
    if name != top_name:
        copies = top_masters.get(name, 0)
        if copies == 0:
            fail(f"the top ({top_path}) holds no instance of {name}")
        for vt, number in cells.items():
            chip[vt] += copies * number
rows.append(("all levels", chip))

print(f"{'level':<18} {'cells':>9} {'SLVT':>8} {'share':>7}")
misses = 0
for name, cells in rows:
    total = sum(cells.values())
    slvt = cells.get("SL", 0)
    share = 100.0 * slvt / total
    verdict = "ok"
    if share > LIMIT_PCT:
        verdict = "MISS"
        misses += 1
    print(f"{name:<18} {total:>9} {slvt:>8} {share:>6.1f}%  {verdict}")

if misses:
    fail(f"{misses} levels over {LIMIT_PCT}% SLVT")
print(f"PASS: SLVT share at most {LIMIT_PCT}% at every level")

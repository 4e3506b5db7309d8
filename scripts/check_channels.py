#!/usr/bin/env python3
# ==========================================================================
# check_channels.py : channel widths between the top's partitions
# ==========================================================================

import argparse
import re
import sys

LIMIT_UM = 12.0
SLACK_UM = 0.001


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

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
options = parser.parse_args()

sizes = {}
for lef in options.lef:
    for name, width, height in re.findall(
            r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read(lef), re.M | re.S):
        sizes[name] = (float(width), float(height))
if not sizes:
    fail("no macro sizes in " + " ".join(options.lef))

text = read(options.def_file)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die = re.search(r"^DIEAREA (.*?);", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not (units and die and components):
    fail(f"{options.def_file} has no units, die area or components")
dbu = float(units.group(1))

# --------------------------------------------------------------------------
# Elbow
# --------------------------------------------------------------------------

# The elbow's inner corner is the one concave vertex of the L.
points = [(float(x) / dbu, float(y) / dbu)
          for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
if len(points) != 6:
    fail(f"die area has {len(points)} vertices, not the six of an L")
area = sum(points[i][0] * points[(i + 1) % 6][1] - points[(i + 1) % 6][0] * points[i][1]
           for i in range(6))
concave = []
for i in range(6):
    (ax, ay), (bx, by), (cx, cy) = points[i - 1], points[i], points[(i + 1) % 6]
    turn = (bx - ax) * (cy - by) - (by - ay) * (cx - bx)
    if turn * area < 0:
        concave.append((bx, by))
if len(concave) != 1:
    fail(f"die area has {len(concave)} concave corners, not one")
elbow_x, elbow_y = concave[0]

# --------------------------------------------------------------------------
# Partitions by arm
# --------------------------------------------------------------------------

pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM|LOCKED|COVER)"
                     r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
south = []
west = []
for entry in components.group(1).split(";"):
    found = pattern.search(entry)
    if not found or found.group(2) not in sizes:
        continue
    name, master, x, y, orient = found.groups()
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x_min = float(x) / dbu
    y_min = float(y) / dbu
    box = (name.replace("\\", ""), x_min, y_min, x_min + width, y_min + height)
    if x_min >= elbow_x:
        south.append(box)
    elif y_min >= elbow_y:
        west.append(box)
    else:
        fail(f"{box[0]} stands in the elbow")
if not south or not west:
    fail(f"{len(south)} partitions in the south arm and {len(west)} in the west arm")

# --------------------------------------------------------------------------
# Channels
# --------------------------------------------------------------------------

channels = []
previous = ("elbow", elbow_x)
for name, x_min, y_min, x_max, y_max in sorted(south, key=lambda box: box[1]):
    channels.append((previous[0], name, x_min - previous[1]))
    previous = (name, x_max)
previous = ("elbow", elbow_y)
for name, x_min, y_min, x_max, y_max in sorted(west, key=lambda box: box[2]):
    channels.append((previous[0], name, y_min - previous[1]))
    previous = (name, y_max)

print(f"{options.def_file}: elbow corner at ({elbow_x:.3f}, {elbow_y:.3f}) um")
print(f"{'from':<22} {'to':<22} {'width (um)':>10}")
misses = 0
for start, end, width in channels:
    verdict = "ok"
    if width > LIMIT_UM + SLACK_UM or width < 0:
        verdict = "MISS"
        misses += 1
    print(f"{start:<22} {end:<22} {width:>10.3f}  {verdict}")

widest = max(width for start, end, width in channels)
if misses:
    fail(f"{misses} of {len(channels)} channels outside 0 to {LIMIT_UM} um")
print(f"PASS: {len(channels)} channels, widest {widest:.3f} um, limit {LIMIT_UM} um")

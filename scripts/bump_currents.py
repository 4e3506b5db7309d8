#!/usr/bin/env python3
# ==========================================================================
# bump_currents.py : current of each bump from a drop analysis
# ==========================================================================

import argparse
import csv
import math
import sys


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--net", required=True)
parser.add_argument("--sources", required=True, help="source file of the analysis (x, y, size, volts)")
parser.add_argument("--current", required=True, help="segment currents of the analysis (A)")
parser.add_argument("--bumps", required=True, help="bumps.csv of the bump plan")
parser.add_argument("--layer", default="M9")
args = parser.parse_args()

# --------------------------------------------------------------------------
# Bumps and feed points
# --------------------------------------------------------------------------

bumps = []
with open(args.bumps) as handle:
    for row in csv.DictReader(handle):
        if row["net"] == args.net:
            bumps.append((float(row["x_um"]), float(row["y_um"]), float(row["pad_um"])))
if not bumps:
    fail(f"{args.bumps} has no bump of {args.net}")

# Each feed point belongs to the bump whose pad holds it.
points = []
with open(args.sources) as handle:
    for line in handle:
        if not line.strip():
            continue
        try:
            x, y, size, _ = (float(field) for field in line.split(","))
        except ValueError:
            fail(f"{args.sources}: cannot read '{line.strip()}'")
        owner = None
        for index, (bx, by, pad) in enumerate(bumps):
            if abs(x - bx) <= pad / 2 and abs(y - by) <= pad / 2:
                owner = index
                break
        if owner is None:
            fail(f"feed point ({x}, {y}) lies under no {args.net} pad")
        points.append((x, y, size / 2, owner))

# --------------------------------------------------------------------------
# Current out of each feed point
# --------------------------------------------------------------------------

# A node of the top layer inside a source's square is fed by it. The
# current of a feed point is the sum over the segments that join one of
# its nodes to a node that is not fed.
grid = {}
cell = 2.0
for index, (x, y, half, _) in enumerate(points):
    grid.setdefault((math.floor(x / cell), math.floor(y / cell)), []).append(index)


def feed_point(layer, x, y):
    if layer != args.layer:
        return None
    key_x = math.floor(x / cell)
    key_y = math.floor(y / cell)
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for index in grid.get((key_x + dx, key_y + dy), ()):
                px, py, half, _ = points[index]
                if abs(x - px) <= half + 1e-4 and abs(y - py) <= half + 1e-4:
                    return index
    return None


point_current = [0.0] * len(points)
total = 0.0
segments = 0
with open(args.current) as handle:
    reader = csv.reader(handle)
    header = next(reader, None)
    if header is None or len(header) != 7 or header[-1].strip() != "Current":
        fail(f"{args.current} has an unknown header: {header}")
    for row in reader:
        try:
            layer_a, xa, ya, layer_b, xb, yb, amperes = row
            xa, ya, xb, yb, amperes = float(xa), float(ya), float(xb), float(yb), float(amperes)
        except ValueError:
            fail(f"{args.current}: cannot read {row}")
        segments += 1
        a = feed_point(layer_a.strip(), xa, ya)
        b = feed_point(layer_b.strip(), xb, yb)
        if (a is None) == (b is None):
            continue
        index = a if a is not None else b
        point_current[index] += abs(amperes)
        total += abs(amperes)
if segments == 0:
    fail(f"{args.current} holds no segment")

bump_current = [0.0] * len(bumps)
for (_, _, _, owner), amperes in zip(points, point_current):
    bump_current[owner] += amperes

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

print(f"bumps: {args.net} {len(bumps)} bumps, {len(points)} feed points, {segments} segments")
for (x, y, _), amperes in zip(bumps, bump_current):
    print(f"bumps: {args.net} bump at ({x:.1f}, {y:.1f}) um {amperes * 1e3:7.2f} mA")
worst = max(range(len(bumps)), key=lambda index: bump_current[index])
print(f"bumps: {args.net} sum {total * 1e3:.1f} mA, mean {total * 1e3 / len(bumps):.1f} mA, "
      f"worst {bump_current[worst] * 1e3:.1f} mA at ({bumps[worst][0]:.1f}, {bumps[worst][1]:.1f}) um")

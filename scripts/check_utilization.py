#!/usr/bin/env python3
# ==========================================================================
# check_utilization.py : partition utilization against the 53% target
# ==========================================================================

import argparse
import re
import sys

TARGET_PCT = 53.0
TOLERANCE_PCT = 1.0
LEFT_OUT = "CORE SPACER"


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

# --layout NAME:STAGE=FILE.def for each partition and stage
parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--layout", nargs="+", required=True)
parser.add_argument("--judged-stage", default="placed")
options = parser.parse_args()

macros = {}
sites = {}
for lef in options.lef:
    text = read(lef)
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if size:
            macros[name] = (kind.group(1) if kind else "", float(size.group(1)) * float(size.group(2)))
    for name, width, height in re.findall(
            r"^SITE\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        sites[name] = (float(width), float(height))


# Cells, taps and SRAMs over the core, which is the bounding box of the rows.
def utilization(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not (units and section and rows):
        fail(f"{path} has no units, components or rows")
    dbu = float(units.group(1))
    x_min = y_min = float("inf")
    x_max = y_max = float("-inf")
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            fail(f"{path}: site {site} is in none of the LEFs given")
        width, height = sites[site]
        x0 = int(x) / dbu
        y0 = int(y) / dbu
        x1 = x0 + (int(columns) - 1) * int(step_x) / dbu + width
        y1 = y0 + (int(lines) - 1) * int(step_y) / dbu + height
        x_min, y_min = min(x_min, x0), min(y_min, y0)
        x_max, y_max = max(x_max, x1), max(y_max, y1)
    core = (x_max - x_min) * (y_max - y_min)
    used = 0.0
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        if master not in macros:
            fail(f"{path}: {master} is in none of the LEFs given")
        kind, area = macros[master]
        if kind != LEFT_OUT:
            used += area
    return core, used


# --------------------------------------------------------------------------
# Measurement
# --------------------------------------------------------------------------

print(f"{'partition':<16} {'stage':<8} {'core (um2)':>11} {'used (um2)':>11} {'util':>7}")
misses = 0
judged = 0
for entry in options.layout:
    label, _, path = entry.partition("=")
    name, _, stage = label.partition(":")
    if not path or not stage:
        fail(f"'{entry}' is not NAME:STAGE=FILE")
    core, used = utilization(path)
    percent = 100.0 * used / core
    verdict = ""
    if stage == options.judged_stage:
        judged += 1
        verdict = "ok"
        if abs(percent - TARGET_PCT) > TOLERANCE_PCT:
            verdict = "MISS"
            misses += 1
    print(f"{name:<16} {stage:<8} {core:>11.1f} {used:>11.1f} {percent:>6.1f}%  {verdict}")

if judged == 0:
    fail(f"no {options.judged_stage} layout given")
if misses:
    fail(f"{misses} partitions outside {TARGET_PCT} +/- {TOLERANCE_PCT}% at the {options.judged_stage} stage")
print(f"PASS: {options.judged_stage} utilization within {TARGET_PCT} +/- {TOLERANCE_PCT}%;"
      " later stages add the tree and repair cells")

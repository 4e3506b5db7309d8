#!/usr/bin/env python3
# ==========================================================================
# check_ir_sum.py : static drop summed over the top and its partitions
# ==========================================================================

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
POWER_SCALE = 1.25


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


# Worst drop of each rail, in percent of the supply, from the ir check of a
# sign-off report.
def drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not a report: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        fail(f"{path} holds no ir check, so its level's drop is unknown")
    rails = {}
    for item in check["items"]:
        name = item.get("name", "")
        found = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if not name.startswith("drop/") or not found:
            fail(f"{path}: ir item '{name}' gives no drop in percent")
        rails[name[len("drop/"):]] = float(found.group(1))
    return rails


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--partition", nargs="+", required=True, help="NAME=report.json")
options = parser.parse_args()

top = drops(options.top)
partitions = []
for entry in options.partition:
    name, _, path = entry.partition("=")
    if not path:
        fail(f"'{entry}' is not NAME=FILE")
    partitions.append((name, drops(path)))

# --------------------------------------------------------------------------
# Sum at 1.25 times the workload's power
# --------------------------------------------------------------------------

# Static drop scales with current, so each level's drop at the workload's
# power is scaled by the same factor.
print(f"{'rail':<6} {'partition':<16} {'top %':>7} {'own %':>7} {'sum %':>7} {'x1.25 %':>8}")
misses = 0
worst = 0.0
for rail, top_drop in sorted(top.items()):
    for name, rails in partitions:
        if rail not in rails:
            fail(f"the report of {name} has no drop for {rail}")
        total = top_drop + rails[rail]
        scaled = POWER_SCALE * total
        worst = max(worst, scaled)
        verdict = "ok"
        if scaled > LIMIT_PCT:
            verdict = "MISS"
            misses += 1
        print(f"{rail:<6} {name:<16} {top_drop:>7.3f} {rails[rail]:>7.3f} {total:>7.3f} {scaled:>8.3f}  {verdict}")

if misses:
    fail(f"{misses} rail and partition pairs over {LIMIT_PCT}% at {POWER_SCALE} times the power")
print(f"PASS: worst {worst:.3f}% at {POWER_SCALE} times the power, limit {LIMIT_PCT}%")

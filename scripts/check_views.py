#!/usr/bin/env python3
# ==========================================================================
# check_views.py : corner order of a partition's timing views
# ==========================================================================

import argparse
import re
import sys


def fail(text):
    print(f"VIEWS-FAIL: {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail(f"unbalanced braces after offset {start}")


# --------------------------------------------------------------------------
# Clock-to-output arcs
# --------------------------------------------------------------------------

# The first entry of each table (least slew and load) of every rising-edge
# arc, by output pin and edge.
def clock_to_output(path):
    text = read(path)
    arcs = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)\s*\{", text):
        body = text[match.end() - 1:block_end(text, match.start()) + 1]
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc = body[timing.start():block_end(body, timing.start()) + 1]
            if not re.search(r"timing_type\s*:\s*rising_edge\s*;", arc):
                continue
            for edge in ("cell_rise", "cell_fall"):
                table = re.search(edge + r"\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\",]+)", arc)
                if table is None:
                    fail(f"{path}: pin {match.group(1)} has a rising-edge arc without {edge}")
                try:
                    value = float(table.group(1))
                except ValueError:
                    fail(f"{path}: pin {match.group(1)} {edge} reads '{table.group(1)}'")
                key = (match.group(1), edge)
                arcs[key] = max(arcs.get(key, value), value)
    if not arcs:
        fail(f"{path} has no clock-to-output arc")
    return arcs


# --------------------------------------------------------------------------
# Corner order
# --------------------------------------------------------------------------

# With several corners loaded in one session, a fast view takes the slow
# corner's clock-to-output times, which hides hold misses at the top. Each
# arc must be faster at the fast corner than at the typical one, and faster
# there than at the slow one.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fast")
    parser.add_argument("typical")
    parser.add_argument("slow")
    args = parser.parse_args()

    fast = clock_to_output(args.fast)
    typical = clock_to_output(args.typical)
    slow = clock_to_output(args.slow)
    if not (fast.keys() == typical.keys() == slow.keys()):
        fail("the three views hold different clock-to-output arcs")

    misses = [key for key in sorted(fast) if not fast[key] < typical[key] < slow[key]]
    for pin, edge in misses[:10]:
        key = (pin, edge)
        print(f"VIEWS-FAIL: {pin} {edge}: fast {fast[key]:.1f}, typical {typical[key]:.1f}, "
              f"slow {slow[key]:.1f} ps")

    ranges = [(name, min(arcs.values()), max(arcs.values()))
              for name, arcs in (("fast", fast), ("typical", typical), ("slow", slow))]
    for name, low, high in ranges:
        print(f"views: {name:8s} clock to output {low:7.1f} to {high:7.1f} ps over {len(fast)} arcs")
    if misses:
        fail(f"{len(misses)} of {len(fast)} arcs are out of corner order")
    print(f"VIEWS-PASS: {len(fast)} arcs in corner order")


if __name__ == "__main__":
    main()

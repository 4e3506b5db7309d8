#!/usr/bin/env python3
# ==========================================================================
# flat_supply_def.py : top and partition supply grids in one DEF
# ==========================================================================
"""Write the top's cells and supply wiring with every partition's cells and
supply wiring moved into place, and a Tcl table of each instance's power.

Signal nets, pins, rows and tracks are left out: the DEF serves the static
drop analysis only. Each partition's own instances are renamed p<k>_<n>,
and its vias take the name of its design as a prefix.
"""

import argparse
import csv
import re
import os
import sys

# --------------------------------------------------------------------------
# DEF statements
# --------------------------------------------------------------------------


def sections(path):
    """Yield (section name, header line, list of statements) of a DEF."""
    with open(path) as handle:
        name = None
        header = None
        statement = []
        statements = []
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if name is None:
                if word in ("VIAS", "COMPONENTS", "SPECIALNETS", "PINS", "NETS",
                            "BLOCKAGES", "NONDEFAULTRULES", "GROUPS", "REGIONS"):
                    name = word
                    header = line
                    statements = []
                    statement = []
                else:
                    yield ("LINE", line, None)
                continue
            if word == "END" and line.split()[1] == name:
                if statement:
                    raise SystemExit(f"{path}: {name} ends inside a statement")
                yield (name, header, statements)
                name = None
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                statements.append("".join(statement))
                statement = []
    if name is not None:
        raise SystemExit(f"{path}: section {name} has no END")


def unescape(name):
    return name.replace("\\", "")


# --------------------------------------------------------------------------
# Powers
# --------------------------------------------------------------------------


def read_powers(path):
    powers = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            powers[row["instance"]] = float(row["total_w"])
    if not powers:
        raise SystemExit(f"{path}: no instance power")
    return powers


def read_macro_mw(path):
    """[power.macro_mw] of a limits file: master name to milliwatts."""
    table = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line.startswith("["):
                inside = line == "[power.macro_mw]"
                continue
            if inside and "=" in line:
                master, value = (part.strip() for part in line.split("=", 1))
                table[master] = float(value)
    return table


# --------------------------------------------------------------------------
# Partition wiring moved into place
# --------------------------------------------------------------------------

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)((?:\s+[-\d*]+)?)\s*\)")


def move_routing(text, dx, dy, vias, prefix):
    """Shift every point of DEF routing and rename the design's own vias."""
    if re.search(r"\b(RECT|POLYGON|VIRTUAL)\b", text):
        raise SystemExit("partition supply wiring holds RECT, POLYGON or VIRTUAL, which are not moved")

    def shift(match):
        x, y, extension = match.groups()
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{extension} )"

    text = POINT.sub(shift, text)
    return re.sub(r"\S+", lambda m: prefix + m.group(0) if m.group(0) in vias else m.group(0), text)


def routed_part(statement):
    """The wiring of a special net statement, from its first + ROUTED."""
    match = re.search(r"\+\s+ROUTED\s+(.*);\s*$", statement, re.S)
    if not match:
        raise SystemExit(f"special net without + ROUTED: {statement[:80]}")
    wiring = match.group(1)
    if re.search(r"\+\s+(FIXED|COVER|SHIELD)\b", wiring):
        raise SystemExit(f"special net wiring with another wiring kind: {statement[:80]}")
    return wiring


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--partition", action="append", default=[], required=True,
                        help="MASTER=DEF,POWER.tsv,LIMITS.toml")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--power-out", required=True)
    args = parser.parse_args()
    nets = args.nets.split(",")

    # Partition designs
    designs = {}
    for entry in args.partition:
        master, files = entry.split("=", 1)
        def_path, power_path, limits_path = files.split(",")
        design = {"vias": [], "components": [], "wiring": {}, "die": None}
        for kind, header, body in sections(def_path):
            if kind == "LINE" and header.startswith("DIEAREA"):
                design["die"] = [int(v) for v in re.findall(r"-?\d+", header)]
            elif kind == "VIAS":
                design["vias"] = body
            elif kind == "COMPONENTS":
                design["components"] = body
            elif kind == "SPECIALNETS":
                for statement in body:
                    net = statement.split()[1]
                    if net in nets:
                        design["wiring"][net] = routed_part(statement)
        if design["die"] is None or design["die"][:2] != [0, 0]:
            raise SystemExit(f"{def_path}: die must start at the origin")
        for net in nets:
            if net not in design["wiring"]:
                raise SystemExit(f"{def_path}: no wiring of {net}")
        design["via_names"] = {via.split()[1] for via in design["vias"]}
        design["powers"] = read_powers(power_path)
        design["macro_mw"] = read_macro_mw(limits_path)
        designs[master] = design

    top_powers = read_powers(args.top_power)
    out = open(args.def_out + ".new", "w")
    power_out = open(args.power_out + ".new", "w")
    power_out.write("# Generated by scripts/flat_supply_def.py: instance and power in watts\n")
    power_out.write("set flat_powers {\n")
    total = {"top": 0.0, "partitions": 0.0}
    partitions = []
    counts = {}

    for kind, header, body in sections(args.top_def):
        if kind == "LINE":
            word = header.split(None, 1)[0] if header.strip() else ""
            if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                out.write(header)
            elif word == "END" and header.split()[1:2] == ["DESIGN"]:
                out.write(header)
            continue

        if kind == "VIAS":
            vias = list(body)
            for master, design in designs.items():
                for via in design["vias"]:
                    name = via.split()[1]
                    vias.append(via.replace(f"- {name} ", f"- {master}_{name} ", 1))
            out.write(f"VIAS {len(vias)} ;\n")
            out.writelines(vias)
            out.write("END VIAS\n")

        elif kind == "COMPONENTS":
            kept = []
            for statement in body:
                fields = statement.split()
                name, master = fields[1], fields[2]
                if master in designs:
                    place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                    if not place or place.group(3) != "N":
                        raise SystemExit(f"partition {name} is not placed in orientation N")
                    partitions.append((name, master, int(place.group(1)), int(place.group(2))))
                    continue
                kept.append(statement)
                watts = top_powers.get(unescape(name), 0.0)
                if watts > 0:
                    power_out.write(f"{{{name}}} {watts!r}\n")
                    total["top"] += watts
            for index, (name, master, dx, dy) in enumerate(partitions):
                design = designs[master]
                for serial, statement in enumerate(design["components"]):
                    fields = statement.split()
                    own_name, cell = fields[1], fields[2]
                    flat_name = f"p{index}_{serial}"
                    moved = POINT.sub(lambda m: f"( {int(m.group(1)) + dx} {int(m.group(2)) + dy} )",
                                      statement.replace(f"- {own_name} ", f"- {flat_name} ", 1), count=1)
                    kept.append(moved)
                    watts = design["powers"].get(unescape(own_name), 0.0)
                    watts += design["macro_mw"].get(cell, 0.0) * 1e-3
                    if watts > 0:
                        power_out.write(f"{flat_name} {watts!r}\n")
                        total["partitions"] += watts
                counts[name] = len(design["components"])
            out.write(f"COMPONENTS {len(kept)} ;\n")
            out.writelines(kept)
            out.write("END COMPONENTS\n")

        elif kind == "SPECIALNETS":
            written = []
            for statement in body:
                net = statement.split()[1]
                if net not in nets:
                    continue
                statement = re.sub(r"\(\s*PIN\s+\S+\s*\)", "", statement)
                extra = ""
                for name, master, dx, dy in partitions:
                    design = designs[master]
                    extra += "\n      NEW " + move_routing(design["wiring"][net], dx, dy,
                                                          design["via_names"], master + "_")
                written.append(re.sub(r";\s*$", extra + " ;\n", statement))
            if len(written) != len(nets):
                raise SystemExit(f"{args.top_def}: supply nets {nets} not all found")
            out.write(f"SPECIALNETS {len(written)} ;\n")
            out.writelines(written)
            out.write("END SPECIALNETS\n")

    if len(partitions) == 0:
        raise SystemExit(f"{args.top_def}: no partition instance found")
    power_out.write("}\n")
    power_out.write(f"# top {total['top']:.6f} W, partitions {total['partitions']:.6f} W\n")
    out.close()
    power_out.close()
    os.replace(args.def_out + ".new", args.def_out)
    os.replace(args.power_out + ".new", args.power_out)
    for name, master, dx, dy in partitions:
        print(f"flat: {name} ({master}) at {dx / 1000:.3f} {dy / 1000:.3f} um, {counts[name]} instances")
    print(f"flat: power top {1e3 * total['top']:.2f} mW, partitions {1e3 * total['partitions']:.2f} mW")


if __name__ == "__main__":
    sys.exit(main())

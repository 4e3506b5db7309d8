# ==========================================================================
# drop_map.py : static drop map of one rail as PNG
# ==========================================================================

import argparse
import csv
import math
import os
import struct
import sys
import tempfile
import zlib

import numpy
import klayout.db as db
import klayout.lay as lay

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LEVELS = 24
PIXELS_PER_UM = 1.2
LINE_UM = 13.0

# Blue through green and yellow to red
ANCHORS = [
    (0.00, (0x2b, 0x3a, 0x9b)),
    (0.25, (0x2c, 0x8f, 0xd6)),
    (0.50, (0x3f, 0xbf, 0x6a)),
    (0.75, (0xf2, 0xd1, 0x3c)),
    (1.00, (0xd7, 0x26, 0x1e)),
]


class MapError(Exception):
    pass


def colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(ANCHORS, ANCHORS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            rgb = [round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return (ANCHORS[-1][1][0] << 16) | (ANCHORS[-1][1][1] << 8) | ANCHORS[-1][1][2]


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_voltages(path, net):
    if not os.path.isfile(path):
        raise MapError("%s does not exist" % path)
    xs, ys, volts = [], [], []
    worst_name = None
    worst_key = -math.inf
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise MapError("%s is empty" % path)
        if [field.strip() for field in header] != HEADER:
            raise MapError("%s: header %s, expected %s" % (path, ",".join(header), ",".join(HEADER)))
        for row in reader:
            line = reader.line_num
            if len(row) != len(HEADER):
                raise MapError("%s line %d: %d fields, expected %d" % (path, line, len(row), len(HEADER)))
            if row[1].strip() != net:
                raise MapError("%s line %d: terminal %s, expected %s" % (path, line, row[1], net))
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise MapError("%s line %d: cannot read %s" % (path, line, ",".join(row)))
            if not all(math.isfinite(value) for value in (x, y, volt)):
                raise MapError("%s line %d: value not finite: %s" % (path, line, ",".join(row)))
            xs.append(x)
            ys.append(y)
            volts.append(volt)
            key = -volt if net == "VDD" else volt
            if key > worst_key:
                worst_key = key
                worst_name = row[0]
    if not volts:
        raise MapError("%s has no voltage rows" % path)
    return numpy.array(xs), numpy.array(ys), numpy.array(volts), worst_name


def read_def(path, block_sizes):
    if not os.path.isfile(path):
        raise MapError("%s does not exist" % path)
    dbu = None
    outline = None
    blocks = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                dbu = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                outline = list(zip(numbers[0::2], numbers[1::2]))
                if not block_sizes:
                    break
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif in_components and words[0] == "-" and len(words) > 2 and words[2] in block_sizes:
                try:
                    at = words.index("(")
                    x, y = float(words[at + 1]), float(words[at + 2])
                    orient = words[at + 4]
                except (ValueError, IndexError):
                    raise MapError("%s: cannot read the placement of %s" % (path, words[1]))
                width, height = block_sizes[words[2]]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                blocks.append((x, y, width, height))
    if dbu is None or outline is None or len(outline) < 2:
        raise MapError("%s has no UNITS or DIEAREA" % path)
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    outline = [(x / dbu, y / dbu) for x, y in outline]
    blocks = [(x / dbu, y / dbu, width, height) for x, y, width, height in blocks]
    return outline, blocks


def read_block_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise MapError("%s does not exist" % path)
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
        if not sizes:
            raise MapError("%s has no MACRO with a SIZE" % path)
    return sizes


def read_bumps(path, net):
    if not os.path.isfile(path):
        raise MapError("%s does not exist" % path)
    bumps = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                if row["net"] == net:
                    bumps.append((float(row["x_um"]), float(row["y_um"]), float(row["pad_um"])))
            except (KeyError, TypeError, ValueError):
                raise MapError("%s: cannot read bump row %s" % (path, row))
    if not bumps:
        raise MapError("%s has no %s bumps" % (path, net))
    return bumps


# --------------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------------

def label(string, x, y, dbu, centred=False):
    text = db.Text(string, db.Trans(db.Point(int(round(x / dbu)), int(round(y / dbu)))))
    if centred:
        text.valign = 1
    return text


def ring(x, y, radius, width, dbu):
    outer = db.Polygon.ellipse(db.Box(int((x - radius) / dbu), int((y - radius) / dbu),
                                      int((x + radius) / dbu), int((y + radius) / dbu)), 64)
    inner_radius = radius - width
    inner = db.Polygon.ellipse(db.Box(int((x - inner_radius) / dbu), int((y - inner_radius) / dbu),
                                      int((x + inner_radius) / dbu), int((y + inner_radius) / dbu)), 64)
    return db.Region(outer) - db.Region(inner)


def add_png_text(path, keyword, text):
    with open(path, "rb") as handle:
        data = handle.read()
    end = data.rfind(b"IEND") - 4
    if end < 8:
        raise MapError("%s is not a PNG" % path)
    body = keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xffffffff)
    with open(path, "wb") as handle:
        handle.write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser(description="Static drop map of one rail")
    parser.add_argument("--voltage", required=True, help="voltage CSV of the drop analysis")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.70, help="supply voltage (V)")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the die outline")
    parser.add_argument("--block-lef", nargs="*", default=[], help="LEFs of blocks to outline")
    parser.add_argument("--bumps", help="bump list (net,x_um,y_um,pad_um)")
    parser.add_argument("--bin", type=float, default=3.0, help="bin size (um)")
    parser.add_argument("--title", default="", help="analysis named under the map")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    xs, ys, volts, worst_name = read_voltages(args.voltage, args.net)
    outline, blocks = read_def(args.def_file, read_block_sizes(args.block_lef))
    bumps = read_bumps(args.bumps, args.net) if args.bumps else []

    # Worst node of every bin
    drops = (args.supply - volts if args.net == "VDD" else volts) * 1e3
    x_low = min(x for x, _ in outline)
    y_low = min(y for _, y in outline)
    x_high = max(x for x, _ in outline)
    y_high = max(y for _, y in outline)
    columns = int(math.ceil((x_high - x_low) / args.bin))
    rows = int(math.ceil((y_high - y_low) / args.bin))
    column = numpy.clip(((xs - x_low) / args.bin).astype(int), 0, columns - 1)
    row = numpy.clip(((ys - y_low) / args.bin).astype(int), 0, rows - 1)
    worst_bin = numpy.full(columns * rows, -numpy.inf)
    numpy.maximum.at(worst_bin, row * columns + column, drops)
    worst_bin = worst_bin.reshape(rows, columns)

    worst = int(numpy.argmax(drops))
    worst_mv = drops[worst]
    scale_mv = worst_mv if worst_mv > 0 else 1.0

    # Layout of the picture in um, database unit 1 nm
    dbu = 0.001
    layout = db.Layout()
    layout.dbu = dbu
    cell = layout.create_cell("drop_map")
    styles = []

    def layer(fill):
        styles.append(fill)
        return layout.layer(len(styles), 0)

    def box(x1, y1, x2, y2):
        return db.Box(int(round(x1 / dbu)), int(round(y1 / dbu)), int(round(x2 / dbu)), int(round(y2 / dbu)))

    die = db.Polygon([db.Point(int(round(x / dbu)), int(round(y / dbu))) for x, y in outline])
    cell.shapes(layer(0xe8e8e8)).insert(die)

    level_layers = [layer(colour((level + 0.5) / LEVELS)) for level in range(LEVELS)]
    level_regions = [db.Region() for _ in range(LEVELS)]
    for r, c in zip(*numpy.nonzero(numpy.isfinite(worst_bin))):
        fraction = max(worst_bin[r, c], 0.0) / scale_mv
        level = min(int(fraction * LEVELS), LEVELS - 1)
        x = x_low + c * args.bin
        y = y_low + r * args.bin
        level_regions[level].insert(box(x, y, x + args.bin, y + args.bin))
    for level in range(LEVELS):
        cell.shapes(level_layers[level]).insert(level_regions[level].merged() & db.Region(die))

    frames = layer(0x000000)
    die_frame = db.Region(die).sized(int(0.8 / dbu)) - db.Region(die)
    cell.shapes(frames).insert(die_frame)
    for x, y, width, height in blocks:
        block = db.Region(box(x, y, x + width, y + height))
        cell.shapes(frames).insert(block - block.sized(-int(0.6 / dbu)))
    bump_layer = layer(0xffffff)
    for x, y, pad in bumps:
        pad_box = db.Region(box(x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2))
        cell.shapes(bump_layer).insert(pad_box - pad_box.sized(-int(0.8 / dbu)))

    marker = layer(0xff00ff)
    cell.shapes(marker).insert(ring(xs[worst], ys[worst], 7.0, 1.6, dbu))
    cell.shapes(marker).insert(ring(xs[worst], ys[worst], 2.0, 2.0, dbu))

    # Colour scale in mV and percent of the supply
    text = layer(0x000000)
    bar_x = x_high + 20.0
    bar_bottom = y_low + 10.0
    bar_height = (y_high - y_low) - 40.0
    step = bar_height / LEVELS
    for level in range(LEVELS):
        cell.shapes(level_layers[level]).insert(box(bar_x, bar_bottom + level * step,
                                                    bar_x + 14.0, bar_bottom + (level + 1) * step))
    ticks = 5
    for tick in range(ticks + 1):
        value = scale_mv * tick / ticks
        y = bar_bottom + bar_height * tick / ticks
        cell.shapes(text).insert(box(bar_x + 14.0, y - 0.5, bar_x + 18.0, y + 0.5))
        string = "%.1f mV  %.2f%%" % (value, 100.0 * value / 1e3 / args.supply)
        cell.shapes(text).insert(label(string, bar_x + 21.0, y, dbu, centred=True))
    cell.shapes(text).insert(label("%s drop" % args.net, bar_x, bar_bottom + bar_height + 8.0, dbu))

    # Caption below the die
    lines = [
        "%s static drop, worst %.2f mV (%.2f%% of %.2f V) at (%.1f, %.1f) um" % (
            args.net, worst_mv, 100.0 * worst_mv / 1e3 / args.supply, args.supply, xs[worst], ys[worst]),
        "%s, worst node of each %g um bin, %d nodes, grey where none" % (
            args.title or os.path.basename(args.voltage), args.bin, len(volts)),
        "scripts/drop_map.py from %s" % args.voltage,
    ]
    for number, string in enumerate(lines):
        cell.shapes(text).insert(label(string, x_low, y_low - 16.0 - number * LINE_UM, dbu))

    # Picture
    scratch = tempfile.NamedTemporaryFile(suffix=".gds", delete=False)
    scratch.close()
    layout.write(scratch.name)
    view = lay.LayoutView()
    view.load_layout(scratch.name, True)
    view.clear_layers()
    for number, fill in enumerate(styles, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0" % number
        properties.fill_color = fill
        properties.frame_color = fill
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-font-size", "1")
    view.max_hier()
    view_box = db.DBox(x_low - 6.0, y_low - 12.0 - len(lines) * LINE_UM, bar_x + 135.0, y_high + 6.0)
    view.zoom_box(view_box)
    width = int(view_box.width() * PIXELS_PER_UM)
    height = int(view_box.height() * PIXELS_PER_UM)
    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    view.save_image(args.png, width, height)
    os.unlink(scratch.name)
    add_png_text(args.png, "Software", "scripts/drop_map.py")
    add_png_text(args.png, "Source", args.voltage)

    print("drop_map: %s worst %.2f mV (%.3f%%) at %s (%.3f, %.3f), %d nodes, %s %d x %d pixels" % (
        args.net, worst_mv, 100.0 * worst_mv / 1e3 / args.supply, worst_name, xs[worst], ys[worst],
        len(volts), args.png, width, height))


if __name__ == "__main__":
    try:
        main()
    except MapError as error:
        print("drop_map: error: %s" % error, file=sys.stderr)
        sys.exit(1)

# ==========================================================================
# layout_image.py : small PNG of a partition layout from its DEF
# ==========================================================================
# Run in KLayout: klayout -zz -r layout_image.py -rd def_file=F.def -rd png=F.png
# -rd lefs="TECH.lef CELLS.lef ..."

import os
import tempfile

import pya

PIXELS_PER_UM = 5
PIN_DEPTH_UM = 1.0

# --------------------------------------------------------------------------
# Layout from the DEF
# --------------------------------------------------------------------------

lefdef = pya.LEFDEFReaderConfiguration()
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = "name"
options = pya.LoadLayoutOptions()
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu

# --------------------------------------------------------------------------
# Picture layers
# --------------------------------------------------------------------------

# Each group gets a layer of its own in a fresh layout, with fill and frame
# colours; the last in the list is drawn on top.
groups = [
    ("supply",    "#e6e6e6", "#e6e6e6"),
    ("taps",      "#d0d0d0", "#d0d0d0"),
    ("logic",     "#a6c4e0", "#a6c4e0"),
    ("registers", "#2f6aa3", "#2f6aa3"),
    ("sram",      "#f2a23a", "#9a5a00"),
    ("clock",     "#1a9641", "#0b5c26"),
    ("outline",   "#000000", "#000000"),
    ("pins",      "#d62728", "#d62728"),
]
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(number + 1, 0) for number, (name, _, _) in enumerate(groups)}


def group_of(instance):
    master = instance.cell.name
    if master.startswith(("VIA", "via", "FILLER")):
        return None
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("SDF", "DFF", "ICG")):
        return "registers"
    if str(instance.property("name")).startswith("clkbuf"):
        return "clock"
    return "logic"


# --------------------------------------------------------------------------
# Cells and SRAMs
# --------------------------------------------------------------------------

for instance in top.each_inst():
    group = group_of(instance)
    if group is None:
        continue
    canvas.shapes(layers[group]).insert(instance.bbox())

# --------------------------------------------------------------------------
# Outline, supply pins and signal pins
# --------------------------------------------------------------------------

die = top.bbox()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name == "OUTLINE":
        die = top.shapes(index).each().__next__().bbox()
canvas.shapes(layers["outline"]).insert(pya.Path([pya.Point(die.left, die.bottom),
                                                  pya.Point(die.right, die.bottom),
                                                  pya.Point(die.right, die.top),
                                                  pya.Point(die.left, die.top),
                                                  pya.Point(die.left, die.bottom)],
                                                 int(0.3 / dbu)))

# A pin is a few nm wide and under a pixel, so each is drawn one micron
# deep into the die; dense rows then show as solid bands.
depth = int(PIN_DEPTH_UM / dbu)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not info.name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if info.name.startswith("M6"):
            canvas.shapes(layers["supply"]).insert(box)
            continue
        if box.bottom <= die.bottom:
            box = pya.Box(box.left, die.bottom, box.right, die.bottom + depth)
        elif box.top >= die.top:
            box = pya.Box(box.left, die.top - depth, box.right, die.top)
        elif box.left <= die.left:
            box = pya.Box(die.left, box.bottom, die.left + depth, box.top)
        elif box.right >= die.right:
            box = pya.Box(die.right - depth, box.bottom, die.right, box.top)
        canvas.shapes(layers["pins"]).insert(box)

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

scratch = tempfile.NamedTemporaryFile(suffix=".gds", delete=False)
scratch.close()
picture.write(scratch.name)

view = pya.LayoutView()
view.load_layout(scratch.name, True)
view.clear_layers()
for number, (name, fill, frame) in enumerate(groups):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (number + 1)
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(die.left * dbu - 2, die.bottom * dbu - 2, die.right * dbu + 2, die.top * dbu + 2))

width = int((die.width() * dbu + 4) * PIXELS_PER_UM)
height = int((die.height() * dbu + 4) * PIXELS_PER_UM)
view.save_image(png, width, height)
os.unlink(scratch.name)
print("layout_image: %s, %d x %d pixels" % (png, width, height))

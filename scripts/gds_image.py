# ==========================================================================
# gds_image.py : small PNG of a merged GDS, every level drawn
# ==========================================================================
# Run in KLayout: klayout -zz -r gds_image.py -rd gds=F.gds -rd png=F.png
# -rd width=800

import pya

# --------------------------------------------------------------------------
# Layers drawn
# --------------------------------------------------------------------------

# GDS layer and datatype of the kit's layers, lowest first. The supply
# straps of M5, M6, M8 and M9 are left out, since at this size they would
# hide everything below them. The SRAMs show as gaps in the routing.
layers = [
    ("M2",        20, 0, "#a9c4e4"),
    ("M3",        30, 0, "#9fd09f"),
    ("M4",        40, 0, "#e8c48c"),
    ("M7",        70, 0, "#d9704c"),
]

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for name, layer, datatype, colour in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
pixels_wide = int(width)
pixels_high = max(1, int(pixels_wide * box.height() / box.width()))
view.save_image_with_options(png, pixels_wide, pixels_high, 0, 0, 0, box, False)
print(f"gds_image: {png}, {pixels_wide} x {pixels_high} pixels of {box.width():.1f} x {box.height():.1f} um")

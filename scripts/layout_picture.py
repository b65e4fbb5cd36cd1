# ============================================================================
# layout_picture.py: small PNG of a placed or routed layout
# ============================================================================
# Usage: klayout -zz -r scripts/layout_picture.py -rd layout=FILE -rd out=PNG
#        [-rd lef="A.lef B.lef"] [-rd width=1200]
# FILE is a GDS, or a DEF read with the LEF files given.

import pya

layout_file = layout
picture     = out
lef_files   = globals().get("lef", "").split()
width       = int(globals().get("width", "1200"))

view = pya.LayoutView()

if layout_file.endswith(".def"):
    options = pya.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    view.load_layout(layout_file, options, True)
else:
    view.load_layout(layout_file, True)

view.max_hier()
view.add_missing_layers()

# Supply straps hide the cells, so met4 and met5 are left out.
for layer in view.each_layer():
    if "met4" in layer.source or "met5" in layer.source or "71/" in layer.source or "72/" in layer.source:
        layer.visible = False

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box    = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(picture, width, height)

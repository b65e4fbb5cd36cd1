# ============================================================================
# spare_picture.py: layout picture with the spare islands marked
# ============================================================================
# Usage: klayout -zz -r scripts/spare_picture.py -rd layout=GDS -rd spares=CSV
#        -rd out=PNG [-rd width=1000]
#        A DEF layout is read with the LEF files of -rd lefs=LEF,LEF,...

import os
import sys

import pya

HEADER = ["instance", "master", "island", "x_um", "y_um"]
MARK   = "#ff00ff"
DIM    = 0.75


def fail(message):
    print(f"FAIL spare_picture: {message}")
    sys.exit(1)


layout_file = globals().get("layout", "")
spare_file  = globals().get("spares", "")
picture     = globals().get("out", "")
width       = int(globals().get("width", "1000"))
lef_files   = [path for path in globals().get("lefs", "").split(",") if path]

for name, path in (("layout", layout_file), ("spares", spare_file)):
    if not path or not os.path.isfile(path):
        fail(f"missing input {path or '(none)'} ({name})")
if not picture:
    fail("no output picture given (out)")
if layout_file.endswith(".def") and not lef_files:
    fail(f"no LEF files given (lefs) for the DEF {layout_file}")
for path in lef_files:
    if not os.path.isfile(path):
        fail(f"missing input {path} (lefs)")

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------
# The list opens with a comment line that names its generator
with open(spare_file) as stream:
    lines = stream.read().splitlines()
while lines and lines[0].startswith("#"):
    lines.pop(0)
if not lines:
    fail(f"{spare_file} is empty")
if lines[0].split(",") != HEADER:
    fail(f"the header of {spare_file} is not {','.join(HEADER)}")

islands = {}
instances = set()
for number, line in enumerate(lines[1:], 2):
    fields = line.split(",")
    if len(fields) != len(HEADER) or not all(fields):
        fail(f"line {number} of {spare_file} has {len(fields)} fields: {line}")
    instance, master, island, x, y = fields
    try:
        x, y = float(x), float(y)
    except ValueError:
        fail(f"line {number} of {spare_file} has a position that is not a number: {line}")
    if not instance.startswith("spare_"):
        fail(f"line {number} of {spare_file} names {instance}, not a spare cell")
    if instance in instances:
        fail(f"instance {instance} is listed twice in {spare_file}")
    instances.add(instance)
    islands.setdefault(island, []).append((number, master, x, y))
if not islands:
    fail(f"{spare_file} lists no spare cell")

# ----------------------------------------------------------------------------
# Layout, dimmed
# ----------------------------------------------------------------------------
view = pya.LayoutView()
if lef_files:
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    # The cell LEF names a GDS as FOREIGN, which would leave empty cells
    options.lefdef_config.macro_resolution_mode = 1
    view.load_layout(layout_file, options, True)
else:
    view.load_layout(layout_file, True)
view.max_hier()
view.add_missing_layers()

cellview = view.active_cellview()
layout   = cellview.layout()
die      = cellview.cell.dbbox()


def faded(color):
    red, green, blue = (color >> 16) & 0xff, (color >> 8) & 0xff, color & 0xff
    red, green, blue = (round(part + (255 - part) * DIM) for part in (red, green, blue))
    return (red << 16) | (green << 8) | blue


# Supply straps hide the cells, so met4 and met5 are left out.
for layer in view.each_layer():
    if "met4" in layer.source or "met5" in layer.source or "71/" in layer.source or "72/" in layer.source:
        layer.visible = False
        continue
    layer.fill_color  = faded(layer.eff_fill_color(True))
    layer.frame_color = faded(layer.eff_frame_color(True))

# ----------------------------------------------------------------------------
# Island marks
# ----------------------------------------------------------------------------
# Cell boxes are the GDS cells' own, which reach a little past the row, and
# an island is drawn at least 16 pixels wide so that one of a few cells shows.
pixel = die.width() / width
least = 16 * pixel
for island, cells in sorted(islands.items()):
    box = pya.DBox()
    for number, master, x, y in cells:
        cell = layout.cell(master)
        if cell is None:
            fail(f"master {master} of line {number} is not in {layout_file}")
        cell_box = cell.dbbox().moved(x, y)
        if not die.contains(cell_box.p1) or not die.contains(cell_box.p2):
            fail(f"line {number} of {spare_file} places {master} outside the layout")
        box += cell_box
    box = box.enlarged(max(2 * pixel, (least - box.width()) / 2), max(2 * pixel, (least - box.height()) / 2))

    mark = pya.Annotation()
    mark.p1 = box.p1
    mark.p2 = box.p2
    mark.style = pya.Annotation.StyleLine
    mark.outline = pya.Annotation.OutlineBox
    mark.fmt = island
    mark.fmt_x = ""
    mark.fmt_y = ""
    mark.main_position = pya.Annotation.PositionP2
    mark.main_xalign = pya.Annotation.AlignRight if box.right > die.right - 0.1 * die.width() else pya.Annotation.AlignLeft
    mark.main_yalign = pya.Annotation.AlignBottom
    view.insert_annotation(mark)
    print(f"island {island}: {len(cells)} cells, ({box.left:.1f}, {box.bottom:.1f}) to ({box.right:.1f}, {box.top:.1f}) um")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ruler-color", MARK)
view.set_config("ruler-halo", "false")
view.zoom_fit()

height = max(1, int(width * die.height() / die.width()))
view.save_image(picture, width, height)
if not os.path.isfile(picture) or not os.path.getsize(picture):
    fail(f"no picture written to {picture}")
print(f"wrote {picture} ({len(islands)} islands, {len(instances)} cells)")

# ============================================================================
# eco_picture.py: used spares and rerouted nets on the block outline
# ============================================================================
# Usage: klayout -zz -r scripts/eco_picture.py -rd shapes=CSV -rd out=PNG
#        [-rd width=1000]
# CSV is the shapes file of flow/eco/spares.tcl.

import os
import sys

import pya

HEADER = ["kind", "name", "layer", "x1_um", "y1_um", "x2_um", "y2_um"]
WIRES  = ["plan", "retry", "antenna", "router"]

# Layer, fill and frame colour, and whether the shape is filled
STYLE = {
    "die":     (1, 0x000000, False),
    "macro":   (2, 0xb0b0b0, True),
    "spare":   (3, 0x9ec5e8, True),
    "used":    (4, 0xff00ff, True),
    "plan":    (5, 0xe00000, True),
    "retry":   (6, 0x0070c0, True),
    "antenna": (7, 0x00a000, True),
    "router":  (8, 0xff9900, True),
}


def fail(message):
    print(f"FAIL eco_picture: {message}")
    sys.exit(1)


shape_file = globals().get("shapes", "")
picture    = globals().get("out", "")
width      = int(globals().get("width", "1000"))

if not shape_file or not os.path.isfile(shape_file):
    fail(f"missing input {shape_file or '(none)'} (shapes)")
if not picture:
    fail("no output picture given (out)")

# ----------------------------------------------------------------------------
# Shapes file
# ----------------------------------------------------------------------------
with open(shape_file) as stream:
    lines = stream.read().splitlines()
numbered = [(number, line) for number, line in enumerate(lines, 1)
            if line.strip() and not line.startswith("#")]
if not numbered or numbered[0][1].split(",") != HEADER:
    fail(f"the header of {shape_file} is not {','.join(HEADER)}")

die = None
shapes = []
for number, line in numbered[1:]:
    fields = line.split(",")
    if len(fields) != len(HEADER):
        fail(f"line {number} of {shape_file} has {len(fields)} fields: {line}")
    kind, name, layer = fields[:3]
    if kind not in STYLE:
        fail(f"line {number} of {shape_file} has the unknown kind {kind}")
    try:
        x1, y1, x2, y2 = (float(value) for value in fields[3:])
    except ValueError:
        fail(f"line {number} of {shape_file} has a coordinate that is not a number: {line}")
    if kind == "die":
        if die is not None:
            fail(f"line {number} of {shape_file} is a second die line")
        die = pya.DBox(x1, y1, x2, y2)
    else:
        shapes.append((kind, name, x1, y1, x2, y2))

if die is None:
    fail(f"{shape_file} has no die line")
used = sorted({name for kind, name, *_ in shapes if kind == "used"})
nets = sorted({name for kind, name, *_ in shapes if kind in WIRES})
if not used and not nets:
    fail(f"{shape_file} marks no used spare and no wire")
for kind, name, x1, y1, x2, y2 in shapes:
    box = pya.DBox(x1, y1, x2, y2)
    if not die.contains(box.p1) or not die.contains(box.p2):
        fail(f"{kind} {name} lies outside the die")

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
# Wires are drawn three pixels wide and spares at least eight, so that both
# show on a 3.6 mm die.
pixel = die.width() / width
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLE.items()}

top.shapes(layers["die"]).insert(pya.DPath([die.p1, pya.DPoint(die.right, die.bottom), die.p2,
                                            pya.DPoint(die.left, die.top), die.p1], 2 * pixel))
for kind, name, x1, y1, x2, y2 in shapes:
    if kind in WIRES:
        top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y2)], 3 * pixel))
        continue
    box = pya.DBox(x1, y1, x2, y2)
    least = 8 * pixel if kind == "used" else 2 * pixel
    box = box.enlarged(max(0, (least - box.width()) / 2), max(0, (least - box.height()) / 2))
    top.shapes(layers[kind]).insert(box)

# Legend under the die, one entry for each kind drawn
kinds = ["macro", "spare", "used"] + [kind for kind in WIRES if any(shape[0] == kind for shape in shapes)]
for index, kind in enumerate(kinds):
    x = die.left + index * die.width() / len(kinds)
    y = die.bottom - 14 * pixel
    top.shapes(layers[kind]).insert(pya.DBox(x, y - 3 * pixel, x + 12 * pixel, y + 3 * pixel))
    top.shapes(layers[kind]).insert(pya.DText(kind, x + 16 * pixel, y - 4 * pixel))

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
# The used spares' layer comes last, so that no wire hides their marks
for kind in [kind for kind in STYLE if kind != "used"] + ["used"]:
    number, color, filled = STYLE[kind]
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if filled else 1
    node.name = kind
    view.insert_layer(view.end_layers(), node)

# Each island with used spares is named once, with its count, beside the
# box of its used spares, and each label a line below the last
groups = {}
for name in used:
    island = name[len("spare_"):].rsplit("_", 1)[0] if name.startswith("spare_") else name
    x1, y1, x2, y2 = next(shape[2:] for shape in shapes if shape[0] == "used" and shape[1] == name)
    groups.setdefault(island, pya.DBox())
    groups[island] += pya.DBox(x1, y1, x2, y2)
for index, (island, box) in enumerate(sorted(groups.items())):
    count = sum(1 for name in used if name.startswith(f"spare_{island}_"))
    east = box.right > die.right - 0.2 * die.width()
    north = box.top > die.top - 0.2 * die.height()
    rise = (20 + 14 * index) * pixel
    mark = pya.Annotation()
    mark.p1 = pya.DPoint(box.right, box.top)
    mark.p2 = pya.DPoint(box.right + (-40 if east else 40) * pixel, box.top - rise if north else box.top + rise)
    mark.style = pya.Annotation.StyleLine
    mark.fmt = f"{island}: {count} used"
    mark.main_position = pya.Annotation.PositionP2
    mark.main_xalign = pya.Annotation.AlignRight if east else pya.Annotation.AlignLeft
    mark.main_yalign = pya.Annotation.AlignTop if north else pya.Annotation.AlignBottom
    view.insert_annotation(mark)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ruler-color", "#ff00ff")
view.set_config("ruler-halo", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(10 * pixel))
view.zoom_box(pya.DBox(die.left - 10 * pixel, die.bottom - 30 * pixel, die.right + 10 * pixel, die.top + 10 * pixel))

height = max(1, int(width * die.height() / die.width())) + 40
view.save_image(picture, width, height)
if not os.path.isfile(picture) or not os.path.getsize(picture):
    fail(f"no picture written to {picture}")
print(f"wrote {picture} ({len(used)} used spares, {len(nets)} nets)")

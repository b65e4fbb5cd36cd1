# ============================================================================
# 6_gds.py: stream the final DEF and cell layouts to GDS
# ============================================================================
# Run as: klayout -zz -r flow/stages/6_gds.py -rd in_def=DEF -rd out_gds=GDS
#         -rd tech_copy=LYT -rd top=dpi_classifier
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
sram = "sky130_sram_1kbyte_1rw1r_32x256_8"

lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.abspath(os.path.join("build", "kit", sram + ".lef")),
]
gds_files = [
    os.path.join(kit, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
    os.path.join(kit, "sky130_sram_macros", "gds", sram + ".gds"),
]

# ----------------------------------------------------------------------------
# Technology copy
# ----------------------------------------------------------------------------
# The platform's map has no entry for the DEF's fill shapes, which then land
# on layers of their own. Each metal's fill goes to the kit's fill layer
# (cmm1 to cmm5, datatype 28). LEF paths are absolute, since KLayout counts
# relative ones from the DEF's folder and drops the vias with only a warning.
fill_layers = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
with open(os.path.join(platform, "sky130hd.lyt")) as stream:
    text = stream.read()

lefdef = re.search(r"<lefdef>.*?</lefdef>", text, re.S)
section = lefdef.group(0)
entries = ";".join("'%s.FILL : %d/28'" % (name, number) for name, number in fill_layers.items())
section, count = re.subn(r"<layer-map>layer_map\(", "<layer-map>layer_map(" + entries + ";", section)
if count != 1:
    sys.exit("6_gds.py: no layer map in the lefdef reader options")
section = re.sub(r"<lef-files>.*?</lef-files>",
                 "".join("<lef-files>%s</lef-files>" % path for path in lef_files), section)
text = text[:lefdef.start()] + section + text[lefdef.end():]
text = re.sub(r"<base-path>.*?</base-path>", "<base-path>%s</base-path>" % platform, text)

os.makedirs(os.path.dirname(tech_copy), exist_ok=True)
with open(tech_copy, "w") as stream:
    stream.write(text)

# ----------------------------------------------------------------------------
# DEF and cell layouts
# ----------------------------------------------------------------------------
tech = pya.Technology()
tech.load(tech_copy)
options = tech.load_layout_options

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# Cells from the LEF abstracts are emptied and filled from the GDS below; vias
# and the DEF's fill stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

for path in gds_files:
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        print("[ERROR] cell %s has no layout" % cell.name)
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print("[ERROR] orphan cell %s" % cell.name)
        errors += 1

output.write(out_gds)
print("wrote %s, %d cells, %d errors" % (out_gds, output.cells(), errors))
sys.exit(1 if errors else 0)

# ============================================================================
# make_layout.py: small layout for the spare picture test cases
# ============================================================================
# Usage: klayout -zz -r tests/cases/spares/make_layout.py -rd out=GDS

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("dpi_classifier")
top.shapes(layout.layer(235, 0)).insert(pya.DBox(0, 0, 400, 200))

# Each master is placed once, so that the block stays the only top cell.
masters = {
    "sky130_fd_sc_hd__conb_1":   1.38,
    "sky130_fd_sc_hd__nand2_1":  1.38,
    "sky130_fd_sc_hd__sdfxtp_1": 9.66,
}
x = 20.0
for name, width in masters.items():
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(64, 20)).insert(pya.DBox(0, 0, width, 2.72))
    top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(x, 10.88)))
    x += width

layout.write(out)

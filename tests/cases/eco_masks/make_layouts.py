# ============================================================================
# make_layouts.py: base, metal-only and li1-changed layouts for mask checks
# ============================================================================
# Usage: klayout -zz -r tests/cases/eco_masks/make_layouts.py -rd out=DIR
import os

import pya

os.makedirs(out, exist_ok=True)


def layout(extra):
    result = pya.Layout()
    result.dbu = 0.001
    cell = result.create_cell("cell")
    cell.shapes(result.layer(67, 20)).insert(pya.Box(0, 0, 1000, 2720))
    cell.shapes(result.layer(66, 20)).insert(pya.Box(400, -200, 550, 2920))
    top = result.create_cell("top")
    for index in range(4):
        top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(index * 2000, 0)))
    top.shapes(result.layer(72, 20)).insert(pya.Box(0, 5000, 8000, 6600))
    for layer, datatype, box in extra:
        top.shapes(result.layer(layer, datatype)).insert(box)
    return result


# The metal-only change adds a met1 wire, an mcon cut and met2 fill; the
# bad one also widens li1 beyond a cell
metal = [(68, 20, pya.Box(100, 1000, 6500, 1170)), (67, 44, pya.Box(415, 1000, 585, 1170)),
         (41, 28, pya.Box(0, 3000, 500, 3500))]
layout([]).write(os.path.join(out, "base.gds"))
layout(metal).write(os.path.join(out, "good.gds"))
layout(metal + [(67, 20, pya.Box(1000, 500, 1300, 700))]).write(os.path.join(out, "bad.gds"))
print(f"wrote base.gds, good.gds and bad.gds to {out}")

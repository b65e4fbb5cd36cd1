#!/usr/bin/env python3
# ============================================================================
# damage_views.py: view set copy with a moved and a lost pin
# ============================================================================
import re
import shutil
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: damage_views.py VIEWS COPY")
source, copy = Path(sys.argv[1]), Path(sys.argv[2])
design = "dpi_classifier"
shutil.rmtree(copy, ignore_errors=True)
copy.mkdir(parents=True)

# The GDS is linked, not copied, because only the LEF and one Liberty change.
for path in sorted(source.iterdir()):
    if path.suffix == ".spef":
        continue
    if path.suffix == ".gds":
        (copy / path.name).symlink_to(path.resolve())
    else:
        shutil.copy(path, copy / path.name)

# irq moves from the north edge to the south edge, same x
lef = copy / f"{design}.lef"
text = lef.read_text()
pin = re.search(r"^  PIN irq\n.*?^  END irq$", text, re.M | re.S)
if not pin:
    sys.exit(f"{lef}: no PIN irq")
rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", pin.group(0))
x0, y0, x1, y1 = (float(value) for value in rect.groups())
moved = pin.group(0).replace(rect.group(0), f"RECT  {x0:g} 0 {x1:g} {y1 - y0:g} ;")
lef.write_text(text.replace(pin.group(0), moved))

# verdict_valid leaves the typical Liberty
liberty = copy / f"{design}_typ.lib"
text = liberty.read_text()
lines = text.splitlines(keepends=True)
start = next((index for index, line in enumerate(lines) if line.strip() == 'pin("verdict_valid") {'), None)
if start is None:
    sys.exit(f"{liberty}: no pin verdict_valid")
depth, end = 0, start
for end in range(start, len(lines)):
    depth += lines[end].count("{") - lines[end].count("}")
    if depth == 0:
        break
liberty.write_text("".join(lines[:start] + lines[end + 1:]))
print(f"{copy}: irq on the south edge at x = {x0:g} um, verdict_valid out of the typical Liberty")

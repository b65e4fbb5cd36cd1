# ============================================================================
# eco_mask_check.py: masks outside met1 to met4 equal the base's
# ============================================================================
# Usage: klayout -zz -r scripts/eco_mask_check.py -rd base=GDS -rd eco=GDS
#        -rd report=RPT [-rd threads=4]

import os
import sys
import time

import pya

# mcon, met1, via, met2, via2, met3, via3 and met4, drawn and as fill
# (datatype 28 from flow/stages/6_gds.py); every other layer is compared.
CHANGEABLE = {(67, 44), (68, 20), (68, 44), (69, 20), (69, 44), (70, 20), (70, 44), (71, 20),
              (36, 28), (41, 28), (34, 28), (51, 28)}


def fail(message):
    print(f"FAIL mask_check: {message}")
    sys.exit(1)


base_file = globals().get("base", "")
eco_file  = globals().get("eco", "")
report    = globals().get("report", "")
threads   = int(globals().get("threads", "1"))

for name, path in (("base", base_file), ("eco", eco_file)):
    if not path or not os.path.isfile(path):
        fail(f"missing input {path or '(none)'} ({name})")
if not report:
    fail("no report given (report)")

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
layouts = {}
for name, path in (("base", base_file), ("eco", eco_file)):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    layouts[name] = layout
if layouts["base"].dbu != layouts["eco"].dbu:
    fail(f"database units differ: {layouts['base'].dbu} and {layouts['eco'].dbu}")
if layouts["base"].top_cell().name != layouts["eco"].top_cell().name:
    fail(f"top cells differ: {layouts['base'].top_cell().name} and {layouts['eco'].top_cell().name}")


def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


maps = {name: layer_map(layout) for name, layout in layouts.items()}
frozen = sorted((set(maps["base"]) | set(maps["eco"])) - CHANGEABLE)
if not frozen:
    fail("no layer to compare")

# ----------------------------------------------------------------------------
# XOR a layer
# ----------------------------------------------------------------------------
# Deep regions keep the cell hierarchy, so the standard cells, which are the
# same in both, cancel without being flattened.
store = pya.DeepShapeStore()
store.threads = threads
dbu = layouts["base"].dbu


def region(name, key):
    layout = layouts[name]
    if key not in maps[name]:
        return pya.Region()
    return pya.Region(layout.top_cell().begin_shapes_rec(maps[name][key]), store)


lines = [f"{'layer':<8} {'xor_polygons':>12} {'xor_area_um2':>14}  first difference"]
failures = 0
start = time.time()
for key in frozen:
    difference = (region("base", key) ^ region("eco", key)).merged()
    count = difference.count()
    area = difference.area() * dbu * dbu
    first = ""
    if count:
        failures += 1
        box = difference.bbox().to_dtype(dbu)
        first = f"within ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"
        print(f"FAIL mask_check: {key[0]}/{key[1]} differs, {count} polygons, {area:.4f} um2 {first}")
    lines.append(f"{key[0]:>3}/{key[1]:<4} {count:>12d} {area:>14.4f}  {first}")

verdict = "FAIL" if failures else "PASS"
with open(report, "w") as stream:
    stream.write(f"Masks outside met1 to met4, written by scripts/eco_mask_check.py\n")
    stream.write(f"base {base_file}\neco  {eco_file}\n\n")
    stream.write("\n".join(lines) + "\n\n")
    stream.write(f"{verdict} {len(frozen)} layers compared, {failures} differ ({time.time() - start:.0f} s)\n")
print(f"{verdict} mask_check: {len(frozen)} layers compared, {failures} differ, report {report}")
sys.exit(1 if failures else 0)

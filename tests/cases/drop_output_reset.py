#!/usr/bin/env python3
# ============================================================================
# drop_output_reset.py: netlist copy with one output flop unreset
# ============================================================================
import re
import sys

CELL = re.compile(r"^ *(sky130_fd_sc_hd__\w+) (\S+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

if len(sys.argv) != 4:
    sys.exit("usage: drop_output_reset.py OUTPUT NETLIST COPY")
output, source, copy = sys.argv[1:]
text = open(source).read()

# The flop that drives the port, directly or through buffers
cells = [(match, dict(PIN.findall(match.group(3)))) for match in CELL.finditer(text)]
drivers = {}
for match, pins in cells:
    for pin in ("Q", "X"):
        if pin in pins:
            drivers[pins[pin]] = (match, pins)
net = output
for _ in range(8):
    if net not in drivers:
        sys.exit(f"{source}: nothing drives {net}")
    match, pins = drivers[net]
    if "RESET_B" in pins or "SET_B" in pins:
        break
    if not re.match(r"sky130_fd_sc_hd__(clk)?buf_\d+$", match.group(1)):
        sys.exit(f"{output} is driven by {match.group(2)} ({match.group(1)}), not by a reset flop")
    net = pins["A"]
else:
    sys.exit(f"{source}: no reset flop found behind {output}")

# Tie the reset pin inactive
pin = "RESET_B" if "RESET_B" in pins else "SET_B"
body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}(1'b1)", match.group(0), count=1)
if count != 1:
    sys.exit(f"{match.group(2)}: pin {pin} not rewritten")
open(copy, "w").write(text[:match.start()] + body + text[match.end():])
print(f"{match.group(2)} ({match.group(1)}) drives {output}, its {pin} is now 1'b1")

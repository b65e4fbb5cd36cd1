#!/usr/bin/env python3
# ============================================================================
# damage_scan_netlist.py: netlist copy with one scan chain fault
# ============================================================================
import re
import sys

CELL = re.compile(r"^ *(sky130_fd_sc_hd__\w+) (\S+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

if len(sys.argv) != 4 or sys.argv[1] not in ("open", "skip", "cross"):
    sys.exit("usage: damage_scan_netlist.py open|skip|cross NETLIST COPY")
fault, source, copy = sys.argv[1:]
text = open(source).read()

cells = [(match, dict(PIN.findall(match.group(3)))) for match in CELL.finditer(text)]
flops = [(match, pins) for match, pins in cells if "SCD" in pins]
if len(flops) < 100:
    sys.exit(f"{source}: only {len(flops)} scan flops found")
loads = {}
for match, pins in cells:
    for pin, net in pins.items():
        loads.setdefault(net.strip(), []).append((match, pin, pins))
target = None

# Open: the scan data pin of a flop halfway down the netlist is tied low
if fault == "open":
    target, pin, net = flops[len(flops) // 2][0], "SCD", "1'b0"

# Skip: a flop's follower takes the flop's own scan data, so the chain is one
# flop shorter while every flop stays on a chain
if fault == "skip":
    for match, pins in flops[len(flops) // 2:]:
        follower = [m for m, p, _ in loads.get(pins["Q"].strip(), []) if p == "SCD"]
        if len(follower) == 1:
            target, pin, net = follower[0], "SCD", pins["SCD"]
            break

# Cross: the first flop of chain 0, found from scan_in[0] through buffers,
# moves to the fabric clock
if fault == "cross":
    wire = "scan_in[0]"
    for _ in range(8):
        first = [(m, p, pins) for m, p, pins in loads.get(wire, []) if p in ("A", "SCD")]
        if len(first) != 1:
            break
        match, kind, pins = first[0]
        if kind == "SCD":
            target, pin, net = match, "CLK", "hclk"
            break
        wire = pins.get("X", "").strip()

if target is None:
    sys.exit(f"{source}: no place found for the {fault} fault")
body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", target.group(0), count=1)
if count != 1:
    sys.exit(f"{target.group(2)}: pin {pin} not rewritten")
open(copy, "w").write(text[:target.start()] + body + text[target.end():])
print(f"{fault}: {target.group(2)} .{pin} now on {net.strip()}")

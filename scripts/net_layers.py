#!/usr/bin/env python3
# ============================================================================
# net_layers.py: routed length per layer and extracted wire capacitance of
# named nets
# ============================================================================
# Usage: net_layers.py DEF SPEF NET [NET ...]
#
# For each net, the routed length of its wires on each metal layer, read from
# the ROUTED and NEW segments of the DEF's NETS section (vias and patches not
# counted), and its total capacitance in the SPEF's D_NET line (wire and
# coupling, without the pin capacitance). Exits 1 if a net is missing from
# either file or has no routed segment.
import re
import sys


def def_lengths(path, names):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    nets = text[start:text.index("\nEND NETS", start)]
    lengths = {}
    for name in names:
        escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
        match = re.search(r"\n\s*- %s (.*?);" % escaped, nets, re.S)
        if not match:
            continue
        per_layer = {}
        for segment in re.split(r"\+ ROUTED|\bNEW\b", match.group(1))[1:]:
            layer = segment.split()[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            previous = None
            for x, y in points:
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                px, py = previous
                nx = px if x == "*" else int(x)
                ny = py if y == "*" else int(y)
                per_layer[layer] = per_layer.get(layer, 0) + abs(nx - px) + abs(ny - py)
                previous = (nx, ny)
        lengths[name] = {layer: dbu / units for layer, dbu in per_layer.items() if dbu}
    return lengths


def spef_caps(path, names):
    index = {}
    caps = {}
    unit = ()
    with open(path) as stream:
        in_map = False
        for line in stream:
            if line.startswith("*C_UNIT"):
                unit = tuple(line.split()[1:3])
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split(None, 1)
                if line.startswith("*") and len(fields) == 2 and not line.startswith("*PORTS"):
                    index[fields[1].strip().replace("\\", "")] = fields[0]
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                caps[fields[1]] = float(fields[2])
    if unit != ("1", "PF"):
        sys.exit("net_layers.py: %s: C_UNIT %s, not 1 PF" % (path, " ".join(unit) or "missing"))
    return {name: caps.get(index.get(name, name)) for name in names}


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: net_layers.py DEF SPEF NET [NET ...]")
    deff, spef, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    lengths = def_lengths(deff, names)
    caps = spef_caps(spef, names)
    layers = sorted({layer for per in lengths.values() for layer in per})
    print("net,%s,total_um,wire_pf,ff_per_um" % ",".join(layers))
    failed = False
    for name in names:
        per = lengths.get(name)
        cap = caps.get(name)
        if not per or cap is None:
            print("net_layers.py: %s: %s" % (name, "not routed in the DEF" if not per else "not in the SPEF"),
                  file=sys.stderr)
            failed = True
            continue
        total = sum(per.values())
        print("%s,%s,%.1f,%.5f,%.3f" % (name, ",".join("%.1f" % per.get(layer, 0.0) for layer in layers),
                                        total, cap, 1000.0 * cap / total))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

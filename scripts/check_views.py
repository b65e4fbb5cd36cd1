#!/usr/bin/env python3
# ============================================================================
# check_views.py: hand-off views checked against each other
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, type=Path)
parser.add_argument("--clocks", required=True, type=Path)
parser.add_argument("--design", default="dpi_classifier")
parser.add_argument("--report", required=True, type=Path)
options = parser.parse_args()

design = options.design
failures = []
lines = []


def fail(text):
    failures.append(text)


def view(name):
    path = options.views / name
    if not path.is_file():
        fail(f"{path}: missing")
        return None
    return path


# ----------------------------------------------------------------------------
# Floorplan and budgets of the block
# ----------------------------------------------------------------------------
# Edges by port, first match wins. The north group must end below 680 um,
# where the north session macros start to block met1 to met4.
EDGES = [
    ("scan_out[7]", "west"), ("scan_out[*]", "east"), ("scan_*", "west"),
    ("clk", "west"), ("rst_n", "west"), ("s_axis_*", "west"), ("test_mode", "west"),
    ("hclk", "north"), ("hresetn", "north"), ("ahb_*", "north"), ("irq", "north"),
    ("verdict_*", "east"),
]
EDGE_LAYER = {"west": "met3", "east": "met3", "north": "met2"}
NORTH_LIMIT = 680.0
SUPPLY_LAYER = "met5"
BLOCKED_LAYERS = ["met1", "met2", "met3", "met4"]

PERIODS = {"clk": 13.33, "hclk": 20.0}
BUDGETS = [
    ("s_axis_tready", "output", "clk", 6.0),
    ("s_axis_*", "input", "clk", 5.3),
    ("verdict_ready", "input", "clk", 5.3),
    ("verdict_*", "output", "clk", 6.0),
    ("ahb_*", "input", "hclk", 11.0),
    ("ahb_*", "output", "hclk", 11.0),
    ("hresetn", "input", "hclk", 11.0),
    ("irq", "output", "hclk", 11.0),
]
# AHB-Lite: NONSEQ and SEQ are handled alike, so htrans[0] is not read and
# has no arc.
UNREAD = {"ahb_htrans[0]"}
CORNERS = {"slow": (1.60, 100.0), "typ": (1.80, 25.0), "fast": (1.95, -40.0)}

# The Liberty times from the clock pin, the budgets from the mean clock
# arrival at the registers, which the clock report gives. The register that
# the SDC takes as reference lies within a few ps of that mean, the Liberty
# is rounded to 10 fs and its output delay is interpolated here at the SDC
# load: 20 ps covers these and stays below the 50 ps hold uncertainty. The
# Liberty carries no on-chip-variation derate (run-5: 7.508 ns clock-to-out
# at verdict_data[18] against 7.897 ns derated in the block's timing), so the
# margins are those of the model as the chip will read it.
TOLERANCE = 0.020


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def budget_of(name, direction):
    for pattern, side, clock, delay in BUDGETS:
        if side == direction and matches(name, pattern):
            return clock, delay
    return None


def edge_of(name):
    for pattern, edge in EDGES:
        if matches(name, pattern):
            return edge
    return None


def expand(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
lef = {"pins": {}, "blockages": {}, "size": None}
path = view(f"{design}.lef")
if path:
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}", text, re.M | re.S)
    if not macro:
        fail(f"{path.name}: no MACRO {design}")
    else:
        body = macro.group(1)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        lef["size"] = (float(size.group(1)), float(size.group(2))) if size else None
        for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
            name, block = match.groups()
            direction = re.search(r"DIRECTION\s+(\w+)", block)
            use = re.search(r"USE\s+(\w+)", block)
            shapes = []
            for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", block):
                for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                    shapes.append((layer, tuple(float(value) for value in rect.split())))
            lef["pins"][name] = {
                "direction": direction.group(1).lower() if direction else None,
                "use": use.group(1).upper() if use else "SIGNAL",
                "shapes": shapes,
            }
        obs = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
        if obs:
            for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", obs.group(1)):
                for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                    lef["blockages"].setdefault(layer, []).append(tuple(float(v) for v in rect.split()))
        if lef["size"] is None:
            fail(f"{path.name}: no SIZE")

# ----------------------------------------------------------------------------
# GDS labels
# ----------------------------------------------------------------------------
# sky130 label layers (datatype 5) of met1 to met5
LABEL_LAYERS = {(68, 5): "met1", (69, 5): "met2", (70, 5): "met3", (71, 5): "met4", (72, 5): "met5"}
gds = {}
path = view(f"{design}.gds")
if path:
    try:
        import klayout.db as kdb
    except ImportError as error:
        fail(f"KLayout's Python module cannot be imported ({error})")
        kdb = None
    if kdb:
        layout = kdb.Layout()
        layout.read(str(path))
        top = layout.cell(design)
        if top is None:
            fail(f"{path.name}: no cell {design}")
        else:
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                layer = LABEL_LAYERS.get((info.layer, info.datatype))
                if layer is None:
                    continue
                for shape in top.shapes(index).each(kdb.Shapes.STexts):
                    text = shape.text
                    gds.setdefault(text.string, []).append(
                        (layer, text.x * layout.dbu, text.y * layout.dbu))

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
netlist = {}
path = view(f"{design}.v")
if path:
    text = path.read_text()
    module = re.search(rf"^module {re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fail(f"{path.name}: no module {design}")
    else:
        declared = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                              module.group(2), re.M)
        for direction, msb, lsb, name in declared:
            bits = expand(name, int(msb), int(lsb)) if msb else [name]
            for bit in bits:
                netlist[bit] = direction
        listed = set(re.findall(r"\w+", module.group(1)))
        undeclared = listed - {name for _, _, _, name in declared}
        if undeclared:
            fail(f"{path.name}: ports without a direction: {', '.join(sorted(undeclared))}")

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        entries = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                entries.append((name, value, None))
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    entries.append((name, arguments, group()))
                    position += 1
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    entries.append((name, arguments, None))
            else:
                raise ValueError(f"unexpected token {tokens[position]!r} after {name}")
        return entries

    return group()


def find(entries, kind):
    return [entry for entry in entries if entry[0] == kind]


def attribute(entries, key):
    for name, value, body in entries:
        if name == key and body is None:
            return value
    return None


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def table_value(body, load):
    index = values = None
    for name, arguments, inner in body:
        if name == "index_1":
            index = numbers(arguments)
        elif name == "values":
            values = numbers(arguments)
    if values is None:
        return None
    if index is None or len(values) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])


def read_model(path, load):
    pins, supplies, header = {}, set(), {}
    top = parse_liberty(path.read_text())
    library = find(top, "library")
    if not library:
        raise ValueError("no library group")
    body = library[0][2]
    for key in ("nom_voltage", "nom_temperature"):
        value = attribute(body, key)
        header[key] = float(value) if value is not None else None
    cells = [entry for entry in find(body, "cell") if entry[1] == [design]]
    if not cells:
        raise ValueError(f"no cell {design}")
    cell = cells[0][2]
    for _, arguments, inner in find(cell, "pg_pin"):
        supplies.add(arguments[0])
    members = []
    for _, arguments, inner in find(cell, "pin"):
        members.append((arguments[0], inner, None))
    for _, arguments, inner in find(cell, "bus"):
        direction = attribute(inner, "direction")
        bits = find(inner, "pin")
        if not bits:
            raise ValueError(f"bus {arguments[0]} lists no bit")
        for _, bit_arguments, bit_body in bits:
            members.append((bit_arguments[0], bit_body, direction))
    for name, inner, bus_direction in members:
        arcs = []
        for _, _, timing in find(inner, "timing"):
            arc = {"related": attribute(timing, "related_pin"), "type": attribute(timing, "timing_type")}
            for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                for _, _, table_body in find(timing, table):
                    arc[table] = table_value(table_body, load)
            arcs.append(arc)
        pins[name] = {"direction": attribute(inner, "direction") or bus_direction, "arcs": arcs}
    return header, pins, supplies


# ----------------------------------------------------------------------------
# SDC of the functional mode
# ----------------------------------------------------------------------------
DELAY = re.compile(r"^set_(input|output)_delay\s+([-\d.]+)\s+-clock\s+\[get_clocks \{(\w+)\}\]"
                   r"\s+-(min|max)\b.*\[get_ports \{([^}]+)\}\]\s*$")
sdc = {"periods": {}, "uncertainty": {}, "delays": {}, "loads": {}}
for mode in ("func", "shift"):
    path = view(f"{design}_{mode}.sdc")
    if not path:
        continue
    text = path.read_text()
    if re.search(r"^\s*source\b", text, re.M):
        fail(f"{path.name}: sources another file, so it is not standalone")
    # Scan outputs are timed in shift, so no exception of the functional
    # mode may reach this file.
    if mode == "shift":
        joined = text.replace("\\\n", " ")
        for line in joined.splitlines():
            if line.startswith("set_false_path") and "scan_out" in line:
                fail(f"{path.name}: a false path to the scan outputs, which shift mode times")
        continue
    for name, period in re.findall(r"^create_clock -name (\w+) -period ([\d.]+)", text, re.M):
        sdc["periods"][name] = float(period)
    for value, name in re.findall(r"^set_clock_uncertainty -setup ([\d.]+) (\w+)", text, re.M):
        sdc["uncertainty"][name] = float(value)
    for line in text.splitlines():
        match = DELAY.match(line)
        if match:
            side, value, clock, limit, port = match.groups()
            sdc["delays"][(port, side, limit)] = (clock, float(value))
    for value, port in re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", text, re.M):
        sdc["loads"][port] = float(value)

models = {}
for corner in CORNERS:
    path = view(f"{design}_{corner}.lib")
    if not path:
        continue
    try:
        models[corner] = read_model(path, max(sdc["loads"].values(), default=0.0))
    except (ValueError, IndexError) as error:
        fail(f"{path.name}: cannot be read ({error})")

# ----------------------------------------------------------------------------
# Port lists
# ----------------------------------------------------------------------------
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}
supply_names = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
signal_lists = {"LEF": {name: pin["direction"] for name, pin in lef["pins"].items()
                        if name not in supply_names}}
signal_lists["GDS"] = {name: None for name in gds if name not in supply_names}
signal_lists["netlist"] = {name: direction for name, direction in netlist.items()
                           if name not in supply_names}
for corner, (header, pins, supplies) in models.items():
    signal_lists[f"{corner} Liberty"] = {name: pin["direction"] for name, pin in pins.items()}

reference = signal_lists["LEF"]
lines.append(f"{'view':<16} {'signal pins':>11} {'supplies':>9}")
for label, ports in signal_lists.items():
    if label == "LEF":
        supplies_here = supply_names
    elif label == "GDS":
        supplies_here = supply_names & set(gds)
    elif label == "netlist":
        supplies_here = supply_names & set(netlist)
    else:
        supplies_here = models[label.split()[0]][2]
    lines.append(f"{label:<16} {len(ports):>11} {len(supplies_here):>9}")
    if label == "LEF":
        continue
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    if missing:
        fail(f"{label}: {len(missing)} LEF pins missing: {', '.join(missing[:8])}")
    if extra:
        fail(f"{label}: {len(extra)} pins not in the LEF: {', '.join(extra[:8])}")
    if label != "GDS":
        turned = sorted(name for name in set(reference) & set(ports) if ports[name] != reference[name])
        for name in turned[:8]:
            fail(f"{label}: {name} is {ports[name]}, the LEF gives {reference[name]}")
    if supplies_here != supply_names:
        fail(f"{label}: supplies {', '.join(sorted(supplies_here)) or 'none'}, "
             f"the LEF gives {', '.join(sorted(supply_names))}")

for name in sorted(supply_names):
    if netlist and netlist.get(name) != "inout":
        fail(f"netlist: supply {name} is {netlist.get(name)}, not inout")
    if lef["pins"][name]["direction"] != "inout":
        fail(f"LEF: supply {name} is {lef['pins'][name]['direction']}, not inout")
    for corner, (header, pins, supplies) in models.items():
        if name in pins:
            fail(f"{corner} Liberty: supply {name} is a signal pin ({pins[name]['direction']}), "
                 f"not a pg_pin")

for corner, (header, pins, supplies) in models.items():
    voltage, temperature = CORNERS[corner]
    if header["nom_voltage"] != voltage or header["nom_temperature"] != temperature:
        fail(f"{corner} Liberty: {header['nom_voltage']} V {header['nom_temperature']} C, "
             f"not {voltage} V {temperature} C")

# ----------------------------------------------------------------------------
# Edges, layers and blockages
# ----------------------------------------------------------------------------
edge_counts = {}
if lef["size"]:
    width, height = lef["size"]
    for name, pin in sorted(lef["pins"].items()):
        if not pin["shapes"]:
            fail(f"LEF: {name} has no shape")
            continue
        if name in supply_names:
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {SUPPLY_LAYER}:
                fail(f"LEF: supply {name} on {', '.join(sorted(layers))}, not {SUPPLY_LAYER} alone")
            continue
        wanted = edge_of(name)
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            touched = [edge for edge, hit in (("west", x0 <= 0), ("east", x1 >= width),
                                              ("south", y0 <= 0), ("north", y1 >= height)) if hit]
            if min(x0, y0) < 0 or x1 > width or y1 > height:
                fail(f"LEF: {name} reaches outside the outline")
            if touched != [wanted]:
                fail(f"LEF: {name} lies on {', '.join(touched) or 'no edge'}, "
                     f"the floorplan gives {wanted or 'no edge'}")
            elif layer != EDGE_LAYER[wanted]:
                fail(f"LEF: {name} on {layer}, {wanted} pins are on {EDGE_LAYER[wanted]}")
            if wanted == "north" and x1 > NORTH_LIMIT:
                fail(f"LEF: {name} ends at x = {x1} um, beyond {NORTH_LIMIT} um")
            edge_counts[touched[0] if touched else "none"] = edge_counts.get(touched[0] if touched else "none", 0) + 1
        for layer, x, y in gds.get(name, []):
            inside = any(layer == shape_layer and x0 <= x <= x1 and y0 <= y <= y1
                         for shape_layer, (x0, y0, x1, y1) in pin["shapes"])
            if not inside:
                fail(f"GDS: label {name} on {layer} at ({x:.3f}, {y:.3f}) is outside its LEF pin")
    for name in sorted(supply_names):
        for layer, x, y in gds.get(name, []):
            inside = any(layer == shape_layer and x0 <= x <= x1 and y0 <= y <= y1
                         for shape_layer, (x0, y0, x1, y1) in lef["pins"][name]["shapes"])
            if not inside:
                fail(f"GDS: label {name} on {layer} at ({x:.3f}, {y:.3f}) is outside its LEF pin")

    outline = (0.0, 0.0, width, height)
    for layer in BLOCKED_LAYERS:
        rects = lef["blockages"].get(layer, [])
        if outline not in rects:
            shown = "; ".join(" ".join(f"{value:g}" for value in rect) for rect in rects) or "none"
            fail(f"LEF: {layer} blockage is {shown}, not the outline 0 0 {width:g} {height:g}")
    if SUPPLY_LAYER in lef["blockages"]:
        fail(f"LEF: {SUPPLY_LAYER} is blocked, where it should hold the supply pins alone")
    lines.append("")
    lines.append("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(edge_counts.items())))
    if edge_counts.get("south"):
        fail(f"LEF: {edge_counts['south']} pins on the south edge, which must stay empty")

# ----------------------------------------------------------------------------
# SDC budgets against the specification's
# ----------------------------------------------------------------------------
for clock, period in PERIODS.items():
    if sdc["periods"].get(clock) != period:
        fail(f"func SDC: {clock} period {sdc['periods'].get(clock)}, not {period} ns")
for name, direction in sorted(reference.items()):
    budget = budget_of(name, direction)
    if budget is None:
        continue
    clock, delay = budget
    side = "input" if direction == "input" else "output"
    got = sdc["delays"].get((name, side, "max"))
    if got != (clock, delay):
        fail(f"func SDC: {name} {side} delay {got}, not {delay} ns on {clock}")

# ----------------------------------------------------------------------------
# Liberty timing against the budgets
# ----------------------------------------------------------------------------
# In the frame of the budgets, with L the mean register arrival:
#   input setup  S + L + budget <= period
#   input hold   H - L - 0 <= 0
#   output       D - L + budget <= period, and D - L >= 0 for hold
latency = {}
for corner in CORNERS:
    path = options.clocks / f"6_final_clock_{corner}.rpt"
    if not path.is_file():
        fail(f"{path}: missing")
        continue
    for clock, mean in re.findall(r"^(\w+) all\s+\d+\s+[\d.]+\s+([\d.]+)", path.read_text(), re.M):
        latency[(corner, clock)] = float(mean)
    for clock in PERIODS:
        if (corner, clock) not in latency:
            fail(f"{path.name}: no mean latency of {clock}")

lines.append("")
lines.append(f"tolerance {TOLERANCE * 1000:.0f} ps; margins in ns, worst port of each group")
lines.append(f"{'corner':<7} {'ports':<16} {'check':<13} {'latency':>8} {'worst port':<24} "
             f"{'value':>8} {'margin':>8}")
for corner, (header, pins, supplies) in models.items():
    worst = {}
    for name, direction in sorted(reference.items()):
        budget = budget_of(name, direction)
        if budget is None or name not in pins or (corner, budget[0]) not in latency:
            continue
        clock, delay = budget
        period = PERIODS[clock]
        mean = latency[(corner, clock)]
        arcs = [arc for arc in pins[name]["arcs"] if arc["related"] == clock]
        group = next(pattern for pattern, side, group_clock, _ in BUDGETS
                     if side == direction and matches(name, pattern))
        checks = []
        if direction == "input":
            setup = [max(arc.get("rise_constraint") or -1e9, arc.get("fall_constraint") or -1e9)
                     for arc in arcs if arc["type"] == "setup_rising"]
            hold = [max(arc.get("rise_constraint") or -1e9, arc.get("fall_constraint") or -1e9)
                    for arc in arcs if arc["type"] == "hold_rising"]
            if not setup:
                if name not in UNREAD:
                    fail(f"{corner} Liberty: {name} has no setup arc to {clock}")
            else:
                checks.append(("setup", max(setup), period - (max(setup) + mean + delay)))
            if hold:
                checks.append(("hold", max(hold), mean - max(hold)))
        else:
            delays = [value for arc in arcs if arc["type"] == "rising_edge"
                      for value in (arc.get("cell_rise"), arc.get("cell_fall")) if value is not None]
            if not delays:
                fail(f"{corner} Liberty: {name} has no clock-to-output arc from {clock}")
            else:
                checks.append(("clock-to-out", max(delays), period - (max(delays) - mean + delay)))
                checks.append(("output hold", min(delays), min(delays) - mean))
        for check, value, margin in checks:
            key = (group, direction, check)
            if key not in worst or margin < worst[key][2]:
                worst[key] = (name, value, margin, mean)
            if margin < -TOLERANCE:
                fail(f"{corner} Liberty: {name} {check} {value:.3f} ns with {clock} latency "
                     f"{mean:.3f} ns misses its budget by {-margin:.3f} ns")
    for (group, direction, check), (name, value, margin, mean) in sorted(worst.items()):
        label = f"{group} {'in' if direction == 'input' else 'out'}"
        lines.append(f"{corner:<7} {label:<16} {check:<13} {mean:>8.3f} {name:<24} "
                     f"{value:>8.3f} {margin:>8.3f}")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
lines.append("")
lines += [f"FAIL {failure}" for failure in failures]
lines.append(f"VIEWS {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
options.report.parent.mkdir(parents=True, exist_ok=True)
options.report.write_text(f"views {options.views}\n\n" + "\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)

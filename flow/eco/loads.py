#!/usr/bin/env python3
# ============================================================================
# loads.py: predicted wire loads of the nets an ECO plan changes
# ============================================================================
import argparse
import bisect
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_model
import prove

# Wire capacitance and detour of a new ECO branch. The capacitance is that of
# the trial's extracted long nets at the slow corner (_02364_: 77.8 fF on
# 308 um of wire and four pins). apply.tcl's guided route came to 1.00 to
# 1.21 times the rectilinear spanning tree of the pins on the trial plan.
WIRE_FF_PER_UM = 0.21
DETOUR         = 1.1

# Input slew at which a driver's limit is read, and the share of that limit
# that a plan may use
INPUT_SLEW_NS = 0.3
MARGIN        = 0.85


# ----------------------------------------------------------------------------
# Liberty drive
# ----------------------------------------------------------------------------
class Drive:
    def __init__(self):
        self.capacitance = {}
        self.max_capacitance = {}
        self.transitions = {}

    def load_limit(self, pin, max_transition, input_slew=INPUT_SLEW_NS):
        """Largest load in fF that keeps the pin within both Liberty and SDC limits."""
        limits = []
        if pin in self.max_capacitance:
            limits.append(self.max_capacitance[pin])
        for slews, loads, rows in self.transitions.get(pin, ()):
            index = max(0, min(len(slews) - 2, bisect.bisect(slews, input_slew) - 1))
            share = (input_slew - slews[index]) / (slews[index + 1] - slews[index])
            row = [low + (high - low) * share for low, high in zip(rows[index], rows[index + 1])]
            if row[0] >= max_transition:
                limits.append(0.0)
                continue
            for step in range(len(loads) - 1):
                if row[step] <= max_transition <= row[step + 1]:
                    part = (max_transition - row[step]) / (row[step + 1] - row[step])
                    limits.append(loads[step] + part * (loads[step + 1] - loads[step]))
                    break
        return min(limits) * 1000.0 if limits else None


def matching_brace(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced Liberty group")


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace("\\", " ").replace(",", " ").split()]


def read_drives(paths):
    """Pin capacitance, max_capacitance and transition tables of every cell, in pF and ns."""
    drives = {}
    cell_start = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    pin_start = re.compile(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
    table = re.compile(r'(rise|fall)_transition\s*\([^)]*\)\s*\{\s*index_1\s*\(([^)]*)\)\s*;'
                       r'\s*index_2\s*\(([^)]*)\)\s*;\s*values\s*\((.*?)\)\s*;', re.S)
    for path in paths:
        text = open(path).read()
        for cell_match in cell_start.finditer(text):
            end = matching_brace(text, cell_match.end() - 1)
            body = text[cell_match.end():end]
            drive = drives.setdefault(cell_match.group(1), Drive())
            for pin_match in pin_start.finditer(body):
                pin_end = matching_brace(body, pin_match.end() - 1)
                pin_body = body[pin_match.end():pin_end]
                name = pin_match.group(1)
                top = pin_body
                while "{" in top:
                    top = re.sub(r"\{[^{}]*\}", "", top)
                value = re.search(r"(?<![\w])capacitance\s*:\s*([0-9.eE+-]+)", top)
                if value:
                    drive.capacitance[name] = float(value.group(1))
                value = re.search(r"max_capacitance\s*:\s*([0-9.eE+-]+)", top)
                if value:
                    drive.max_capacitance[name] = float(value.group(1))
                for _, slews, loads, values in table.findall(pin_body):
                    slews, loads = numbers(slews), numbers(loads)
                    flat = numbers(values)
                    rows = [flat[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
                    drive.transitions.setdefault(name, []).append((slews, loads, rows))
    return drives


# ----------------------------------------------------------------------------
# Net loads
# ----------------------------------------------------------------------------
def read_positions(path):
    positions = {}
    with open(path) as stream:
        rows = csv.DictReader(line for line in stream if not line.startswith("#"))
        for row in rows:
            name = row["instance"].replace("\\[", "[").replace("\\]", "]")
            positions[name] = (float(row["x_um"]), float(row["y_um"]))
    return positions


def pin_ff(drives, master, pin):
    drive = drives.get(master)
    return drive.capacitance.get(pin, 0.0) * 1000.0 if drive else 0.0


def spanning_length(points):
    """Rectilinear minimum spanning tree over the points, in um."""
    if len(points) < 2:
        return 0.0
    rest = list(points[1:])
    nearest = [abs(p[0] - points[0][0]) + abs(p[1] - points[0][1]) for p in rest]
    total = 0.0
    while rest:
        index = min(range(len(rest)), key=nearest.__getitem__)
        total += nearest[index]
        added = rest.pop(index)
        nearest.pop(index)
        nearest = [min(old, abs(p[0] - added[0]) + abs(p[1] - added[1])) for old, p in zip(nearest, rest)]
    return total


class NetTerms:
    """Driver and load pins of every net of a netlist, with their cells' centres."""

    def __init__(self, netlist, cells, drives, positions):
        self.cells = cells
        self.drives = drives
        self.positions = positions
        self.terms = {}
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                way = cell.directions.get(pin.split("[")[0], cell.directions.get(pin))
                if way in ("input", "output"):
                    self.terms.setdefault(net, []).append((instance, pin, master, way == "output"))
        self.ports = set(netlist.inputs)

    def driver(self, net):
        drivers = [term for term in self.terms.get(net, ()) if term[3]]
        return drivers[0] if len(drivers) == 1 else None

    def load(self, net, extra=(), detour=DETOUR):
        """Predicted (length um, capacitance fF) with extra (master, pin, point) loads."""
        points = []
        pins_ff = 0.0
        for instance, pin, master, output in self.terms.get(net, ()):
            if instance in self.positions:
                points.append(self.positions[instance])
            if not output:
                pins_ff += pin_ff(self.drives, master, pin)
        for master, pin, point in extra:
            points.append(point)
            pins_ff += pin_ff(self.drives, master, pin)
        length = detour * spanning_length(points)
        return length, pins_ff + WIRE_FF_PER_UM * length

    def limit(self, net, max_transition):
        """Load limit in fF of the net's driver, None for a port or an unknown cell."""
        driver = self.driver(net)
        if driver is None or net in self.ports:
            return None
        drive = self.drives.get(driver[2])
        return drive.load_limit(driver[1], max_transition) if drive else None


def new_net_load(drives, driver_point, loads, detour=DETOUR):
    """Predicted (length um, capacitance fF) of a new net from its driver's point to (master, pin, point) loads."""
    length = detour * spanning_length([driver_point] + [point for _, _, point in loads])
    return length, sum(pin_ff(drives, master, pin) for master, pin, _ in loads) + WIRE_FF_PER_UM * length


def plan_rows(netlist, commands, cells, drives, positions, max_transition):
    """Each net that the plan connects anew, with its predicted load and its driver's limit."""
    patched = prove.apply_plan(netlist, commands)
    terms = NetTerms(patched, cells, drives, positions)
    nets = []
    for command in commands:
        if command[0] == "eco_connect" and command[3] not in nets:
            nets.append(command[3])
    rows = []
    for net in nets:
        if not any(not output for *_, output in terms.terms.get(net, ())):
            continue
        driver = terms.driver(net)
        length, load = terms.load(net)
        limit = terms.limit(net, max_transition)
        rows.append((net, driver, length, load, limit))
    return rows


def write_report(path, plan_path, rows, max_transition):
    """Table of the plan's nets; returns a line for each net over its limit."""
    lines = [f"Predicted loads of {os.path.basename(plan_path)}, written by flow/eco/loads.py", "",
             f"wire {WIRE_FF_PER_UM} fF/um, detour {DETOUR}, limit share {MARGIN}, "
             f"max transition {max_transition} ns at {INPUT_SLEW_NS} ns input slew", "",
             f"{'net':<30} {'driver':<36} {'length_um':>9} {'load_ff':>8} {'limit_ff':>8}  verdict"]
    failures = []
    for net, driver, length, load, limit in rows:
        name = f"{driver[0]}/{driver[1]}" if driver else "none"
        if limit is None:
            verdict = "no limit"
            failures.append(f"{net}: driver {name} has no Liberty limit")
        elif load > MARGIN * limit:
            verdict = "over"
            failures.append(f"{net}: predicted {load:.1f} fF against {MARGIN * limit:.1f} fF of {name}")
        else:
            verdict = "pass"
        limit_text = f"{limit:8.1f}" if limit is not None else f"{'-':>8}"
        lines.append(f"{net:<30} {name:<36} {length:9.1f} {load:8.1f} {limit_text}  {verdict}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return failures


def main():
    parser = argparse.ArgumentParser(description="predicted loads of an ECO plan's nets")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="layout netlist")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--positions", required=True)
    parser.add_argument("--max-transition", type=float, required=True, help="SDC max transition, ns")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = eco_model.read_liberty(arguments.liberty)
    rows = plan_rows(eco_model.read_verilog(arguments.base), prove.read_plan(arguments.plan), cells,
                     read_drives(arguments.liberty), read_positions(arguments.positions),
                     arguments.max_transition)
    if not rows:
        print(f"eco-loads: FAIL {arguments.plan} connects no load")
        return 1
    failures = write_report(arguments.report, arguments.plan, rows, arguments.max_transition)
    for line in failures:
        print(f"eco-loads: FAIL {line}")
    if failures:
        return 1
    print(f"eco-loads: PASS {len(rows)} nets within {MARGIN} of their drivers' limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())

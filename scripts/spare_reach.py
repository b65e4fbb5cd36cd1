#!/usr/bin/env python3
# ============================================================================
# spare_reach.py: spare gate reach and spare leakage from Liberty
# ============================================================================
# Usage:
#   spare_reach.py reach LIB SLEW_LIMIT INPUT_SLEW FF_PER_UM INPUT_FF CELL [CELL ...]
#   spare_reach.py leakage LIB SPARE_CSV
import bisect
import re
import sys


def fail(message):
    print("FAIL spare_reach: " + message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------
def cell_text(text, name):
    start = text.find('cell ("%s")' % name)
    if start < 0:
        fail("cell %s is not in the library" % name)
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if not depth:
                return text[start:index + 1]
    fail("cell %s is not closed" % name)


def groups(text, kind):
    found = []
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % kind, text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if not depth:
                    found.append((match.group(1), text[match.end():index]))
                    break
    return found


def numbers(body, key):
    match = re.search(r'%s\s*\(\s*"([^"]*)"' % key, body)
    if not match:
        return None
    return [float(value) for value in match.group(1).split(",")]


def table(body):
    rows = re.search(r'values\s*\((.*?)\)\s*;', body, re.S)
    index_1, index_2 = numbers(body, "index_1"), numbers(body, "index_2")
    if not rows or index_1 is None or index_2 is None:
        fail("a transition table without index or values")
    values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', rows.group(1))]
    if len(values) != len(index_1) or any(len(row) != len(index_2) for row in values):
        fail("a transition table of the wrong size")
    return index_1, index_2, values


def interpolate(axis, values, point):
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    weight = (point - low) / (high - low)
    return values[upper - 1] + weight * (values[upper] - values[upper - 1])


# Load (pF) at which the table reaches the limit, at the given input slew
def load_at(transition, slew, limit):
    index_1, index_2, values = transition
    column = [interpolate(index_1, [row[load] for row in values], slew) for load in range(len(index_2))]
    if column[0] >= limit:
        return 0.0
    for load in range(1, len(index_2)):
        if column[load] >= limit:
            low, high = column[load - 1], column[load]
            return index_2[load - 1] + (limit - low) / (high - low) * (index_2[load] - index_2[load - 1])
    fail("transition stays under %.3f ns up to the table's last load" % limit)


# ----------------------------------------------------------------------------
# Reach of each cell
# ----------------------------------------------------------------------------
def largest(body, key):
    values = [float(value) for value in re.findall(r'\b%s\s*:\s*([0-9.eE+-]+)\s*;' % key, body)]
    return max(values) if values else None


def reach(library, limit, slew, per_um, spare_input, cells):
    text = open(library).read()
    loads = {}
    limits = {}
    pins = {}
    for cell in cells:
        body = cell_text(text, cell)
        worst = None
        limits[cell] = None
        pins[cell] = 0.0
        for pin, pin_body in groups(body, "pin"):
            if re.search(r'direction\s*:\s*"?input', pin_body):
                pins[cell] = max(pins[cell], largest(pin_body.split("timing")[0], "(?:rise_|fall_)?capacitance") or 0.0)
                continue
            if not re.search(r'direction\s*:\s*"?output', pin_body):
                continue
            limit_here = largest(pin_body.split("timing")[0], "max_capacitance")
            if limit_here is not None:
                limits[cell] = limit_here if limits[cell] is None else min(limits[cell], limit_here)
            for _, arc in groups(pin_body, "timing"):
                for kind in ("rise_transition", "fall_transition"):
                    for _, transition in groups(arc, kind):
                        load = load_at(table(transition), slew, limit)
                        worst = load if worst is None else min(worst, load)
        if worst is None:
            fail("cell %s has no output transition table" % cell)
        loads[cell] = worst * 1000.0
    print("library             %s" % library)
    print("slew limit          %.3f ns at an input slew of %.3f ns" % (limit, slew))
    print("wire                %.3f fF/um" % per_um)
    print("far-end load        2 x %.2f fF" % spare_input)
    print()
    print("%-28s %8s %8s %8s %8s %8s" % ("cell", "input_fF", "slew_fF", "max_fF", "wire_fF", "net_um"))
    for cell in sorted(cells, key=lambda name: loads[name]):
        usable = loads[cell] if limits[cell] is None else min(loads[cell], limits[cell] * 1000.0)
        wire = usable - 2 * spare_input
        print("%-28s %8.2f %8.2f %8s %8.2f %8.1f" % (cell, pins[cell] * 1000.0, loads[cell],
              "-" if limits[cell] is None else "%.2f" % (limits[cell] * 1000.0), wire, max(wire, 0.0) / per_um))


# ----------------------------------------------------------------------------
# Leakage of a spare list
# ----------------------------------------------------------------------------
def leakage(library, spare_list):
    text = open(library).read()
    counts = {}
    try:
        lines = open(spare_list).read().splitlines()
    except OSError:
        fail("missing input %s" % spare_list)
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or line.startswith("instance,"):
            continue
        fields = line.split(",")
        if len(fields) != 5:
            fail("line %d of %s has %d fields" % (number, spare_list, len(fields)))
        counts[fields[1]] = counts.get(fields[1], 0) + 1
    if not counts:
        fail("%s lists no spare cell" % spare_list)
    total = 0.0
    print("%-28s %6s %12s %12s" % ("master", "count", "cell_nW", "total_nW"))
    for master in sorted(counts):
        match = re.search(r'cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;', cell_text(text, master))
        if not match:
            fail("cell %s has no cell_leakage_power" % master)
        power = float(match.group(1))
        total += power * counts[master]
        print("%-28s %6d %12.4f %12.3f" % (master, counts[master], power, power * counts[master]))
    print("%-28s %6d %12s %12.3f" % ("total", sum(counts.values()), "", total))


if len(sys.argv) >= 8 and sys.argv[1] == "reach":
    try:
        figures = [float(value) for value in sys.argv[3:7]]
    except ValueError:
        fail("LIMIT, INPUT_SLEW, FF_PER_UM and INPUT_FF must be numbers")
    reach(sys.argv[2], *figures, sys.argv[7:])
elif len(sys.argv) == 4 and sys.argv[1] == "leakage":
    leakage(sys.argv[2], sys.argv[3])
else:
    fail("usage: spare_reach.py reach LIB LIMIT INPUT_SLEW FF_PER_UM INPUT_FF CELL ... | leakage LIB SPARE_CSV")

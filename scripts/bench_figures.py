#!/usr/bin/env python3
# ============================================================================
# bench_figures.py: bench figures of the final netlist, all starts
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("--gate", required=True, type=Path)
parser.add_argument("--rtl", required=True, type=Path)
parser.add_argument("--report", required=True, type=Path)
parser.add_argument("--figures", required=True, nargs="+")
parser.add_argument("--starts", required=True, nargs="+")
options = parser.parse_args()

failures = []


def read_figures(log):
    found = {}
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE.match(line)
        if not match:
            failures.append(f"{log.name}:{number}: unparsed figure line '{line.strip()}'")
            continue
        name, value = match.groups()
        if name in found and found[name] != value:
            failures.append(f"{log.name}: {name} printed twice, {found[name]} and {value}")
        found.setdefault(name, value)
    return found


# ----------------------------------------------------------------------------
# Final-netlist logs by run and start
# ----------------------------------------------------------------------------
runs = {}
for log in sorted(options.gate.glob("run.*.log")):
    run, _, start = log.name[len("run."):-len(".log")].rpartition(".")
    runs.setdefault(run, {})[start] = read_figures(log)
if not runs:
    failures.append(f"{options.gate}: no gate-level run logs")

for run, starts in sorted(runs.items()):
    for start in options.starts:
        if start not in starts:
            failures.append(f"run {run}: no log from start {start}")

# ----------------------------------------------------------------------------
# One value a figure across the starts of its run
# ----------------------------------------------------------------------------
rows = []
for run, starts in sorted(runs.items()):
    names = sorted({name for figures in starts.values() for name in figures})
    for name in names:
        values = {start: figures.get(name) for start, figures in sorted(starts.items())}
        missing = [start for start, value in values.items() if value is None]
        if missing:
            failures.append(f"run {run}: {name} missing from start {', '.join(missing)}")
        printed = sorted({value for value in values.values() if value is not None})
        if len(printed) > 1:
            spread = ", ".join(f"{start} {value}" for start, value in values.items() if value)
            failures.append(f"run {run}: {name} differs between starts ({spread})")
        rows.append([name, run, "/".join(printed), len(values) - len(missing)])

for name in options.figures:
    if not any(row[0] == name for row in rows):
        failures.append(f"{name}: printed by no final-netlist run")

# ----------------------------------------------------------------------------
# RTL bench figures beside them
# ----------------------------------------------------------------------------
# The final netlist is proved equivalent to the RTL and simulated without
# delays, so a figure that moves between the two is a failure too.
for row in rows:
    name, run, value = row[:3]
    log = options.rtl / f"run.{run}.log"
    if not log.is_file():
        failures.append(f"run {run}: no RTL bench log {log}")
        row.append("none")
        continue
    rtl = read_figures(log).get(name)
    if rtl is None:
        failures.append(f"run {run}: {name} missing from the RTL bench log")
    elif rtl != value:
        failures.append(f"run {run}: {name} is {value} on the final netlist and {rtl} on the RTL")
    row.append(rtl or "none")

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
lines = [f"final netlist logs {options.gate}", f"RTL bench logs     {options.rtl}", ""]
lines.append(f"{'figure':<28} {'run':<16} {'final netlist':>13} {'starts':>6} {'RTL bench':>10}")
for name, run, value, count, rtl in rows:
    lines.append(f"{name:<28} {run:<16} {value:>13} {count:>6} {rtl:>10}")
lines.append("")
lines += [f"FAIL {failure}" for failure in failures]
lines.append(f"FIGURES {'FAIL' if failures else 'PASS'}")

options.report.parent.mkdir(parents=True, exist_ok=True)
options.report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)

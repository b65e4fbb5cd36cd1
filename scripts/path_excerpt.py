#!/usr/bin/env python3
# ============================================================================
# path_excerpt.py: worst setup and hold paths, grouped by loop
# ============================================================================
"""Usage: path_excerpt.py TIMING_DIR [COUNT]

TIMING_DIR is a sign-off timing folder (timing/ with MODE/CORNER/setup.rpt
and hold.rpt). Prints the COUNT worst paths of each kind, across modes and
corners, with the loop that each belongs to.
"""

import pathlib
import re
import sys

# Loop of a path, from its start and end points; the first match wins
LOOPS = [
    ("walk",    r"u_rule_walker\.|u_rule_table\.|rule_capture|compare_node"),
    ("session", r"u_session_tracker\.|u_session_table\.|session_capture"),
    ("window",  r"u_issue_window\.|issue_descriptor|issue_context|context_pending|context_field"),
    ("ahb",     r"u_ahb_slave\.|u_ahb_bridge\.|u_table_port\.|ahb_hrdata|access_"),
]

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)",
                  re.S | re.M)


def loop_of(start, end):
    for name, pattern in LOOPS:
        if re.search(pattern, start) or re.search(pattern, end):
            return name
    return "other"


def paths(report):
    found = []
    for block in re.split(r"(?=^Startpoint: )", report.read_text(), flags=re.M):
        match = PATH.search(block)
        if not match:
            continue
        start, end, slack, _ = match.groups()
        at_port = "(input port" in block or "(output port" in block
        loop = "ports" if at_port else loop_of(start, end)
        found.append((float(slack), start, end, loop))
    return found


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    root = pathlib.Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
    status = 0
    for check in ("setup", "hold"):
        reports = sorted(root.glob(f"*/*/{check}.rpt"))
        if not reports:
            print(f"no {check}.rpt under {root}")
            return 1
        rows = []
        for report in reports:
            mode, corner = report.parts[-3], report.parts[-2]
            found = paths(report)
            if not found and report.stat().st_size > 0:
                print(f"no path read from {report}")
                status = 1
            for slack, start, end, loop in found:
                rows.append((slack, mode, corner, loop, start, end))
        rows.sort()
        print(f"{check}: {count} worst of {len(rows)} reported paths")
        print(f"  {'slack':>7}  {'mode':<5}  {'corner':<12}  {'loop':<7}  start -> end")
        for slack, mode, corner, loop, start, end in rows[:count]:
            print(f"  {slack:7.3f}  {mode:<5}  {corner:<12}  {loop:<7}  {start} -> {end}")
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# interface_table.py: one table of the interface slack reports
# ============================================================================
"""Usage: interface_table.py OUTPUT REPORT...

Each REPORT is written by interface_slack.tcl. Exactly one report must be
given for setup and hold in each of func and shift.
"""

import re
import sys

COLUMNS = [("setup", "func"), ("setup", "shift"), ("hold", "func"), ("hold", "shift")]
HEADER_KEYS = ["corner", "mode", "check", "database", "parasitics"]
ROW = re.compile(r"^(\S+)\s+(\S+)\s+(-?\d+\.\d{3}|none)\s+(\S.*)$")
BUFFER = re.compile(r"^(input|output)\s+(\S+)\s+(\d+)$")


class ReportError(Exception):
    pass


def parse(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")

    header = {}
    rows = {}
    order = []
    buffers = {}
    section = "header"
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        words = line.split(None, 1)
        if section == "header" and words[0] in HEADER_KEYS and len(words) == 2:
            header[words[0]] = words[1]
        elif words[0] == "interface" and line.split()[1:3] == ["direction", "slack_ns"]:
            section = "paths"
        elif words[0] == "buffer" and line.split()[1:] == ["master", "count"]:
            section = "buffers"
        elif section == "paths" and ROW.match(line):
            interface, direction, slack, detail = ROW.match(line).groups()
            key = (interface, direction)
            if key in rows:
                raise ReportError(f"{path}:{number}: {interface} {direction} given twice")
            rows[key] = (slack, detail)
            order.append(key)
        elif section == "buffers" and BUFFER.match(line):
            kind, master, count = BUFFER.match(line).groups()
            buffers[(kind, master)] = int(count)
        else:
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")

    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} line")
    if not rows:
        raise ReportError(f"{path}: no interface rows")
    if not buffers:
        raise ReportError(f"{path}: no port buffer rows")
    if ("block", "all") not in rows or rows[("block", "all")][0] == "none":
        raise ReportError(f"{path}: no worst path of the block")
    return header, order, rows, buffers


def main(arguments):
    if len(arguments) < 2:
        raise ReportError(__doc__.strip())
    output, paths = arguments[0], arguments[1:]

    reports = {}
    for path in paths:
        header, order, rows, buffers = parse(path)
        column = (header["check"], header["mode"])
        if column not in COLUMNS:
            raise ReportError(f"{path}: no column for {column[0]} in {column[1]}")
        if column in reports:
            raise ReportError(f"{path}: {column[0]} in {column[1]} given twice")
        reports[column] = (path, header, order, rows, buffers)
    missing = [f"{check} {mode}" for check, mode in COLUMNS if (check, mode) not in reports]
    if missing:
        raise ReportError(f"no report for {', '.join(missing)}")

    first_path, first_header, order, _, buffers = reports[COLUMNS[0]]
    for path, header, other_order, _, other_buffers in reports.values():
        if header["database"] != first_header["database"]:
            raise ReportError(f"{path}: database {header['database']}, not {first_header['database']}")
        if other_order != order:
            raise ReportError(f"{path}: interface rows differ from {first_path}")
        if other_buffers != buffers:
            raise ReportError(f"{path}: port buffers differ from {first_path}")

    lines = [f"database {first_header['database']}"]
    for check, mode in COLUMNS:
        header = reports[(check, mode)][1]
        lines.append(f"{check:<6}{mode:<6}{header['corner']:<5}{header['parasitics']}")

    lines += ["", "Worst slack (ns)", ""]
    titles = [f"{check} {mode}" for check, mode in COLUMNS]
    lines.append(f"{'interface':<10}{'direction':<10}" + "".join(f"{title:>13}" for title in titles))
    for key in order:
        cells = [reports[column][3][key][0] for column in COLUMNS]
        lines.append(f"{key[0]:<10}{key[1]:<10}" + "".join(f"{cell:>13}" for cell in cells))

    lines += ["", "Worst paths and causes", ""]
    for key in order:
        for check, mode in COLUMNS:
            slack, detail = reports[(check, mode)][3][key]
            lines.append(f"{key[0]:<10}{key[1]:<10}{check:<6}{mode:<6}{slack:>8}  {detail}")

    lines += ["", "Port buffers", ""]
    lines.append(f"{'buffer':<10}{'master':<34}{'count':>6}")
    for kind in ("input", "output"):
        total = 0
        for (other, master), count in sorted(buffers.items()):
            if other == kind:
                lines.append(f"{kind:<10}{master:<34}{count:>6}")
                total += count
        lines.append(f"{kind:<10}{'total':<34}{total:>6}")

    text = "\n".join(lines) + "\n"
    with open(output, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except ReportError as error:
        print(f"FAIL interface_table: {error}")
        sys.exit(1)

#!/usr/bin/env python3
"""Worst setup and hold slack of each path group of a level, from the tables of group_slacks.tcl."""

import argparse
import csv
import re
import sys

# Groups by start and end, the first that matches a path taking it
PORT = r"^[a-z][a-z0-9_]*(\[\d+\])?$"
GROUPS = {
    "lc_slice": [
        ("scan enable", lambda s, e: s == "scan_en"),
        ("slice input ports", lambda s, e: re.match(PORT, s)),
        ("slice output ports", lambda s, e: re.match(PORT, e)),
        ("SRAM read to multipliers", lambda s, e: "u_factor_memory" in s and "u_sram" in s),
        ("factor write port", lambda s, e: "u_write_port" in e or "u_factor_memory" in e),
        ("multiplier and adder tree", lambda s, e: e.startswith("u_matrix_vector")),
        ("round, add and saturate", lambda s, e: e.startswith("u_output")),
        ("noise generators", lambda s, e: e.startswith(("u_gauss", "u_noise_vector"))),
        ("input, delay and tap", lambda s, e: e.startswith(("u_input", "u_sample_delay", "u_tap"))),
    ],
    "lc_top": [
        ("resets", lambda s, e: s.startswith("rst_") or "reset_sync" in e),
        ("scan enables", lambda s, e: s.startswith("scan_en")),
        ("crossings", lambda s, e, sc=None, ec=None: False),
        ("top input ports", lambda s, e: re.match(PORT, s)),
        ("top output ports", lambda s, e: re.match(PORT, e)),
        ("into the slices", lambda s, e: e.startswith("u_slice")),
        ("out of the slices", lambda s, e: s.startswith("u_slice")),
        ("estimator", lambda s, e: e.startswith("u_estimator")),
        ("refit", lambda s, e: e.startswith("u_refit")),
        ("target memory", lambda s, e: e.startswith("u_target_memory")),
        ("register file and port", lambda s, e: e.startswith(("u_reg_file", "u_reg_core", "u_reg_port"))),
        ("bus stages", lambda s, e: e.startswith("u_bus")),
    ],
}


def read_table(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or set(rows[0]) != {"start", "start_clock", "end", "end_clock", "slack_ps"}:
        raise ValueError(f"{path} is not a table of group_slacks.tcl")
    return rows


def group_of(level, row):
    start, end = row["start"], row["end"]
    clocks = {row["start_clock"], row["end_clock"]} - {"-"}
    if level == "lc_top" and len(clocks) > 1:
        return "crossings"
    for name, test in GROUPS[level]:
        if test(start, end):
            return name
    return "other registers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(GROUPS))
    parser.add_argument("--setup", required=True, help="setup table at SS")
    parser.add_argument("--hold", required=True, help="hold table at FF")
    parser.add_argument("--output", help="the table as CSV")
    args = parser.parse_args()

    try:
        sides = {"setup": read_table(args.setup), "hold": read_table(args.hold)}
    except (OSError, ValueError) as error:
        print(f"FAIL path groups of {args.level}: {error}")
        return 1

    names = [name for name, _ in GROUPS[args.level]] + ["other registers"]
    figures = {name: {"endpoints": 0, "setup": None, "missed": 0, "hold": None, "worst": ""} for name in names}
    for side, rows in sides.items():
        for row in rows:
            name = group_of(args.level, row)
            slack = float(row["slack_ps"])
            entry = figures[name]
            if side == "setup":
                entry["endpoints"] += 1
                entry["missed"] += slack < 0
                if entry["setup"] is None or slack < entry["setup"]:
                    entry["setup"] = slack
                    entry["worst"] = f"{row['start']} to {row['end']}"
            elif entry["hold"] is None or slack < entry["hold"]:
                entry["hold"] = slack

    def shown(value):
        return "-" if value is None else f"{value:.1f}"

    lines = [["group", "endpoints", "setup SS (ps)", "missed", "hold FF (ps)", "worst setup path"]]
    for name in names:
        entry = figures[name]
        if entry["endpoints"] or entry["hold"] is not None:
            lines.append([name, str(entry["endpoints"]), shown(entry["setup"]), str(entry["missed"]),
                          shown(entry["hold"]), entry["worst"]])
    widths = [max(len(line[column]) for line in lines) for column in range(5)]
    for line in lines:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)) + "  " + line[5])
    if args.output:
        with open(args.output, "w", newline="") as stream:
            csv.writer(stream).writerows(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Standard cells, registers, SLVT cells, macros and area of a flat netlist, by unit."""

import argparse
import collections
import gzip
import re
import sys


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = None
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_instances(path):
    instance = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\($")
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire"):
                yield found.group(1), found.group(2).lstrip("\\")


def unit_of(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)[:-1]
    if not parts:
        return "(own logic)"
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    totals = collections.defaultdict(lambda: [0, 0, 0, 0, 0.0])
    missing = set()
    for master, name in read_instances(args.netlist):
        if master not in areas:
            missing.add(master)
            continue
        row = totals[unit_of(name, args.depth)]
        if "_ASAP7_75t_" in master:
            row[0] += 1
            row[1] += master.startswith(("DFF", "SDF"))
            row[2] += master.endswith("_ASAP7_75t_SL")
        else:
            row[3] += 1
        row[4] += areas[master]
    if not totals:
        sys.exit(f"unit_counts: no cells found in {args.netlist}")

    heading = ("unit", "cells", "registers", "slvt", "macros", "area_um2")
    lines = ["{:<44} {:>7} {:>9} {:>6} {:>6} {:>9}".format(*heading)]
    rows = sorted(totals.items(), key=lambda item: -item[1][0])
    rows.append(("total", [sum(row[column] for row in totals.values()) for column in range(5)]))
    for unit, (cells, registers, slvt, macros, area) in rows:
        lines.append(f"{unit:<44} {cells:>7} {registers:>9} {slvt:>6} {macros:>6} {area:>9.1f}")
    if missing:
        lines.append("not counted (no Liberty cell): " + " ".join(sorted(missing)))
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Holds the SLVT share of a netlist's or placed DEF's cells to the technology set-up's cap."""

import argparse
import json
import re
import sys

# Taps, fill and decaps carry no logic, so they count on neither side.
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def masters_of_netlist(path):
    instance = re.compile(r"^\s+(\w+_ASAP7_75t_\w+)\s+\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found:
                yield found.group(1)


def masters_of_def(path):
    component = re.compile(r"^\s*-\s+\S+\s+(\w+_ASAP7_75t_\w+)\b")
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                found = component.match(line)
                if found:
                    yield found.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tech", help="tech.json of the technology set-up")
    parser.add_argument("design", help="a Verilog netlist or a DEF")
    args = parser.parse_args()

    read = masters_of_def if args.design.endswith(".def") else masters_of_netlist
    try:
        with open(args.tech) as settings:
            cap = float(json.load(settings)["slvt_cap_percent"])
        masters = [master for master in read(args.design) if not master.startswith(PHYSICAL_ONLY)]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"check_vt_share: {error}")
    if not masters:
        sys.exit(f"check_vt_share: no standard cells in {args.design}")

    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in masters)
    share = 100.0 * slvt / len(masters)
    verdict = "PASS" if share <= cap else "FAIL"
    print(f"{verdict} SLVT {slvt} of {len(masters)} cells, {share:.2f}% against a cap of {cap:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Splits the difference between global-route and signed-off setup slack into launch, cell, wire and required time."""

import argparse
import csv
import sys

PARTS = ("launch_ps", "cell_ps", "wire_ps", "required_ps")


def read(path):
    with open(path) as table:
        return {row["endpoint"]: {key: float(value) for key, value in row.items() if key != "endpoint"}
                for row in csv.DictReader(table)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--final", required=True, help="paths on the signed-off layout")
    parser.add_argument("--global-route", required=True, help="the same paths at global route")
    parser.add_argument("--with-vias", required=True, help="at global route with the fit's via resistance")
    parser.add_argument("--worst", type=int, default=10, help="endpoints listed by the largest difference")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        final = read(args.final)
        estimate = read(args.global_route)
        with_vias = read(args.with_vias)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL path split of {args.level}: {error}")
        sys.exit(1)
    endpoints = [endpoint for endpoint in final if endpoint in estimate and endpoint in with_vias]
    if not endpoints or len(endpoints) != len(final):
        print(f"FAIL path split of {args.level}: {len(final) - len(endpoints)} endpoints missing at global route")
        sys.exit(1)

    # Slack is required minus arrival. Each part is given as what it adds to
    # the slack difference: the clock as the required time's difference less
    # the launch's (latency, and at ports the reference register), the cells
    # and wires as their delay's difference taken negative.
    def split(side, endpoint):
        difference = {part: side[endpoint][part] - final[endpoint][part] for part in PARTS}
        return {"slack": side[endpoint]["slack_ps"] - final[endpoint]["slack_ps"],
                "clock": difference["required_ps"] - difference["launch_ps"],
                "cell": -difference["cell_ps"], "wire": -difference["wire_ps"]}

    rows = {endpoint: split(estimate, endpoint) for endpoint in endpoints}
    vias = {endpoint: split(with_vias, endpoint) for endpoint in endpoints}
    count = len(endpoints)
    keys = ("slack", "clock", "cell", "wire")

    def mean(table, key):
        return sum(table[endpoint][key] for endpoint in endpoints) / count

    def row_text(label, values):
        return f"{label:26} " + " ".join(f"{values[key]:+7.1f}" for key in keys)

    averages = {key: mean(rows, key) for key in keys}
    averages_vias = {key: mean(vias, key) for key in keys}
    lines = [f"Global route against sign-off on {count} endpoints of {args.level}, setup at SS, in ps",
             "each part is what it adds to global-route slack minus signed-off slack",
             f"{'':26} {'slack':>7} {'clock':>7} {'cell':>7} {'wire':>7}",
             row_text("mean, vias at zero", averages),
             row_text("mean, with the fit's vias", averages_vias),
             row_text("vias' share", {key: averages_vias[key] - averages[key] for key in keys}),
             "",
             f"the {args.worst} largest differences, vias at zero, and the vias' share of each"]
    for endpoint in sorted(endpoints, key=lambda name: -abs(rows[name]["slack"]))[:args.worst]:
        lines.append(row_text("", rows[endpoint]) + f"   vias {vias[endpoint]['slack'] - rows[endpoint]['slack']:+6.1f}  {endpoint}")
    text = "\n".join(lines)
    print(text)
    with open(args.summary, "w") as summary:
        summary.write(text + "\n")


if __name__ == "__main__":
    main()

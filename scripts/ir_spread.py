#!/usr/bin/env python3
"""Inputs and verdict of the top's static drop with each block's current spread along its supply pins."""

import argparse
import json
import re
import sys


def fail(message):
    print(f"FAIL spread drop: {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def split_lef(args):
    """The block's LEF with each supply pin rectangle cut into pieces of at most --piece um."""
    out = []
    pieces = 0
    pin = None
    for line in read(args.lef).splitlines():
        start = re.match(r"\s*PIN (\S+)", line)
        end = re.match(r"\s*END (\S+)", line)
        rect = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if start:
            pin = start.group(1)
        elif end and end.group(1) == pin:
            pin = None
        elif pin in args.nets and rect:
            x1, y1, x2, y2 = (float(value) for value in rect.groups()[1:])
            vertical = (y2 - y1) >= (x2 - x1)
            low, high = (y1, y2) if vertical else (x1, x2)
            count = max(1, int(-(-(high - low) // args.piece)))
            for index in range(count):
                a = low + (high - low) * index / count
                b = low + (high - low) * (index + 1) / count
                box = (x1, a, x2, b) if vertical else (a, y1, b, y2)
                out.append(rect.group(1) + "RECT " + " ".join(f"{value:.4f}" for value in box) + " ;")
                pieces += 1
            continue
        out.append(line)
    if pieces == 0:
        fail(f"no supply pin rectangle of {', '.join(args.nets)} in {args.lef}")
    with open(args.output, "w") as output:
        output.write("\n".join(out) + "\n")
    print(f"{args.lef}: supply pins cut into {pieces} pieces of at most {args.piece:g} um")


def inputs(args):
    """Feed points from the sign-off configuration, and instance powers in watts."""
    text = read(args.sources)
    points = []
    for net, body in re.findall(r"sources\.(\w+) = \[(.*?)\n\]", text, re.S):
        found = re.findall(r'\["(\w+)", (-?[\d.]+), (-?[\d.]+)\]', body)
        if not found:
            fail(f"no feed point of {net} in {args.sources}")
        points.extend(f"{net} {layer} {x} {y}" for layer, x, y in found)
    if not points:
        fail(f"no sources in {args.sources}")
    with open(args.points, "w") as output:
        output.write("\n".join(points) + "\n")

    table = read(args.instances).splitlines()
    header = table[0].split("\t")
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        fail(f"{args.instances} has no instance, cell or total_w column")
    total = header.index("total_w")
    try:
        block_watts = json.loads(read(args.block_report))["figures"]["power_mw"] / 1000
    except (ValueError, KeyError):
        fail(f"no power_mw in {args.block_report}")
    lines = []
    blocks = 0
    for row in table[1:]:
        fields = row.split("\t")
        watts = float(fields[total])
        if fields[1] == args.block:
            watts = block_watts
            blocks += 1
        lines.append(f"{fields[0]}\t{watts}")
    if blocks == 0:
        fail(f"no instance of {args.block} in {args.instances}")
    with open(args.powers, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{len(lines)} instances, {blocks} of {args.block} at {block_watts * 1000:.2f} mW each")


def judge(args):
    """Worst drop of each net against the limit, from the solver's voltage files."""
    failures = []
    for net, path in zip(args.nets, args.voltages):
        rows = read(path).splitlines()[1:]
        if not rows:
            fail(f"{path} holds no node")
        worst = None
        for row in rows:
            fields = row.split(",")
            voltage = float(fields[5])
            drop = voltage if net == args.ground else args.supply - voltage
            if worst is None or drop > worst[0]:
                worst = (drop, fields[0], fields[3], fields[4])
        percent = 100 * worst[0] / args.supply
        print(f"{net}: worst drop {percent:.3f}% ({worst[0] * 1000:.2f} mV) at {worst[1]} ({worst[2]}, {worst[3]})")
        if percent > args.limit:
            failures.append(f"{net} drops {percent:.3f}%, over the limit of {args.limit:g}%")
    for failure in failures:
        print(f"FAIL spread drop: {failure}")
    if failures:
        sys.exit(1)
    print("PASS spread drop")


def ohms(args):
    """The resistance table that a sign-off run gave its drop solver, one layer a line."""
    text = read(args.script)
    found = re.search(r"set ::so::ohms \[list (.*?)\]", text)
    if not found:
        fail(f"no resistance table in {args.script}")
    values = re.findall(r'"(\w+)" "([\d.eE+-]+)"', found.group(1))
    layers = {layer for layer, _ in values}
    missing = [layer for layer in ("M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9") if layer not in layers]
    if missing:
        fail(f"{args.script} gives no resistance of {', '.join(missing)}")
    with open(args.output, "w") as output:
        output.write("".join(f"{layer} {value}\n" for layer, value in values if not layer.startswith("Pad")))
    print(f"{args.output}: {len(values)} resistances from {args.script}")


def worst_drop(path, net, ground, supply):
    rows = read(path).splitlines()[1:]
    if not rows:
        fail(f"{path} holds no node")
    worst = max(rows, key=lambda row: float(row.split(",")[5]) if net == ground else -float(row.split(",")[5]))
    fields = worst.split(",")
    voltage = float(fields[5])
    return (voltage if net == ground else supply - voltage), fields[0]


def parts(args):
    """Worst drop of each case, and what taking each part as ideal removes from the first case's."""
    cases = [case.split("=", 1) for case in args.cases]
    print(f"{'case':<28}" + "".join(f"{net:>22}" for net in args.nets))
    base = {}
    for name, folder in cases:
        cells = []
        for net in args.nets:
            drop, where = worst_drop(f"{folder}/{net}.voltage.csv", net, args.ground, args.supply)
            base.setdefault(net, drop)
            share = "" if not base or name == cases[0][0] else f" -{(base[net] - drop) * 1000:.1f}"
            cells.append(f"{drop * 1000:6.2f} mV {100 * drop / args.supply:5.3f}%{share:>6}")
        print(f"{name:<28}" + "".join(f"{cell:>22}" for cell in cells))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("split")
    command.add_argument("lef")
    command.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    command.add_argument("--piece", type=float, required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("inputs")
    command.add_argument("--sources", required=True)
    command.add_argument("--instances", required=True)
    command.add_argument("--block", required=True)
    command.add_argument("--block-report", required=True)
    command.add_argument("--points", required=True)
    command.add_argument("--powers", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--nets", nargs="+", required=True)
    command.add_argument("--voltages", nargs="+", required=True)
    command.add_argument("--ground", default="VSS")
    command.add_argument("--supply", type=float, required=True)
    command.add_argument("--limit", type=float, required=True)
    command = commands.add_parser("ohms")
    command.add_argument("script")
    command.add_argument("--output", required=True)
    command = commands.add_parser("parts")
    command.add_argument("--nets", nargs="+", required=True)
    command.add_argument("--cases", nargs="+", required=True, help="NAME=FOLDER, the whole case first")
    command.add_argument("--ground", default="VSS")
    command.add_argument("--supply", type=float, required=True)
    args = parser.parse_args()
    {"split": split_lef, "inputs": inputs, "judge": judge, "ohms": ohms, "parts": parts}[args.command](args)


if __name__ == "__main__":
    main()

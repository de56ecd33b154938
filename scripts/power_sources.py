#!/usr/bin/env python3
"""Feed points of the top's supplies, standing for the ASIC's bumps."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL power sources: {message}")
    sys.exit(1)


def read_straps(def_path, layer):
    """Die box and the straps of each supply net on one layer, in um."""
    try:
        text = open(def_path).read()
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not special:
        fail(f"{def_path} has no units, die area or special nets")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    straps = {}
    for block in special.group(1).split("\n    - ")[1:]:
        net = block.split()[0]
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / scale / 2
            xs = sorted([int(x1) / scale, int(x2) / scale])
            ys = sorted([int(y1) / scale, int(y2) / scale])
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[0] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            straps.setdefault(net, []).append(box)
    return die_box, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, required=True, help="bump pad size, um")
    parser.add_argument("--points", type=float, nargs="+", default=[0.0],
                        help="offsets along a strap under the pad, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    for net in args.nets:
        if not straps.get(net):
            fail(f"no {args.layer} strap of {net} in {args.def_file}")

    # Each rail's bumps lie on a square grid, the second rail's shifted by
    # half a pitch both ways, and the two grids together are centred on the
    # die. Only bumps whose pad lies wholly on the die are kept.
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    # The layout is named within its build folder, which may lie anywhere
    layout = "/".join(Path(args.def_file).parts[-3:])
    lines = [f"# Written by scripts/power_sources.py from {layout} of the build folder",
             f"# Bumps of {args.pad:g} um on a {args.pitch:g} um grid per rail, fed on the {args.layer} straps under each",
             "[power]"]
    for rail, net in enumerate(args.nets):
        shift = -args.pitch / 4 + rail * args.pitch / 2
        count = int((die[2] - die[0]) // args.pitch) + 2
        bumps = []
        for row in range(-count, count + 1):
            for column in range(-count, count + 1):
                x = centre_x + shift + column * args.pitch
                y = centre_y + shift + row * args.pitch
                if (x - args.pad / 2 >= die[0] and x + args.pad / 2 <= die[2]
                        and y - args.pad / 2 >= die[1] and y + args.pad / 2 <= die[3]):
                    bumps.append((x, y))
        if not bumps:
            fail(f"no {args.pad:g} um bump of {net} fits on the die")

        points = []
        for x, y in sorted(bumps, key=lambda bump: (bump[1], bump[0])):
            under = [box for box in straps[net]
                     if box[0] < x + args.pad / 2 and box[2] > x - args.pad / 2
                     and box[1] <= y <= box[3]]
            if not under:
                fail(f"the {net} bump at ({x:.3f}, {y:.3f}) has no {args.layer} strap under it")
            for box in under:
                strap_x = (box[0] + box[2]) / 2
                for offset in args.points:
                    points.append(f'["{args.layer}", {strap_x:.3f}, {y + offset:.3f}]')
        lines.append(f"sources.{net} = [")
        lines.extend(f"    {point}," for point in points)
        lines.append("]")
        print(f"{net}: {len(bumps)} bumps, {len(points)} feed points")

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

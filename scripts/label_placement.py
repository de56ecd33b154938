#!/usr/bin/env python3
"""Labels on a picture of the placed top: slices, SRAMs, bus stages and channels."""

import argparse
import re
import subprocess
import sys


def fail(message):
    print(f"FAIL placement labels: {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = float(units.group(1))
    places = {}
    for name, master, x, y in re.findall(
            r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    return [int(value) / scale for value in die.groups()], places


def spread_box(points, share=0.02):
    """Box holding all but the outer share of the points on each side."""
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    cut = int(len(xs) * share)
    return xs[cut], ys[cut], xs[-1 - cut], ys[-1 - cut]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--slice-size", type=float, nargs=2, required=True)
    parser.add_argument("--sram-size", type=float, nargs=2, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, places = read_def(args.def_file)
    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True)
    if size.returncode != 0:
        fail(f"cannot read {args.image}")
    width, height = (int(value) for value in size.stdout.split())
    per_um = width / (die[2] - die[0])

    def pixel(x, y):
        return (x - die[0]) * per_um, height - (y - die[1]) * per_um

    draws = []

    def label(x, y, text):
        px, py = pixel(x, y)
        draws.extend(["-fill", "#000000c0", "-stroke", "none", "-draw",
                      f"rectangle {px - 4:.0f},{py - 14:.0f} {px + 8 * len(text) + 4:.0f},{py + 5:.0f}",
                      "-fill", "white", "-draw", f"text {px:.0f},{py:.0f} '{text}'"])

    def outline(box, colour):
        x1, y1 = pixel(box[0], box[3])
        x2, y2 = pixel(box[2], box[1])
        draws.extend(["-fill", "none", "-stroke", colour, "-strokewidth", "3",
                      "-draw", f"rectangle {x1:.0f},{y1:.0f} {x2:.0f},{y2:.0f}", "-stroke", "none"])

    slices = sorted((name, x, y) for name, (master, x, y) in places.items() if master == "lc_slice")
    srams = [(name, x, y) for name, (master, x, y) in places.items() if master.startswith("fakeram")]
    if len(slices) != 4 or len(srams) != 2:
        fail(f"{len(slices)} slices and {len(srams)} SRAMs in {args.def_file}, expected 4 and 2")
    for name, x, y in slices:
        label(x + 3, y + args.slice_size[1] - 6, name)
    for name, x, y in srams:
        label(x + 1, y + args.sram_size[1] / 2, "SRAM")

    for stage, colour in (("west_stage", "#ffd000"), ("east_stage", "#00e0ff")):
        points = [(x, y) for name, (master, x, y) in places.items() if name.startswith(f"u_bus.{stage}")]
        if not points:
            fail(f"no cell of u_bus.{stage} in {args.def_file}")
        box = spread_box(points)
        outline(box, colour)
        text = f"bus {stage.replace('_', ' ')}"
        if box[0] > (die[0] + die[2]) / 2:
            label(box[0] - len(text) * 8 / per_um - 2, box[1] + 3, text)
        else:
            label(box[0] + 1, box[1] + 3, text)

    left = min(x for _, x, _ in slices)
    right = max(x for _, x, _ in slices)
    bottom = min(y for _, _, y in slices)
    top = max(y for _, _, y in slices)
    label(left + args.slice_size[0] + 1, bottom + args.slice_size[1] + (top - bottom - args.slice_size[1]) / 2 - 1,
          "channels")
    label(left - 30, die[3] - 4, "logic column")

    command = ["convert", args.image, "-font", "DejaVu-Sans-Mono", "-pointsize", "14"] + draws + [args.output]
    if subprocess.run(command).returncode != 0:
        fail(f"cannot write {args.output}")
    print(f"{args.output}: {len(slices)} slices, {len(srams)} SRAMs and two bus stages labelled")


if __name__ == "__main__":
    main()

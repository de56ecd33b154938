#!/usr/bin/env python3
"""Mark the cells whose names start with a prefix on a picture of a whole die.

The picture must span the die exactly (flow/image.tcl with IMAGE_DIE set), so
that a DEF place maps to a pixel. Each cell gets a ring, and a caption gives
the count. A DEF with no such cell fails, since the picture would show none.
"""

import argparse
import re
import subprocess
import sys


def fail(message):
    print(f"FAIL cell marks: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("image", help="picture of the whole die")
    parser.add_argument("--prefix", required=True, help="name prefix of the cells to mark")
    parser.add_argument("--caption", required=True, help="caption; {count} is replaced by the count")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        text = open(args.layout).read()
    except OSError as error:
        fail(f"cannot read {args.layout}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not components:
        fail(f"{args.layout} has no units, die area or components")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    places = re.findall(r"^\s+- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                        components.group(1), re.M)
    marked = [(int(x), int(y)) for name, x, y in places if name.startswith(args.prefix)]
    if not marked:
        fail(f"no cell of {args.layout} starts with {args.prefix}")

    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True)
    if size.returncode != 0:
        fail(f"cannot read {args.image}")
    width, height = (int(value) for value in size.stdout.split())
    draws = ["-fill", "none", "-stroke", "red", "-strokewidth", "3"]
    for x, y in marked:
        px = (x - x0) / (x1 - x0) * width
        py = height - (y - y0) / (y1 - y0) * height
        draws += ["-draw", f"circle {px:.0f},{py:.0f} {px + 5:.0f},{py:.0f}"]
    caption = args.caption.format(count=len(marked))
    draws += ["-stroke", "none", "-fill", "red", "-font", "DejaVu-Sans-Mono", "-pointsize", "28",
              "-gravity", "south", "-annotate", "+0+12", caption]
    if subprocess.run(["convert", args.image] + draws + [args.output]).returncode != 0:
        fail(f"cannot write {args.output}")
    print(f"{len(marked)} cells marked on {args.output}")


if __name__ == "__main__":
    main()

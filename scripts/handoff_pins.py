#!/usr/bin/env python3
"""Pin order of a level from its DEF, and the check that paired bus bits stand level."""

import argparse
import csv
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Die box, database units and every pin's rectangles, in database units."""
    with open(path) as layout:
        text = layout.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS \d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path} has no UNITS, DIEAREA or PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if "POLYGON" in entry:
            raise ValueError(f"pin {name} has a polygon, which this check does not read")
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)?(?: \+ (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if layers and not place:
                raise ValueError(f"pin {name} has shapes but no placement")
            for layer, *corners in layers:
                x0, y0, x1, y1 = (int(value) for value in corners)
                turn = ORIENTATIONS[place.group(3)]
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                ox, oy = int(place.group(1)), int(place.group(2))
                shapes.append((layer, min(ax, bx) + ox, min(ay, by) + oy, max(ax, bx) + ox, max(ay, by) + oy))
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    if not pins:
        raise ValueError(f"{path} has no pins")
    box = tuple(int(value) for value in die.groups())
    return int(units.group(1)), box, pins


def edge_of(shape, die):
    """The die edge that a pin shape touches, or the nearest one."""
    _, x0, y0, x1, y1 = shape
    gaps = {"W": x0 - die[0], "E": die[2] - x1, "S": y0 - die[1], "N": die[3] - y1}
    return min(gaps, key=lambda edge: (gaps[edge], edge))


def order_pins(args):
    units, die, pins = read_def_pins(args.layout)
    rows = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise ValueError(f"pin {name} has no shape")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        x = (shape[1] + shape[3]) / 2
        y = (shape[2] + shape[4]) / 2
        rows.append({"pin": name, "direction": pin["direction"].lower(), "edge": edge, "layer": shape[0],
                     "x": x, "y": y})

    # Order along each edge: west and east from south to north, north and
    # south from west to east
    for edge in "NESW":
        along = "y" if edge in "WE" else "x"
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along], row["pin"]))
        for index, row in enumerate(on_edge):
            row["order"] = index
    rows.sort(key=lambda row: ("NESW".index(row["edge"]), row["order"]))

    with open(args.output, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["pin", "direction", "edge", "layer", "order", "x_um", "y_um"])
        for row in rows:
            writer.writerow([row["pin"], row["direction"], row["edge"], row["layer"], row["order"],
                             f"{row['x'] / units:.3f}", f"{row['y'] / units:.3f}"])
    counts = ", ".join(f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in "NESW")
    print(f"pin order of {args.layout}: {len(rows)} signal pins ({counts})")


def read_order(path):
    with open(path) as table:
        rows = list(csv.DictReader(table))
    needed = {"pin", "edge", "layer", "order", "x_um", "y_um"}
    if not rows or not needed <= set(rows[0]):
        raise ValueError(f"{path} has no rows with the columns {', '.join(sorted(needed))}")
    return {row["pin"]: row for row in rows}


def bus_bits(rows, bus):
    bits = {}
    for name in rows:
        found = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
        if found:
            bits[int(found.group(1))] = rows[name]
    return bits


def check_pairs(args):
    rows = read_order(args.order)
    failures = []
    into = bus_bits(rows, args.input)
    out_of = bus_bits(rows, args.output)
    width = args.width
    for bus, bits, edge in ((args.input, into, args.input_edge), (args.output, out_of, args.output_edge)):
        missing = [bit for bit in range(width) if bit not in bits]
        if missing:
            failures.append(f"{bus} lacks {len(missing)} of its {width} bits (first: {bus}[{missing[0]}])")
        extra = sorted(bit for bit in bits if bit >= width)
        if extra:
            failures.append(f"{bus} has bits beyond {width - 1} (first: {bus}[{extra[0]}])")
        astray = sorted(bit for bit in bits if bits[bit]["edge"] != edge)
        if astray:
            failures.append(f"{len(astray)} bits of {bus} are off its {edge} edge "
                            f"(first: {bus}[{astray[0]}] on {bits[astray[0]]['edge']})")

    offsets = []
    for bit in range(width):
        if bit in into and bit in out_of:
            offsets.append((abs(float(into[bit]["y_um"]) - float(out_of[bit]["y_um"])), bit))
    level = [offset for offset in offsets if offset[0] <= args.tolerance]
    apart = sorted((offset for offset in offsets if offset[0] > args.tolerance), key=lambda item: item[1])
    for offset, bit in apart[:5]:
        failures.append(f"bit {bit}: {args.input}[{bit}] at y {float(into[bit]['y_um']):.3f} um and "
                        f"{args.output}[{bit}] at y {float(out_of[bit]['y_um']):.3f} um, {offset:.3f} um apart")
    if len(apart) > 5:
        failures.append(f"{len(apart) - 5} more bits stand apart")

    print(f"Pin pairs of {args.order}: {len(level)} of {width} bits of {args.input} and {args.output} "
          f"at the same height (tolerance {args.tolerance:g} um)")
    for failure in failures:
        print(f"FAIL pin pairs: {failure}")
    if failures:
        sys.exit(1)
    print("PASS pin pairs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    order = commands.add_parser("order", help="pin order CSV from a DEF")
    order.add_argument("layout")
    order.add_argument("-o", "--output", required=True)

    pairs = commands.add_parser("pairs", help="bit k of two buses at the same height")
    pairs.add_argument("order")
    pairs.add_argument("--input", required=True, help="bus on the first edge")
    pairs.add_argument("--output", required=True, help="bus on the second edge")
    pairs.add_argument("--input-edge", default="W")
    pairs.add_argument("--output-edge", default="E")
    pairs.add_argument("--width", type=int, required=True)
    pairs.add_argument("--tolerance", type=float, default=0.0, help="um")

    args = parser.parse_args()
    try:
        if args.command == "order":
            order_pins(args)
        else:
            check_pairs(args)
    except (OSError, ValueError, KeyError) as error:
        label = "pin order" if args.command == "order" else "pin pairs"
        print(f"FAIL {label}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()

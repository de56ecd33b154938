#!/usr/bin/env python3
"""Mark the spare cells and the new wiring of a metal-only change on a picture of the whole die."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tempfile

CLUSTER = re.compile(r"spare_([a-z]\d+)_")
TIE_SUFFIX = re.compile(r"_tie(lo|hi)$")
LAYER_COLOURS = ["#00ff66", "#33ccff", "#ffffff", "#ff9900", "#cc99ff", "#99ffcc", "#ff6699", "#cccc00", "#66ffff"]


def fail(messages):
    for message in messages:
        print(f"FAIL spare marks: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail([f"cannot read {path}: {error.strerror}"])


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.M | re.S)
    if not found:
        fail([f"{path} has no {name} section"])
    return found.group(1)


def read_table(path):
    rows = []
    try:
        with open(path, newline="") as handle:
            for number, row in enumerate(csv.reader(handle, delimiter="\t"), 1):
                if row and any(cell.strip() for cell in row):
                    rows.append((number, row))
    except OSError as error:
        fail([f"cannot read {path}: {error.strerror}"])
    return rows


def read_lefs(paths):
    """Cell sizes and via names of LEF files."""
    sizes = {}
    vias = set()
    for path in paths:
        text = read_text(path)
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
        vias.update(re.findall(r"^VIA (\S+)", text, re.M))
    return sizes, vias


def net_statements(nets_text, wanted):
    """Text of each wanted net of a NETS section, keyed by name."""
    statements = {}
    name = None
    lines = []
    for line in nets_text.splitlines():
        stripped = line.strip()
        if name is None:
            if not stripped.startswith("- "):
                continue
            name = stripped.split()[1]
            lines = []
        if name in wanted:
            lines.append(stripped)
        if stripped.endswith(";"):
            if name in wanted:
                statements[name] = " ".join(lines)
            name = None
    return statements


def parse_net(name, statement, vias):
    """Connections and wire segments (layer, x1, y1, x2, y2) of one net."""
    tokens = statement.split()
    connections = []
    segments = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 4

    # Wiring, one path after each ROUTED, FIXED, COVER or NEW
    in_wiring = False
    layer = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            in_wiring = tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 2
            if in_wiring:
                layer, point, index = tokens[index], None, index + 1
            continue
        if token == ";":
            break
        if not in_wiring:
            index += 1
            continue
        if token == "NEW":
            layer, point, index = tokens[index + 1], None, index + 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ValueError(f"net {name}: rectangle {' '.join(tokens[index:index + 7])}")
            index += 7
        elif token in ("(", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            start = index + 1 if virtual else index
            close = tokens.index(")", start)
            values = tokens[start + 1:close]
            if len(values) not in (2, 3) or tokens[start] != "(" or (point is None and "*" in values[:2]):
                raise ValueError(f"net {name}: point {' '.join(tokens[start:close + 1])}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and not virtual and (x, y) != point:
                segments.append((layer, point[0], point[1], x, y))
            point = (x, y)
            index = close + 1
        elif token in vias and point is not None:
            # The router ends a path at its via, so that the layer after a
            # via is never needed
            if index + 1 < len(tokens) and tokens[index + 1] == "(":
                raise ValueError(f"net {name}: wire after via {token}")
            index += 1
        else:
            raise ValueError(f"net {name}: unexpected '{token}'")
    return connections, segments


def normal(segment):
    layer, x1, y1, x2, y2 = segment
    return (layer,) + min((x1, y1, x2, y2), (x2, y2, x1, y1))


def quote(text):
    return "'" + text.replace("'", "\\'") + "'"


def label(primitives, taken, text, colour, size, anchors):
    """Text at the first anchor (x, y of its left end and baseline) where it overlaps no earlier label."""
    width, height = 0.62 * size * len(text), size
    for x, y in anchors + [(anchors[0][0], anchors[0][1] + step * height) for step in range(1, 6)]:
        box = (x, y - height, x + width, y + 2)
        if all(box[2] < other[0] or box[0] > other[2] or box[3] < other[1] or box[1] > other[3] for other in taken):
            break
    taken.append(box)
    primitives += [f"fill {colour}", f"text {x:.0f},{y:.0f} {quote(text)}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the changed layout")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("image", help="picture of the whole die of the changed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cell sizes and vias")
    parser.add_argument("--mapping", required=True, help="gates and the spares they took (TSV with a spare column)")
    parser.add_argument("--nets", required=True, help="changed nets, each whole or branch (TSV)")
    parser.add_argument("--top-layer", default="M4", help="highest layer of the new wiring, from M1")
    parser.add_argument("--title", default="", help="first line of the legend")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    top = re.fullmatch(r"M(\d+)", args.top_layer)
    if not top or not 1 <= int(top.group(1)) <= len(LAYER_COLOURS):
        fail([f"top layer {args.top_layer} is not a routing layer"])
    layers = [f"M{level}" for level in range(1, int(top.group(1)) + 1)]
    problems = []

    # Die and cells of the changed layout
    text = read_text(args.layout)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail([f"{args.layout} has no units or die area"])
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    components = section(text, "COMPONENTS", args.layout)
    cells = {name: (master, int(x), int(y), orient) for name, master, x, y, orient in re.findall(
        r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)}
    unplaced = len(re.findall(r"^\s+- ", components, re.M)) - len(cells)
    if unplaced:
        fail([f"{unplaced} components of {args.layout} have no place on their own line"])

    # Spares, by cluster or alone
    clusters = {}
    singles = {}
    for name in cells:
        if not name.startswith("spare_"):
            continue
        cluster = CLUSTER.match(name)
        if cluster and not name.startswith("spare_ff_"):
            clusters.setdefault(cluster.group(1), []).append(name)
        else:
            singles.setdefault(TIE_SUFFIX.sub("", name), []).append(name)
    twins = {name for name in cells if name.startswith("revision_twin_")}
    if not clusters and not singles:
        problems.append(f"no spare cell (spare_*) in {args.layout}")

    # Spares that the change used
    used = []
    mapping = read_table(args.mapping)
    if mapping and "spare" in mapping[0][1]:
        column = mapping[0][1].index("spare")
        for number, row in mapping[1:]:
            if len(row) <= column:
                problems.append(f"{args.mapping} line {number}: no spare column")
            elif row[column] not in cells or not row[column].startswith("spare_"):
                problems.append(f"{args.mapping} line {number}: {row[column]} is not a spare of {args.layout}")
            else:
                used.append(row[column])
    elif mapping:
        problems.append(f"{args.mapping} has no header with a spare column")
    if not used:
        problems.append(f"{args.mapping} maps no gate onto a spare")

    # Changed nets
    changed = {}
    for number, row in read_table(args.nets):
        if len(row) < 2 or row[1] not in ("whole", "branch"):
            problems.append(f"{args.nets} line {number}: not a net followed by whole or branch")
        else:
            changed[row[0]] = row[1]
    if not changed:
        problems.append(f"{args.nets} lists no changed net")
    if problems:
        fail(problems)

    sizes, vias = read_lefs(args.lef)
    base_text = read_text(args.base)
    for layout in (text, base_text):
        via_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", layout, re.M | re.S)
        if via_section:
            vias.update(re.findall(r"^\s*- (\S+)", via_section.group(1), re.M))

    statements = net_statements(section(text, "NETS", args.layout), set(changed))
    missing = sorted(set(changed) - set(statements))
    if missing:
        fail([f"{len(missing)} changed nets are not in {args.layout}, first {missing[0]}"])
    branches = {name for name, kind in changed.items() if kind == "branch"}
    base_statements = net_statements(section(base_text, "NETS", args.base), branches)
    missing = sorted(branches - set(base_statements))
    if missing:
        fail([f"{len(missing)} branch nets are not in {args.base}, first {missing[0]}"])

    # New wiring on the change's layers
    # A branch keeps the base's wires, so that only the segments that the
    # base does not have are drawn.
    drawn = []
    twins_used = set()
    bare = []
    try:
        for name in changed:
            connections, segments = parse_net(name, statements[name], vias)
            twins_used.update(instance for instance, _ in connections if instance in twins)
            if name in branches:
                old = {normal(segment) for segment in parse_net(name, base_statements[name], vias)[1]}
                segments = [segment for segment in segments if normal(segment) not in old]
            segments = [segment for segment in segments if segment[0] in layers]
            if not segments:
                bare.append(name)
            drawn += segments
    except ValueError as error:
        fail([f"cannot parse the wiring of {error}"])
    if not drawn:
        fail([f"no changed net has new wiring on {' '.join(layers)}"])

    # Cell centres
    marked = [name for names in list(clusters.values()) + list(singles.values()) for name in names] + list(twins_used)
    unknown = sorted({cells[name][0] for name in marked} - set(sizes))
    if unknown:
        fail([f"no LEF gives the size of {', '.join(unknown)}"])

    def centre(name):
        master, x, y, orient = cells[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width * dbu / 2, y + height * dbu / 2

    # Picture of the die
    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True)
    if size.returncode != 0 or len(size.stdout.split()) != 2:
        fail([f"cannot read {args.image}"])
    width, height = (int(value) for value in size.stdout.split())

    def pixel(x, y):
        return (x - x0) / (x1 - x0) * width, height - (y - y0) / (y1 - y0) * height

    def bounds(points):
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return min(xs), min(ys), max(xs), max(ys)

    used_clusters = sorted({CLUSTER.match(name).group(1) for name in used if CLUSTER.match(name)})
    used_set = set(used)
    cluster_cells = {name for names in clusters.values() for name in names}

    # Detail of the change
    # The detail spans the die's width under the die and is at most 60% of
    # its height, so that a change spread over the die still shows whole.
    margin = 2 * dbu * width / (x1 - x0)
    points = [pixel(*centre(name)) for name in list(used) + sorted(twins_used)]
    points += [pixel(ax, ay) for _, ax, ay, _, _ in drawn] + [pixel(bx, by) for _, _, _, bx, by in drawn]
    left, upper, right, lower = bounds(points)
    left, upper = max(0, math.floor(left - margin)), max(0, math.floor(upper - margin))
    right, lower = min(width, math.ceil(right + margin)), min(height, math.ceil(lower + margin))
    zoom = min(width / (right - left), 0.6 * height / (lower - upper))
    crop_width = min(width, math.ceil(width / zoom))
    left = min(max(0, (left + right - crop_width) // 2), width - crop_width)
    crop_height = lower - upper
    detail_height = round(crop_height * zoom)
    microns = (crop_width * (x1 - x0) / width / dbu, crop_height * (y1 - y0) / height / dbu)

    def detail(x, y):
        px, py = pixel(x, y)
        return (px - left) * width / crop_width, (py - upper) * detail_height / crop_height

    def inside(px, py):
        return left <= px <= left + crop_width and upper <= py <= lower

    # Marks on the die
    draw = ["stroke-linecap round", "fill none", f"stroke {LAYER_COLOURS[0]}", "stroke-width 2"]
    for _, ax, ay, bx, by in drawn:
        (pax, pay), (pbx, pby) = pixel(ax, ay), pixel(bx, by)
        draw.append(f"line {pax:.1f},{pay:.1f} {pbx:.1f},{pby:.1f}")
    draw += ["stroke #40c0ff"]
    for names in singles.values():
        cx, cy = pixel(*centre(names[0]))
        draw.append(f"rectangle {cx - 3:.1f},{cy - 3:.1f} {cx + 3:.1f},{cy + 3:.1f}")
    draw += ["stroke yellow"]
    rings = {}
    for cluster, names in sorted(clusters.items()):
        left_edge, top_edge, right_edge, bottom_edge = bounds([pixel(*centre(name)) for name in names])
        cx, cy = (left_edge + right_edge) / 2, (top_edge + bottom_edge) / 2
        radius = max(math.hypot(right_edge - left_edge, bottom_edge - top_edge) / 2 + 4, 6)
        rings[cluster] = (cx, cy, radius)
        draw.append(f"circle {cx:.1f},{cy:.1f} {cx + radius:.1f},{cy:.1f}")
    draw += ["stroke none", "fill red"]
    for name in used:
        px, py = pixel(*centre(name))
        draw.append(f"circle {px:.1f},{py:.1f} {px + 3:.1f},{py:.1f}")
    draw += ["fill none", "stroke magenta", "stroke-width 3"]
    for name in sorted(twins_used):
        px, py = pixel(*centre(name))
        draw.append(f"rectangle {px - 6:.1f},{py - 6:.1f} {px + 6:.1f},{py + 6:.1f}")
    draw += ["stroke white", "stroke-width 2",
             f"rectangle {left},{upper} {left + crop_width},{lower}"]

    # Cluster names on the die
    # Clusters in the detail are named there. A name that would leave the
    # picture stands on the left of its ring.
    draw += ["stroke none", "font DejaVu-Sans-Bold", "font-size 16", "text-undercolor #00000080"]
    taken = []
    for cluster, (cx, cy, radius) in sorted(rings.items(), key=lambda item: (item[1][1], item[1][0])):
        if inside(cx, cy):
            continue
        text_width = 0.62 * 16 * len(cluster)
        right_side = (cx + radius + 2, cy + 6)
        left_side = (cx - radius - 2 - text_width, cy + 6)
        anchors = [right_side, left_side] if cx + radius + text_width + 4 < width else [left_side]
        label(draw, taken, cluster, "red" if cluster in used_clusters else "yellow", 16, anchors)
    label(draw, taken, "detail", "white", 16, [(left + 4, lower + 18)])

    # Marks on the detail
    # Every spare cell in the detail gets its own ring, and wires take the
    # colour of their layer.
    close = ["stroke-linecap round", "fill none", "stroke-width 2"]
    for number, layer in enumerate(layers):
        close.append(f"stroke {LAYER_COLOURS[number]}")
        for segment_layer, ax, ay, bx, by in drawn:
            if segment_layer == layer:
                (pax, pay), (pbx, pby) = detail(ax, ay), detail(bx, by)
                close.append(f"line {pax:.1f},{pay:.1f} {pbx:.1f},{pby:.1f}")
    pixels_per_micron = dbu * width / (x1 - x0) * width / crop_width
    spot = max(4.0, 0.25 * pixels_per_micron)
    close += ["stroke-width 2"]
    for names in list(clusters.values()) + list(singles.values()):
        for name in names:
            if name in used_set or not inside(*pixel(*centre(name))):
                continue
            px, py = detail(*centre(name))
            close += [f"stroke {'yellow' if name in cluster_cells else '#40c0ff'}",
                      f"circle {px:.1f},{py:.1f} {px + spot:.1f},{py:.1f}"]
    close += ["stroke none", "fill red"]
    for name in used:
        px, py = detail(*centre(name))
        close.append(f"circle {px:.1f},{py:.1f} {px + spot + 1:.1f},{py:.1f}")
    close += ["fill none", "stroke magenta", "stroke-width 3"]
    for name in sorted(twins_used):
        px, py = detail(*centre(name))
        close.append(f"rectangle {px - 2 * spot:.1f},{py - 2 * spot:.1f} {px + 2 * spot:.1f},{py + 2 * spot:.1f}")
    close += ["stroke none", "font DejaVu-Sans-Bold", "font-size 20", "text-undercolor #000000a0"]
    taken = []
    for name in sorted(twins_used):
        px, py = detail(*centre(name))
        label(close, taken, name, "magenta", 20, [(px - 2 * spot, py + 2 * spot + 22), (px - 2 * spot, py - 2 * spot - 6)])
    for cluster, names in sorted(clusters.items()):
        if not inside(*rings[cluster][:2]):
            continue
        left_edge, top_edge, right_edge, _ = bounds([detail(*centre(name)) for name in names])
        colour = "red" if cluster in used_clusters else "yellow"
        label(close, taken, cluster, colour, 20,
              [(left_edge - spot - 40, top_edge), (right_edge + spot + 4, top_edge), (left_edge, top_edge - spot - 4)])
    scale = f"detail {microns[0]:.0f} x {microns[1]:.0f} um"
    close += ["fill white", "text-undercolor none", f"text 8,{detail_height - 10} {quote(scale)}", "fill none", "stroke white", "stroke-width 2", f"rectangle 1,1 {width - 2},{detail_height - 2}"]

    # Legend
    cell_count = sum(len(names) for names in clusters.values())
    font_size = 22
    advance = 0.6 * font_size
    lines = [
        [("white", args.title)],
        [("yellow", f"\u25cb {len(clusters)} spare clusters ({cell_count} cells)   "),
         ("#40c0ff", f"\u25a1 {len(singles)} spare flops")],
        [("red", f"\u25cf {len(used)} spares used in {len(used_clusters)} clusters ({', '.join(used_clusters)})")],
        [("magenta", f"\u25a1 revision twin used: {', '.join(sorted(twins_used)) or 'none'}")],
        [("white", f"\u2014 {len(changed)} changed nets, {len(drawn)} new segments on ")]
        + [(LAYER_COLOURS[number], f"{layer} ") for number, layer in enumerate(layers)],
    ]
    lines = [line for line in lines if "".join(words for _, words in line)]
    line_height = 30
    band = line_height * len(lines) + 16
    legend = ["stroke none", "font DejaVu-Sans-Mono", f"font-size {font_size}"]
    for number, line in enumerate(lines):
        column = 0
        for colour, words in line:
            legend += [f"fill {colour}", f"text {16 + column * advance:.0f},{30 + number * line_height} {quote(words)}"]
            column += len(words)

    # Die, detail and legend are stacked. Each set of marks is a vector file,
    # since the image policy refuses a long draw list read from a file.
    with tempfile.TemporaryDirectory() as folder:
        files = {}
        for key, (primitives, box) in {"die": (draw, (width, height)), "detail": (close, (width, detail_height)),
                                       "legend": (legend, (width, band))}.items():
            files[key] = os.path.join(folder, f"{key}.mvg")
            with open(files[key], "w", encoding="utf-8") as handle:
                handle.write("\n".join([f"viewbox 0 0 {box[0]} {box[1]}"] + primitives) + "\n")

        # The die is dimmed, so that thin marks stand out on the cell rows
        command = ["convert", args.image, "-fill", "black", "-colorize", "45%", "-write", "mpr:die", "+delete",
                   "(", "mpr:die", "(", "-background", "none", f"mvg:{files['die']}", ")", "-composite", ")",
                   "(", "mpr:die", "-crop", f"{crop_width}x{crop_height}+{left}+{upper}", "+repage",
                   "-filter", "point", "-resize", f"{width}x{detail_height}!", "-fill", "black", "-colorize", "35%",
                   "(", "-background", "none", f"mvg:{files['detail']}", ")", "-composite", ")",
                   "(", "-background", "black", f"mvg:{files['legend']}", ")", "-append", "+repage", args.output]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            fail([f"cannot write {args.output}: {result.stderr.strip()}"])

    print(f"{len(used)} of {cell_count} cluster spares used, twin {', '.join(sorted(twins_used)) or 'none'}, "
          f"{len(changed)} changed nets ({len(bare)} without new wiring on {layers[0]}-{layers[-1]}), "
          f"{len(drawn)} segments drawn on {args.output}, detail {microns[0]:.0f} x {microns[1]:.0f} um")


if __name__ == "__main__":
    main()

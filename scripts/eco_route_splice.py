#!/usr/bin/env python3
"""Splice the wiring of the patch's nets, routed alone, into the patched DEF."""
import argparse
import re
import sys

import eco_route_def as layout


def read_widths(paths):
    """Default wire width of each routing layer, in microns."""
    widths = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            if re.search(r"TYPE\s+ROUTING", body):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
                if width:
                    widths[match.group(1)] = float(width.group(1))
    return widths


def decode(line, widths, units):
    """Metal rectangles and vias of one routing line of a regular net."""
    words = line.replace("(", " ( ").replace(")", " ) ").split()
    if words[:2] == ["+", "ROUTED"]:
        words = words[2:]
    elif words[:1] == ["NEW"]:
        words = words[1:]
    else:
        sys.exit(f"FAIL unread routing line: {line}")
    layer = words.pop(0)
    if words and words[0] == "TAPER":
        words.pop(0)
    if layer not in widths:
        sys.exit(f"FAIL routing line on unknown layer {layer}: {line}")
    half = round(widths[layer] * units) // 2
    points = []
    shapes = []
    while words:
        word = words.pop(0)
        if word == "(":
            closing = words.index(")")
            values = words[:closing]
            del words[:closing + 1]
            if len(points) == 0:
                x, y = int(values[0]), int(values[1])
            else:
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else half
            points.append((x, y, extension))
        elif word == "RECT":
            values = words[1:5]
            del words[:6]
            x, y, _ = points[-1]
            shapes.append(("metal", layer, (x + int(values[0]), y + int(values[1]), x + int(values[2]), y + int(values[3]))))
        elif word in ("MASK", "VIRTUAL", "STYLE"):
            sys.exit(f"FAIL routing line with {word}, which the splice does not read: {line}")
        else:
            x, y, _ = points[-1]
            shapes.append(("via", word, (x, y)))
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        if x1 == x2:
            low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
            shapes.append(("metal", layer, (x1 - half, low, x1 + half, high)))
        else:
            low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
            shapes.append(("metal", layer, (low, y1 - half, high, y1 + half)))
    return shapes


def uncovered(rect, others):
    left = [rect]
    for ox1, oy1, ox2, oy2 in others:
        pieces = []
        for x1, y1, x2, y2 in left:
            if ox1 >= x2 or ox2 <= x1 or oy1 >= y2 or oy2 <= y1:
                pieces.append((x1, y1, x2, y2))
                continue
            if y1 < oy1:
                pieces.append((x1, y1, x2, oy1))
            if oy2 < y2:
                pieces.append((x1, oy2, x2, y2))
            low, high = max(y1, oy1), min(y2, oy2)
            if x1 < ox1:
                pieces.append((x1, low, ox1, high))
            if ox2 < x2:
                pieces.append((ox2, low, x2, high))
        left = pieces
    return left


def geometry(lines, widths, units):
    metal = {}
    vias = set()
    for line in lines:
        for kind, name, value in decode(line, widths, units):
            if kind == "via":
                vias.add((name, value))
            else:
                metal.setdefault(name, []).append(value)
    return metal, vias


def drawn(line, geometry_of, widths, units):
    """Whether every shape of a routing line is drawn by the other wiring."""
    metal, vias = geometry_of
    for kind, name, value in decode(line, widths, units):
        if kind == "via" and (name, value) not in vias:
            return False
        if kind == "metal" and uncovered(value, metal.get(name, [])):
            return False
    return True


def low_line(line, low_layers, low_vias):
    """True for a routing line that lies on the patch's layers alone."""
    words = line.replace("(", " ( ").replace(")", " ) ").split()
    words = words[2:] if words[:2] == ["+", "ROUTED"] else words[1:]
    if not words or words[0] not in low_layers:
        return False
    vias = [word for word in words[1:] if word not in ("(", ")", "*", "RECT", "TAPER")
            and not word.lstrip("-").isdigit()]
    return all(via in low_vias for via in vias)


def branch_lines(name, old_lines, new_lines, widths, units, low_layers, low_vias):
    """The old wiring of a net that gained pins, with the lines of its new branches.

    The router keeps a net's wiring above the patch's layers and adds the
    branches. On the patch's layers it may rebuild the wiring where a branch
    joins, or take off a minimum-area patch that the branch's metal makes
    needless. Such lines go here too, and any other line that the route left
    out stops the splice.
    """
    new_geometry = geometry(new_lines, widths, units)
    kept = []
    dropped = 0
    for line in old_lines:
        if drawn(line, new_geometry, widths, units):
            kept.append(line)
        elif low_line(line, low_layers, low_vias):
            dropped += 1
        else:
            sys.exit(f"FAIL net {name} lost routing above the patch's layers in the scratch route: {line.strip()}")
    kept_geometry = geometry(kept, widths, units)
    extra = [line for line in new_lines if not drawn(line, kept_geometry, widths, units)]
    return kept, extra, dropped


def as_routing(lines):
    """Routing lines with the first one opening the wiring."""
    body = [re.sub(r"^(\s*)\+\s+ROUTED\s", r"\1NEW ", line) for line in lines]
    if body:
        body[0] = re.sub(r"^(\s*)NEW\s", r"\1+ ROUTED ", body[0])
    return body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF of the patched layout, wiring of the base")
    parser.add_argument("routed", help="DEF of the scratch session, the patch's nets routed")
    parser.add_argument("nets", help="changed nets of the patch, by how they are routed")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top-layer", default="M4", help="highest layer of the patch's wiring")
    args = parser.parse_args()

    top = int(args.top_layer.lstrip("M"))
    low_layers = {f"M{level}" for level in range(1, top + 1)}
    low_vias = {f"VIA{level}{level + 1}" for level in range(1, top)}

    widths = read_widths(args.lef)
    with open(args.patched) as stream:
        patched = stream.read()
    with open(args.routed) as stream:
        routed = stream.read()
    units = layout.read_units(patched)
    patched_entries = layout.net_entries(patched)
    routed_entries = layout.net_entries(routed)

    kinds = {}
    with open(args.nets) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or fields[1] not in ("whole", "branch"):
                sys.exit(f"FAIL unread line of {args.nets}: {line.strip()}")
            kinds[fields[0]] = fields[1]

    # Vias of the base's DEF, which the new wiring may use besides the LEF's
    routed_vias = layout.section(routed, "VIAS")
    patched_vias = layout.section(patched, "VIAS")
    if (routed_vias and routed[routed_vias[0]:routed_vias[1]]) != (patched_vias and patched[patched_vias[0]:patched_vias[1]]):
        sys.exit("FAIL the scratch route defined vias of its own; they are not spliced")

    replacements = []
    counts = {"whole": 0, "branch": 0, "lines": 0, "patches": 0}
    for name, kind in sorted(kinds.items()):
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in patched_entries else escaped
        if key not in patched_entries or key not in routed_entries:
            sys.exit(f"FAIL net {name} is missing from the patched or the routed DEF")
        start, end = patched_entries[key]
        head, old_lines = layout.split_entry(patched[start:end])
        routed_head, new_lines = layout.split_entry(routed[slice(*routed_entries[key])])
        if sorted(layout.entry_pins(head)) != sorted(layout.entry_pins(routed_head)):
            sys.exit(f"FAIL net {name} has other pins in the scratch route than in the patched layout")
        if kind == "whole":
            lines = as_routing(new_lines)
            counts["lines"] += len(new_lines)
        else:
            kept, extra, dropped = branch_lines(name, old_lines, new_lines, widths, units, low_layers, low_vias)
            if not extra:
                sys.exit(f"FAIL the scratch route added no wiring to net {name}")
            lines = as_routing(kept + extra)
            counts["lines"] += len(extra)
            counts["patches"] += dropped
        counts[kind] += 1
        entry = head + ("\n" + "\n".join(lines) if lines else "") + " ;"
        replacements.append((start, end, entry))

    pieces = []
    position = 0
    for start, end, entry in sorted(replacements):
        pieces.append(patched[position:start])
        pieces.append(entry)
        position = end
    pieces.append(patched[position:])
    with open(args.output, "w") as stream:
        stream.write("".join(pieces))
    print(f"splice: {counts['whole']} nets routed whole, {counts['branch']} with a branch, "
          f"{counts['lines']} routing lines from the scratch route, {counts['patches']} old lines of branched nets "
          "rebuilt on the patch's layers")


if __name__ == "__main__":
    main()

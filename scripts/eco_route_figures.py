#!/usr/bin/env python3
"""Figures of a metal-only patch: the final layout against the base's."""
import argparse
import re
import sys

import eco_route_def as layout


def read_via_layers(lef_paths, def_text):
    """Layers of every via of the LEF files and of the DEF's VIAS section."""
    layers = {}
    for path in lef_paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            layers[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
    vias = layout.section(def_text, "VIAS")
    if vias:
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", def_text[vias[0]:vias[1]], re.S | re.M):
            named = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
            layers[match.group(1)] = set(named.groups()) if named else set(re.findall(r"RECT\s+(\S+)", match.group(2)))
    return layers


def routing(text, entries, name):
    """A net's routing lines, spaces and the opening keyword made alike."""
    if name not in entries:
        return None
    _, lines = layout.split_entry(text[slice(*entries[name])])
    return sorted(re.sub(r"^\+\s+ROUTED\s", "NEW ", " ".join(line.split())) for line in lines)


def line_layers(line, via_layers):
    words = line.replace("(", " ( ").replace(")", " ) ").split()
    found = {words[1]}
    if words[-1] not in (")",) and words[-1] in via_layers:
        found |= via_layers[words[-1]]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("final", help="DEF of the patched layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mapping", required=True, help="mapping table of scripts/eco_route_map.py")
    parser.add_argument("--paths", required=True, help="slacks of the changed paths")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.base) as stream:
        base = stream.read()
    with open(args.final) as stream:
        final = stream.read()
    lines = []
    failed = False

    # Placement: every cell of the base, in its place, and no other
    base_cells = layout.read_components(base)
    final_cells = layout.read_components(final)
    moved = [name for name in base_cells if final_cells.get(name) != base_cells[name]]
    added = [name for name in final_cells if name not in base_cells]
    lines.append(f"cells: {len(final_cells)} in the final layout, {len(added)} added, "
                 f"{len(moved)} moved, resized or removed")
    if moved or added:
        failed = True
        lines.append("FAIL cells differ from the base: " + " ".join((moved + added)[:10]))

    # Nets whose wiring differs from the base
    base_entries = layout.net_entries(base)
    final_entries = layout.net_entries(final)
    via_layers = read_via_layers(args.lef, final)
    rerouted = []
    masks = {}
    for name in sorted(set(base_entries) | set(final_entries)):
        before = routing(base, base_entries, name)
        after = routing(final, final_entries, name)
        if before == after:
            continue
        rerouted.append(name)
        old, new = set(before or []), set(after or [])
        for line in old ^ new:
            for layer in line_layers(line, via_layers):
                masks[layer] = masks.get(layer, 0) + 1
    new_nets = [name for name in final_entries if name not in base_entries]
    gone_nets = [name for name in base_entries if name not in final_entries]
    lines.append(f"nets rerouted: {len(rerouted)} ({len(new_nets)} new, {len(gone_nets)} removed, "
                 f"{len(rerouted) - len(new_nets) - len(gone_nets)} of the base)")
    order = sorted(masks, key=lambda layer: (layer[0], int(re.sub(r"\D", "", layer) or 0)))
    lines.append("layers changed (routing lines added or taken off): "
                 + ", ".join(f"{layer} {masks[layer]}" for layer in order))

    # Spares by kind
    kinds = {}
    clusters = set()
    with open(args.mapping) as stream:
        next(stream)
        for row in stream:
            fields = row.rstrip("\n").split("\t")
            kinds[fields[1]] = kinds.get(fields[1], 0) + 1
            clusters.add(fields[4])
    lines.append(f"spares used: {sum(kinds.values())} in {len(clusters)} clusters; "
                 + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # Slack of the changed paths
    with open(args.paths) as stream:
        for row in stream:
            if row.startswith("changed paths"):
                lines.append(row.strip())

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()

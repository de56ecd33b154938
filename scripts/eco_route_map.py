#!/usr/bin/env python3
"""Map the gates of a spare-cell patch onto free spare cells of the routed layout."""
import argparse
import math
import os
import re
import sys

import eco_route_def as layout

# Spare kinds by the function at the head of the master's name
KIND_OF_MASTER = re.compile(r"^(INV|BUF|NAND2|NOR2|AND2|OR2|AND4|AND5|AOI22|OAI22|XOR2|XNOR2)x")


def read_patch(path):
    gates = []
    drives = []
    ties = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "gate" and len(fields) >= 5:
                gates.append({"name": fields[1], "kind": fields[2], "anchors": fields[3].split(), "inputs": fields[4:]})
            elif fields[0] == "drive" and len(fields) == 4:
                drives.append(fields[1:])
            elif fields[0] == "tie" and len(fields) == 4:
                ties.append(fields[1:])
            else:
                sys.exit(f"FAIL unread line {number} of {path}: {line}")
    if not gates:
        sys.exit(f"FAIL {path} holds no gate")
    return gates, drives, ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="patch of scripts/saturate_patch.py")
    parser.add_argument("def_file", help="DEF of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance from a gate's anchor, um")
    parser.add_argument("--table", required=True, help="mapping table (TSV)")
    parser.add_argument("--rst", help="mapping table by cluster (reStructuredText)")
    parser.add_argument("--edits", required=True, help="connections for the layout session")
    args = parser.parse_args()

    gates, drives, ties = read_patch(args.patch)
    macros = layout.read_lef_macros(args.lef)
    with open(args.def_file) as stream:
        text = stream.read()
    units = layout.read_units(text)
    components = layout.read_components(text)
    entries = layout.net_entries(text)

    def center(name):
        master, _, x, y, _ = components[name]
        width, height = macros[master]["size"]
        return x / units + width / 2, y / units + height / 2

    def signal_pins(master, direction):
        return sorted(pin for pin, (pin_direction, use) in macros[master]["pins"].items()
                      if pin_direction == direction and use in ("SIGNAL", "CLOCK"))

    # Net of every instance pin
    net_of = {}
    for net, (start, end) in entries.items():
        head, _ = layout.split_entry(text[start:end])
        for inst, pin in layout.entry_pins(head):
            net_of[(inst, pin)] = net

    # Registers by their RTL name
    registers = {}
    for name in components:
        if "$" in name:
            registers.setdefault(layout.register_name(name), []).append(name)

    def register(name):
        found = registers.get(name, [])
        if len(found) != 1:
            sys.exit(f"FAIL {len(found)} registers named {name} in the layout")
        return found[0]

    # Free spares: every input on the cluster's tie-low net, output unconnected
    spares = {}
    clusters = {}
    for name, (master, status, _, _, _) in components.items():
        if not name.startswith("spare_"):
            continue
        match = KIND_OF_MASTER.match(master)
        if not match:
            continue
        kind = match.group(1).lower()
        inputs = signal_pins(master, "INPUT")
        outputs = signal_pins(master, "OUTPUT")
        input_nets = {net_of.get((name, pin)) for pin in inputs}
        low = input_nets.pop() if len(input_nets) == 1 else None
        cluster = low[len("spare_"):-len("_low")] if low and low.startswith("spare_") and low.endswith("_low") else None
        output_free = all(net_of.get((name, pin)) is None for pin in outputs)
        if cluster is None or not output_free:
            continue
        clusters.setdefault(cluster, []).append(name)
        spares[name] = {"kind": kind, "master": master, "cluster": cluster, "center": center(name),
                        "inputs": inputs, "outputs": outputs, "status": status}
    if not spares:
        sys.exit(f"FAIL no free spare cell in {args.def_file}")

    # Anchor of each gate: its register, or the middle of the registers it serves
    for gate in gates:
        points = [center(register(anchor)) for anchor in gate["anchors"]]
        gate["anchor"] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        gate["candidates"] = sorted(
            (math.dist(gate["anchor"], spare["center"]), name)
            for name, spare in spares.items()
            if spare["kind"] == gate["kind"] and math.dist(gate["anchor"], spare["center"]) <= args.reach)

    # Nearest free spare first, over all gates of a kind. A gate that this
    # leaves without a spare takes one from another gate that can move to a
    # spare of its own (an augmenting path), so that the mapping fails only
    # where no assignment within reach exists.
    owner = {}
    chosen = {}
    pairs = sorted((distance, gate_index, name) for gate_index, gate in enumerate(gates)
                   for distance, name in gate["candidates"])
    for distance, gate_index, name in pairs:
        if gate_index not in chosen and name not in owner:
            chosen[gate_index] = name
            owner[name] = gate_index

    def augment(gate_index, seen):
        for _, name in gates[gate_index]["candidates"]:
            if name in seen:
                continue
            seen.add(name)
            if name not in owner or augment(owner[name], seen):
                owner[name] = gate_index
                chosen[gate_index] = name
                return True
        return False

    missing = []
    for gate_index, gate in enumerate(gates):
        if gate_index not in chosen and not augment(gate_index, set()):
            missing.append(gate)
    if missing:
        for gate in missing:
            kind_spares = [(math.dist(gate["anchor"], spare["center"]), name)
                           for name, spare in spares.items() if spare["kind"] == gate["kind"]]
            nearest = min(kind_spares) if kind_spares else None
            where = f"nearest {nearest[1]} at {nearest[0]:.1f} um" if nearest else "no free spare of that kind at all"
            print(f"FAIL no free {gate['kind']} spare within {args.reach:g} um of {gate['name']} "
                  f"(anchor {gate['anchor'][0]:.2f} {gate['anchor'][1]:.2f}); {where}")
        sys.exit(f"FAIL {len(missing)} of {len(gates)} patch gates have no spare in reach; nothing was changed")

    # Mapping table
    rows = []
    for gate_index, gate in enumerate(gates):
        name = chosen[gate_index]
        spare = spares[name]
        rows.append((gate["name"], gate["kind"], name, spare["master"], spare["cluster"],
                     math.dist(gate["anchor"], spare["center"])))
    with open(args.table, "w") as stream:
        stream.write("gate\tkind\tspare\tmaster\tcluster\tdistance_um\n")
        for row in rows:
            stream.write("\t".join(row[:5]) + f"\t{row[5]:.2f}\n")
    if args.rst:
        write_rst(args.rst, rows, clusters, spares)

    # Connections, by instance and pin names of the layout
    gate_spare = {gate["name"]: chosen[index] for index, gate in enumerate(gates)}
    with open(args.edits, "w") as stream:
        for gate in gates:
            spare = spares[gate_spare[gate["name"]]]
            name = gate_spare[gate["name"]]
            if len(gate["inputs"]) != len(spare["inputs"]) or len(spare["outputs"]) != 1:
                sys.exit(f"FAIL {name} ({spare['master']}) has {len(spare['inputs'])} inputs "
                         f"for the {len(gate['inputs'])} of {gate['name']}")
            for pin, source in zip(spare["inputs"], gate["inputs"]):
                kind, _, value = source.partition(":")
                if kind in ("qn", "d"):
                    value = register(value)
                elif kind == "gate":
                    kind = "new"
                elif kind == "high":
                    value = spare["cluster"]
                elif kind != "net":
                    sys.exit(f"FAIL unknown input {source} of {gate['name']}")
                stream.write(f"pin\t{name}\t{pin}\t{kind}\t{value}\n")
            stream.write(f"pin\t{name}\t{spare['outputs'][0]}\tnew\t{gate['name']}\n")
        for reg, pin, gate_name in drives:
            if gate_name not in gate_spare:
                sys.exit(f"FAIL {reg}/{pin} is driven by {gate_name}, which is no gate of the patch")
            stream.write(f"pin\t{register(reg)}\t{pin}\tnew\t{gate_name}\n")
        by_plain_name = {layout.unescape(component): component for component in components}
        for old, new, net in ties:
            for name in (old, new):
                if name not in by_plain_name:
                    sys.exit(f"FAIL no tie cell {name} in the layout")
            stream.write(f"tie\t{by_plain_name[old]}\t{by_plain_name[new]}\t{net}\n")

    kinds = {}
    for row in rows:
        kinds[row[1]] = kinds.get(row[1], 0) + 1
    print(f"spares mapped: {len(rows)} gates in {len({row[4] for row in rows})} clusters, "
          f"farthest {max(row[5] for row in rows):.1f} um of {args.reach:g}; "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


def write_rst(path, rows, clusters, spares):
    used = {}
    for row in rows:
        used.setdefault(row[4], []).append(row)
    prefix = os.path.commonprefix([row[0] for row in rows])
    prefix = prefix[:prefix.rfind("_") + 1]
    lines = [".. Written by scripts/eco_route_map.py", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Cluster", "     - Spares used", "     - Spares left", f"     - Gates (``{prefix}*``)"]
    for cluster in sorted(used):
        taken = used[cluster]
        kinds = {}
        for row in taken:
            kinds[row[1]] = kinds.get(row[1], 0) + 1
        left = len(clusters[cluster]) - len(taken)
        lines += [f"   * - ``{cluster}``",
                  "     - " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())),
                  f"     - {left}",
                  "     - " + ", ".join(f"``{row[0][len(prefix):]}``" for row in sorted(taken))]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

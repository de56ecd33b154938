#!/usr/bin/env python3
"""Holds a level's spare cells to their plan: the reach of every kind, the ECO
reserve and the revision twins, and with a DEF, that the layout kept them."""

import argparse
import math
import sys
from collections import Counter, defaultdict

# Orientations of the database as DEF names them
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
TURNED = {"R90", "R270", "MYR90", "MXR90", "W", "E", "FE", "FW"}


class PlanError(Exception):
    pass


class Placed:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = int(x)
        self.y = int(y)
        self.orient = orient


class Plan:
    def __init__(self):
        self.level = None
        self.dbu = None
        self.reach = None
        self.cells = None
        self.target = None
        self.kinds = []
        self.groups = {}
        self.required = defaultdict(dict)
        self.clusters = {}
        self.masters = {}
        self.registers = {}
        self.spares = {}
        self.kept = {}
        self.revisions = []
        self.nets = {}

    def centre(self, cell):
        if cell.master not in self.masters:
            raise PlanError(f"no size for cell {cell.master} of {cell.name}")
        width, height = self.masters[cell.master]
        if cell.orient in TURNED:
            width, height = height, width
        return ((cell.x + width / 2) / self.dbu, (cell.y + height / 2) / self.dbu)


def read_plan(path):
    plan = Plan()
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            record, values = fields[0], fields[1:]
            try:
                if record == "level":
                    plan.level = values[0]
                elif record == "dbu":
                    plan.dbu = int(values[0])
                elif record == "reach":
                    plan.reach = float(values[0])
                elif record == "cells":
                    plan.cells = int(values[0])
                elif record == "target":
                    plan.target = int(values[0])
                elif record == "kinds":
                    plan.kinds = values
                elif record == "group":
                    plan.groups[values[0]] = int(values[1])
                elif record == "require":
                    plan.required[values[0]][values[1]] = int(values[2])
                elif record == "cluster":
                    identifier, role, group, x, y = values
                    plan.clusters[identifier] = (role, group, float(x), float(y))
                elif record == "master":
                    plan.masters[values[0]] = (int(values[1]), int(values[2]))
                elif record == "register":
                    name, master, x, y, orient, domain, group = values
                    plan.registers[name] = (Placed(name, master, x, y, orient), domain, group)
                elif record == "spare":
                    name, master, x, y, orient, kind, cluster, domain = values
                    plan.spares[name] = (Placed(name, master, x, y, orient), kind, cluster, domain)
                elif record == "kept":
                    name, master, x, y, orient = values
                    plan.kept[name] = Placed(name, master, x, y, orient)
                elif record == "revision":
                    bit, tie, twin, net = values
                    plan.revisions.append((int(bit), tie, twin, net))
                elif record == "net":
                    plan.nets[values[0]] = sorted(values[1:])
                else:
                    raise ValueError(f"unknown record '{record}'")
            except (ValueError, IndexError) as error:
                raise PlanError(f"{path} line {number}: {error}") from None
    for field in ("level", "dbu", "reach", "cells"):
        if getattr(plan, field) is None:
            raise PlanError(f"{path} gives no {field}")
    if not plan.kinds:
        raise PlanError(f"{path} lists no kinds")
    if not plan.registers:
        raise PlanError(f"{path} lists no registers")
    for name, (cell, kind, cluster, domain) in plan.spares.items():
        if cluster not in plan.clusters:
            raise PlanError(f"spare {name} names cluster {cluster}, which {path} does not list")
    return plan


def read_layout(path, net_names):
    """Components and the pins of the named nets of a DEF."""
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                current = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                status = [word for word in ("PLACED", "FIXED", "COVER") if word in words]
                if not status:
                    raise PlanError(f"{path}: component {words[1]} is not placed")
                at = words.index(status[0])
                components[words[1]] = Placed(words[1], words[2], words[at + 2], words[at + 3], words[at + 5])
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1] if words[1] in net_names else None
                    if current:
                        nets[current] = []
                    words = words[2:]
                if current is None:
                    continue
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        current = None
                        break
                    if word == "(":
                        nets[current].append(f"{words[index + 1]} {words[index + 2]}")
    return components, nets


def nearest(point, others):
    return min((math.dist(point, other), name) for name, other in others)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", help="spares.tsv written by the spare stage")
    parser.add_argument("--def", dest="layout", help="a later DEF of the level, to check that it kept the spares")
    parser.add_argument("--report", help="write the report here as well")
    args = parser.parse_args()

    lines = []
    failures = []

    try:
        plan = read_plan(args.plan)
        level = plan.level
        if args.layout:
            components, nets = read_layout(args.layout, set(plan.nets))
    except (OSError, PlanError) as error:
        print(f"FAIL spares: {error}")
        sys.exit(1)

    def fail(message):
        failures.append(f"FAIL spares of {level}: {message}")

    # Positions from the later layout where one is given
    if args.layout:
        lines.append(f"Spare cells of {level} in {args.layout}")
        moved = []
        for name, cell in [(name, entry[0]) for name, entry in plan.spares.items()] + list(plan.kept.items()):
            found = components.get(name)
            if found is None:
                fail(f"{name} is missing from the layout")
            elif found.master != cell.master:
                fail(f"{name} was resized from {cell.master} to {found.master}")
            elif (found.x, found.y, found.orient) != (cell.x, cell.y, DEF_ORIENT.get(cell.orient, cell.orient)):
                moved.append(name)
        if moved:
            fail(f"{len(moved)} spare or kept cells moved, first {moved[0]}")
        for name, pins in plan.nets.items():
            if name not in nets:
                fail(f"net {name} is missing from the layout")
            elif sorted(nets[name]) != pins:
                gained = sorted(set(nets[name]) - set(pins))
                lost = sorted(set(pins) - set(nets[name]))
                fail(f"net {name} changed its pins, gained {gained[:2]}, lost {lost[:2]}")
        for name, (cell, domain, group) in list(plan.registers.items()):
            found = components.get(name)
            if found is None:
                fail(f"register {name} is missing from the layout")
            else:
                plan.registers[name] = (found, domain, group)
        lines.append(f"  {len(plan.spares) + len(plan.kept)} spare and kept cells and {len(plan.nets)} kept nets compared")
    else:
        lines.append(f"Spare cells of {level} at the spare stage, with the registers where a trial legalization puts them")

    try:
        registers = {name: (plan.centre(cell), domain, group) for name, (cell, domain, group) in plan.registers.items()}
        spares = {name: (plan.centre(cell), kind, cluster, domain) for name, (cell, kind, cluster, domain) in plan.spares.items()}
    except PlanError as error:
        print(f"FAIL spares of {level}: {error}")
        sys.exit(1)

    # Counts
    roles = {identifier: entry[0] for identifier, entry in plan.clusters.items()}
    by_kind = defaultdict(Counter)
    for name, (point, kind, cluster, domain) in spares.items():
        by_kind[kind][roles[cluster]] += 1
    total = len(spares)
    share = 100.0 * total / plan.cells if plan.cells else 0.0
    target = f", target {plan.target}" if plan.target else ""
    lines.append(f"  {total} spare cells, {share:.1f}% of the {plan.cells} cells at global placement{target},"
                 f" and {len(plan.revisions)} revision twins")
    lines.append("")
    lines.append("Spares by kind")
    lines.append(f"  {'kind':8} {'cover':>6} {'reserve':>8} {'flop':>6} {'total':>6}")
    for kind in list(plan.kinds) + sorted(set(by_kind) - set(plan.kinds)):
        counts = by_kind[kind]
        lines.append(f"  {kind:8} {counts['cover']:6} {counts['reserve']:8} {counts['flop']:6} {sum(counts.values()):6}")

    lines.append("")
    lines.append("Clusters (point in um)")
    sizes = Counter(cluster for point, kind, cluster, domain in spares.values())
    for identifier, (role, group, x, y) in plan.clusters.items():
        lines.append(f"  {identifier:10} {role:8} {group:10} {x:9.3f} {y:9.3f} {sizes[identifier]:4} cells")

    # Reach of every kind, from register centre to spare centre, over the
    # gate clusters alone
    lines.append("")
    lines.append(f"Reach, register centre to the nearest spare's centre (um, limit {plan.reach:g})")
    gate_spares = defaultdict(list)
    for name, (point, kind, cluster, domain) in spares.items():
        if roles[cluster] in ("cover", "reserve"):
            gate_spares[kind].append((name, point))
    for kind in plan.kinds:
        if not gate_spares[kind]:
            fail(f"no spare of kind {kind}")
            continue
        worst = max((nearest(point, gate_spares[kind])[0], name) for name, (point, domain, group) in registers.items())
        lines.append(f"  {kind:8} worst {worst[0]:6.2f} at {worst[1]}")
        if worst[0] > plan.reach:
            fail(f"register {worst[1]} lies {worst[0]:.2f} um from the nearest {kind}, over {plan.reach:g} um")

    # ECO reserve: the cells of each kind within reach of every register of
    # the group, the least over the group
    if plan.groups:
        lines.append("")
        lines.append(f"ECO reserve within {plan.reach:g} um of every register of the group")
    for group, expected in plan.groups.items():
        members = [point for point, domain, member_group in registers.values() if member_group == group]
        if len(members) != expected:
            fail(f"reserve group {group} has {len(members)} registers, not {expected}")
            continue
        if not plan.required[group]:
            fail(f"reserve group {group} requires nothing")
        for kind, required in plan.required[group].items():
            least = min(sum(math.dist(point, other) <= plan.reach for name, other in gate_spares[kind])
                        for point in members)
            verdict = "met" if least >= required else "SHORT"
            lines.append(f"  {group:10} {kind:6} required {required:3}  found {least:3}  {verdict}")
            if least < required:
                fail(f"reserve group {group} has {least} {kind} within reach of its farthest register, under {required}")

    # Spare flops of each domain
    flops = defaultdict(list)
    for name, (point, kind, cluster, domain) in spares.items():
        if kind == "flop":
            flops[domain].append((name, point))
    if flops:
        lines.append("")
        lines.append("Spare flops, register centre to the nearest spare flop of its clock (um)")
    for domain, members in sorted(flops.items()):
        domain_registers = [(name, point) for name, (point, register_domain, group) in registers.items()
                            if register_domain == domain]
        if not domain_registers:
            fail(f"spare flops on clock {domain}, which clocks no register")
            continue
        worst = max((nearest(point, members)[0], name) for name, point in domain_registers)
        lines.append(f"  {domain:8} {len(members):2} flops  worst {worst[0]:7.2f} at {worst[1]}")

    # Revision twins
    if plan.revisions:
        lines.append("")
        lines.append("Revision tie cells and their twins")
    for bit, tie_name, twin_name, net in sorted(plan.revisions):
        tie = components.get(tie_name) if args.layout else plan.kept.get(tie_name)
        twin = components.get(twin_name) if args.layout else plan.kept.get(twin_name)
        if tie is None or twin is None:
            fail(f"revision bit {bit} lacks its tie or twin cell")
            continue
        values = {master[:5] for master in (tie.master, twin.master)}
        if values != {"TIEHI", "TIELO"}:
            fail(f"revision bit {bit} pairs {tie.master} with {twin.master}")
        widths = [plan.masters[cell.master][0] for cell in (tie, twin)]
        abutted = tie.y == twin.y and (twin.x == tie.x + widths[0] or tie.x == twin.x + widths[1])
        if not abutted:
            fail(f"revision twin of bit {bit} does not abut its tie cell")
        if not any(pin.split(" ")[0] == tie_name for pin in plan.nets.get(net, [])):
            fail(f"revision bit {bit}: net {net} does not hold {tie_name}")
        lines.append(f"  bit {bit:2}  {tie.master:20} {twin.master:20} {'abutted' if abutted else 'apart'}  net {net}")

    lines.append("")
    lines.extend(failures)
    if not failures:
        lines.append(f"PASS spares of {level}: every kind within {plan.reach:g} um of every register,"
                     f" {'reserve met, ' if plan.groups else ''}{total} spare cells")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

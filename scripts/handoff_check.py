#!/usr/bin/env python3
"""Checks of the hand-off views against the layout and sign-off."""

import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib

import numpy

from handoff_pins import read_def_pins


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def finish(label, lines, failures):
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL {label}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {label}")


# LEF

def read_lef(path):
    """Size, pins and obstructions of the one macro in a LEF, in um."""
    with open(path) as view:
        words = re.sub(r"#[^\n]*", "", view.read()).split()
    macros = [index for index, word in enumerate(words) if word == "MACRO"]
    if len(macros) != 1:
        raise CheckError(f"{path} holds {len(macros)} macros, not one")
    at = macros[0] + 2
    size = None
    pins = {}
    obstructions = {}
    while at < len(words):
        word = words[at]
        if word == "SIZE":
            size = (float(words[at + 1]), float(words[at + 3]))
            at += 5
        elif word == "PIN":
            name = words[at + 1]
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            at += 2
            layer = None
            while not (words[at] == "END" and words[at + 1] == name):
                if words[at] == "DIRECTION":
                    pin["direction"] = words[at + 1]
                elif words[at] == "USE":
                    pin["use"] = words[at + 1]
                elif words[at] == "LAYER":
                    layer = words[at + 1]
                elif words[at] == "RECT":
                    values = words[at + 1:at + 5]
                    if values[0] == "MASK":
                        values = words[at + 3:at + 7]
                    pin["shapes"].append((layer, *(float(value) for value in values)))
                elif words[at] in ("POLYGON", "VIA"):
                    raise CheckError(f"pin {name} has a {words[at]}, which this check does not read")
                at += 1
            pins[name] = pin
            at += 2
        elif word == "OBS":
            at += 1
            layer = None
            while words[at] != "END":
                if words[at] == "LAYER":
                    layer = words[at + 1]
                elif words[at] == "RECT":
                    obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[at + 1:at + 5]))
                at += 1
            at += 1
        elif word == "END" and at + 1 < len(words) and words[at + 1] == words[macros[0] + 1]:
            break
        else:
            at += 1
    if size is None:
        raise CheckError(f"{path} gives no SIZE")
    return size, pins, obstructions


def check_lef(args):
    failures = []
    lines = []
    size, lef_pins, obstructions = read_lef(args.lef)
    units, die, def_pins = read_def_pins(args.layout)
    origin_x, origin_y = die[0], die[1]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines.append(f"LEF {args.lef}: {size[0]:.3f} x {size[1]:.3f} um, {len(lef_pins)} pins; "
                 f"DEF {args.layout}: {width:.3f} x {height:.3f} um, {len(def_pins)} pins")
    if round(size[0] * units) != die[2] - die[0] or round(size[1] * units) != die[3] - die[1]:
        failures.append(f"size {size[0]:.3f} x {size[1]:.3f} um, the die is {width:.3f} x {height:.3f} um")

    # Pins, shape by shape, in database units
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        failures.append(f"{len(missing)} pins of the DEF are not in the LEF (first: {missing[0]})")
    if extra:
        failures.append(f"{len(extra)} pins of the LEF are not in the DEF (first: {extra[0]})")
    moved = []
    turned = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected = sorted((layer, x0 - origin_x, y0 - origin_y, x1 - origin_x, y1 - origin_y)
                          for layer, x0, y0, x1, y1 in def_pins[name]["shapes"])
        found = sorted((layer, *(round(value * units) for value in box))
                       for layer, *box in lef_pins[name]["shapes"])
        if expected != found:
            moved.append((name, expected, found))
        if def_pins[name]["direction"] and def_pins[name]["direction"] != lef_pins[name]["direction"]:
            turned.append(name)
    for name, expected, found in moved[:5]:
        show = lambda shapes: "; ".join(f"{layer} {' '.join(f'{value / units:g}' for value in box)}"
                                        for layer, *box in shapes[:2]) or "none"
        failures.append(f"pin {name}: LEF shapes {show(found)}, DEF shapes {show(expected)}")
    if len(moved) > 5:
        failures.append(f"{len(moved) - 5} more pins differ in shape or layer")
    if turned:
        failures.append(f"{len(turned)} pins differ in direction (first: {turned[0]})")
    supply = [name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")]
    for name in supply:
        layers = sorted({shape[0] for shape in lef_pins[name]["shapes"]})
        lines.append(f"supply pin {name} on {', '.join(layers)}, {len(lef_pins[name]['shapes'])} shapes")
        if args.supply_layer and layers != [args.supply_layer]:
            failures.append(f"supply pin {name} is on {', '.join(layers) or 'no layer'}, not {args.supply_layer}")
    if args.supply_layer and not supply:
        failures.append("the LEF has no supply pin")

    # Obstructions
    whole = (0.0, 0.0, size[0], size[1])
    covers = lambda layer: any(all(abs(a - b) < 0.0005 for a, b in zip(box, whole))
                               for box in obstructions.get(layer, []))
    for layer in args.cover:
        if not covers(layer):
            failures.append(f"layer {layer} is not obstructed over the whole block")
    for layer in args.mesh:
        if covers(layer):
            failures.append(f"layer {layer} is obstructed over the whole block, not only where the mesh runs")
        boxes = obstructions.get(layer, [])
        outside = [box for box in boxes if box[0] < 0 or box[1] < 0 or box[2] > size[0] + 0.0005
                   or box[3] > size[1] + 0.0005]
        if outside:
            failures.append(f"{len(outside)} obstructions of {layer} reach outside the block")
        lines.append(f"layer {layer}: {len(boxes)} obstruction shapes")
    known = set(args.cover) | set(args.mesh) | set(args.other)
    stray = sorted(set(obstructions) - known)
    if stray:
        failures.append(f"obstructions on layers outside the level's own: {', '.join(stray)}")
    lines.append(f"obstructed whole: {', '.join(layer for layer in args.cover if covers(layer))}")
    finish(f"abstract of {args.level}", lines, failures)


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    """Nested groups as dicts: type, args, attributes, groups."""
    opener = open
    if path.endswith(".gz"):
        import gzip
        opener = gzip.open
    with opener(path, "rt") as source:
        tokens = liberty_tokens(source.read())
    root = {"type": "", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            at += 1
        elif token == ";":
            at += 1
        elif at + 1 < len(tokens) and tokens[at + 1] == ":":
            end = at + 2
            while tokens[end] not in (";", "}") and not (end + 1 < len(tokens) and tokens[end + 1] == ":"):
                end += 1
            stack[-1]["attributes"][token] = " ".join(tokens[at + 2:end]).strip('"')
            at = end
        elif at + 1 < len(tokens) and tokens[at + 1] == "(":
            end = tokens.index(")", at)
            values = [value.strip('"') for value in tokens[at + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "args": values, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                at = end + 2
            else:
                stack[-1]["attributes"].setdefault(token, [])
                stack[-1]["attributes"][token] = values
                at = end + 1
        else:
            raise CheckError(f"{path}: unexpected '{token}' near token {at}")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(values):
    return [float(value) for value in ",".join(values).replace('"', "").split(",") if value.strip()]


def table_value(table, templates, point):
    """A lookup table at a point given by variable name, interpolated and extrapolated linearly."""
    template = templates.get(table["args"][0] if table["args"] else "scalar", {})
    variables = [template.get(f"variable_{index}") for index in (1, 2)]
    axes = []
    for index in (1, 2):
        values = table["attributes"].get(f"index_{index}", template.get(f"index_{index}"))
        if values is not None:
            axes.append(numbers(values))
    grid = numpy.array(numbers(table["attributes"]["values"]))
    if not axes:
        return float(grid[0])
    grid = grid.reshape([len(axis) for axis in axes])

    def along(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = int(numpy.clip(numpy.searchsorted(axis, value), 1, len(axis) - 1))
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    coordinates = []
    for index, axis in enumerate(axes):
        variable = variables[index]
        if variable not in point:
            raise CheckError(f"table over {variable}, which the check gives no value")
        coordinates.append(along(axis, point[variable]))
    if len(axes) == 1:
        lower, upper, share = coordinates[0]
        return float(grid[lower] + share * (grid[upper] - grid[lower]))
    (row0, row1, row_share), (column0, column1, column_share) = coordinates
    low = grid[row0, column0] + column_share * (grid[row0, column1] - grid[row0, column0])
    high = grid[row1, column0] + column_share * (grid[row1, column1] - grid[row1, column0])
    return float(low + row_share * (high - low))


def liberty_figures(path, cell_name, clock_slew, data_slew, load):
    """Each port's setup and hold requirement or latest and earliest output time, by related clock pin."""
    library = parse_liberty(path)
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            templates[group["args"][0]] = {key: value for key, value in group["attributes"].items()}
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path} has no cell {cell_name}")
    point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
             "input_net_transition": clock_slew, "total_output_net_capacitance": load}
    figures = {}
    pins = []
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(inner for inner in group["groups"] if inner["type"] == "pin")
    for pin in pins:
        name = pin["args"][0]
        early = {}
        late = {}
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            clock = timing["attributes"].get("related_pin", "")
            tables = {group["type"]: group for group in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                figure = "setup" if kind == "setup_rising" else "hold"
                values = [table_value(tables[key], templates, point)
                          for key in ("rise_constraint", "fall_constraint") if key in tables]
                if values:
                    figures[(name, clock, figure)] = max(values)
            elif kind == "rising_edge":
                values = [table_value(tables[key], templates, point) for key in ("cell_rise", "cell_fall") if key in tables]
                if values:
                    side = early if "sdf_cond" in timing["attributes"] else late
                    side.setdefault(clock, []).extend(values)
        for clock, values in late.items():
            figures[(name, clock, "latest")] = max(values)
            figures[(name, clock, "earliest")] = min(early.get(clock, values))
    return figures


def check_liberty(args):
    failures = []
    lines = []
    figures = liberty_figures(args.liberty, args.cell, args.clock_slew, args.data_slew, args.load)
    with open(args.ports) as table:
        timed = list(csv.DictReader(table))
    if not timed:
        raise CheckError(f"{args.ports} holds no port figures")

    # Pessimism of the view: how much later it has an input settle or an
    # output arrive, and how much earlier it has an output change
    margins = []
    missing = []
    bounded = []
    for row in timed:
        key = (row["port"], row["clock"], row["figure"])
        if row["value_ps"] == "bounded":
            bounded.append(key)
            continue
        if key not in figures:
            missing.append(key)
            continue
        layout = float(row["value_ps"])
        pessimism = layout - figures[key] if row["figure"] == "earliest" else figures[key] - layout
        margins.append((pessimism, key, figures[key], layout))
    describe = lambda item: (f"{item[1][0]} {item[1][2]} to {item[1][1]}: {item[2]:.1f} ps in the view, "
                             f"{item[3]:.1f} ps on the layout")
    optimistic = sorted(item for item in margins if item[0] < -args.optimism)
    pessimistic = sorted((item for item in margins if item[0] > args.pessimism), reverse=True)
    for item in optimistic[:8]:
        failures.append(f"optimistic by {-item[0]:.1f} ps, {describe(item)}")
    if len(optimistic) > 8:
        failures.append(f"{len(optimistic) - 8} more port figures are optimistic by over {args.optimism:g} ps")
    for item in pessimistic[:4]:
        failures.append(f"pessimistic by {item[0]:.1f} ps, {describe(item)}")
    if len(pessimistic) > 4:
        failures.append(f"{len(pessimistic) - 4} more port figures are pessimistic by over {args.pessimism:g} ps")

    timed_keys = {(row["port"], row["clock"], row["figure"]) for row in timed}
    untimed = sorted(key for key in figures if key not in timed_keys)
    if missing:
        failures.append(f"{len(missing)} port figures of the layout have no arc in the view "
                        f"(first: {missing[0][0]} {missing[0][2]} to {missing[0][1]})")
    if untimed:
        failures.append(f"{len(untimed)} arcs of the view have no figure on the layout "
                        f"(first: {untimed[0][0]} {untimed[0][2]} to {untimed[0][1]})")
    lines.append(f"Liberty {args.liberty} against {args.ports}: {len(margins)} port figures compared, "
                 f"limits {args.optimism:g} ps optimistic and {args.pessimism:g} ps pessimistic")
    if bounded:
        names = sorted({f"{key[0]} {key[2]} to {key[1]}" for key in bounded})
        lines.append(f"not compared, bounded by set_max_delay on the layout: {', '.join(names[:6])}"
                     + (f" and {len(names) - 6} more" if len(names) > 6 else ""))
    if margins:
        least = min(margins)
        most = max(margins)
        lines.append(f"least pessimistic {least[0]:+.2f} ps at {describe(least)}")
        lines.append(f"most pessimistic  {most[0]:+.2f} ps at {describe(most)}")
    finish(f"timing view of {args.level} at {args.corner}", lines, failures)


# Signed-off files

def configured_files(path, defines):
    """The [files] of a sign-off configuration, with its [vars] and the -D values filled in."""
    with open(path, "rb") as source:
        config = tomllib.load(source)
    values = dict(config.get("vars", {}))
    for define in defines:
        name, _, value = define.partition("=")
        if name not in values:
            raise CheckError(f"{path} has no [vars] entry {name}")
        values[name] = value

    def expand(text):
        return re.sub(r"\$(\w+)", lambda found: values.get(found[1], found[0]), text)

    return {key: expand(value) for key, value in config.get("files", {}).items()}


def check_files(args):
    failures = []
    lines = []
    with open(args.signoff_report) as source:
        report = json.load(source)
    verdict = report.get("verdict")
    lines.append(f"sign-off of {report.get('name')}: {verdict}")
    if verdict not in args.verdicts:
        failures.append(f"sign-off's verdict is {verdict}, not {' or '.join(args.verdicts)}")
    inputs = report.get("inputs", {})

    # Files named in the configuration, as sign-off judged them
    named = configured_files(args.config, args.define)
    for key in ("def", "gds"):
        if key not in named:
            raise CheckError(f"{args.config} names no [files] {key}")
        if named[key] not in inputs:
            raise CheckError(f"{args.signoff_report} records no digest of {named[key]}")
    pairs = [(f"layout {args.layout}", args.layout, inputs[named["def"]]),
             (f"GDS {args.gds}", args.gds, inputs[named["gds"]])]

    # Views of lower levels that the run read
    for copy, key in zip(args.recorded[0::2], args.recorded[1::2]):
        if key not in inputs:
            raise CheckError(f"{args.signoff_report} records no digest of {key}")
        pairs.append((f"{copy} against {key} as signed off", copy, inputs[key]))

    # Files that sign-off wrote from that layout and timed
    if len(args.copy) % 2 or len(args.recorded) % 2:
        raise CheckError("--copy and --recorded take pairs")
    for copy, original in zip(args.copy[0::2], args.copy[1::2]):
        pairs.append((f"{copy} against sign-off's {original}", copy, sha256(original)))
    for label, path, expected in pairs:
        found = sha256(path)
        if found == expected:
            lines.append(f"same  {label} ({found[:12]})")
        else:
            failures.append(f"{label}: sha256 {found[:12]}, signed off {expected[:12]}")
    finish(f"signed-off files of {args.level}", lines, failures)


def check_signed(args):
    """The layout in the build is the one that the sign-off run judged."""
    with open(args.signoff_report) as source:
        report = json.load(source)
    key = configured_files(args.config, args.define).get("def")
    if key is None:
        raise CheckError(f"{args.config} names no [files] def")
    recorded = report.get("inputs", {}).get(key)
    if recorded is None:
        raise CheckError(f"{args.signoff_report} records no digest of {key}")
    found = sha256(args.layout)
    failures = [] if found == recorded else [
        f"{args.layout} (sha256 {found[:12]}) is not the layout that {args.signoff_report} judged ({recorded[:12]}): "
        f"run sign-off on it first"]
    finish(f"signed-off layout of {args.level}", [f"sign-off of {report.get('name')}: {report.get('verdict')}"], failures)


# Stand-alone constraints

def check_sdc(args):
    failures = []
    lines = []
    with open(args.sdc) as source:
        text = source.read()
    commands = []
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append(line)
    first = text.splitlines()[0] if text else ""
    if not first.startswith("# Generated by"):
        failures.append("the first line does not say that the file is generated, and by what")
    found = []
    for command in commands:
        # Braces quote names such as reg$_DFF_P_/CLK, which are no variables
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        word = bare.split()[0]
        if word in ("source", "include", "package", "proc", "set", "if", "foreach", "for", "while", "eval"):
            found.append(f"a Tcl command of its own: {command[:100]}")
        elif "$" in bare:
            found.append(f"a variable: {command[:100]}")
        elif re.search(r"\[\s*(expr|at_mean_arrival|mean_clock_arrival)\b", bare):
            found.append(f"a computed value: {command[:100]}")
    failures.extend(found[:10])
    if len(found) > 10:
        failures.append(f"{len(found) - 10} more lines that are not plain commands with numbers")

    # Every clock with its uncertainty, every derate as a number
    clocks = re.findall(r"^create_clock\s.*?-name\s+(\S+)", "\n".join(commands), re.M)
    if not clocks:
        failures.append("no clock")
    for clock in clocks:
        for side in ("setup", "hold"):
            pattern = rf"^set_clock_uncertainty\s+-{side}\s+(-?[\d.]+(?:e-?\d+)?)\s+.*\b{re.escape(clock)}\b"
            if not re.search(pattern, "\n".join(commands), re.M):
                failures.append(f"clock {clock} has no {side} uncertainty as a number")
    derates = [command for command in commands if command.startswith("set_timing_derate")]
    for side, value in (("early", args.early), ("late", args.late)):
        plain = [command for command in derates
                 if f"-{side}" in command and "[get_" not in command and "-cell_check" not in command]
        values = set()
        for command in plain:
            number = re.search(r"\s(-?[\d.]+)\s*$", command)
            if number:
                values.add(float(number.group(1)))
        if abs(value - 1.0) > 1e-9 and not any(abs(found - value) < 1e-6 for found in values):
            failures.append(f"no {side} derate of {value:g} on cells and nets")
    lines.append(f"{args.sdc}: {len(commands)} commands, clocks {', '.join(clocks) or 'none'}, "
                 f"{len(derates)} derates")
    finish(f"stand-alone constraints {args.sdc}", lines, failures)


def check_slacks(args):
    failures = []
    lines = []
    with open(args.signoff_report) as source:
        figures = json.load(source)["figures"]
    with open(args.slacks) as table:
        rows = list(csv.DictReader(table))
    worst = {row["side"]: float(row["slack_ps"]) for row in rows if row["kind"] == "worst"}
    for side in ("setup", "hold"):
        key = f"{side}_slack_{args.mode}_{args.corner}_ns"
        if key not in figures:
            raise CheckError(f"{args.signoff_report} has no figure {key}")
        if side not in worst:
            raise CheckError(f"{args.slacks} gives no worst {side} slack")
        signed = 1000.0 * figures[key]
        difference = worst[side] - signed
        lines.append(f"{side:5s} worst {worst[side]:8.2f} ps, sign-off {signed:8.2f} ps, difference {difference:+.2f} ps")
        if abs(difference) > args.tolerance:
            failures.append(f"worst {side} slack {worst[side]:.2f} ps, sign-off's {signed:.2f} ps, "
                            f"{abs(difference):.2f} ps apart (tolerance {args.tolerance:g} ps)")
    finish(f"constraints of {args.level} in {args.mode} at {args.corner}", lines, failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="abstract against the DEF")
    lef.add_argument("level")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--layout", required=True, help="the final DEF")
    lef.add_argument("--cover", nargs="*", default=[], help="layers obstructed over the whole block")
    lef.add_argument("--mesh", nargs="*", default=[], help="layers obstructed where the supply mesh runs")
    lef.add_argument("--other", nargs="*", default=[], help="other layers that may hold obstructions")
    lef.add_argument("--supply-layer", help="the one layer of the supply pins")

    liberty = commands.add_parser("liberty", help="timing view against the layout's port figures")
    liberty.add_argument("level")
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--ports", required=True, help="port figures of a timer session")
    liberty.add_argument("--cell", required=True)
    liberty.add_argument("--corner", required=True)
    liberty.add_argument("--clock-slew", type=float, default=0.0, help="ps at the clock pin")
    liberty.add_argument("--data-slew", type=float, default=0.0, help="ps at an input pin")
    liberty.add_argument("--load", type=float, required=True, help="fF on each output")
    liberty.add_argument("--optimism", type=float, required=True, help="ps the view may be optimistic")
    liberty.add_argument("--pessimism", type=float, required=True, help="ps the view may be pessimistic")

    files = commands.add_parser("files", help="hand-off files against sign-off's")
    files.add_argument("level")
    files.add_argument("--config", required=True, help="the level's sign-off configuration")
    files.add_argument("--define", action="append", default=[], help="NAME=VALUE of a [vars] entry, as given to sign-off")
    files.add_argument("--signoff-report", required=True)
    files.add_argument("--layout", required=True, help="the final DEF, which the configuration names")
    files.add_argument("--gds", required=True, help="the hand-off GDS")
    files.add_argument("--copy", nargs="*", default=[], help="pairs of a hand-off file and sign-off's own")
    files.add_argument("--recorded", nargs="*", default=[], help="pairs of a hand-off file and an input of the run")
    files.add_argument("--verdicts", nargs="+", default=["PASS"])

    signed = commands.add_parser("signed", help="the build's layout is the signed-off one")
    signed.add_argument("level")
    signed.add_argument("--config", required=True)
    signed.add_argument("--define", action="append", default=[], help="NAME=VALUE of a [vars] entry")
    signed.add_argument("--signoff-report", required=True)
    signed.add_argument("--layout", required=True)

    sdc = commands.add_parser("sdc", help="a stand-alone SDC holds only numbers")
    sdc.add_argument("sdc")
    sdc.add_argument("--early", type=float, required=True)
    sdc.add_argument("--late", type=float, required=True)

    slacks = commands.add_parser("slacks", help="worst slacks of a session against sign-off's")
    slacks.add_argument("level")
    slacks.add_argument("--slacks", required=True)
    slacks.add_argument("--signoff-report", required=True)
    slacks.add_argument("--mode", required=True)
    slacks.add_argument("--corner", required=True)
    slacks.add_argument("--tolerance", type=float, required=True, help="ps")

    args = parser.parse_args()
    labels = {
        "lef": lambda: f"abstract of {args.level}",
        "liberty": lambda: f"timing view of {args.level} at {args.corner}",
        "files": lambda: f"signed-off files of {args.level}",
        "signed": lambda: f"signed-off layout of {args.level}",
        "sdc": lambda: f"stand-alone constraints {args.sdc}",
        "slacks": lambda: f"constraints of {args.level} in {args.mode} at {args.corner}",
    }
    try:
        {"lef": check_lef, "liberty": check_liberty, "files": check_files, "signed": check_signed, "sdc": check_sdc,
         "slacks": check_slacks}[args.command](args)
    except (OSError, ValueError, KeyError, IndexError, CheckError, tomllib.TOMLDecodeError,
            json.JSONDecodeError) as error:
        print(f"FAIL {labels[args.command]()}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()

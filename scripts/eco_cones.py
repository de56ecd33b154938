#!/usr/bin/env python3
"""Cones of a functional ECO: the registers and outputs whose logic differs between two syntheses."""
import argparse
import gzip
import random
import re
import sys


# Liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Cells with their pins' directions and output functions, and whether they store state."""
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        # Some of the kit's attributes end with the line and no semicolon
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;\n{}]*);?", text):
            if match.group(1):
                group, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append(group)
                if group == "cell":
                    cell = {"inputs": [], "outputs": {}, "state": False, "directions": {}}
                    cells[argument] = cell
                elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = argument
                elif group in ("ff", "latch", "statetable") and cell is not None:
                    cell["state"] = True
                    cell["register"] = True
            elif match.group(0) == "}":
                group = stack.pop() if stack else None
                if group == "cell":
                    cell = None
                elif group in ("pin", "bus") and len(stack) == 2:
                    pin = None
            elif cell is not None and pin is not None and len(stack) == 3:
                key, value = match.group(3), match.group(4).strip().strip('"')
                if key == "direction":
                    cell["directions"][pin] = value
                    if value == "input":
                        cell["inputs"].append(pin)
                    elif value == "output":
                        cell["outputs"].setdefault(pin, None)
                elif key == "function":
                    cell["outputs"][pin] = value
    # A cell with an output of no function, such as a macro, is a black box
    for cell in cells.values():
        if not cell["outputs"] or not all(cell["outputs"].values()):
            cell["state"] = True
    return cells


def compile_function(text, inputs):
    """A Liberty function as a Python expression over the inputs' bit vectors."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()} & M)"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif token in inputs:
            value = f"v[{inputs.index(token)}]"
        else:
            raise ValueError(f"unknown pin {token} in {text}")
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    source = expression()
    if position != len(tokens):
        raise ValueError(f"unread function {text}")
    return source


# Netlist

def read_netlist(path):
    """Ports, instances and their pin connections of a flat gate netlist."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    names = {}

    # Escaped names become plain tokens
    def escape(match):
        name = match.group(1)
        token = f"@{len(names)}"
        names[token] = name
        return token
    text = re.sub(r"\\(\S+)\s", escape, text)

    def unescape(token):
        return names.get(token, token)

    inputs, outputs = [], []
    vectors = {}
    for kind, width, listing in re.findall(r"\b(input|output|wire)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
        for name in [part.strip() for part in listing.split(",")]:
            name = unescape(name)
            bits = [name]
            if width:
                high, low = [int(value) for value in re.findall(r"\d+", width)]
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                vectors[name] = bits
            if kind == "input":
                inputs.extend(bits)
            elif kind == "output":
                outputs.extend(bits)

    body = text.split(";", 1)[1] if "module" in text else text
    instances = {}
    for master, name, pins in re.findall(r"\b([A-Za-z_][\w$]*)\s+(@\d+|[A-Za-z_][\w$\[\]]*)\s*\(\s*(\.[^;]*)\)\s*;", body):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                parts = [unescape(part.strip()) for part in net.strip("{} ").split(",")]
                for index, part in enumerate(parts):
                    connections[f"{pin}[{len(parts) - 1 - index}]"] = part
            elif unescape(net) in vectors:
                bits = vectors[unescape(net)]
                for index, part in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = part
            else:
                connections[pin] = unescape(net)
        instances[unescape(name)] = (master, connections)
    if not instances:
        raise ValueError(f"{path}: no instances read")
    return inputs, outputs, instances


def register_name(instance):
    """A register's name without the synthesis suffix, such as $_SDFFE_PP0P_."""
    return instance.split("$", 1)[0]


class Design:
    """A netlist cut at its registers, macros and ports: leaves feed combinational cones, roots end them."""

    def __init__(self, path, library):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.driver = {}
        self.leaves = {}
        self.roots = {}
        self.gates = {}
        for bit in self.inputs:
            self.leaves[bit] = ("port", bit)
        for name, (master, connections) in self.instances.items():
            cell = library.get(master)
            if cell is not None and not cell["state"]:
                self.gates[name] = cell
                for pin in cell["outputs"]:
                    if pin in connections:
                        self.driver[connections[pin]] = (name, pin)
                continue
            # Registers and macros
            if master not in library:
                raise ValueError(f"no Liberty for {master}")
            kind = "reg" if library[master].get("register") else "macro"
            owner = register_name(name) if kind == "reg" else name
            for pin, net in connections.items():
                if self._macro_output(master, pin, library):
                    self.leaves[net] = (kind, owner, pin)
                else:
                    self.roots[(kind, owner, pin)] = net
        for bit in self.outputs:
            self.roots[("out", bit)] = bit
        self._order()

    @staticmethod
    def _macro_output(master, pin, library):
        if master not in library:
            raise ValueError(f"no Liberty for {master}")
        directions = library[master]["directions"]
        direction = directions.get(pin, directions.get(pin.split("[", 1)[0]))
        if direction is None:
            raise ValueError(f"no direction for {master}/{pin}")
        return direction == "output"

    def _order(self):
        """Gates in an order where every input is computed first."""
        order = []
        state = {}
        for start in self.gates:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    raise ValueError(f"combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                master, connections = self.instances[name]
                for pin in self.gates[name]["inputs"]:
                    net = connections.get(pin)
                    source = self.driver.get(net)
                    if source and state.get(source[0]) != 2:
                        if state.get(source[0]) == 1:
                            raise ValueError(f"combinational loop through {source[0]}")
                        stack.append((source[0], False))
        self.order = order
        self.rank = {name: index for index, name in enumerate(order)}
        self.leaf_net = {key: net for net, key in self.leaves.items()}

    def cone(self, net):
        """Gates in the fan-in of a net, and the leaves where it stops."""
        gates, leaves = set(), set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.driver:
                name = self.driver[net][0]
                gates.add(name)
                master, connections = self.instances[name]
                for pin in self.gates[name]["inputs"]:
                    if pin not in connections:
                        raise ValueError(f"{name}/{pin} is unconnected")
                    stack.append(connections[pin])
            elif net in self.leaves:
                leaves.add(net)
            else:
                raise ValueError(f"net {net} has no driver")
        return gates, leaves

    def simulate(self, leaf_values, width, compiled, gates=None):
        """Net values over bit-parallel patterns, of every gate or of the gates given."""
        mask = (1 << width) - 1
        if gates is None:
            values = {net: leaf_values[key] for net, key in self.leaves.items()}
        else:
            values = {self.leaf_net[key]: value for key, value in leaf_values.items() if key in self.leaf_net}
        names = self.order if gates is None else sorted(gates, key=self.rank.get)
        for name in names:
            master, connections = self.instances[name]
            cell = self.gates[name]
            inputs = [values[connections[pin]] for pin in cell["inputs"]]
            for pin, function in compiled[master].items():
                if pin in connections:
                    values[connections[pin]] = function(inputs, mask)
        return values


def compile_library(library, masters):
    compiled = {}
    for master in masters:
        cell = library[master]
        compiled[master] = {}
        for pin, text in cell["outputs"].items():
            source = compile_function(text, cell["inputs"])
            compiled[master][pin] = eval(f"lambda v, M: {source}")
    return compiled


def same_function(old, new, key, old_gates, new_gates, support, compiled):
    """Whether a root takes the same value in both designs for every value of its leaves."""
    chunk = min(len(support), 22)
    width = 1 << chunk
    mask = (1 << width) - 1
    columns = []
    for index in range(chunk):
        period = 1 << index
        block = ((1 << period) - 1) << period
        columns.append(block * (mask // ((1 << (2 * period)) - 1)))
    for upper in range(1 << (len(support) - chunk)):
        leaf_values = {}
        for index, leaf in enumerate(support):
            if index < chunk:
                leaf_values[leaf] = columns[index]
            else:
                leaf_values[leaf] = mask if (upper >> (index - chunk)) & 1 else 0
        old_values = old.simulate(leaf_values, width, compiled, old_gates)
        new_values = new.simulate(leaf_values, width, compiled, new_gates)
        if old_values[old.roots[key]] != new_values[new.roots[key]]:
            return False
    return True


def root_text(key):
    return "/".join(key[1:]) if key[0] != "out" else key[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist of the released synthesis")
    parser.add_argument("new", help="netlist of the changed RTL's synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--expect", nargs="+", default=[],
                        help="roots that the RTL change alters, such as 'u_count[*]/D', with * as the only wildcard")
    parser.add_argument("--patterns", type=int, default=1 << 19)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exhaustive-limit", type=int, default=32,
                        help="most leaves of a root compared over all their values")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patch", required=True, help="cone file for the layout stage")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    library = read_liberty(options.liberty)
    old = Design(options.old, library)
    new = Design(options.new, library)

    # Leaves of both sides, matched by register, macro pin or port
    keys = sorted(set(old.leaves.values()) | set(new.leaves.values()))
    missing = set(new.leaves.values()) - set(old.leaves.values())
    if missing:
        sys.exit(f"FAIL leaves of the new synthesis absent from the old: {sorted(missing)[:10]}")
    masters = {old.instances[name][0] for name in old.gates} | {new.instances[name][0] for name in new.gates}
    compiled = compile_library(library, masters)

    # Roots compared over random leaf values
    shared = sorted(set(old.roots) & set(new.roots))
    only = sorted(set(old.roots) ^ set(new.roots))
    if only:
        sys.exit(f"FAIL roots in one synthesis only: {[root_text(key) for key in only[:10]]}")
    generator = random.Random(options.seed)
    changed = set()
    width = min(options.patterns, 1 << 16)
    for start in range(0, options.patterns, width):
        leaf_values = {key: generator.getrandbits(width) for key in keys}
        old_values = old.simulate(leaf_values, width, compiled)
        new_values = new.simulate(leaf_values, width, compiled)
        for key in shared:
            if old_values[old.roots[key]] != new_values[new.roots[key]]:
                changed.add(key)

    # A root that reads other leaves than before, or only a few, is compared
    # over every value of its leaves, since a random pattern seldom meets a
    # decode of many bits, such as a register address.
    exhaustive, beyond = 0, []
    for key in shared:
        if key in changed:
            continue
        old_gates, old_stops = old.cone(old.roots[key])
        new_gates, new_stops = new.cone(new.roots[key])
        support = sorted({old.leaves[net] for net in old_stops} | {new.leaves[net] for net in new_stops})
        if {old.leaves[net] for net in old_stops} == {new.leaves[net] for net in new_stops} and len(support) > 16:
            continue
        if len(support) > options.exhaustive_limit:
            beyond.append(key)
            continue
        exhaustive += 1
        if not same_function(old, new, key, old_gates, new_gates, support, compiled):
            changed.add(key)

    # A comparison left undecided is no pass
    beyond = [key for key in beyond if key not in changed]
    if beyond:
        sys.exit(f"FAIL roots with new leaves, too many to compare over all values: {[root_text(key) for key in beyond[:10]]}")

    # The list from the RTL change must be the one found
    changed_names = sorted(root_text(key) for key in changed)
    if options.expect:
        patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in options.expect]
        unmatched = [name for name in changed_names if not any(pattern.match(name) for pattern in patterns)]
        unused = [text for text, pattern in zip(options.expect, patterns)
                  if not any(pattern.match(name) for name in changed_names)]
        if unmatched or unused:
            sys.exit(f"FAIL the changed roots differ from the expected: not expected {unmatched}, unchanged {unused}")

    # Cones of the changed roots in the new synthesis
    added, leaves = set(), set()
    for key in changed:
        gates, stops = new.cone(new.roots[key])
        added |= gates
        leaves |= stops

    # Gates of the old cones that no unchanged root reads
    old_changed, old_kept = set(), set()
    for key in old.roots:
        gates, _ = old.cone(old.roots[key])
        if key in changed:
            old_changed |= gates
        else:
            old_kept |= gates
    removed = old_changed - old_kept

    # Existing nets whose loads change: leaves that gain a load, and live
    # nets that lose one
    losing = set()
    for name in removed:
        master, connections = old.instances[name]
        for pin in old.gates[name]["inputs"]:
            net = connections[pin]
            source = old.driver.get(net)
            if source is None or source[0] not in removed:
                losing.add(net)
    new_nets = {new.instances[name][1][pin] for name in added for pin in new.gates[name]["outputs"]
                if pin in new.instances[name][1]}
    removed_nets = {old.instances[name][1][pin] for name in removed for pin in old.gates[name]["outputs"]
                    if pin in old.instances[name][1]}

    # Existing nets by their leaf where they are one, since net names differ
    gaining = {new.leaves[net] for net in leaves}
    losing_keys = {old.leaves.get(net, ("net", net)) for net in losing}

    # Cone file: cells, their connections, and leaf nets by register, port or macro pin
    net_names = {}

    def net_name(net):
        if net not in net_names:
            net_names[net] = f"{options.prefix}net_{len(net_names)}"
        return net_names[net]

    lines = []
    for net in sorted(leaves):
        lines.append("\t".join(["leaf", net_name(net)] + list(new.leaves[net])))
    for index, name in enumerate(sorted(added)):
        master, connections = new.instances[name]
        cell = f"{options.prefix}{index}"
        lines.append("\t".join(["cell", cell, master, name]))
        for pin in new.gates[name]["inputs"] + list(new.gates[name]["outputs"]):
            if pin in connections:
                lines.append("\t".join(["pin", cell, pin, net_name(connections[pin])]))
    for key in sorted(changed):
        net = new.roots[key]
        if net in new.leaves:
            sys.exit(f"FAIL {root_text(key)} is taken straight from a leaf, which the patch cannot express")
        lines.append("\t".join(["root", net_name(net)] + list(key)))
    with open(options.patch, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Report
    masters_added = {}
    for name in added:
        masters_added[new.instances[name][0]] = masters_added.get(new.instances[name][0], 0) + 1
    report = [
        f"roots compared {len(shared)} over {options.patterns} random patterns",
        f"roots compared over every leaf value {exhaustive}",
        f"roots changed {len(changed)}",
    ]
    report += [f"changed {name}" for name in changed_names]
    report += [
        f"cells added {len(added)}",
        f"cells removed {len(removed)}",
        f"leaf nets {len(leaves)}",
        f"nets new {len(new_nets)}  gaining loads {len(gaining)}  losing loads {len(losing)}  removed {len(removed_nets)}",
        f"nets rerouted {len(new_nets) + len(gaining | losing_keys)}",
    ]
    report += [f"added {count} {master}" for master, count in sorted(masters_added.items())]
    report += [f"removed {name} {old.instances[name][0]}" for name in sorted(removed)]
    with open(options.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith(("added ", "removed ", "changed "))))


if __name__ == "__main__":
    main()

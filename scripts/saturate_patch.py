#!/usr/bin/env python3
"""Gate-level patch of the count_saturate change, for spare cells of the routed top."""
import argparse
import re
import sys

# Count registers that stop at all ones, by module. Every count of a module
# shares the module's load net (a reset or a host clear).
MODULES = [
    ("estimator", "u_estimator.counts_load", [
        ("in", "u_estimator.count_in"),
        ("out", "u_estimator.count_out"),
        ("unobserved", "u_estimator.count_unobserved"),
    ]),
    ("refit", "u_refit.rejects_load", [
        ("rejects", "u_refit.reject_count"),
    ]),
]

# Identifier bit 0 goes from 0 to 1
REVISION_LOW = "u_reg_file.u_revision.g_bit[0].g_low.u_tie"
REVISION_TWIN = "revision_twin_0"

PREFIX = "count_saturate_"
AND_WIDTHS = (2, 4, 5)

HEADER = """\
# Patch of ECO count_saturate, written by scripts/saturate_patch.py from the
# base's netlist. Do not edit: run the script again.
#
# gate NAME KIND ANCHORS INPUT...  a spare gate whose output drives net NAME;
#   ANCHORS are the registers that it serves, inputs are qn:REGISTER (the
#   register's QN net), d:REGISTER (the net on its D pin before the patch),
#   net:NAME, gate:NAME or high (the spare cluster's tie-high net)
# drive REGISTER PIN GATE  the register's pin leaves its net for the gate's output
# tie OLD NEW NET  the loads of tie cell OLD move to net NET, driven by tie cell NEW
"""


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    """A register's name without the synthesis suffix, as in the RTL."""
    return instance.split("$")[0]


def read_netlist(path):
    """Instances (master and pin connections) and wires of a flat netlist."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    wires = set()
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(wire|input|output)\s+(\[[^\]]*\]\s*)?(.*)$", statement, re.S)
        if declaration:
            for name in re.split(r"\s*,\s*", declaration.group(3).strip()):
                wires.add(unescape(name.strip()))
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            pins[pin] = unescape(net.strip())
        instances[unescape(match.group(2))] = (match.group(1), pins)
    return instances, wires


def group_registers(instances, stem):
    """Bits of one count register, by bit number, checked to be scan flops with QN and D."""
    bits = {}
    pattern = re.compile(re.escape(stem) + r"\[(\d+)\]$")
    for name, (master, pins) in instances.items():
        match = pattern.match(register_name(name))
        if not match:
            continue
        if "QN" not in pins or "D" not in pins:
            sys.exit(f"FAIL {name} ({master}) has no QN and D pins")
        bit = int(match.group(1))
        if bit in bits:
            sys.exit(f"FAIL two registers for {stem}[{bit}]")
        bits[bit] = register_name(name)
    if not bits or sorted(bits) != list(range(len(bits))):
        sys.exit(f"FAIL the bits of {stem} are not found as 0 to N-1 in the netlist")
    return [bits[bit] for bit in sorted(bits)]


class Patch:
    def __init__(self):
        self.lines = []

    def gate(self, name, kind, anchors, inputs):
        self.lines.append("\t".join(["gate", PREFIX + name, kind, " ".join(anchors)] + inputs))
        return "gate:" + PREFIX + name

    def and_tree(self, name, inputs, anchors):
        """AND of the inputs from the spare kinds, the unused inputs tied high."""
        if len(inputs) == 1:
            return inputs[0]
        if len(inputs) <= max(AND_WIDTHS):
            width = min(width for width in AND_WIDTHS if width >= len(inputs))
            padded = inputs + ["high"] * (width - len(inputs))
            return self.gate(name, f"and{width}", anchors, padded)
        width = max(AND_WIDTHS)
        chunks = [inputs[start:start + width] for start in range(0, len(inputs), width)]
        outputs = []
        for index, chunk in enumerate(chunks):
            if len(chunk) == 1:
                outputs.append(chunk[0])
            else:
                outputs.append(self.and_tree(f"{name}_and{index}", chunk, anchors))
        return self.and_tree(name, outputs, anchors)


def build(instances, wires):
    patch = Patch()
    for module, load, groups in MODULES:
        if load not in wires:
            sys.exit(f"FAIL no net {load} in the netlist")
        registers = {label: group_registers(instances, stem) for label, stem in groups}
        module_registers = [name for label, _ in groups for name in registers[label]]
        load_n = patch.gate(f"{module}_load_n", "inv", module_registers, ["net:" + load])

        for label, _ in groups:
            bits = registers[label]
            # Each NOR2 of two QN outputs gives the AND of the two bits
            pairs = []
            for index in range(0, len(bits) - 1, 2):
                pair = bits[index:index + 2]
                pairs.append(patch.gate(f"{label}_pair{index // 2}", "nor2", pair, ["qn:" + bit for bit in pair]))
            if len(bits) % 2:
                last = bits[-1]
                pairs.append(patch.gate(f"{label}_bit{len(bits) - 1}", "inv", [last], ["qn:" + last]))

            # All ones and no load: the next value is forced to all ones
            hold = patch.and_tree(f"{label}_hold", pairs + [load_n], bits)

            for index, bit in enumerate(bits):
                patch.gate(f"{label}_next{index}", "or2", [bit], ["d:" + bit, hold])
                patch.lines.append("\t".join(["drive", bit, "D", PREFIX + f"{label}_next{index}"]))

    # Identifier bit 0
    if REVISION_LOW not in instances:
        sys.exit(f"FAIL no tie cell {REVISION_LOW} in the netlist")
    twins = [name for name in instances if name == REVISION_TWIN or name.endswith("." + REVISION_TWIN)]
    if len(twins) != 1:
        sys.exit(f"FAIL {len(twins)} cells named {REVISION_TWIN} in the netlist")
    low_master = instances[REVISION_LOW][0]
    twin_master = instances[twins[0]][0]
    if not low_master.startswith("TIELO") or not twin_master.startswith("TIEHI"):
        sys.exit(f"FAIL {REVISION_LOW} is {low_master} and {twins[0]} is {twin_master}")
    patch.lines.append("\t".join(["tie", REVISION_LOW, twins[0], PREFIX + "revision0"]))
    return patch.lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the base's routed top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    instances, wires = read_netlist(args.netlist)
    lines = build(instances, wires)
    with open(args.output, "w") as stream:
        stream.write(HEADER)
        for line in lines:
            stream.write(line + "\n")
    kinds = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "gate":
            kinds[fields[2]] = kinds.get(fields[2], 0) + 1
    print("count_saturate patch: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()

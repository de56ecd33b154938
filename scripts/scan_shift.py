#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist, writes their shift bench and judges its run."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

# Chain clocks as the interface gives them
CHAIN_CLOCKS = {
    "lc_slice": ["clk_core"] * 2,
    "lc_top": ["clk_core"] * 10 + ["clk_bus"] * 2 + ["clk_reg"],
}

# Chains that run through a slice, as (instance, slice chain)
CHAIN_HOLDERS = {
    "lc_slice": {},
    "lc_top": {chain: (f"u_slice{chain // 2}", chain % 2) for chain in range(8)},
}

# Bits compared on each chain after its first known bit, beyond the longest
# chain's length
PATTERN_BITS = 128
HALF_PERIOD_NS = 5
PATTERN_SEED = 7

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
REPEATER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\],;.:=#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.drivers = {}

    def width(self, name):
        msb, lsb = self.ranges.get(name, (0, 0))
        return abs(msb - lsb) + 1

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def resolve(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit


def tokenize(text):
    tokens = []
    consumed = 0
    for found in TOKEN.finditer(text):
        if found.start() != consumed:
            raise NetlistError(f"unknown text at character {consumed}")
        consumed = found.end()
        if found.lastgroup != "space":
            tokens.append(found.group(found.lastgroup))
    if consumed != len(text):
        raise NetlistError(f"unknown text at character {consumed}")
    return tokens


def constant_bits(literal):
    found = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", literal)
    if not found:
        return [f"const{int(literal) & 1}"]
    width = int(found.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[found.group(2).lower()]
    digits = found.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["constx"] * width
    value = int(digits, base)
    return [f"const{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def skip_statement(self):
        depth = 0
        while True:
            token = self.take()
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
            elif token == ";" and depth == 0:
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if re.match(r"\d", token):
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.port_bits(token)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token == "assign":
                self.assignment(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.direction[name] = kind
            if self.take() == ";":
                return

    def assignment(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
        for target, source in zip(left, right):
            module.aliases[target] = source

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))


def read_netlist(path):
    text = re.sub(r"^\s*`.*$", "", Path(path).read_text(), flags=re.M)
    parser = Parser(tokenize(text))
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.skip_statement()
    return modules


def pin_bits(macro, pin, bits):
    """Names the macro's port bits that an instance's connection list covers."""
    return list(zip(macro.port_bits(pin), bits))


def index_drivers(module, macros):
    for port in module.ports:
        if module.direction.get(port) == "input":
            for bit in module.port_bits(port):
                module.drivers[bit] = ("port", port)
    for instance in module.instances:
        macro = macros.get(instance.master)
        for pin, bits in instance.pins.items():
            if macro is not None:
                if macro.direction.get(pin) != "output":
                    continue
                for macro_bit, bit in pin_bits(macro, pin, bits):
                    module.drivers[bit] = ("instance", instance, macro_bit)
            elif pin in OUTPUT_PINS:
                for bit in bits:
                    module.drivers[bit] = ("instance", instance, pin)


def is_scan_flop(instance):
    return "SI" in instance.pins and "SE" in instance.pins


class Tracer:
    def __init__(self, module, level, macros, macro_chains):
        self.module = module
        self.level = level
        self.macros = macros
        self.macro_chains = macro_chains
        self.clock_cache = {}

    def single(self, instance, pin):
        bits = instance.pins.get(pin) or []
        if len(bits) != 1:
            raise NetlistError(f"{instance.name} has no single net on {pin}")
        return bits[0]

    def clock_port(self, bit):
        """Follows a clock net back through repeaters and clock gates to a port."""
        start = bit
        if start in self.clock_cache:
            return self.clock_cache[start]
        inversions = 0
        for _ in range(256):
            bit = self.module.resolve(bit)
            driver = self.module.drivers.get(bit)
            if driver is None:
                result = (None, f"undriven net {bit}")
                break
            if driver[0] == "port":
                result = (driver[1], "inverted" if inversions % 2 else "")
                break
            instance = driver[1]
            if REPEATER.match(instance.master) or INVERTER.match(instance.master):
                inversions += bool(INVERTER.match(instance.master))
                bit = self.single(instance, "A")
            elif CLOCK_GATE.match(instance.master):
                bit = self.single(instance, "CLK")
            else:
                result = (None, f"{instance.master} {instance.name}")
                break
        else:
            result = (None, "a loop")
        self.clock_cache[start] = result
        return result

    def trace(self, index):
        """Walks one chain back from its scan output to its scan input."""
        expected_clock = CHAIN_CLOCKS[self.level][index]
        target = f"scan_in[{index}]"
        bit = f"scan_out[{index}]"
        length = 0
        inversions = 0
        segments = []
        holders = []
        faults = []
        visited = set()
        while True:
            bit = self.module.resolve(bit)
            if bit == target:
                break
            if bit in visited:
                raise NetlistError(f"the chain loops at {bit}")
            visited.add(bit)
            driver = self.module.drivers.get(bit)
            if driver is None:
                raise NetlistError(f"net {bit} has no driver")
            if driver[0] == "port":
                raise NetlistError(f"the chain reaches input {bit}, not {target}")
            _, instance, pin = driver
            if is_scan_flop(instance) and pin == "QN":
                length += 1
                inversions += 1
                clock, note = self.clock_port(self.single(instance, "CLK"))
                if clock != expected_clock or note:
                    faults.append(f"flop {instance.name} is clocked from {clock or note}, not {expected_clock}")
                segments.append(instance.name)
                bit = self.single(instance, "SI")
            elif REPEATER.match(instance.master):
                bit = self.single(instance, "A")
            elif INVERTER.match(instance.master):
                inversions += 1
                bit = self.single(instance, "A")
            elif instance.master in self.macro_chains:
                found = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                inner = self.macro_chains[instance.master].get(int(found.group(1))) if found else None
                if inner is None or inner.get("error"):
                    raise NetlistError(f"{instance.name} pin {pin} has no working chain inside")
                length += inner["length"]
                inversions += inner["inversions"]
                macro = self.macros[instance.master]
                clock, note = self.clock_port(self.single(instance, inner["clock"]))
                if clock != expected_clock or note:
                    faults.append(f"{instance.name} is clocked from {clock or note}, not {expected_clock}")
                segments.append(f"{instance.name}:{inner['length']}")
                holders.append((instance.name, inner["index"]))
                inputs = dict(pin_bits(macro, "scan_in", instance.pins.get("scan_in", [])))
                bit = inputs.get(f"scan_in[{found.group(1)}]")
                if bit is None:
                    raise NetlistError(f"{instance.name} has no net on scan_in[{found.group(1)}]")
            else:
                raise NetlistError(f"the chain runs through {instance.master} {instance.name} pin {pin}")
        segments.reverse()
        expected_holder = CHAIN_HOLDERS[self.level].get(index)
        if holders != ([expected_holder] if expected_holder else []):
            wanted = "chain {1} of {0}".format(*expected_holder) if expected_holder else "no slice"
            found = ", ".join(f"chain {inner} of {name}" for name, inner in holders) or "no slice"
            faults.append(f"the chain runs through {found}, not {wanted}")
        return {
            "index": index,
            "clock": expected_clock,
            "length": length,
            "inversions": inversions,
            "segments": segments,
            "faults": faults,
        }


def trace_level(module, level, macros, macro_chains):
    tracer = Tracer(module, level, macros, macro_chains)
    chains = {}
    for index in range(len(CHAIN_CLOCKS[level])):
        try:
            chains[index] = tracer.trace(index)
        except NetlistError as error:
            chains[index] = {"index": index, "clock": CHAIN_CLOCKS[level][index], "error": str(error)}
    return chains


def count_scan_flops(module, macro_flops):
    count = 0
    for instance in module.instances:
        if is_scan_flop(instance):
            count += 1
        count += macro_flops.get(instance.master, 0)
    return count


def write_bench(module, level, chain_count, cycles, folder):
    random.seed(PATTERN_SEED)
    pattern = [random.getrandbits(chain_count) for _ in range(cycles)]
    (folder / "pattern.mem").write_text("".join(f"{value:0{chain_count}b}\n" for value in pattern))

    clocks = set(CHAIN_CLOCKS[level])
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        width = module.width(port)
        if direction == "output":
            value = "scan_out" if port == "scan_out" else ""
        elif port in clocks or port.startswith("clk_"):
            value = "shift_clock"
        elif port.startswith("scan_en"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port.startswith("rst_"):
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        "  reg shift_clock = 1'b0;",
        f"  reg [{chain_count - 1}:0] scan_in;",
        f"  wire [{chain_count - 1}:0] scan_out;",
        f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  initial begin",
        f"    $readmemb(\"{(folder / 'pattern.mem').resolve()}\", pattern);",
        "    scan_in = pattern[0];",
        f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
        f"      #{HALF_PERIOD_NS} shift_clock = 1'b1;",
        f"      #{HALF_PERIOD_NS} shift_clock = 1'b0;",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        f"      if (cycle < {cycles})",
        "        scan_in = pattern[cycle];",
        "    end",
        "    $display(\"SHIFT END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    (folder / "scan_shift_tb.v").write_text("\n".join(lines))


def bench(args):
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.json", "scan_shift_tb.v", "pattern.mem"):
        (folder / stale).unlink(missing_ok=True)

    macros = {}
    macro_chains = {}
    macro_flops = {}
    macro_paths = {}
    for path in args.macro:
        for name, macro in read_netlist(path).items():
            index_drivers(macro, {})
            if name not in CHAIN_CLOCKS:
                raise NetlistError(f"{path}: no chain plan for {name}")
            macros[name] = macro
            macro_chains[name] = trace_level(macro, name, {}, {})
            macro_flops[name] = count_scan_flops(macro, {})
            macro_paths[name] = path

    modules = read_netlist(args.netlist)
    if args.level not in modules:
        raise NetlistError(f"{args.netlist} holds no module {args.level}")
    module = modules[args.level]
    index_drivers(module, macros)
    chains = trace_level(module, args.level, macros, macro_chains)

    chain_count = len(CHAIN_CLOCKS[args.level])
    longest = max([chain.get("length", 0) for chain in chains.values()] + [1])
    cycles = longest + PATTERN_BITS
    write_bench(module, args.level, chain_count, cycles, folder)
    record = {
        "level": args.level,
        "netlist": str(args.netlist),
        "macros": {name: {"netlist": macro_paths[name], "scan_flops": macro_flops[name],
                          "chains": macro_chains[name]}
                   for name in macros},
        "scan_flops": count_scan_flops(module, macro_flops),
        "cycles": cycles,
        "chains": [chains[index] for index in range(chain_count)],
    }
    (folder / "chains.json").write_text(json.dumps(record, indent=1) + "\n")
    for chain in record["chains"]:
        summary = chain.get("error") or f"{chain['length']} flops on {chain['clock']}"
        print(f"chain {chain['index']}: {summary}")


def read_samples(path, chain_count):
    samples = {}
    finished = False
    for line in Path(path).read_text(errors="replace").splitlines():
        found = re.match(r"SHIFT (\d+) ([01xzXZ]+)$", line.strip())
        if found and len(found.group(2)) == chain_count:
            samples[int(found.group(1))] = found.group(2).lower()
        elif line.strip() == "SHIFT END":
            finished = True
    return samples, finished


def judge(args):
    folder = Path(args.out)
    record = json.loads((folder / "chains.json").read_text())
    chains = record["chains"]
    chain_count = len(chains)
    cycles = record["cycles"]
    pattern = [line.strip() for line in (folder / "pattern.mem").read_text().splitlines()]
    samples, finished = read_samples(args.log, chain_count)

    failures = []
    if not finished or len(samples) != cycles:
        failures.append(f"the simulation gave {len(samples)} of {cycles} shift cycles")

    print(f"{'chain':>5}  {'clock':<9} {'flops':>6}  {'inverts':<7}  {'first known':>11}  {'compared':>8}  verdict")
    chained = 0
    for chain in chains:
        index = chain["index"]
        if "error" in chain:
            failures.append(f"chain {index}: {chain['error']}")
            print(f"{index:>5}  {chain['clock']:<9} {'-':>6}  {'-':<7}  {'-':>11}  {'-':>8}  FAIL")
            continue
        length = chain["length"]
        parity = chain["inversions"] % 2
        chained += length
        column = chain_count - 1 - index
        observed = [samples.get(cycle, "?" * chain_count)[column] for cycle in range(1, cycles + 1)]
        first_known = next((cycle for cycle in range(1, cycles + 1) if observed[cycle - 1] in "01"), None)
        mismatches = []
        for cycle in range(max(length, 1), cycles + 1):
            expected = str(int(pattern[cycle - length][column]) ^ parity)
            if observed[cycle - 1] != expected:
                mismatches.append(cycle)
        problems = list(chain["faults"])
        if length == 0:
            problems.append("no flops")
        if first_known != length:
            problems.append(f"first known bit after {first_known} shifts, not {length}")
        if mismatches:
            problems.append(f"{len(mismatches)} of {cycles - length + 1} bits differ, first after {mismatches[0]} shifts")
        verdict = "FAIL" if problems else "PASS"
        known = "-" if first_known is None else str(first_known)
        print(f"{index:>5}  {chain['clock']:<9} {length:>6}  {'yes' if parity else 'no':<7}  "
              f"{known:>11}  {cycles - length + 1:>8}  {verdict}")
        failures.extend(f"chain {index}: {problem}" for problem in problems)

    unchained = record["scan_flops"] - chained
    if not any("error" in chain for chain in chains) and unchained:
        failures.append(f"{unchained} of {record['scan_flops']} scan flops are on no chain")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} scan shift {record['level']}: {chain_count} chains, {chained} of "
          f"{record['scan_flops']} scan flops, {cycles} shift cycles")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make_bench = commands.add_parser("bench", help="trace the chains and write the bench")
    make_bench.add_argument("level", choices=sorted(CHAIN_CLOCKS))
    make_bench.add_argument("netlist")
    make_bench.add_argument("--macro", action="append", default=[], help="netlist of a hard macro inside")
    make_bench.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="compare the simulated scan outputs with the pattern")
    verdict.add_argument("out")
    verdict.add_argument("log")
    args = parser.parse_args()
    try:
        if args.command == "bench":
            bench(args)
            return 0
        return judge(args)
    except (OSError, NetlistError, ValueError, KeyError) as error:
        print(f"FAIL scan shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

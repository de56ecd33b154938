#!/usr/bin/env python3
"""Compare a hand-off file of one release with the same file of an earlier one.

A file passes when it is byte for byte the earlier one. A stand-alone SDC
(--sdc) also passes when the two differ only in the reference register that
each clock's port delays count from: the constraints choose the register
nearest the mean clock arrival of the layout, so a change elsewhere in the
layout can choose another register with the same figures. Every other
difference fails, and so does a file in which one clock has more than one
reference register. A LEF abstract (--lef) also passes when it holds the
same PIN blocks, each the same line for line, and the same lines outside
them, in another order of the PIN blocks: a layout read back from DEF lists
its supply pins first.
"""

import argparse
import re
import sys

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


def references(lines, label):
    """Reference register of each clock, or an error text."""
    found = {}
    for number, line in enumerate(lines, 1):
        pins = REFERENCE.findall(line)
        if not pins:
            continue
        clocks = CLOCK.findall(line)
        if len(pins) != 1 or len(clocks) != 1:
            return None, f"{label} line {number}: a reference pin without exactly one clock: {line.strip()}"
        clock, pin = clocks[0], pins[0]
        if found.setdefault(clock, pin) != pin:
            return None, f"{label} line {number}: clock {clock} has a second reference register {pin} besides {found[clock]}"
    return found, None


def compare_sdc(old_text, new_text, name):
    old_lines = old_text.splitlines()
    new_lines = new_text.splitlines()
    old_refs, error = references(old_lines, "earlier")
    if error:
        return False, f"FAIL {name}: {error}"
    new_refs, error = references(new_lines, "new")
    if error:
        return False, f"FAIL {name}: {error}"
    if len(old_lines) != len(new_lines):
        return False, f"FAIL {name}: {len(new_lines)} lines against {len(old_lines)} in the earlier file"
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        if REFERENCE.sub("-reference_pin REF", old) != REFERENCE.sub("-reference_pin REF", new):
            return False, f"FAIL {name}: line {number} differs: {new.strip()} (earlier: {old.strip()})"
    if sorted(old_refs) != sorted(new_refs):
        return False, f"FAIL {name}: reference clocks {sorted(new_refs)} against {sorted(old_refs)}"
    moved = [f"{clock} {old_refs[clock]} to {new_refs[clock]}" for clock in sorted(old_refs)
             if old_refs[clock] != new_refs[clock]]
    if not moved:
        return True, f"PASS unchanged: {name}"
    return True, (f"PASS unchanged but for the reference register: {name} ({len(old_lines)} lines; "
                  + "; ".join(moved) + ")")


PIN_BLOCK = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S)


def compare_lef(old_text, new_text, name):
    old_pins = {match.group(1): match.group(0) for match in PIN_BLOCK.finditer(old_text)}
    new_pins = {match.group(1): match.group(0) for match in PIN_BLOCK.finditer(new_text)}
    if not old_pins:
        return False, f"FAIL {name}: the earlier file holds no PIN block"
    if sorted(old_pins) != sorted(new_pins):
        missing = sorted(set(old_pins) - set(new_pins))
        added = sorted(set(new_pins) - set(old_pins))
        return False, f"FAIL {name}: pins differ, missing {missing[:3]}, added {added[:3]}"
    changed = [pin for pin in sorted(old_pins) if old_pins[pin] != new_pins[pin]]
    if changed:
        return False, f"FAIL {name}: {len(changed)} pins differ in their shapes (first: {changed[0]})"
    if PIN_BLOCK.sub("", old_text) != PIN_BLOCK.sub("", new_text):
        return False, f"FAIL {name}: the lines outside the PIN blocks differ"
    return True, f"PASS unchanged but for the order of its {len(old_pins)} PIN blocks: {name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("earlier")
    parser.add_argument("new")
    parser.add_argument("--name", help="name to report (default: the new file)")
    parser.add_argument("--sdc", action="store_true", help="allow another reference register per clock")
    parser.add_argument("--lef", action="store_true", help="allow another order of the PIN blocks")
    args = parser.parse_args()
    name = args.name or args.new
    try:
        with open(args.earlier, "rb") as handle:
            old = handle.read()
        with open(args.new, "rb") as handle:
            new = handle.read()
    except OSError as error:
        print(f"FAIL {name}: {error}")
        return 1
    if old == new:
        print(f"PASS unchanged: {name}")
        return 0
    if not args.sdc and not args.lef:
        print(f"FAIL changed: {name}")
        return 1
    compare = compare_sdc if args.sdc else compare_lef
    try:
        passed, message = compare(old.decode(), new.decode(), name)
    except UnicodeDecodeError as error:
        print(f"FAIL {name}: {error}")
        return 1
    print(message)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

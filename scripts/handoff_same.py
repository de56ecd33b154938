#!/usr/bin/env python3
"""Compare a hand-off file of one release with the same file of an earlier one.

A file passes when it is byte for byte the earlier one. A stand-alone SDC
(--sdc) also passes when the two differ only in the reference register that
each clock's port delays count from: the constraints choose the register
nearest the mean clock arrival of the layout, so a change elsewhere in the
layout can choose another register with the same figures. Every other
difference fails, and so does a file in which one clock has more than one
reference register.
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("earlier")
    parser.add_argument("new")
    parser.add_argument("--name", help="name to report (default: the new file)")
    parser.add_argument("--sdc", action="store_true", help="allow another reference register per clock")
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
    if not args.sdc:
        print(f"FAIL changed: {name}")
        return 1
    try:
        passed, message = compare_sdc(old.decode(), new.decode(), name)
    except UnicodeDecodeError as error:
        print(f"FAIL {name}: {error}")
        return 1
    print(message)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

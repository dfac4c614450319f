#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract.py   Frozen outline, pins and pin order of a LEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Antenna values follow the cells and wires behind each pin, so they change
# with every layout, and are left out of the comparison.
ANTENNA = re.compile(r"^\s*ANTENNA\w+\s")


def read_macro(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        sys.exit(f"{path}: cannot be read ({error})")
    macro = [line.rstrip() for line in lines if not ANTENNA.match(line)]
    if not any(line.startswith("MACRO ") for line in macro):
        sys.exit(f"{path}: no MACRO")
    return macro


def pins_of(lines):
    return [line.split()[1] for line in lines if re.match(r"^\s*PIN\s", line)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="the released abstract")
    parser.add_argument("built", help="the abstract just built")
    parser.add_argument("--plant", metavar="OUT", help="write a copy of BUILT with one pin moved by 0.48 um")
    arguments = parser.parse_args()

    if arguments.plant:
        with open(arguments.built) as handle:
            text = handle.read()
        moved, count = re.subn(r"(RECT\s+)([-\d.]+)", lambda match: f"{match.group(1)}{float(match.group(2)) + 0.48:.3f}",
                               text, count=1)
        if count != 1:
            sys.exit(f"{arguments.built}: no RECT to move")
        with open(arguments.plant, "w") as handle:
            handle.write(moved)
        return

    frozen = read_macro(arguments.frozen)
    built = read_macro(arguments.built)
    faults = []
    size = [[line.strip() for line in lines if line.strip().startswith(("SIZE ", "ORIGIN "))] for lines in (frozen, built)]
    if size[0] != size[1]:
        faults.append(f"outline {size[1]} against {size[0]}")
    pins = [pins_of(frozen), pins_of(built)]
    if pins[0] != pins[1]:
        missing = sorted(set(pins[0]) - set(pins[1]))
        added = sorted(set(pins[1]) - set(pins[0]))
        faults.append(f"pins or pin order differ: {len(missing)} missing {missing[:5]}, {len(added)} new {added[:5]}")
    for number, (old, new) in enumerate(zip(frozen, built), 1):
        if old != new:
            faults.append(f"line {number} without antenna values: '{new.strip()}' against '{old.strip()}'")
            break
    if len(frozen) != len(built):
        faults.append(f"{len(built)} lines without antenna values against {len(frozen)}")

    print(f"Abstract {arguments.built} against {arguments.frozen}: {len(pins[1])} pins")
    for fault in faults:
        print(f"MISS  {fault}")
    print("ABSTRACT FAIL" if faults else "ABSTRACT PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

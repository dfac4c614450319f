#!/usr/bin/env python3
# ============================================================================
# eco_except.py  Frozen exceptions of an ECO from its change list
# ============================================================================

"""Frozen exceptions of an ECO from its layout script's change list."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("changes")
    parser.add_argument("--sink", action="append", default=[], help="pattern of the new clock sinks")
    parser.add_argument("--check", action="store_true", help="fail if the list differs, and write nothing")
    options = parser.parse_args()

    removed = sorted(line.split()[1] for line in open(options.changes)
                     if line.startswith("removed ") and not line.split()[1].startswith("FILLER_"))
    names = ['"%s"' % name for name in options.sink + removed]
    lines = []
    line = "except = ["
    for index, name in enumerate(names):
        word = name + ("," if index < len(names) - 1 else "]")
        if len(line) + len(word) + 1 > 96 and line.strip():
            lines.append(line.rstrip())
            line = " " * 10
        line += word + " "
    lines.append(line.rstrip())
    block = "\n".join(lines) + "\n"

    text = open(options.config).read()
    match = re.search(r"^except = \[.*?\]\n", text, flags=re.S | re.M)
    if not match:
        sys.exit("eco_except: %s has no except list" % options.config)
    if options.check:
        if match.group(0) != block:
            sys.exit("eco_except: the except list of %s differs from %s" % (options.config, options.changes))
        print("eco_except: %d names agree with %s" % (len(names), options.changes))
        return
    with open(options.config, "w") as handle:
        handle.write(text[:match.start()] + block + text[match.end():])
    print("eco_except: %d names written" % len(names))


if __name__ == "__main__":
    main()

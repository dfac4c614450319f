#!/usr/bin/env python3
# ============================================================================
# remove_port.py  Turn output ports of a netlist's top into wires
# ============================================================================

"""Usage: remove_port.py NETLIST TOP PORT...

The file is changed in place. Each named output of module TOP leaves the
port list and is declared as a wire, so that its drivers stay connected.
"""

import re
import sys


def main():
    path, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(path) as handle:
        text = handle.read()

    header = re.search(r"module\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if header is None:
        sys.exit("remove_port.py: no module %s in %s" % (top, path))
    body_end = text.find("endmodule", header.end())

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("remove_port.py: %s has no port %s" % (top, " ".join(missing)))
    kept = ", ".join(name for name in names if name not in ports)

    body = text[header.end():body_end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
        wire = re.compile(r"\bwire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(port))
        found = declaration.search(body)
        if found is None or len(declaration.findall(body)) != 1:
            sys.exit("remove_port.py: output %s of %s is not declared once" % (port, top))
        # A netlist that declares the port's wire as well keeps that one.
        replacement = "" if wire.search(body) else "wire" + found.group(1) + port + ";"
        body = body[:found.start()] + replacement + body[found.end():]

    text = text[:header.start(1)] + kept + text[header.end(1):header.end()] + body + text[body_end:]
    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

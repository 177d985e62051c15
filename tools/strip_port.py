#!/usr/bin/env python3
"""Turn output ports of a flat netlist's top module into plain wires, for the equivalence job."""

import re
import sys


def strip(text, top, ports):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"strip_port: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_port: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"strip_port: no output declaration of {port}")
    return text


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: strip_port.py TOP PORT... < netlist > netlist")
    sys.stdout.write(strip(sys.stdin.read(), sys.argv[1], sys.argv[2:]))

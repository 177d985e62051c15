#!/usr/bin/env python3
"""Turn output ports of a flat netlist's top module into plain wires, for the equivalence job,
and give cells named in a list the names listed beside them."""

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


def rename(text, path):
    with open(path) as handle:
        pairs = [line.split() for line in handle if line.strip()]
    for pair in pairs:
        if len(pair) != 2:
            sys.exit(f"strip_port: {path}: a line must hold a cell and its new name")
        cell, name = pair
        text, count = re.subn(r"^(\s*\S+\s+)%s(\s*\()" % re.escape(cell),
                              lambda match: match.group(1) + "\\" + name + " " + match.group(2),
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"strip_port: no cell {cell} in the netlist")
    return text


if __name__ == "__main__":
    arguments = sys.argv[1:]
    names = None
    if arguments[:1] == ["--rename"]:
        names = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 2:
        sys.exit("usage: strip_port.py [--rename FILE] TOP PORT... < netlist > netlist")
    text = strip(sys.stdin.read(), arguments[0], arguments[1:])
    if names:
        text = rename(text, names)
    sys.stdout.write(text)

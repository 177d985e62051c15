#!/usr/bin/env python3
"""Routed length by layer of each net that an ECO wired, beside its driver, slew and slack."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
LAYER = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*?)(?=\s+NEW\s|\s*;|$)")


def wire_lengths(path, names, units):
    """Length in um on each layer for the named nets of a DEF."""
    lengths = {}
    section = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            stripped = line.strip()
            if name is None and stripped.startswith("- "):
                candidate = stripped.split()[1]
                name = candidate if candidate in names else ""
                text = []
            if name:
                text.append(stripped)
            if name is not None and stripped.endswith(";"):
                if name:
                    lengths[name] = measure(" ".join(text), units)
                name = None
    return lengths


def measure(text, units):
    layers = {}
    for layer, body in LAYER.findall(text):
        points = POINT.findall(body.split(" VIA")[0] if "VIA" in body else body)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                layers[layer] = layers.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / units
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the ECO's layout folder (final.def, reports/eco_connections.rpt)")
    parser.add_argument("--units", type=float, default=1000.0, help="DEF units per um")
    args = parser.parse_args()

    rows = []
    with open(f"{args.folder}/reports/eco_connections.rpt") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 12:
                sys.exit(f"connections: unread line: {line.strip()}")
            rows.append((fields[0], fields[1], fields[2], fields[5], fields[8], fields[11]))
    lengths = wire_lengths(f"{args.folder}/final.def", {row[0] for row in rows}, args.units)
    missing = [row[0] for row in rows if row[0] not in lengths]
    if missing:
        sys.exit(f"connections: no routing for {', '.join(missing)}")

    print(f"{'net':<18} {'driver':<38} {'loads':>5} {'length':>8}  {'layers':<24} {'slew':>6} {'setup':>7} {'hold':>7}")
    for net, driver, loads, slew, setup, hold in rows:
        layers = lengths[net]
        total = sum(layers.values())
        spread = " ".join(f"{layer}:{length:.0f}" for layer, length in sorted(layers.items()) if length >= 0.5)
        print(f"{net:<18} {driver:<38} {loads:>5} {total:8.1f}  {spread:<24} {slew:>6} {setup:>7} {hold:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

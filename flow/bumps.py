"""Bump feed points of the power grid, for the drop estimate and for sign-off's [power] sources."""

import argparse
import os
import re


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+(?:\(\w+\))?) (\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_grid(path):
    """Die box and the M9 strap centre lines of each supply net, in um."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    straps = {}
    for block in special.split(";"):
        name = re.search(r"^\s*- (\S+)", block, re.M)
        if not name:
            continue
        for match in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            width, x0, y0, x1, y1 = (int(value) / units for value in match.groups())
            if x0 == x1:
                straps.setdefault(name.group(1), set()).add((x0, width, min(y0, y1), max(y0, y1)))
    return die, straps


def read_bumps(path):
    """Bump centres of each rail, as the power grid stage chose them."""
    centres = {}
    with open(path) as handle:
        for line in handle:
            net, x, y = line.split()
            centres.setdefault(net, []).append((float(x), float(y)))
    return centres


def feed_points(settings, centre, straps):
    """Points on the rail's M9 straps under one pad, every 2 um along each strap."""
    pad = float(settings["bump_pad"])
    points = []
    for x, width, low, high in sorted(straps):
        if abs(x - centre[0]) + width / 2 > pad / 2:
            continue
        step = 2.0
        count = int(pad / 2 // step)
        for index in range(-count, count + 1):
            y = centre[1] + index * step
            if low <= y <= high:
                points.append((x, round(y, 3)))
    return points


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grid_def", help="DEF with the power grid")
    parser.add_argument("bumps", help="bump centres written by the power grid stage")
    parser.add_argument("--settings", default=os.path.join(root, "flow/settings.tcl"))
    parser.add_argument("--vsrc", help="folder for one source file a rail (x, y, size, volts)")
    parser.add_argument("--toml", help="sign-off [power] sources to write")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    die, straps = read_grid(args.grid_def)
    all_centres = read_bumps(args.bumps)
    volts = {settings["supply_net"]: float(settings["supply_volts_typical"]), settings["ground_net"]: 0.0}

    lines = []
    for net in (settings["supply_net"], settings["ground_net"]):
        centres = all_centres.get(net, [])
        points = []
        for centre in centres:
            under = feed_points(settings, centre, straps.get(net, ()))
            if not under:
                raise SystemExit("bump of %s at %.1f, %.1f has no M9 strap of its rail under its pad" % (net, *centre))
            points.extend(under)
        print("%s: %d bumps, %d feed points" % (net, len(centres), len(points)))

        if args.vsrc:
            with open(os.path.join(args.vsrc, "bumps_%s.vsrc" % net), "w") as handle:
                for x, y in centres:
                    handle.write("%.3f, %.3f, %.1f, %.3f\n" % (x, y, float(settings["bump_pad"]), volts[net]))
        entries = ", ".join('["M9", %.3f, %.3f]' % point for point in points)
        lines.append("sources.%s = [%s]" % (net, entries))

    if args.toml:
        with open(args.toml, "w") as handle:
            handle.write("# Bump pads of the power grid, written by flow/bumps.py from the layout's M9 straps\n")
            handle.write("[power]\n")
            for line in lines:
                handle.write(line + "\n")


if __name__ == "__main__":
    main()

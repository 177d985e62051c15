#!/usr/bin/env python3
"""What an ECO changed in a routed layout: cells, nets, die, macros and timing against the layout below it."""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
DIE = re.compile(r"^DIEAREA (.*);")
TIMING = re.compile(r"^(\w+)\s+(\w+)\s+setup\s+(\S+) ps\s+hold\s+(\S+) ps")

# fillers are taken out and put back around every edit, except in a metal-only change
FILLER = re.compile(r"^FILLER")
SPARE = re.compile(r"^spare_([a-z]+)_(?!tie$)")


CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    """Die line, cells (name to master, location and orientation), a digest of each net's wiring
    and each cell's pins with their nets."""
    die = None
    cells = {}
    nets = {}
    pins = {}
    section = None
    name = None
    digest = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = DIE.match(line)
                if match:
                    die = match.group(1).strip()
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    cell, master, _, x, y, orient = match.groups()
                    cells[cell] = (master, int(x), int(y), orient)
            elif section == "nets":
                stripped = line.strip()
                if name is None and stripped.startswith("- "):
                    name = stripped.split()[1]
                    digest = hashlib.sha1()
                    routed = False
                    connections = True
                if name is not None:
                    if stripped.startswith("+"):
                        connections = False
                    if connections:
                        for cell, pin in CONNECTION.findall(stripped.split(" +")[0]):
                            if cell != "PIN":
                                pins.setdefault(cell, {})[pin] = name
                    if "+ ROUTED" in stripped or "+ FIXED" in stripped:
                        routed = True
                    if routed:
                        digest.update(stripped.encode())
                    if stripped.endswith(";"):
                        nets[name] = digest.hexdigest() if routed else None
                        name = None
    return die, cells, nets, pins


def read_timing(folder):
    figures = {}
    for mode in ("func", "shift"):
        with open(f"{folder}/reports/final_timing_{mode}.rpt") as handle:
            for line in handle:
                match = TIMING.match(line)
                if match:
                    mode_name, corner, setup, hold = match.groups()
                    figures[(mode_name, corner)] = (float(setup), float(hold))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="layout folder below the ECO (final.def, reports/)")
    parser.add_argument("after", help="the ECO's layout folder")
    parser.add_argument("--name", default="ECO")
    parser.add_argument("--limit", type=int, required=True,
                        help="most cells added, resized or moved, or with --metal-only most cells rewired")
    parser.add_argument("--metal-only", action="store_true",
                        help="no cell may be added, removed, resized or moved, fill included")
    args = parser.parse_args()

    die_before, cells_before, nets_before, pins_before = read_def(f"{args.before}/final.def")
    die_after, cells_after, nets_after, pins_after = read_def(f"{args.after}/final.def")
    if not cells_before or not cells_after or not nets_before or not nets_after:
        print("DISTURBANCE FAIL: a DEF has no cells or no nets")
        return 1

    def logic(cells):
        if args.metal_only:
            return dict(cells)
        return {name: entry for name, entry in cells.items() if not FILLER.match(entry[0])}

    before = logic(cells_before)
    after = logic(cells_after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1:] != after[name][1:])
    macros_before = {name: entry for name, entry in before.items() if entry[0].startswith("fakeram")}
    macros_after = {name: entry for name, entry in after.items() if entry[0].startswith("fakeram")}
    rerouted = sorted(name for name, wiring in nets_after.items()
                      if name in nets_before and wiring != nets_before[name])
    new_nets = sorted(set(nets_after) - set(nets_before))
    gone_nets = sorted(set(nets_before) - set(nets_after))
    rewired = sorted(name for name in common if pins_before.get(name, {}) != pins_after.get(name, {}))
    spares = {}
    for name in sorted(before):
        match = SPARE.match(name)
        if match:
            island = spares.setdefault(match.group(1), [0, 0])
            island[0 if name in rewired else 1] += 1
    timing_before = read_timing(args.before)
    timing_after = read_timing(args.after)

    print(f"{args.name}: {args.after} against {args.before}")
    print()
    rows = [
        ("cells added", len(added)),
        ("cells removed", len(removed)),
        ("cells resized", len(resized)),
        ("cells moved", len(moved)),
        ("nets added", len(new_nets)),
        ("nets removed", len(gone_nets)),
        ("nets rerouted", len(rerouted)),
        ("cells rewired", len(rewired)),
        ("die", "unchanged" if die_before == die_after else f"{die_before} -> {die_after}"),
        ("macros", "unchanged" if macros_before == macros_after else "moved or changed"),
    ]
    for label, figure in rows:
        print(f"{label:<16} {figure}")
    for island, (used, left) in sorted(spares.items()):
        print(f"spares, {island + ' island':<15} {used} used, {left} left")
    print()
    print(f"{'mode':<6} {'corner':<6} {'setup before':>13} {'setup after':>12} {'hold before':>12} {'hold after':>11}  (ps)")
    for key in sorted(timing_before):
        setup_before, hold_before = timing_before[key]
        setup_after, hold_after = timing_after.get(key, (float("nan"), float("nan")))
        print(f"{key[0]:<6} {key[1]:<6} {setup_before:13.1f} {setup_after:12.1f} {hold_before:12.1f} {hold_after:11.1f}")
    print()
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            entry = after.get(name, before.get(name))
            print(f"{label} {name} {entry[0]}")

    failures = []
    changed = len(added) + len(resized) + len(moved)
    if args.metal_only:
        for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            if names:
                failures.append(f"{len(names)} cells {label}, none allowed in a metal-only change")
        if len(rewired) > args.limit:
            failures.append(f"{len(rewired)} cells rewired, more than {args.limit}")
    elif changed > args.limit:
        failures.append(f"{changed} cells added, resized or moved, more than {args.limit}")
    if die_before != die_after:
        failures.append("die changed")
    if macros_before != macros_after:
        failures.append("macros changed")
    if set(timing_after) != set(timing_before):
        failures.append("timing reports incomplete")
    for failure in failures:
        print(f"DISTURBANCE FAIL: {failure}")
    if not failures and args.metal_only:
        print(f"DISTURBANCE PASS: {len(rewired)} cells rewired (at most {args.limit}), {len(rerouted)} nets rerouted, "
              "no cell added, removed, resized or moved, die and macros unchanged")
    elif not failures:
        print(f"DISTURBANCE PASS: {changed} cells added, resized or moved (at most {args.limit}), die and macros unchanged")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

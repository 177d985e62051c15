#!/usr/bin/env python3
"""What an ECO changed in a routed layout: cells, nets, die, macros and timing against the layout below it."""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
DIE = re.compile(r"^DIEAREA (.*);")
TIMING = re.compile(r"^(\w+)\s+(\w+)\s+setup\s+(\S+) ps\s+hold\s+(\S+) ps")

# fillers are taken out and put back around every edit
FILLER = re.compile(r"^FILLER")


def read_def(path):
    """Die line, cells (name to master, location and orientation) and a digest of each net's wiring."""
    die = None
    cells = {}
    nets = {}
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
                if name is not None:
                    if "+ ROUTED" in stripped or "+ FIXED" in stripped:
                        routed = True
                    if routed:
                        digest.update(stripped.encode())
                    if stripped.endswith(";"):
                        nets[name] = digest.hexdigest() if routed else None
                        name = None
    return die, cells, nets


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
    parser.add_argument("--limit", type=int, required=True, help="most cells added, resized or moved")
    args = parser.parse_args()

    die_before, cells_before, nets_before = read_def(f"{args.before}/final.def")
    die_after, cells_after, nets_after = read_def(f"{args.after}/final.def")
    if not cells_before or not cells_after or not nets_before or not nets_after:
        print("DISTURBANCE FAIL: a DEF has no cells or no nets")
        return 1

    def logic(cells):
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
        ("die", "unchanged" if die_before == die_after else f"{die_before} -> {die_after}"),
        ("macros", "unchanged" if macros_before == macros_after else "moved or changed"),
    ]
    for label, figure in rows:
        print(f"{label:<16} {figure}")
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
    if changed > args.limit:
        failures.append(f"{changed} cells added, resized or moved, more than {args.limit}")
    if die_before != die_after:
        failures.append("die changed")
    if macros_before != macros_after:
        failures.append("macros changed")
    if set(timing_after) != set(timing_before):
        failures.append("timing reports incomplete")
    for failure in failures:
        print(f"DISTURBANCE FAIL: {failure}")
    if not failures:
        print(f"DISTURBANCE PASS: {changed} cells added, resized or moved (at most {args.limit}), die and macros unchanged")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

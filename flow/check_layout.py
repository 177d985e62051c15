#!/usr/bin/env python3
"""Gate of the routed layout in CI: slack, router markers and electrical limits.

Each miss fails unless signoff/pending lists it under the key that sign-off
gives the same item (smse:slack:setup/func/SS, smse:routing, smse:electrical).
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}


def pending_keys(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(item, keys):
    for key in keys:
        if fnmatch.fnmatchcase(item, key) or item.startswith(key + ":"):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="routed layout against the pending list")
    parser.add_argument("reports", type=Path)
    parser.add_argument("pending", type=Path)
    parser.add_argument("--name", default="smse", help="sign-off name of the level or revision")
    parser.add_argument("--markers", default="drt_check.rpt", help="router marker report in the reports folder")
    args = parser.parse_args()
    reports = args.reports
    pending = args.pending
    name = args.name
    keys = pending_keys(pending)
    misses = []
    problems = []

    # slack by mode and corner
    line_form = re.compile(r"^(\w+)\s+(slow|fast)\s+setup\s+(\S+) ps\s+hold\s+(\S+) ps$")
    for mode in ("func", "shift"):
        report = reports / f"final_timing_{mode}.rpt"
        if not report.exists():
            problems.append(f"missing {report}")
            continue
        seen = set()
        for line in report.read_text().splitlines():
            match = line_form.match(line.strip())
            if not match:
                problems.append(f"unread line in {report}: {line!r}")
                continue
            corner = CORNERS[match.group(2)]
            seen.add(corner)
            for kind, value in (("setup", match.group(3)), ("hold", match.group(4))):
                try:
                    slack = float(value)
                except ValueError:
                    problems.append(f"no {kind} slack for {mode} {corner}: {value}")
                    continue
                if slack < 0:
                    misses.append((f"{name}:slack:{kind}/{mode}/{corner}", f"{slack:.1f} ps"))
        if seen != set(CORNERS.values()):
            problems.append(f"{report} lacks a corner: {sorted(seen)}")

    # router markers
    markers = reports / args.markers
    if not markers.exists():
        problems.append(f"missing {markers}")
    else:
        count = sum(1 for line in markers.read_text().splitlines() if line.strip().startswith("violation"))
        if markers.read_text().strip() and count == 0:
            count = 1
        if count:
            misses.append((f"{name}:routing", f"{count} router markers"))

    # slew, capacitance and fanout
    for mode in ("func", "shift"):
        limits = reports / f"final_limits_{mode}.rpt"
        if not limits.exists():
            problems.append(f"missing {limits}")
        elif limits.read_text().strip():
            misses.append((f"{name}:electrical", f"limit violators in {mode}"))

    failed = len(problems)
    for item, figure in misses:
        if listed(item, keys):
            print(f"listed  {item}  {figure}")
        else:
            print(f"FAIL    {item}  {figure}, not in {pending}")
            failed += 1
    for problem in problems:
        print(f"FAIL    {problem}")
    checked = 2 * 2 * 2 + 1 + 2
    print(f"{checked - failed if failed < checked else 0} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

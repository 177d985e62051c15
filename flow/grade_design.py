"""Writes a speed grade's design description for sign-off from its patched copy's.

The copy's design.json names its files from the copy's root and gives the 1.1 GHz block's
clock. Sign-off reads the paths from the project's root, and runs the bench (and so the
workload whose activity gives power) at the period of each clock that the description gives,
so the grade's copy is named from the project's root and gets the grade's period and
constraints.
"""

import argparse
import json
import sys
from pathlib import Path

PREFIXED = ("rtl/", "tb/", "doc/", "model/", "constraints/")


def prefixed(value, prefix):
    if isinstance(value, str):
        return prefix + value if value.startswith(PREFIXED) else value
    if isinstance(value, list):
        return [prefixed(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: prefixed(item, prefix) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="design.json of the patched copy")
    parser.add_argument("output", type=Path)
    parser.add_argument("--prefix", required=True, help="the copy's folder from the project's root")
    parser.add_argument("--clock", nargs=2, action="append", default=[], metavar=("PORT", "PERIOD_NS"),
                        help="a clock's period and target in ns")
    parser.add_argument("--sdc", nargs="+", required=True, help="the grade's constraints, from the project's root")
    args = parser.parse_args()

    design = json.loads(args.source.read_text())
    prefix = args.prefix.rstrip("/") + "/"
    design = prefixed(design, prefix)
    ports = {clock["port"]: clock for clock in design["clocks"]}
    for port, period in args.clock:
        if port not in ports:
            sys.exit(f"{args.source} has no clock {port}")
        ports[port]["period_ns"] = float(period)
        ports[port]["target_ns"] = float(period)
    design["flow"]["sdc"] = args.sdc
    args.output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()

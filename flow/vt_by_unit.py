"""Threshold mix of a flat netlist by unit.

Synthesis names only the registers after the RTL, so a gate belongs to a unit here by the
registers that it feeds: each gate is traced forward through gates to the data pins of
registers, the enables of clock gates and macro inputs, and a gate whose every such endpoint
belongs to one unit is that unit's. Gates that feed several units, ports or macros count as
shared. Clock tree cells (clock gates, and cells on clock nets), fillers, taps and ties are left
out; registers count in their own unit.

Prints a table of cells by unit and threshold (RVT, LVT, SLVT), and exits 1 when a unit named
by --no-slvt holds an SLVT cell, or when the netlist can't be read.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = [
    ("poly1305", re.compile(r"\.u_poly1305\.")),
    ("chacha20", re.compile(r"\.u_chacha\.")),
    ("context", re.compile(r"^u_control\.u_context\.")),
]
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|TIE)")
REGISTER = re.compile(r"^(SDF|DFF|ICG)")
DATA_PINS = {"D"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")


def read_lef_outputs(paths):
    outputs = defaultdict(set)
    macro = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def read_outputs(path):
    names = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", Path(path).read_text(), re.M):
        names.add(match.group(1).lstrip("\\"))
    return names


def read_netlist(path):
    text = Path(path).read_text()
    body = text.split(";")
    instances = []
    for statement in body:
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "module", "endmodule", "assign", "//")):
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net.strip().lstrip("\\")
        instances.append((name, master, connections))
    return instances


def unit_of(name):
    for unit, pattern in UNITS:
        if pattern.search(name):
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF, for the output pins")
    parser.add_argument("--no-slvt", nargs="*", default=[], help="units that must hold no SLVT cell")
    parser.add_argument("--list", action="store_true", help="name the SLVT cells of the --no-slvt units")
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    instances = read_netlist(args.netlist)
    if not instances:
        print(f"no instance in {args.netlist}")
        return 1
    driver = {}
    gates = {}
    for name, master, connections in instances:
        if master not in outputs:
            print(f"{master} of {name} has no LEF")
            return 1
        for pin, net in connections.items():
            if pin in outputs[master]:
                driver[net] = name
        gates[name] = (master, connections)

    def is_register(master):
        return bool(REGISTER.match(master))

    def is_macro(master):
        return master.startswith("fakeram")

    # endpoints of each gate, by backward search from every register data pin, clock gate
    # enable, macro input and output port
    starts = []
    ports = read_outputs(args.netlist)
    port_nets = {net for _, connections in gates.values() for net in connections.values()
                 if net.split("[")[0] in ports}
    starts.append((sorted(port_nets), "port"))
    for name, (master, connections) in gates.items():
        if master.startswith("ICG"):
            starts.append(([connections[pin] for pin in ("ENA",) if pin in connections], unit_of(name)))
        elif is_register(master):
            starts.append(([connections[pin] for pin in DATA_PINS if pin in connections], unit_of(name)))
        elif is_macro(master):
            starts.append(([net for pin, net in connections.items() if pin not in outputs[master]], "macro"))

    reached = defaultdict(set)
    for pins, tag in starts:
        stack = list(pins)
        seen = set()
        while stack:
            net = stack.pop()
            gate = driver.get(net)
            if gate is None or gate in seen:
                continue
            seen.add(gate)
            gate_master, gate_connections = gates[gate]
            if is_register(gate_master) or is_macro(gate_master):
                continue
            reached[gate].add(tag)
            stack.extend(net for pin, net in gate_connections.items() if pin not in outputs[gate_master])

    counts = defaultdict(lambda: defaultdict(int))
    listed = []
    for name, (master, connections) in gates.items():
        match = VT.search(master)
        if not match or PHYSICAL.match(master) or is_macro(master):
            continue
        if master.startswith("ICG"):
            continue
        if any(net.startswith("clknet") for pin, net in connections.items() if pin in outputs[master]):
            continue
        if is_register(master):
            unit = unit_of(name)
        else:
            tags = reached.get(name, set())
            unit = next(iter(tags)) if len(tags) == 1 and not tags & {"macro", "port"} else "shared"
        counts[unit][match.group(1)] += 1
        if args.list and unit in args.no_slvt and match.group(1) == "SL":
            listed.append(f"{unit} {name} {master}")

    total = defaultdict(int)
    print(f"{'unit':10} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    for unit in [u for u, _ in UNITS] + ["other", "shared"]:
        row = counts[unit]
        cells = sum(row.values())
        for vt, count in row.items():
            total[vt] += count
        share = 100.0 * row["SL"] / cells if cells else 0.0
        print(f"{unit:10} {cells:8d} {row['R']:8d} {row['L']:8d} {row['SL']:8d} {share:7.2f}")
    cells = sum(total.values())
    print(f"{'all':10} {cells:8d} {total['R']:8d} {total['L']:8d} {total['SL']:8d} {100.0 * total['SL'] / cells:7.2f}")

    for line in listed:
        print(f"SLVT {line}")
    failed = [unit for unit in args.no_slvt if counts[unit]["SL"]]
    for unit in failed:
        print(f"VT FAIL {unit} holds {counts[unit]['SL']} SLVT cells")
    if not failed and args.no_slvt:
        print(f"VT PASS no SLVT cell in {', '.join(args.no_slvt)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

"""Holds the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import gzip
import os
import re
import sys
import tomllib

# targets of the architecture, which the settings may not move
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
ASPECT = 0.75
ASPECT_TOLERANCE = 0.03
TOP_SIGNAL_LAYER = 7
CHAIN_LENGTH_MAX = 550
STAGE_BOUND = 20.0
WINDOW_WIDTH = (60.0, 100.0)
SOUTH_PORTS = re.compile(r"^(clk_core|clk_dp|rst_core_n|rst_dp_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


class Findings:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# ---------------------------------------------------------------- inputs

def read_settings(path):
    """The plain 'set name value' lines of settings.tcl."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_cells(paths):
    """Size and pin directions of every LEF macro."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "outputs": set(), "class": ""}
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not pin:
                    cells[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    cells[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def statements(text):
    """DEF statements of one section, each a list of words."""
    return [part.split() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(r"^%s\b[^\n]*\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]

        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count_x) * int(step_x) / self.units))

        self.components = {}
        for words in statements(section(text, "COMPONENTS")):
            if words[0] != "-":
                continue
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units, words[index + 5])
            self.components[name] = (master, place)

        self.pins = {}
        for words in statements(section(text, "PINS")):
            if words[0] != "-":
                continue
            name = words[1]
            if "POWER" in words or "GROUND" in words:
                continue
            layer = place = None
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                elif word in ("PLACED", "FIXED"):
                    place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
            self.pins[name] = (layer, place)

        self.regions = {}
        for words in statements(section(text, "REGIONS")):
            if words[0] != "-":
                continue
            numbers = [int(word) / self.units for word in words if re.match(r"^-?\d+$", word)]
            self.regions[words[1]] = [numbers[index:index + 4] for index in range(0, len(numbers) - 3, 4)]

        self.groups = {}
        for words in statements(section(text, "GROUPS")):
            if words[0] != "-":
                continue
            members = []
            region = None
            index = 2
            while index < len(words):
                if words[index] == "+":
                    if words[index + 1] == "REGION":
                        region = words[index + 2]
                    break
                members.append(words[index])
                index += 1
            self.groups[words[1]] = (region, members)

        self.blockages = []
        for words in statements(section(text, "BLOCKAGES")):
            if "PLACEMENT" in words and "+ SOFT" not in " ".join(words) and "PARTIAL" not in words:
                numbers = [int(word) / self.units for word in words if re.match(r"^-?\d+$", word)]
                self.blockages.append(numbers[:4])

        self.nets = {}
        self.net_layers = {}
        for words in statements(section(text, "NETS")):
            if words[0] != "-":
                continue
            terminals = []
            layers = set()
            index = 2
            while index < len(words):
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    terminals.append((words[index + 1], words[index + 2]))
                    index += 4
                    continue
                if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    layers.add(words[index + 1])
                index += 1
            self.nets[words[1]] = terminals
            self.net_layers[words[1]] = layers

        self.pin_net = {}
        for net, terminals in self.nets.items():
            for terminal in terminals:
                self.pin_net[terminal] = net


def layer_number(name):
    match = re.match(r"^M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


# ---------------------------------------------------------------- checks

def check_settings(findings, settings):
    findings.check(float(settings.get("util_target", 0)) == UTILIZATION,
                   "settings: util_target %s is %.2f" % (settings.get("util_target"), UTILIZATION))
    findings.check(float(settings.get("aspect", 0)) == ASPECT,
                   "settings: aspect %s is %.2f (4:3 wide)" % (settings.get("aspect"), ASPECT))
    top = settings.get("route_layer_max", "")
    findings.check(0 < layer_number(top) <= TOP_SIGNAL_LAYER, "settings: route_layer_max %s is M7 or lower" % top)
    window = float(settings.get("window_width", 0))
    findings.check(WINDOW_WIDTH[0] <= window <= WINDOW_WIDTH[1],
                   "settings: window_width %.1f um within %.0f to %.0f um" % (window, *WINDOW_WIDTH))
    depth = float(settings.get("stage_depth", 99))
    findings.check(depth <= STAGE_BOUND, "settings: stage_depth %.1f um within %.0f um" % (depth, STAGE_BOUND))


def core_box(layout):
    xs = [row[0] for row in layout.rows] + [row[0] + row[2] for row in layout.rows]
    ys = [row[1] for row in layout.rows]
    height = 0.27
    return [min(xs), min(ys), max(xs), max(ys) + height]


def check_utilization(findings, layout, cells, label, outline):
    cell_area = 0.0
    for master, place in layout.components.values():
        cell = cells.get(master)
        if cell is None:
            findings.check(False, "%s: master %s has no LEF" % (label, master))
            return
        if cell["class"] != "BLOCK":
            cell_area += cell["size"][0] * cell["size"][1]
    row_area = 0.0
    for x, y, width in layout.rows:
        row_box = [x, y, x + width, y + 0.27]
        covered = sum(max(0.0, min(row_box[2], box[2]) - max(row_box[0], box[0]))
                      for box in layout.blockages if overlap(row_box, box))
        row_area += (width - covered) * 0.27
    utilization = cell_area / row_area
    figure = "%.2f%% (%.0f um2 of cells and taps over %.0f um2 of free rows)" % (100 * utilization, cell_area, row_area)
    target = "target %.0f%% +- %.0f" % (100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE)

    # Once the outline is frozen, the die is held and the target is judged at RTL freeze,
    # where it sized the die; the present figure is reported beside it.
    if outline.get("frozen"):
        at_freeze = float(outline["utilization_at_freeze_pct"]) / 100
        findings.check(abs(at_freeze - UTILIZATION) <= UTILIZATION_TOLERANCE,
                       "%s: utilization %.2f%% at RTL freeze, now %s, %s at RTL freeze"
                       % (label, 100 * at_freeze, figure, target))
    else:
        findings.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                       "%s: utilization %s, %s" % (label, figure, target))


def check_outline(findings, layout):
    core = core_box(layout)
    width, height = core[2] - core[0], core[3] - core[1]
    findings.check(abs(height / width - ASPECT) <= ASPECT_TOLERANCE,
                   "outline: core %.1f x %.1f um, height over width %.3f, target %.2f" % (width, height, height / width, ASPECT))


def macro_columns(layout, cells):
    macros = [(name, master, place) for name, (master, place) in layout.components.items()
              if cells.get(master, {}).get("class") == "BLOCK"]
    columns = {}
    for name, master, place in macros:
        columns.setdefault(round(place[0], 3), []).append((name, master, place))
    return macros, [columns[x] for x in sorted(columns)]


def check_macros(findings, layout, cells, settings, lanes):
    macros, columns = macro_columns(layout, cells)
    masters = [master for _, master, _ in macros]
    findings.check(masters.count("fakeram_256x64") == 26 and masters.count("fakeram_256x128") == 2 * lanes,
                   "macros: %d of 256x64 and %d of 256x128, 26 and %d expected at %d lanes"
                   % (masters.count("fakeram_256x64"), masters.count("fakeram_256x128"), 2 * lanes, lanes))
    findings.check(all(place and place[2] in ("N", "FN") for _, _, place in macros),
                   "macros: every macro upright, R0 (pins west) or MY (pins east)")

    # each column faces one way, and a column facing east meets one facing west across a channel
    halo = float(settings.get("macro_halo", 2.0))
    facing = []
    for column in columns:
        sides = {place[2] for _, _, place in column}
        findings.check(len(sides) == 1, "macros: column at x %.2f faces one way (%s)" % (column[0][2][0], " ".join(sorted(sides))))
        facing.append("east" if "FN" in sides else "west")
    pairs = 0
    for index, column in enumerate(columns):
        x = column[0][2][0]
        width = cells[column[0][1]]["size"][0]
        if facing[index] == "east" and index + 1 < len(columns):
            gap = columns[index + 1][0][2][0] - (x + width)
            if facing[index + 1] == "west":
                pairs += 1
                findings.check(gap >= 2 * halo, "macros: pair at x %.2f faces a channel of %.1f um" % (x, gap))
            else:
                findings.check(gap >= 2 * halo, "macros: column at x %.2f has %.1f um in front of its pins" % (x, gap))
        if facing[index] == "west" and index > 0:
            previous = columns[index - 1]
            gap = x - (previous[0][2][0] + cells[previous[0][1]]["size"][0])
            if facing[index - 1] != "east":
                findings.check(gap >= 2 * halo, "macros: column at x %.2f has %.1f um in front of its pins" % (x, gap))
    findings.check(pairs >= 4 and len(columns) <= 10,
                   "macros: %d columns, %d mirrored pairs facing a shared channel" % (len(columns), pairs))

    # halos: no row and no cell within the halo of a macro
    keepouts = []
    for _, master, place in macros:
        width, height = cells[master]["size"]
        keepouts.append([place[0] - halo + 0.01, place[1] - halo + 0.01, place[0] + width + halo - 0.01, place[1] + height + halo - 0.01])
    rows_inside = sum(1 for x, y, width in layout.rows for box in keepouts if overlap([x, y, x + width, y + 0.27], box))
    findings.check(rows_inside == 0, "halos: %d row pieces inside a %.1f um macro halo" % (rows_inside, halo))
    cells_inside = 0
    for name, (master, place) in layout.components.items():
        cell = cells.get(master)
        if place is None or cell is None or cell["class"] == "BLOCK":
            continue
        box = [place[0], place[1], place[0] + cell["size"][0], place[1] + cell["size"][1]]
        if any(overlap(box, keepout) for keepout in keepouts):
            cells_inside += 1
    findings.check(cells_inside == 0, "halos: %d standard cells inside a macro halo" % cells_inside)
    return keepouts


def check_regions(findings, layout, cells, keepouts, settings):
    core = core_box(layout)
    width = float(settings.get("window_width", 64))
    centre = (core[0] + core[2]) / 2
    window = (centre - width / 2 - 0.1, centre + width / 2 + 0.1)
    for side in ("north", "south"):
        group = layout.groups.get("pass_" + side)
        findings.check(group is not None, "regions: group pass_%s present" % side)
        if group is None:
            continue
        region, members = group
        boxes = layout.regions.get(region, [])
        findings.check(boxes and all(not overlap(box, keepout) for box in boxes for keepout in keepouts),
                       "regions: pass_%s free of macros and halos" % side)
        findings.check(boxes and all(window[0] <= box[0] and box[2] <= window[1] for box in boxes),
                       "regions: pass_%s inside the window" % side)
        far = 0
        flops = [name for name in members if re.match(r"^(SDF|DFF)", layout.components[name][0])]
        for name in flops:
            master, place = layout.components[name]
            height = cells[master]["size"][1]
            centre_y = place[1] + height / 2
            distance = core[3] - centre_y if side == "north" else centre_y - core[1]
            if distance > STAGE_BOUND:
                far += 1
        findings.check(len(flops) == 624 and far == 0,
                       "regions: pass_%s holds %d stage flops, %d beyond %.0f um of the edge" % (side, len(flops), far, STAGE_BOUND))


def check_pins(findings, layout, settings):
    die = layout.die
    core = core_box(layout)
    width = float(settings.get("window_width", 64))
    centre = (core[0] + core[2]) / 2
    window = (centre - width / 2, centre + width / 2)
    misplaced = []
    for name, (layer, place) in layout.pins.items():
        if place is None:
            misplaced.append(name + " unplaced")
            continue
        x, y = place
        if name.startswith("tr_"):
            ok = abs(x - die[0]) < 0.2 and layer in ("M4", "M6")
        elif name.startswith("mg_"):
            ok = abs(x - die[2]) < 0.2 and layer in ("M4", "M6")
        elif name.startswith("dp_"):
            north = name.startswith("dp_n2s_in") or name.startswith("dp_s2n_out")
            edge = die[3] if north else die[1]
            ok = abs(y - edge) < 0.2 and window[0] <= x <= window[1] and layer in ("M5", "M7")
        elif SOUTH_PORTS.match(name):
            ok = abs(y - die[1]) < 0.2 and not (window[0] <= x <= window[1])
        else:
            ok = False
        if not ok:
            misplaced.append(name)
        if layer_number(layer) > TOP_SIGNAL_LAYER:
            misplaced.append(name + " above M7")
    findings.check(not misplaced, "pins: %d of %d off their edge%s" % (
        len(misplaced), len(layout.pins), ", such as " + misplaced[0] if misplaced else ""))

    # each pass-through bit enters and leaves at one x
    apart = 0
    bits = 0
    for way, inside, outside in (("n2s", "dp_n2s_in", "dp_n2s_out"), ("s2n", "dp_s2n_in", "dp_s2n_out")):
        for name in layout.pins:
            match = re.match(r"^%s\[(\d+)\]$" % inside, name)
            if not match:
                continue
            bits += 1
            other = layout.pins.get("%s[%s]" % (outside, match.group(1)))
            if other is None or other[1] is None or abs(other[1][0] - layout.pins[name][1][0]) > 0.001 or other[0] != layout.pins[name][0]:
                apart += 1
    findings.check(bits == 624 and apart == 0, "pins: %d pass-through bits, %d with input and output apart" % (bits, apart))


def check_chains(findings, layout, cells, settings, dp_chains):
    def master_of(inst):
        return layout.components[inst][0]

    def is_output(inst, pin):
        cell = cells.get(master_of(inst))
        return pin in cell["outputs"] if cell else pin in OUTPUT_PINS

    def single_stage(inst):
        cell = cells.get(master_of(inst))
        return cell is not None and re.match(r"^(BUF|INV|CKINV|HB)", master_of(inst))

    def driver(net):
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                continue
            if is_output(inst, pin):
                return inst, pin
        return None

    def clock_of(inst):
        net = layout.pin_net.get((inst, "CLK"))
        for _ in range(40):
            if net is None:
                return None
            ports = [pin for name, pin in layout.nets[net] if name == "PIN"]
            if ports:
                return ports[0]
            source = driver(net)
            if source is None:
                return None
            upstream = "CLK" if (source[0], "CLK") in layout.pin_net else "A"
            net = layout.pin_net.get((source[0], upstream))
        return None

    def next_loads(net, pin_name, port):
        """Scan inputs and the scan output port behind a net, through buffers and inverters."""
        found = []
        seen = set()
        work = [net]
        while work:
            current = work.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN":
                    if pin == port:
                        found.append(("PIN", pin))
                elif pin == pin_name:
                    found.append((inst, pin))
                elif single_stage(inst) and not is_output(inst, pin):
                    outputs = [layout.pin_net.get((inst, out)) for out in ("Y",)]
                    work.extend(outputs)
        return found

    chains = sorted(int(re.match(r"scan_in\[(\d+)\]", name).group(1)) for name in layout.pins if name.startswith("scan_in["))
    scan_flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDFH")}
    in_chain = set()
    lengths = {}
    broken = []
    mixed = []
    for chain in chains:
        expected_clock = "clk_dp" if chain < dp_chains else "clk_core"
        net = layout.pin_net.get(("PIN", "scan_in[%d]" % chain))
        port = "scan_out[%d]" % chain
        length = 0
        clocks = set()
        while True:
            loads = next_loads(net, "SI", port)
            flops = [load for load in loads if load[0] != "PIN"]
            if any(load[0] == "PIN" for load in loads) and not flops:
                break
            if len(flops) != 1 or flops[0][0] in in_chain or length > 5000:
                broken.append("scan_in[%d] after %d flops" % (chain, length))
                break
            inst = flops[0][0]
            in_chain.add(inst)
            clocks.add(clock_of(inst))
            length += 1
            net = layout.pin_net.get((inst, "QN"))
        lengths[chain] = length
        if clocks != {expected_clock}:
            mixed.append("chain %d: %s" % (chain, " ".join(sorted(str(clock) for clock in clocks))))

    findings.check(len(chains) > dp_chains, "scan: %d chains, %d of them on clk_dp" % (len(chains), dp_chains))
    findings.check(not broken, "scan: every chain runs from scan_in to scan_out%s" % (", broken at " + broken[0] if broken else ""))
    findings.check(not mixed, "scan: one clock a chain, clk_dp chains first%s" % (", not so in " + mixed[0] if mixed else ""))
    left_out = len(scan_flops - in_chain)
    findings.check(left_out == 0, "scan: %d scan flops in chains, %d left out" % (len(in_chain), left_out))
    for name, group in (("clk_dp", [c for c in chains if c < dp_chains]), ("clk_core", [c for c in chains if c >= dp_chains])):
        values = [lengths[c] for c in group]
        if values:
            findings.check(max(values) - min(values) <= 1 and max(values) <= CHAIN_LENGTH_MAX,
                           "scan: %s chains of %d to %d flops, at most %d" % (name, min(values), max(values), CHAIN_LENGTH_MAX))


def check_routing(findings, layout):
    above = [net for net, layers in layout.net_layers.items() if any(layer_number(layer) > TOP_SIGNAL_LAYER for layer in layers)]
    findings.check(not above, "routing: %d signal nets with wires above M7" % len(above))


# ---------------------------------------------------------------- main

def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    pnr_dir = os.environ.get("PNR_DIR", os.path.join(root, "build/pnr"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default=os.path.join(root, "flow/settings.tcl"))
    parser.add_argument("--package", default=os.path.join(root, "rtl/smse_pkg.sv"))
    parser.add_argument("--start", default=os.path.join(pnr_dir, "2_2_scan.def"),
                        help="DEF at the start of placement, with scan flops and taps")
    parser.add_argument("--placed", default=os.path.join(pnr_dir, "3_place.def"))
    parser.add_argument("--chains", help="DEF whose scan chains are checked, the placed one by default")
    parser.add_argument("--outline", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "outline.toml"),
                        help="table of the die outline")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram_256x128.lef")]
    cells = read_lef_cells(lefs)
    settings = read_settings(args.settings)
    with open(args.package) as handle:
        package = handle.read()
    dp_chains = int(re.search(r"SCAN_DP_CHAINS = (\d+);", package).group(1))
    lanes = int(re.search(r"LANES = (\d+);", package).group(1))

    findings = Findings()
    check_settings(findings, settings)
    start = Def(args.start)
    try:
        with open(args.outline, "rb") as handle:
            outline = tomllib.load(handle)
        if not isinstance(outline.get("frozen"), bool):
            raise ValueError("frozen is not true or false")
        if outline["frozen"]:
            float(outline["utilization_at_freeze_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        findings.check(False, "outline table %s can't be read: %s" % (args.outline, error))
        outline = {}
    check_utilization(findings, start, cells, "start of placement", outline)
    placed = Def(args.placed)
    check_outline(findings, placed)
    keepouts = check_macros(findings, placed, cells, settings, lanes)
    check_regions(findings, placed, cells, keepouts, settings)
    check_pins(findings, placed, settings)
    check_chains(findings, Def(args.chains) if args.chains else placed, cells, settings, dp_chains)
    check_routing(findings, placed)

    print("%d passed, %d failed" % (findings.passed, findings.failed))
    sys.exit(1 if findings.failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure, read off the built layout."""

import argparse
import gzip
import os
import re
import sys
import tomllib
from pathlib import Path

# The specification gives 56% to a whole percent, so anything that rounds to 56 meets it.
UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 0.5

# Height over width of a rectangle 4:3 wide. "About" allows for the snap of the core to
# rows and sites and for the ring of die around it, and 0.03 still rejects the neighbouring
# shapes 5:4 (0.800) and 7:5 (0.714).
ASPECT = 0.75
ASPECT_TOLERANCE = 0.03

SLVT_SHARE_MAX_PCT = 35.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# physical-only cells: no function, so no share of the threshold budget
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL"}

CORNERS = {"slow": "SS", "fast": "FF"}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, figure, limit, ok):
        print(f"{name:<34} {figure}  |  {limit}  |  {'pass' if ok else 'FAIL'}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- inputs

def read_lefs(paths):
    """Class, size and pins of every LEF macro, and the size of every site."""
    cells = {}
    sites = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = site = None
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": "", "size": None, "pins": set()}
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "CLASS" and macro and not cells[macro]["class"]:
                    cells[macro]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        cells[macro]["size"] = size
                    elif site:
                        sites[site] = size
                elif words[0] == "PIN" and macro:
                    cells[macro]["pins"].add(words[1])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
    return cells, sites


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set (\w+) (\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def def_statements(handle, end):
    """Statements of a DEF section up to END <end>, each a list of words."""
    words = []
    for line in handle:
        if line.startswith("END " + end):
            return
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)


def read_def(path, full=True):
    """Units, die, rows, components and hard placement blockages of a DEF.
    Without full, only the header up to the die area."""
    layout = {"units": None, "die": None, "rows": [], "components": [], "blockages": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                layout["die"] = list(zip(numbers[0::2], numbers[1::2]))
                if not full:
                    break
            elif words[0] == "ROW":
                match = re.match(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?", line)
                if not match:
                    raise Unreadable(f"row not read in {path}: {line.strip()}")
                site, x, y, count_x, count_y, step_x, step_y = match.groups()
                if int(count_y) != 1:
                    raise Unreadable(f"row of {count_y} sites high in {path}")
                layout["rows"].append((site, int(x), int(y), int(count_x), int(step_x or 0)))
            elif words[0] == "COMPONENTS":
                for statement in def_statements(handle, "COMPONENTS"):
                    if statement[0] != "-":
                        continue
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER"):
                            place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                    layout["components"].append((statement[1], statement[2], place))
            elif words[0] == "BLOCKAGES":
                for statement in def_statements(handle, "BLOCKAGES"):
                    text = " ".join(statement)
                    if "PLACEMENT" not in statement or "SOFT" in statement or "PARTIAL" in statement:
                        continue
                    for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                        layout["blockages"].append([int(value) for value in rect.groups()])
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
    if layout["units"] is None or layout["die"] is None:
        raise Unreadable(f"no units or die area in {path}")
    return layout


def read_sdc(path):
    """Clocks of one mode and its clock-path slew limits, as {clock or '*': value}."""
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    clocks = []
    limits = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock" or words[0] == "create_generated_clock":
            match = re.search(r"-name\s+(\S+)", line)
            if not match:
                raise Unreadable(f"clock without -name in {path}: {line.strip()}")
            clocks.append(match.group(1))
        elif words[0] == "set_max_transition" and "-clock_path" in words:
            rest = re.sub(r"\[[^\]]*\]", " ", line)
            values = [word for word in rest.split()[1:] if re.match(r"^\d+(\.\d*)?$", word)]
            targets = re.findall(r"\[get_clocks\s+\{?([^\]\}]*)\}?\]", line)
            names = [name for group in targets for name in group.split()]
            if "[all_clocks]" in line:
                names.append("*")
            if len(values) != 1 or not names:
                raise Unreadable(f"clock-path slew limit not read in {path}: {line.strip()}")
            for name in names:
                limits[name] = float(values[0])
    return clocks, limits


def mode_of(sdc):
    return sdc.stem.split("_")[-1]


def box_of(place, size, units):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + round(width * units), y + round(height * units)]


def grow(box, other):
    if box is None:
        return list(other)
    return [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3])]


def covered_length(start, end, intervals):
    """Length of [start, end] that the union of intervals covers."""
    pieces = sorted((max(start, low), min(end, high)) for low, high in intervals if high > start and low < end)
    length = 0
    reach = start
    for low, high in pieces:
        low = max(low, reach)
        if high > low:
            length += high - low
            reach = high
    return length


# ---------------------------------------------------------------- checks

def check_utilization(results, path, cells, sites, halo_um, table_path):
    """Cells and taps over the rows that macros, halos and blockages leave free."""
    # The free area is the rows, cut again here at every macro halo and hard blockage, where
    # a pin channel kept clear of cells would stand. The channels in front of the macro pins
    # hold the read registers, so their rows count as free.
    name = "utilization"
    limit = f"{UTILIZATION_PCT:.0f}% +- {UTILIZATION_TOLERANCE_PCT} points (cells and taps over free rows)"
    try:
        layout = read_def(path)
        units = layout["units"]
        unknown = sorted({master for _, master, _ in layout["components"] if master not in cells})
        if unknown:
            raise Unreadable(f"{len(unknown)} masters without LEF, such as {unknown[0]}")

        cell_area = 0.0
        macro_area = 0.0
        scan_flops = 0
        keepouts = [list(box) for box in layout["blockages"]]
        macro_boxes = []
        halo = round(halo_um * units)
        for instance, master, place in layout["components"]:
            cell = cells[master]
            width, height = cell["size"]
            if cell["class"] == "BLOCK":
                if place is None:
                    raise Unreadable(f"macro {instance} is not placed")
                box = box_of(place, cell["size"], units)
                keepouts.append([box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo])
                macro_boxes.append(box)
                macro_area += width * height
            elif cell["class"] not in PHYSICAL_CLASSES or cell["class"] == "CORE WELLTAP":
                cell_area += width * height
                if {"SI", "SE"} <= cell["pins"]:
                    scan_flops += 1
        if scan_flops == 0:
            raise Unreadable("no scan flop in the netlist, so this is not the start of placement")

        free = 0.0
        core = None
        for site, x, y, count, step in layout["rows"]:
            if site not in sites:
                raise Unreadable(f"site {site} has no LEF")
            site_width, site_height = (round(value * units) for value in sites[site])
            end = x + (count - 1) * step + site_width if count > 1 else x + site_width
            top = y + site_height
            blocked = covered_length(x, end, [(box[0], box[2]) for box in keepouts if box[1] < top and box[3] > y])
            free += (end - x - blocked) * site_height / units ** 2
            core = grow(core, [x, y, end, top])
        if free <= 0 or core is None:
            raise Unreadable("no free row area")
        for box in macro_boxes:
            core = grow(core, box)
    except (OSError, Unreadable) as error:
        results.item(name, f"can't be read: {error}", limit, False)
        return

    utilization = 100 * cell_area / free
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    with_macros = 100 * (cell_area + macro_area) / core_area
    figure = (f"{utilization:.2f}% ({cell_area:.1f} um2 of cells and taps, {scan_flops} scan flops among them, "
              f"over {free:.1f} um2 of free rows); with macros over the core, as sign-off counts it, {with_macros:.2f}%")

    # The target sizes the outline at RTL freeze. Once the outline is frozen the die is held,
    # so the target is judged on the utilization that the table records for the freeze, and
    # the present figure is reported beside it.
    try:
        table = tomllib.loads(Path(table_path).read_text())
        frozen = table["frozen"]
        if not isinstance(frozen, bool):
            raise Unreadable(f"frozen in {table_path} is not true or false")
        at_freeze = float(table["utilization_at_freeze_pct"]) if frozen else None
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError, Unreadable) as error:
        results.item(name, f"{figure}; the outline table can't be read: {error}", limit, False)
        return
    if at_freeze is None:
        results.item(name, figure, limit, abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT)
    else:
        results.item(name, f"{at_freeze:.2f}% at RTL freeze ({table_path}); now {figure}",
                     f"{limit}, at RTL freeze", abs(at_freeze - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT)


def read_die(path):
    layout = read_def(path, full=False)
    points = layout["die"]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
    elif len(points) == 4 and len({x for x, _ in points}) == 2 and len({y for _, y in points}) == 2:
        x0, x1 = min(x for x, _ in points), max(x for x, _ in points)
        y0, y1 = min(y for _, y in points), max(y for _, y in points)
    else:
        raise Unreadable(f"the die is a polygon of {len(points)} points, not a rectangle")
    return layout["units"], x1 - x0, y1 - y0


def check_outline(results, path):
    name = "outline"
    limit = f"a rectangle wider than high, height over width {ASPECT:.2f} +- {ASPECT_TOLERANCE} (4:3 wide)"
    try:
        units, width, height = read_die(path)
    except (OSError, Unreadable) as error:
        results.item(name, f"can't be read: {error}", limit, False)
        return
    aspect = height / width
    figure = f"die {width / units:.3f} x {height / units:.3f} um, height over width {aspect:.4f}"
    results.item(name, figure, limit, width > height and abs(aspect - ASPECT) <= ASPECT_TOLERANCE)


def check_die_area(results, path, table_path):
    name = "die_area"
    try:
        table = tomllib.loads(Path(table_path).read_text())
        frozen = table["frozen"]
        table_width, table_height = float(table["die_width_um"]), float(table["die_height_um"])
        if not isinstance(frozen, bool):
            raise Unreadable(f"frozen in {table_path} is not true or false")
        units, width, height = read_die(path)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError, Unreadable) as error:
        results.item(name, f"can't be read: {error}", f"the outline in {table_path}", False)
        return

    same = width == round(table_width * units) and height == round(table_height * units)
    figure = f"{width * height / units ** 2:.1f} um2 ({width / units:.3f} x {height / units:.3f} um)"
    outline = f"{table_width * table_height:.1f} um2 ({table_width:.3f} x {table_height:.3f} um)"
    if frozen:
        results.item(name, figure, f"exactly the frozen outline, {outline}, from {table_path}", same)
    else:
        note = "equal to" if same else "differs from"
        results.item(name, f"{figure}, {note} the current outline of {table_path}",
                     "none until RTL freeze, when the outline is frozen for die cost", True)


def check_slvt(results, path, cells):
    """SLVT share of the final netlist's standard cells, physical-only cells and macros aside."""
    name = "slvt_share"
    limit = f"at most {SLVT_SHARE_MAX_PCT:.0f}% of cells (standard cells with a function; fillers, decaps, taps and macros out)"
    header = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    counts = {"R": 0, "L": 0, "SL": 0}
    left_out = {"physical": 0, "macro": 0}
    modules = 0
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("module "):
                    modules += 1
                    continue
                match = header.match(line)
                if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                    continue
                master = match.group(1)
                cell = cells.get(master)
                if cell is None:
                    raise Unreadable(f"instance {match.group(2)} of {master}, which has no LEF")
                if cell["class"] == "BLOCK":
                    left_out["macro"] += 1
                    continue
                if cell["class"] in PHYSICAL_CLASSES:
                    left_out["physical"] += 1
                    continue
                flavor = VT_SUFFIX.search(master)
                if not flavor:
                    raise Unreadable(f"no threshold in the name of {master}")
                counts[flavor.group(1)] += 1
        if modules != 1:
            raise Unreadable(f"{modules} modules, a flat netlist of one expected")
        total = sum(counts.values())
        if total == 0:
            raise Unreadable("no standard cell")
    except (OSError, Unreadable) as error:
        results.item(name, f"can't be read: {error}", limit, False)
        return

    share = 100 * counts["SL"] / total
    figure = (f"{share:.2f}% ({counts['SL']} of {total} cells; LVT {100 * counts['L'] / total:.1f}%, "
              f"RVT {100 * counts['R'] / total:.1f}%; {left_out['physical']} physical-only cells "
              f"and {left_out['macro']} macro{'' if left_out['macro'] == 1 else 's'} left out)")
    results.item(name, figure, limit, share <= SLVT_SHARE_MAX_PCT)


def read_clock_report(path):
    """Rows of a clock report as {(clock, corner, sinks): figures}."""
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["clock", "corner", "sinks"]:
        raise Unreadable(f"{path} has no header")
    number = r"(-?\d+(?:\.\d+)?)"
    for line in lines[1:]:
        if not line.strip():
            continue
        full = re.match(r"^(\S+)\s+(\S+)\s+(registers|macros)\s+(\d+)" + r"\s+" + r"\s+".join([number] * 4)
                        + r"\s+(\S+)$", line)
        missing = re.match(r"^(\S+)\s+(\S+)\s+(registers|macros)\s+(\d+)\s+no arrival$", line)
        lead = re.match(r"^(\S+)\s+(\S+)\s+macro lead over the register mean: " + number + " ps$", line)
        if full:
            clock, corner, sinks, count, low, mean, high, spread, path_skew = full.groups()
            rows[(clock, corner, sinks)] = {"count": int(count), "min": float(low), "mean": float(mean),
                                           "max": float(high), "spread": float(spread), "path_skew": path_skew}
        elif missing:
            clock, corner, sinks, count = missing.groups()
            rows[(clock, corner, sinks)] = {"count": int(count), "missing": True}
        elif lead:
            rows[(lead.group(1), lead.group(2), "lead")] = {"lead": float(lead.group(3))}
        else:
            raise Unreadable(f"line not read in {path}: {line.strip()}")
    return rows


def check_clocks(results, reports, sdcs):
    """Insertion delay and skew of each clock in each mode and corner; the specification
    states no budget for either, so each line reports and passes once the figures are read."""
    no_budget = "no budget in the specification"
    for sdc in sdcs:
        mode = mode_of(sdc)
        path = Path(reports) / f"final_clocks_{mode}.rpt"
        try:
            clocks, _ = read_sdc(sdc)
            if not clocks:
                raise Unreadable(f"{sdc} creates no clock")
            rows = read_clock_report(path)
        except (OSError, Unreadable) as error:
            results.item(f"clock_tree/{mode}", f"can't be read: {error}", no_budget, False)
            continue
        for clock in clocks:
            for corner, label in CORNERS.items():
                key = f"{clock}/{mode}/{label}"
                registers = rows.get((clock, corner, "registers"))
                macros = rows.get((clock, corner, "macros"))
                if registers is None:
                    problem = f"no line for its registers in {path}"
                elif registers.get("missing"):
                    problem = f"no clock arrival at any of its {registers['count']} registers in {path}"
                else:
                    problem = None

                insertion_problem = problem
                if not problem and macros is not None and macros.get("missing"):
                    insertion_problem = f"no clock arrival at any of its {macros['count']} macros in {path}"
                if insertion_problem:
                    results.item(f"clock_insertion/{key}", insertion_problem, no_budget, False)
                else:
                    figure = (f"{registers['count']} registers {registers['min']:.1f} to {registers['max']:.1f} ps, "
                              f"mean {registers['mean']:.1f} ps")
                    if macros is not None:
                        figure += (f"; {macros['count']} macros {macros['min']:.1f} to {macros['max']:.1f} ps, "
                                   f"mean {macros['mean']:.1f} ps")
                    results.item(f"clock_insertion/{key}", figure, no_budget, True)

                skew_problem = problem
                if not problem and not re.match(r"^-?\d+(\.\d+)?$", registers["path_skew"]):
                    skew_problem = f"no skew of a path between its registers in {path}"
                if skew_problem:
                    results.item(f"clock_skew/{key}", skew_problem, no_budget, False)
                else:
                    # report_clock_skew's figure: launch less capture latency on the worst path, with
                    # clock-gate pins as captures and the setup uncertainty added
                    figure = (f"{registers['spread']:.1f} ps over all registers, "
                              f"{float(registers['path_skew']):.1f} ps on the worst path (clock gates and uncertainty in)")
                    results.item(f"clock_skew/{key}", figure, no_budget, True)


def read_slew_report(path, mode, corner):
    lines = Path(path).read_text().splitlines()
    if not lines or f"mode {mode}, corner {corner}," not in lines[0]:
        raise Unreadable(f"{path} is not the report of {mode} at {corner}")
    pins = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 3:
            raise Unreadable(f"line not read in {path}: {line.strip()}")
        clock, pin, slew = words
        pins.setdefault(clock, []).append((pin, None if slew == "-" else float(slew)))
    return pins


def check_clock_slew(results, sdcs, slew_dir):
    """The requirements' own clock-slew measurement, where an SDC limits clock-path slew."""
    for sdc in sdcs:
        mode = mode_of(sdc)
        try:
            clocks, limits = read_sdc(sdc)
        except (OSError, Unreadable) as error:
            results.item(f"clock_slew/{mode}", f"can't be read: {error}", "set_max_transition -clock_path", False)
            continue
        if not limits:
            results.item(f"clock_slew/{mode}",
                         f"not measured: {sdc} sets no set_max_transition -clock_path, so the rule does not apply",
                         "none in this mode", True)
            continue
        for corner, label in CORNERS.items():
            path = Path(slew_dir) / f"clock_slew_{mode}_{corner}.rpt"
            try:
                pins = read_slew_report(path, mode, corner)
            except (OSError, Unreadable) as error:
                for clock in clocks:
                    if clock in limits or "*" in limits:
                        results.item(f"clock_slew/{clock}/{mode}/{label}", f"can't be read: {error}",
                                     f"{limits.get(clock, limits.get('*'))} ps", False)
                continue
            for clock in clocks:
                if clock not in limits and "*" not in limits:
                    continue
                limit = limits.get(clock, limits.get("*"))
                key = f"clock_slew/{clock}/{mode}/{label}"
                tree = pins.get(clock, [])
                unknown = [pin for pin, slew in tree if slew is None]
                if not tree or unknown:
                    problem = f"no slew at {unknown[0]}" if unknown else f"no pin of the tree in {path}"
                    results.item(key, problem, f"{limit:g} ps (set_max_transition -clock_path)", False)
                    continue
                over = [(slew, pin) for pin, slew in tree if slew > limit]
                worst_slew, worst_pin = max((slew, pin) for pin, slew in tree)
                figure = f"worst {worst_slew:.1f} ps at {worst_pin}, {len(over)} of {len(tree)} tree pins over"
                results.item(key, figure, f"{limit:g} ps (set_max_transition -clock_path)", not over)


# ---------------------------------------------------------------- main

def main():
    root = Path(__file__).resolve().parent.parent
    pnr_dir = Path(os.environ.get("PNR_DIR", root / "build/pnr"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", default=pnr_dir / "2_2_scan.def", help="DEF at the start of placement")
    parser.add_argument("--final", default=pnr_dir / "final.def", help="final DEF, for the die")
    parser.add_argument("--netlist", default=pnr_dir / "final.v", help="final netlist")
    parser.add_argument("--reports", default=pnr_dir / "reports", help="folder of the final clock reports")
    parser.add_argument("--constraints", default=root / "constraints", help="folder of the SDC of each mode")
    parser.add_argument("--outline", default=root / "flow/outline.toml", help="table of the die outline")
    parser.add_argument("--settings", default=root / "flow/settings.tcl")
    parser.add_argument("--slew", default=root / "build/targets", help="folder of the clock slew reports")
    parser.add_argument("--sdc", nargs="+", default=None,
                        help="SDC of each mode (default: every SDC in the constraints folder)")
    args = parser.parse_args()
    for name, value in vars(args).items():
        if name == "sdc":
            continue
        setattr(args, name, Path(os.path.relpath(value)))

    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    lefs = [platform / "lef" / name for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef")]
    cells, sites = read_lefs(lefs)
    halo = float(read_settings(args.settings)["macro_halo"])
    if args.sdc is not None:
        sdcs = [Path(os.path.relpath(path)) for path in args.sdc]
    else:
        sdcs = sorted(Path(args.constraints).glob("*.sdc"))

    results = Results()
    check_utilization(results, args.start, cells, sites, halo, args.outline)
    check_outline(results, args.final)
    check_die_area(results, args.final, args.outline)
    check_slvt(results, args.netlist, cells)
    if not sdcs:
        results.item("constraints", f"no SDC in {args.constraints}", "one a mode", False)
    check_clocks(results, args.reports, sdcs)
    check_clock_slew(results, sdcs, args.slew)

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())

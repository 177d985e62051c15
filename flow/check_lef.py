"""Holds a revision's abstract (LEF) to its routed DEF and to the frozen outline."""

import argparse
import re
import sys
import tomllib

SIGNAL_LAYERS = ["M%d" % level for level in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}

# pin sides of the integration notes, first match wins
SIDES = [
    (re.compile(r"^tr_"), "west"),
    (re.compile(r"^mg_"), "east"),
    (re.compile(r"^(dp_n2s_in|dp_s2n_out)\["), "north"),
    (re.compile(r"^(dp_n2s_out|dp_s2n_in)\["), "south"),
    (re.compile(r"^(clk_core|clk_dp|rst_core_n|rst_dp_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$"), "south"),
]

# the pass-through pairs: bit i enters on one edge and leaves on the other at one x
PAIRS = [("dp_n2s_in", "dp_n2s_out"), ("dp_s2n_in", "dp_s2n_out")]

SHOWN = 5


class ParseError(Exception):
    pass


class Findings:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, ok, text, faults=()):
        faults = list(faults)
        if faults:
            more = " and %d more" % (len(faults) - SHOWN) if len(faults) > SHOWN else ""
            text += ": " + "; ".join(faults[:SHOWN]) + more
        print(("pass  " if ok else "FAIL  ") + text)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# ---------------------------------------------------------------- LEF

def lef_tokens(path):
    tokens = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            tokens.extend(line.replace(";", " ; ").split())
    return tokens


class Lef:
    """The one MACRO of an abstract: class, origin, size, pins and obstructions, in microns."""

    PIN_STATEMENTS = {"SHAPE", "TAPERRULE", "MUSTJOIN", "PROPERTY", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY"}

    def __init__(self, path):
        self.tokens = lef_tokens(path)
        self.at = 0
        self.macro = None
        self.macro_class = None
        self.foreign = None
        self.origin = (0.0, 0.0)
        self.size = None
        self.pins = {}
        self.obstructions = {}
        self.parse()

    def next(self):
        if self.at >= len(self.tokens):
            raise ParseError("the LEF ends inside a statement")
        token = self.tokens[self.at]
        self.at += 1
        return token

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def parse(self):
        while self.at < len(self.tokens):
            keyword = self.next()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif keyword == "UNITS":
                while self.next() != "END":
                    pass
                if self.next() != "UNITS":
                    raise ParseError("UNITS is not closed")
            elif keyword == "MACRO":
                if self.macro is not None:
                    raise ParseError("more than one MACRO")
                self.macro = self.next()
                self.parse_macro()
            elif keyword == "END" and self.tokens[self.at:self.at + 1] == ["LIBRARY"]:
                self.at += 1
            else:
                raise ParseError("unexpected '%s' in the LEF" % keyword)
        if self.macro is None:
            raise ParseError("the LEF has no MACRO")

    def parse_macro(self):
        while True:
            keyword = self.next()
            if keyword == "END":
                if self.next() != self.macro:
                    raise ParseError("MACRO %s is not closed" % self.macro)
                return
            if keyword == "CLASS":
                self.macro_class = " ".join(self.statement())
            elif keyword == "FOREIGN":
                self.foreign = self.statement()
            elif keyword == "ORIGIN":
                words = self.statement()
                self.origin = (float(words[0]), float(words[1]))
            elif keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    raise ParseError("SIZE reads '%s'" % " ".join(words))
                self.size = (float(words[0]), float(words[2]))
            elif keyword in ("SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"):
                self.statement()
            elif keyword == "PIN":
                name = self.next()
                self.pins[name] = self.parse_pin(name)
            elif keyword == "OBS":
                self.parse_shapes(self.obstructions)
            else:
                raise ParseError("unexpected '%s' in MACRO %s" % (keyword, self.macro))

    def parse_pin(self, name):
        pin = {"direction": None, "use": None, "shapes": {}}
        while True:
            keyword = self.next()
            if keyword == "END":
                if self.next() != name:
                    raise ParseError("PIN %s is not closed" % name)
                return pin
            if keyword == "DIRECTION":
                pin["direction"] = " ".join(self.statement())
            elif keyword == "USE":
                pin["use"] = " ".join(self.statement())
            elif keyword == "PORT":
                self.parse_shapes(pin["shapes"])
            elif keyword in self.PIN_STATEMENTS or keyword.startswith("ANTENNA"):
                self.statement()
            else:
                raise ParseError("unexpected '%s' in PIN %s" % (keyword, name))

    def parse_shapes(self, shapes):
        """LAYER and RECT statements up to END, into {layer: [(x1, y1, x2, y2)]}."""
        layer = None
        while True:
            keyword = self.next()
            if keyword == "END":
                return
            words = self.statement()
            if keyword == "LAYER":
                layer = words[0]
                shapes.setdefault(layer, [])
            elif keyword == "CLASS":
                continue
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise ParseError("%s before any LAYER" % keyword)
                if words[0] == "MASK":
                    words = words[2:]
                values = [float(word) for word in words]
                if keyword == "RECT" and len(values) != 4:
                    raise ParseError("RECT reads '%s'" % " ".join(words))
                xs, ys = values[0::2], values[1::2]
                shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
            else:
                raise ParseError("unexpected '%s' among shapes" % keyword)


# ---------------------------------------------------------------- DEF

def def_sections(path, names):
    """The text of the named sections, and the header statements before the first section."""
    found = {}
    header = []
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None:
                if words and words[0] in names:
                    current = words[0]
                    lines = []
                elif words and words[0] in ("UNITS", "DIEAREA"):
                    header.append(line)
                if len(found) == len(names):
                    break
                continue
            if words[:2] == ["END", current]:
                found[current] = "".join(lines)
                current = None
                if len(found) == len(names):
                    break
                continue
            lines.append(line)
    missing = [name for name in names if name not in found]
    if missing:
        raise ParseError("the DEF has no %s section" % " or ".join(missing))
    return header, found


def points(words, start):
    """Points '( x y [ext] )' from words[start], with '*' for the coordinate of the point before."""
    result = []
    at = start
    while at < len(words) and words[at] == "(":
        close = words.index(")", at)
        values = words[at + 1:close]
        if len(values) not in (2, 3):
            raise ParseError("a point reads '%s'" % " ".join(words[at:close + 1]))
        x = result[-1][0] if values[0] == "*" else int(values[0])
        y = result[-1][1] if values[1] == "*" else int(values[1])
        result.append((x, y))
        at = close + 1
    return result, at


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Def:
    """Die, pins and the supply straps of a routed DEF, in database units."""

    def __init__(self, path):
        header, sections = def_sections(path, ["PINS", "SPECIALNETS"])
        self.units = None
        self.die = None
        for line in header:
            words = line.split()
            if words[0] == "UNITS":
                self.units = int(words[3])
            else:
                corners, _ = points(words, 1)
                xs = [x for x, y in corners]
                ys = [y for x, y in corners]
                self.die = (min(xs), min(ys), max(xs), max(ys))
        if self.units is None or self.die is None:
            raise ParseError("the DEF has no UNITS or DIEAREA")
        self.pins = {}
        for words in self.statements(sections["PINS"]):
            name, pin = self.parse_pin(words)
            self.pins[name] = pin
        self.straps = {}
        for words in self.statements(sections["SPECIALNETS"]):
            self.parse_special_net(words)

    @staticmethod
    def statements(text):
        words = text.replace(";", " ; ").split()
        result = []
        current = []
        for word in words:
            if word == ";":
                if current:
                    result.append(current)
                current = []
            else:
                current.append(word)
        # the count statement that opens each section
        return [statement for statement in result if statement[0] == "-"]

    def parse_pin(self, words):
        name = words[1]
        pin = {"direction": None, "use": None, "special": False, "shapes": {}}
        ports = []
        port = None
        at = 2
        while at < len(words):
            if words[at] != "+":
                raise ParseError("pin %s: unexpected '%s'" % (name, words[at]))
            keyword = words[at + 1]
            at += 2
            if keyword == "NET":
                at += 1
            elif keyword == "SPECIAL":
                pin["special"] = True
            elif keyword == "DIRECTION":
                pin["direction"] = words[at]
                at += 1
            elif keyword == "USE":
                pin["use"] = words[at]
                at += 1
            elif keyword == "PORT":
                port = {"shapes": [], "place": None}
                ports.append(port)
            elif keyword == "LAYER":
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                layer = words[at]
                at += 1
                while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                corners, at = points(words, at)
                if len(corners) != 2:
                    raise ParseError("pin %s: a LAYER shape without two corners" % name)
                port["shapes"].append((layer, corners))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                corners, at = points(words, at)
                port["place"] = (corners[0], words[at])
                at += 1
            else:
                raise ParseError("pin %s: unexpected '+ %s'" % (name, keyword))
        for port in ports:
            if port["shapes"] and port["place"] is None:
                raise ParseError("pin %s has a shape that is not placed" % name)
            for layer, corners in port["shapes"]:
                (x0, y0), orient = port["place"]
                turned = [ORIENT[orient](x, y) for x, y in corners]
                xs = [x + x0 for x, y in turned]
                ys = [y + y0 for x, y in turned]
                pin["shapes"].setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
        return name, pin

    def parse_special_net(self, words):
        """Straps on the supply layers: wires of a width, from point to point."""
        name = words[1]
        at = 2
        wiring = False
        layer = width = None
        while at < len(words):
            word = words[at]
            if word == "+":
                keyword = words[at + 1]
                if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    wiring = True
                    at += 2 + (keyword == "SHIELD")
                    layer, width = words[at], int(words[at + 1])
                    at += 2
                elif wiring and keyword in ("SHAPE", "STYLE", "MASK"):
                    at += 3
                elif keyword in ("RECT", "POLYGON"):
                    wiring = False
                    shape_layer = words[at + 2]
                    corners, at = points(words, at + 3)
                    if shape_layer in SUPPLY_LAYERS:
                        xs = [x for x, y in corners]
                        ys = [y for x, y in corners]
                        self.straps.setdefault((name, shape_layer), []).append((min(xs), min(ys), max(xs), max(ys)))
                else:
                    wiring = False
                    at += 2
                continue
            if word == "(" and not wiring:
                at = words.index(")", at) + 1
                continue
            if not wiring:
                at += 1
                continue
            if word == "NEW":
                layer, width = words[at + 1], int(words[at + 2])
                at += 3
                continue
            if word == "(":
                corners, at = points(words, at)
                if layer in SUPPLY_LAYERS and width > 0 and len(corners) > 1:
                    for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
                        if x1 != x2 and y1 != y2:
                            raise ParseError("net %s: a wire on %s that is not straight" % (name, layer))
                        half = width // 2
                        box = (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                               max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))
                        self.straps.setdefault((name, layer), []).append(box)
                continue
            # a via placed at the point before
            at += 1


# ---------------------------------------------------------------- checks

def to_units(shape, units):
    return tuple(round(value * units) for value in shape)


def um(value, units):
    return "%.3f" % (value / units)


def box_text(box, units):
    return "(%s)" % " ".join(um(value, units) for value in box)


def covered(box, boxes):
    return any(other[0] <= box[0] and other[1] <= box[1] and other[2] >= box[2] and other[3] >= box[3]
               for other in boxes)


def check_outline(findings, lef, layout, outline):
    units = layout.units
    frozen = (round(outline["die_width_um"] * units), round(outline["die_height_um"] * units))
    size = to_units(lef.size, units) if lef.size else None
    die = (layout.die[2] - layout.die[0], layout.die[3] - layout.die[1])
    findings.check(lef.macro_class is not None and lef.macro_class.split()[0] == "BLOCK",
                   "macro %s is of CLASS BLOCK (%s)" % (lef.macro, lef.macro_class))
    origin = to_units(lef.origin, units)
    foreign = lef.foreign and len(lef.foreign) >= 3 and to_units(tuple(map(float, lef.foreign[1:3])), units) == (0, 0)
    findings.check(origin == (0, 0) and bool(foreign) and layout.die[:2] == (0, 0),
                   "origin and FOREIGN point at the die's lower left corner")
    findings.check(size == frozen, "outline %s x %s um as frozen (LEF SIZE %s)" % (
        um(frozen[0], units), um(frozen[1], units),
        "none" if size is None else "%s x %s" % (um(size[0], units), um(size[1], units))))
    findings.check(size == die, "outline equals the DEF die %s x %s um" % (um(die[0], units), um(die[1], units)))


def check_pins(findings, lef, layout):
    units = layout.units
    signals = sorted(name for name, pin in layout.pins.items() if not pin["special"] and name not in SUPPLY_USE)
    missing = [name for name in signals if name not in lef.pins]
    extra = sorted(name for name in lef.pins if name not in layout.pins)
    findings.check(not missing, "every one of the %d signal pins of the DEF is in the LEF" % len(signals),
                   ["%s missing" % name for name in missing])
    findings.check(not extra, "the LEF has no pin that the DEF lacks", ["%s" % name for name in extra])

    present = [name for name in signals if name in lef.pins]
    directions = []
    layers = []
    moved = []
    off_edge = []
    wrong_side = []
    x0, y0, x1, y1 = layout.die
    for name in present:
        expected = layout.pins[name]
        pin = lef.pins[name]
        if (pin["direction"] or "").split()[:1] != [expected["direction"]]:
            directions.append("%s is %s, %s in the DEF" % (name, pin["direction"], expected["direction"]))
        lef_layers = sorted(pin["shapes"])
        def_layers = sorted(expected["shapes"])
        if lef_layers != def_layers:
            layers.append("%s on %s, %s in the DEF" % (name, "+".join(lef_layers) or "no layer",
                                                       "+".join(def_layers)))
        lef_boxes = sorted(to_units(box, units) for boxes in pin["shapes"].values() for box in boxes)
        def_boxes = sorted(box for boxes in expected["shapes"].values() for box in boxes)
        if lef_boxes != def_boxes:
            moved.append("%s at %s, %s in the DEF" % (
                name, " ".join(box_text(box, units) for box in lef_boxes) or "nowhere",
                " ".join(box_text(box, units) for box in def_boxes)))
        sides = set()
        for box in lef_boxes:
            if box[0] == x0:
                sides.add("west")
            if box[2] == x1:
                sides.add("east")
            if box[1] == y0:
                sides.add("south")
            if box[3] == y1:
                sides.add("north")
        if not sides:
            off_edge.append(name)
        side = next((side for pattern, side in SIDES if pattern.match(name)), None)
        if side is None or side not in sides:
            wrong_side.append("%s on %s, %s expected" % (name, "+".join(sorted(sides)) or "no edge",
                                                        side or "no side"))
    findings.check(not directions, "every pin's direction as in the DEF", directions)
    findings.check(not layers, "every pin on its layer in the DEF", layers)
    findings.check(not moved, "every pin at its position in the DEF", moved)
    findings.check(not off_edge, "every pin on the die edge", ["%s is inside the die" % name for name in off_edge])
    findings.check(not wrong_side, "every pin on its side of the integration notes", wrong_side)


def check_pairs(findings, lef, layout):
    units = layout.units
    for entry, exit in PAIRS:
        bits = sorted(int(name[len(entry) + 1:-1]) for name in layout.pins if name.startswith(entry + "["))
        faults = []
        for bit in bits:
            first = lef.pins.get("%s[%d]" % (entry, bit))
            second = lef.pins.get("%s[%d]" % (exit, bit))
            if not first or not second or not first["shapes"] or not second["shapes"]:
                faults.append("bit %d has no pin on one side" % bit)
                continue
            first_boxes = [(layer, to_units(box, units)) for layer, boxes in first["shapes"].items() for box in boxes]
            second_boxes = [(layer, to_units(box, units)) for layer, boxes in second["shapes"].items() for box in boxes]
            first_x = {(layer, box[0], box[2]) for layer, box in first_boxes}
            second_x = {(layer, box[0], box[2]) for layer, box in second_boxes}
            if first_x != second_x:
                faults.append("bit %d at x %s in, %s out" % (
                    bit, ",".join("%s %s" % (layer, um(left, units)) for layer, left, right in sorted(first_x)),
                    ",".join("%s %s" % (layer, um(left, units)) for layer, left, right in sorted(second_x))))
        findings.check(bool(bits) and not faults, "%s and %s: each of %d bits in and out at one x and layer" % (
            entry, exit, len(bits)), faults if bits else ["the DEF has no %s pins" % entry])


def check_obstructions(findings, lef):
    for layer in SIGNAL_LAYERS:
        findings.check(bool(lef.obstructions.get(layer)), "obstruction on %s" % layer)
    above = [layer for layer in SUPPLY_LAYERS if lef.obstructions.get(layer)]
    findings.check(not above, "no obstruction on %s, which carry only the supply pins" % " or ".join(SUPPLY_LAYERS),
                   ["%d on %s" % (len(lef.obstructions[layer]), layer) for layer in above])


def check_supplies(findings, lef, layout):
    units = layout.units
    for net, use in SUPPLY_USE.items():
        pin = lef.pins.get(net)
        findings.check(pin is not None and pin["use"] == use, "%s is a pin of USE %s" % (net, use))
        for layer in SUPPLY_LAYERS:
            straps = layout.straps.get((net, layer), [])
            boxes = [to_units(box, units) for box in (pin["shapes"].get(layer, []) if pin else [])]
            faults = [box_text(strap, units) for strap in straps if not covered(strap, boxes)]
            if not straps:
                faults = ["the DEF has no %s strap of %s" % (layer, net)]
            findings.check(not faults, "%s: every one of %d straps on %s is a pin shape" % (net, len(straps), layer),
                           ["%s is no pin" % fault if fault.startswith("(") else fault for fault in faults])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", help="routed DEF of the same revision")
    parser.add_argument("--outline", required=True, help="the frozen outline (TOML)")
    args = parser.parse_args()

    try:
        with open(args.outline, "rb") as handle:
            outline = tomllib.load(handle)
        lef = Lef(args.lef)
        layout = Def(args.def_file)
    except (OSError, ParseError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        print("FAIL  the check could not read its inputs: %s" % error)
        print("0 passed, 1 failed")
        sys.exit(1)

    findings = Findings()
    check_outline(findings, lef, layout, outline)
    check_pins(findings, lef, layout)
    check_pairs(findings, lef, layout)
    check_obstructions(findings, lef)
    check_supplies(findings, lef, layout)
    print("%d passed, %d failed" % (findings.passed, findings.failed))
    sys.exit(1 if findings.failed else 0)


if __name__ == "__main__":
    main()

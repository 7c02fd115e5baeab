#!/usr/bin/env python3
# Keep-out check of an l2c layout

import argparse
import re
import sys
import time

from check_floorplan import keepout_square, read_lef_sizes, read_manufacturing_grid, read_settings

# DEF orientations as point transforms about the origin
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
    "FW": lambda x, y: (y, x),
}
PLACEMENTS = ("PLACED", "FIXED", "COVER")

# Sections that hold no shapes are read past. Any other section the reader
# does not know, such as STYLES or SLOTS, stops the check.
SHAPELESS_SECTIONS = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES"}
HEADER_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                     "HISTORY", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}

COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}
PIN_OPTIONS = {"NET": 1, "DIRECTION": 1, "USE": 1, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1, "GROUNDSENSITIVITY": 1,
               "ANTENNAPINPARTIALMETALAREA": None, "ANTENNAPINPARTIALMETALSIDEAREA": None,
               "ANTENNAPINPARTIALCUTAREA": None, "ANTENNAPINDIFFAREA": None, "ANTENNAMODEL": 1,
               "ANTENNAPINGATEAREA": None, "ANTENNAPINMAXAREACAR": None, "ANTENNAPINMAXSIDEAREACAR": None,
               "ANTENNAPINMAXCUTCAR": None}
NET_OPTIONS = {"SOURCE": 1, "XTALK": 1, "FREQUENCY": 1, "ORIGINAL": 1, "USE": 1, "PATTERN": 1, "ESTCAP": 1,
               "WEIGHT": 1, "VOLTAGE": 1, "SHIELDNET": 1}


class DefError(Exception):
    pass


# Technology

def read_tech(path):
    """Default width of each routing layer and the shapes of the fixed vias, in um."""
    widths, vias, routing = {}, {}, set()
    kind, name, layer = None, None, None
    for line in open(path):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if kind is None:
            if words[0] == "LAYER" and len(words) == 2 or words[0] == "VIA" and words[2:] in ([], ["DEFAULT"]):
                kind, name = words[0], words[1]
                if kind == "VIA":
                    vias[name] = []
            elif words[0] in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
                kind, name = "OTHER", words[1]
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") and len(words) == 1:
                kind, name = "OTHER", words[0]
            continue
        if kind and words[:2] == ["END", name]:
            kind, name = None, None
            continue
        if kind == "LAYER":
            if words[:2] == ["TYPE", "ROUTING"]:
                routing.add(name)
            elif words[0] == "WIDTH" and words[2:] == [";"] and name not in widths:
                widths[name] = float(words[1])
        elif kind == "VIA":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                vias[name].append((layer, *(float(value) for value in words[1:5])))
    return {layer: width for layer, width in widths.items() if layer in routing}, vias, routing


# Statements

def statements(path):
    """Yield (line number, words) for each statement, and the section ends as their own statements."""
    words, start = [], 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if "#" in line:
                line = re.sub(r"(^|\s)#.*", "", line)
            # Quoted words are read only when they hold no space or semicolon
            if '"' in line and (line.count('"') % 2 or any(re.search(r"[\s;]", text)
                                                             for text in re.findall(r'"([^"]*)"', line))):
                raise DefError(f"line {number}: quoted text with spaces or semicolons is not read")
            parts = line.split()
            if not parts:
                continue
            if not words:
                start = number
                if parts[0] == "END":
                    yield number, parts
                    continue
            for part in parts:
                if part.endswith(";") and part != ";":
                    words.append(part[:-1])
                    part = ";"
                if part == ";":
                    yield start, words
                    words = []
                    start = number
                else:
                    words.append(part)
    if words:
        raise DefError(f"line {start}: statement without its semicolon at the end of the file")


class Cursor:
    """Read position in the words of one statement."""

    def __init__(self, words, line):
        self.words, self.at, self.line = words, 0, line

    def more(self):
        return self.at < len(self.words)

    def peek(self, ahead=0):
        at = self.at + ahead
        return self.words[at] if at < len(self.words) else None

    def take(self):
        if self.at >= len(self.words):
            self.fail("statement ends early")
        word = self.words[self.at]
        self.at += 1
        return word

    def expect(self, word):
        if self.take() != word:
            self.fail(f"expected {word}")

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            try:
                return float(word)
            except ValueError:
                self.fail(f"expected a number, found {word}")

    def point(self):
        self.expect("(")
        x, y = self.number(), self.number()
        self.expect(")")
        return x, y

    def fail(self, text):
        shown = " ".join(self.words[max(0, self.at - 6):self.at + 4])
        raise DefError(f"statement at line {self.line}: {text}, near '{shown}'")


# Geometry

def turn_box(box, orient):
    turn = TURNS[orient]
    (x0, y0), (x1, y1) = turn(box[0], box[1]), turn(box[2], box[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def polygon_box(cursor):
    """Bounding box of a polygon's points, which may repeat a coordinate with *."""
    xs, ys = [], []
    while cursor.peek() == "(":
        cursor.take()
        x, y = cursor.take(), cursor.take()
        xs.append(xs[-1] if x == "*" else int(x))
        ys.append(ys[-1] if y == "*" else int(y))
        cursor.expect(")")
    if len(xs) < 3:
        cursor.fail("polygon with fewer than three points")
    return (min(xs), min(ys), max(xs), max(ys))


class KeepoutCheck:
    """Counts the shapes of a layout and those whose area overlaps the keep-out's interior.

    A shape is inside when it shares area with the open square, so a cell that
    abuts the square's edge or a wire whose edge runs along it is outside, and
    a wire whose edge crosses the edge by one database unit is inside.
    """

    def __init__(self, share, grid, widths, tech_vias, sizes):
        self.share = share
        self.grid = grid
        self.square = None
        self.widths = widths
        self.tech_vias = tech_vias
        self.sizes = sizes
        self.units = None
        self.die = None
        self.vias = {}
        self.rules = {}
        self.totals = {kind: 0 for kind in KINDS}
        self.inside = {kind: 0 for kind in KINDS}
        self.examples = []

    def hit(self, box):
        x0, y0, x1, y1 = self.square
        return box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0

    def count(self, kind, name, box):
        self.totals[kind] += 1
        if self.hit(box):
            self.inside[kind] += 1
            if len(self.examples) < 20:
                self.examples.append((kind, name, box))
            return True
        return False

    # Header

    def header(self, cursor):
        keyword = cursor.take()
        if keyword == "UNITS":
            for word in ("DISTANCE", "MICRONS"):
                cursor.expect(word)
            self.units = cursor.number()
            self.set_square()
        elif keyword == "DIEAREA":
            points = []
            while cursor.more():
                points.append(cursor.point())
            if len(points) != 2:
                cursor.fail("the check takes a rectangular die only")
            (x0, y0), (x1, y1) = points
            self.die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            self.set_square()

    def set_square(self):
        if self.units is None or self.die is None:
            return
        die = [value / self.units for value in self.die]
        self.square = tuple(round(value * self.units) for value in keepout_square(die, self.share, self.grid))

    def via_shapes(self, name, cursor):
        shapes = self.vias.get(name)
        if shapes is None:
            cursor.fail(f"via {name} is defined neither in the DEF nor in the technology LEF")
        return shapes

    # Vias

    def via(self, cursor):
        cursor.expect("-")
        name = cursor.take()
        shapes = []
        generated = {}
        while cursor.more():
            cursor.expect("+")
            keyword = cursor.take()
            if keyword == "VIARULE":
                cursor.take()
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                generated[keyword] = (cursor.number(), cursor.number())
            elif keyword == "LAYERS":
                generated[keyword] = (cursor.take(), cursor.take(), cursor.take())
            elif keyword in ("ENCLOSURE", "OFFSET"):
                generated[keyword] = tuple(cursor.number() for _ in range(4))
            elif keyword == "PATTERN":
                cursor.take()
            elif keyword == "RECT":
                layer = cursor.take()
                if cursor.peek() == "+":
                    cursor.expect("+")
                    cursor.expect("MASK")
                    cursor.take()
                (x0, y0), (x1, y1) = cursor.point(), cursor.point()
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword == "POLYGON":
                layer = cursor.take()
                if cursor.peek() == "+":
                    cursor.expect("+")
                    cursor.expect("MASK")
                    cursor.take()
                shapes.append((layer, *polygon_box(cursor)))
            else:
                cursor.fail(f"via keyword {keyword} is not read")
        if generated:
            if not {"CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"} <= set(generated):
                cursor.fail(f"via {name} lacks part of its rule")
            cut_x, cut_y = generated["CUTSIZE"]
            space_x, space_y = generated["CUTSPACING"]
            rows, columns = generated.get("ROWCOL", (1, 1))
            origin_x, origin_y = generated.get("ORIGIN", (0, 0))
            offsets = generated.get("OFFSET", (0, 0, 0, 0))
            bottom, cut, top = generated["LAYERS"]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            enclosure = generated["ENCLOSURE"]
            shapes.append((cut, origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))
            for layer, enclose_x, enclose_y, shift_x, shift_y in (
                    (bottom, enclosure[0], enclosure[1], offsets[0], offsets[1]),
                    (top, enclosure[2], enclosure[3], offsets[2], offsets[3])):
                shapes.append((layer, origin_x + shift_x - half_x - enclose_x, origin_y + shift_y - half_y - enclose_y,
                               origin_x + shift_x + half_x + enclose_x, origin_y + shift_y + half_y + enclose_y))
        if not shapes:
            cursor.fail(f"via {name} has no shape")
        self.vias[name] = shapes

    def tech_via_shapes(self):
        for name, shapes in self.tech_vias.items():
            if name not in self.vias:
                self.vias[name] = [(layer, *(round(value * self.units) for value in box)) for layer, *box in shapes]

    # Nondefault rules

    def rule(self, cursor):
        cursor.expect("-")
        name = cursor.take()
        layers = {}
        while cursor.more():
            cursor.expect("+")
            keyword = cursor.take()
            if keyword == "HARDSPACING":
                continue
            if keyword == "LAYER":
                layer = cursor.take()
                values = {}
                while cursor.peek() in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                    key = cursor.take()
                    values[key] = cursor.number()
                if "WIDTH" not in values:
                    cursor.fail(f"rule {name} gives {layer} no width")
                layers[layer] = values
            elif keyword in ("VIA", "VIARULE"):
                cursor.take()
            elif keyword == "MINCUTS":
                cursor.take()
                cursor.number()
            elif keyword == "PROPERTY":
                cursor.take()
                cursor.take()
            else:
                cursor.fail(f"rule keyword {keyword} is not read")
        self.rules[name] = layers

    # Components

    def component(self, cursor):
        cursor.expect("-")
        name, master = cursor.take(), cursor.take()
        place = None
        while cursor.more():
            cursor.expect("+")
            keyword = cursor.take()
            if keyword in PLACEMENTS:
                place = cursor.point() + (cursor.take(),)
            elif keyword == "UNPLACED":
                place = None
            elif keyword == "HALO":
                if cursor.peek() == "SOFT":
                    cursor.take()
                for _ in range(4):
                    cursor.number()
            elif keyword == "PROPERTY":
                while cursor.more() and cursor.peek() != "+":
                    cursor.take()
            elif keyword in COMPONENT_OPTIONS:
                for _ in range(COMPONENT_OPTIONS[keyword]):
                    cursor.take()
            else:
                cursor.fail(f"component keyword {keyword} is not read")
        if place is None:
            cursor.fail(f"component {name} is not placed")
        if master not in self.sizes:
            cursor.fail(f"no LEF gives the size of {master}")
        x, y, orient = place
        if orient not in TURNS:
            cursor.fail(f"orientation {orient}")
        width, height = (round(value * self.units) for value in self.sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.count("components", f"{name} ({master})", (x, y, x + width, y + height))

    # Pins

    def pin(self, cursor):
        cursor.expect("-")
        name = cursor.take()
        ports = [[[], None]]
        while cursor.more():
            cursor.expect("+")
            keyword = cursor.take()
            if keyword == "SPECIAL":
                continue
            if keyword == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif keyword == "LAYER":
                layer = cursor.take()
                self.shape_options(cursor)
                (x0, y0), (x1, y1) = cursor.point(), cursor.point()
                ports[-1][0].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif keyword == "POLYGON":
                layer = cursor.take()
                self.shape_options(cursor)
                ports[-1][0].append((layer, polygon_box(cursor)))
            elif keyword == "VIA":
                via = cursor.take()
                self.shape_options(cursor)
                x, y = cursor.point()
                for layer, *box in self.via_shapes(via, cursor):
                    ports[-1][0].append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
            elif keyword in PLACEMENTS:
                x, y = cursor.point()
                orient = cursor.take()
                if orient not in TURNS:
                    cursor.fail(f"orientation {orient}")
                ports[-1][1] = (x, y, orient)
            elif keyword in PIN_OPTIONS:
                if PIN_OPTIONS[keyword] is None:
                    cursor.number()
                    if cursor.peek() == "LAYER":
                        cursor.take()
                        cursor.take()
                else:
                    cursor.take()
            else:
                cursor.fail(f"pin keyword {keyword} is not read")
        boxes = []
        for shapes, place in ports:
            if shapes and place is None:
                cursor.fail(f"pin {name} has a port with shapes but no placement")
            for layer, box in shapes:
                x, y, orient = place
                box = turn_box(box, orient)
                boxes.append((box[0] + x, box[1] + y, box[2] + x, box[3] + y))
        if not boxes:
            cursor.fail(f"pin {name} has no placed shape")
        self.totals["pins"] += 1
        inside = [box for box in boxes if self.hit(box)]
        if inside:
            self.inside["pins"] += 1
            if len(self.examples) < 20:
                self.examples.append(("pins", name, inside[0]))

    def shape_options(self, cursor):
        while cursor.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
            cursor.take()
            cursor.number()

    # Blockages and fill

    def blockage(self, cursor):
        """Blockages mark the keep-out itself and are not shapes, but every line must still be read."""
        cursor.expect("-")
        kind = cursor.take()
        if kind not in ("LAYER", "PLACEMENT"):
            cursor.fail(f"blockage kind {kind} is not read")
        if kind == "LAYER":
            cursor.take()
        while cursor.peek() == "+":
            cursor.take()
            keyword = cursor.take()
            if keyword in ("SPACING", "DESIGNRULEWIDTH", "MASK", "PARTIAL"):
                cursor.number()
            elif keyword == "COMPONENT":
                cursor.take()
            elif keyword not in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET", "SOFT"):
                cursor.fail(f"blockage keyword {keyword} is not read")
        while cursor.more():
            shape = cursor.take()
            if shape == "RECT":
                cursor.point()
                cursor.point()
            elif shape == "POLYGON":
                polygon_box(cursor)
            else:
                cursor.fail(f"blockage shape {shape} is not read")

    def fill(self, cursor):
        cursor.expect("-")
        kind = cursor.take()
        if kind == "LAYER":
            layer = cursor.take()
        elif kind == "VIA":
            via = cursor.take()
        else:
            cursor.fail(f"fill kind {kind} is not read")
        while cursor.peek() == "+":
            cursor.take()
            keyword = cursor.take()
            if keyword == "MASK":
                cursor.number()
            elif keyword != "OPC":
                cursor.fail(f"fill keyword {keyword} is not read")
        while cursor.more():
            if kind == "VIA":
                x, y = cursor.point()
                for _, *box in self.via_shapes(via, cursor):
                    self.count("fill shapes", f"fill via {via}", (x + box[0], y + box[1], x + box[2], y + box[3]))
                continue
            shape = cursor.take()
            if shape == "RECT":
                (x0, y0), (x1, y1) = cursor.point(), cursor.point()
                self.count("fill shapes", f"fill on {layer}", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif shape == "POLYGON":
                self.count("fill shapes", f"fill on {layer}", polygon_box(cursor))
            else:
                cursor.fail(f"fill shape {shape} is not read")

    # Nets

    def net(self, cursor, special):
        cursor.expect("-")
        name = cursor.take()
        while cursor.peek() == "(":
            cursor.take()
            while cursor.peek() != ")":
                cursor.take()
            cursor.take()
        if cursor.peek() == "MUSTJOIN":
            cursor.fail("MUSTJOIN nets are not read")
        rule = None
        wiring = []
        while cursor.more():
            cursor.expect("+")
            keyword = cursor.take()
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if keyword == "SHIELD":
                    cursor.take()
                wiring.append(cursor.at)
                self.skip_wiring(cursor, special)
            elif keyword == "NONDEFAULTRULE":
                rule = cursor.take()
                if rule not in self.rules:
                    cursor.fail(f"rule {rule} is not defined in the DEF")
            elif keyword == "FIXEDBUMP":
                continue
            elif keyword == "PROPERTY":
                while cursor.more() and cursor.peek() != "+":
                    cursor.take()
            elif keyword in ("RECT", "POLYGON", "VIA") and special:
                self.special_shape(cursor, name, keyword)
            elif keyword in NET_OPTIONS:
                cursor.take()
            else:
                cursor.fail(f"net keyword {keyword} is not read")
        end = cursor.at
        for start in wiring:
            cursor.at = start
            if special:
                self.special_wiring(cursor, name)
            else:
                self.wiring(cursor, name, rule)
        cursor.at = end

    def skip_wiring(self, cursor, special):
        """Step past one wiring statement, up to the next option of the net."""
        words = cursor.words
        at = cursor.at
        while at < len(words):
            if words[at] == "+" and not (special and at + 1 < len(words) and words[at + 1] in ("SHAPE", "STYLE", "MASK")):
                break
            at += 1
        cursor.at = at

    def wiring(self, cursor, name, rule):
        """Regular wiring. A segment is widened by half the layer's width, and each end is
        extended by the extension written at its point, else by half the width."""
        words = cursor.words
        rules = self.rules.get(rule, {}) if rule else {}
        path_rules = rules
        layer = None
        half = extension = 0
        previous = None
        at = cursor.at

        def set_layer(new_layer):
            nonlocal layer, half, extension
            layer = new_layer
            values = path_rules.get(layer)
            if values is None:
                if layer not in self.widths:
                    cursor.at = at
                    cursor.fail(f"{layer} is not a routing layer of the technology LEF")
                width = round(self.widths[layer] * self.units)
                half = width / 2
                extension = half
            else:
                half = values["WIDTH"] / 2
                extension = values.get("WIREEXT", half)

        while at < len(words):
            word = words[at]
            if word == "+":
                break
            if word == "NEW" or layer is None:
                if word == "NEW":
                    at += 1
                path_rules = rules
                if words[at + 1] == "TAPER":
                    path_rules = {}
                    new_layer = words[at]
                    at += 2
                elif words[at + 1] == "TAPERRULE":
                    path_rules = self.rules.get(words[at + 2])
                    if path_rules is None:
                        cursor.at = at
                        cursor.fail(f"taper rule {words[at + 2]} is not defined in the DEF")
                    new_layer = words[at]
                    at += 3
                else:
                    new_layer = words[at]
                    at += 1
                if words[at] == "STYLE":
                    cursor.at = at
                    cursor.fail("wire styles are not read")
                set_layer(new_layer)
                previous = None
                continue
            if word == "(":
                x, y = words[at + 1], words[at + 2]
                if words[at + 3] == ")":
                    ext = extension
                    at += 4
                elif words[at + 4] == ")":
                    ext = int(words[at + 3])
                    at += 5
                else:
                    cursor.at = at
                    cursor.fail("malformed point")
                if previous is None:
                    previous = (int(x), int(y), ext)
                    continue
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                x0, y0, ext0 = previous
                if x0 != x and y0 != y:
                    cursor.at = at
                    cursor.fail("diagonal wire segments are not read")
                if y0 == y:
                    box = (min(x0, x) - (ext0 if x0 <= x else ext), y - half,
                           max(x0, x) + (ext if x0 <= x else ext0), y + half)
                    if x0 == x:
                        box = (x - max(ext0, ext, half), y - max(ext0, ext, half),
                               x + max(ext0, ext, half), y + max(ext0, ext, half))
                else:
                    box = (x - half, min(y0, y) - (ext0 if y0 <= y else ext),
                           x + half, max(y0, y) + (ext if y0 <= y else ext0))
                self.count("wire segments", f"{name} on {layer}", box)
                previous = (x, y, ext)
                continue
            if word == "MASK":
                at += 2
                continue
            if word == "VIRTUAL":
                # A virtual segment joins two points without metal
                if words[at + 1] != "(" or words[at + 4] != ")":
                    cursor.at = at
                    cursor.fail("malformed virtual point")
                x, y = words[at + 2], words[at + 3]
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                previous = (x, y, extension)
                at += 5
                continue
            if word == "RECT":
                if previous is None or words[at + 1] != "(" or words[at + 6] != ")":
                    cursor.at = at
                    cursor.fail("malformed patch")
                x, y = previous[0], previous[1]
                x0, y0, x1, y1 = (int(value) for value in words[at + 2:at + 6])
                self.count("wire segments", f"{name} patch on {layer}",
                           (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)))
                at += 7
                continue
            # Anything else is a via at the last point, and a wire after it runs on its other layer
            if previous is None:
                cursor.at = at
                cursor.fail(f"via {word} before any point")
            shapes = self.vias.get(word)
            if shapes is None:
                cursor.at = at
                cursor.fail(f"via {word} is defined neither in the DEF nor in the technology LEF")
            at += 1
            orient = "N"
            if at < len(words) and words[at] in TURNS:
                orient = words[at]
                at += 1
            self.place_via("vias", f"{name} via {word}", shapes, previous[0], previous[1], orient)
            layers = [shape[0] for shape in shapes if shape[0] in self.widths]
            if layer in layers and len(set(layers)) == 2:
                set_layer(next(other for other in layers if other != layer))
                previous = (previous[0], previous[1], extension)
        cursor.at = at

    def place_via(self, kind, name, shapes, x, y, orient):
        boxes = [turn_box(box, orient) for _, *box in shapes]
        self.totals[kind] += 1
        if any(self.hit((x + b[0], y + b[1], x + b[2], y + b[3])) for b in boxes):
            self.inside[kind] += 1
            if len(self.examples) < 20:
                box = (x + min(b[0] for b in boxes), y + min(b[1] for b in boxes),
                       x + max(b[2] for b in boxes), y + max(b[3] for b in boxes))
                self.examples.append((kind, name, box))

    def special_wiring(self, cursor, name):
        """Special wiring. A segment is widened by half its written width, and its ends are
        flush with their points unless an extension is written there."""
        layer = None
        half = 0
        previous = None
        while cursor.more():
            word = cursor.peek()
            if word == "+":
                if cursor.peek(1) not in ("SHAPE", "STYLE", "MASK"):
                    break
                cursor.take()
                keyword = cursor.take()
                if keyword == "STYLE":
                    cursor.fail("wire styles are not read")
                cursor.take()
                continue
            if word == "NEW" or layer is None:
                if word == "NEW":
                    cursor.take()
                layer = cursor.take()
                half = cursor.number() / 2
                previous = None
                continue
            if word == "(":
                cursor.take()
                x, y = cursor.take(), cursor.take()
                ext = 0
                if cursor.peek() != ")":
                    ext = cursor.number()
                cursor.expect(")")
                if previous is None:
                    previous = (int(x), int(y), ext)
                    continue
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                x0, y0, ext0 = previous
                if x0 != x and y0 != y:
                    cursor.fail("diagonal wire segments are not read")
                if y0 == y:
                    box = (min(x0, x) - (ext0 if x0 <= x else ext), y - half,
                           max(x0, x) + (ext if x0 <= x else ext0), y + half)
                else:
                    box = (x - half, min(y0, y) - (ext0 if y0 <= y else ext),
                           x + half, max(y0, y) + (ext if y0 <= y else ext0))
                self.count("supply wire shapes", f"{name} on {layer}", box)
                previous = (x, y, ext)
                continue
            if word == "MASK":
                cursor.take()
                cursor.take()
                continue
            via = cursor.take()
            if previous is None:
                cursor.fail(f"via {via} before any point")
            shapes = self.via_shapes(via, cursor)
            orient = "N"
            if cursor.peek() in TURNS:
                orient = cursor.take()
            columns = rows = 1
            step_x = step_y = 0
            if cursor.peek() == "DO":
                cursor.take()
                columns = cursor.number()
                cursor.expect("BY")
                rows = cursor.number()
                cursor.expect("STEP")
                step_x, step_y = cursor.number(), cursor.number()
            for column in range(columns):
                for row in range(rows):
                    self.place_via("supply vias", f"{name} via {via}", shapes,
                                   previous[0] + column * step_x, previous[1] + row * step_y, orient)
            layers = [shape[0] for shape in shapes if shape[0] in self.widths]
            if layer in layers and len(set(layers)) == 2:
                layer = next(other for other in layers if other != layer)

    def special_shape(self, cursor, name, keyword):
        if keyword == "VIA":
            via = cursor.take()
            if cursor.peek() == "+":
                cursor.expect("+")
                cursor.expect("MASK")
                cursor.take()
            shapes = self.via_shapes(via, cursor)
            orient = cursor.take() if cursor.peek() in TURNS else "N"
            while cursor.peek() == "(":
                x, y = cursor.point()
                self.place_via("supply vias", f"{name} via {via}", shapes, x, y, orient)
            return
        layer = cursor.take()
        if cursor.peek() == "+":
            cursor.expect("+")
            cursor.expect("MASK")
            cursor.take()
        if keyword == "RECT":
            (x0, y0), (x1, y1) = cursor.point(), cursor.point()
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        else:
            box = polygon_box(cursor)
        self.count("supply wire shapes", f"{name} {keyword.lower()} on {layer}", box)


KINDS = ("components", "pins", "wire segments", "vias", "supply wire shapes", "supply vias", "fill shapes")
SECTIONS = {"VIAS": KeepoutCheck.via, "NONDEFAULTRULES": KeepoutCheck.rule,
            "COMPONENTS": KeepoutCheck.component, "PINS": KeepoutCheck.pin,
            "BLOCKAGES": KeepoutCheck.blockage, "FILLS": KeepoutCheck.fill,
            "SPECIALNETS": lambda check, cursor: check.net(cursor, True),
            "NETS": lambda check, cursor: check.net(cursor, False)}


def read_layout(path, check):
    """Read every statement into the check, and return the names of the sections read."""
    section = None
    seen = set()
    read = 0
    for line, words in statements(path):
        cursor = Cursor(words, line)

        # Header statements and section starts
        if section is None:
            keyword = words[0]
            if words == ["END", "DESIGN"]:
                return seen
            if keyword in HEADER_STATEMENTS:
                check.header(cursor)
                continue
            if keyword not in SECTIONS and keyword not in SHAPELESS_SECTIONS:
                cursor.fail(f"statement {keyword} is not read")
            if check.square is None:
                cursor.fail(f"{keyword} before the units and the die area")
            if keyword in seen:
                cursor.fail(f"second {keyword} section")
            if keyword in ("PINS", "NETS", "SPECIALNETS", "FILLS"):
                check.tech_via_shapes()
            section = keyword
            seen.add(section)
            declared = int(words[1]) if len(words) > 1 else None
            read = 0
            continue

        # Section ends
        if words[0] == "END":
            if words[1:] != [section]:
                cursor.fail(f"END inside {section}")
            if declared is not None and read != declared:
                cursor.fail(f"{section} declares {declared:,} entries and holds {read:,}")
            print(f"check_keepout: {section} read, {read:,} entries")
            section = None
            continue

        # Entries
        if section in SECTIONS:
            SECTIONS[section](check, cursor)
        read += 1
    raise DefError("the file ends before END DESIGN")


def main():
    parser = argparse.ArgumentParser(description="No cell, pin, wire or via of the layout in the northeast keep-out.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    args = parser.parse_args()
    start = time.time()

    settings = read_settings(args.settings)
    widths, tech_vias, _ = read_tech(args.tech_lef)
    grid = read_manufacturing_grid(args.tech_lef)
    sizes, _ = read_lef_sizes(args.lef)
    check = KeepoutCheck(float(settings["keepout_share"]), grid, widths, tech_vias, sizes)
    print(f"check_keepout: reading {args.def_file}")
    seen = read_layout(args.def_file, check)

    # Report the square and the figures
    units = check.units
    x0, y0, x1, y1 = (value / units for value in check.square)
    print(f"check_keepout: keep-out ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um, "
          f"{x1 - x0:.3f} um on a side, {settings['keepout_share']} of the die height")
    missing = [section for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") if section not in seen]
    if missing:
        print(f"check_keepout: FAIL, no {', '.join(missing)} section, so the layout cannot be judged")
        return 2
    figures = ", ".join(f"{check.inside[kind]} of {check.totals[kind]:,} {kind}" for kind in KINDS)
    print(f"check_keepout: inside: {figures}")
    for kind, name, box in check.examples:
        print(f"check_keepout:   {kind[:-1] if kind.endswith('s') else kind} {name} at "
              f"({box[0] / units:.3f}, {box[1] / units:.3f}) to ({box[2] / units:.3f}, {box[3] / units:.3f})")
    found = sum(check.inside.values())
    print(f"check_keepout: read in {time.time() - start:.1f} s")
    if found:
        print(f"check_keepout: FAIL, {found} shapes inside the keep-out")
        return 1
    print("check_keepout: pass, nothing inside the keep-out")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_keepout: could not run: {error}")
        sys.exit(2)

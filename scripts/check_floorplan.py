#!/usr/bin/env python3
"""Floorplan and scan check of a placed l2c layout."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI"}
PATH_CELLS = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")

# Targets that the settings must keep
TARGETS = {"utilization": 0.45, "aspect": 1.5, "keepout_share": 0.2}
TARGET_SIDES = {"core0_*": "left", "core1_*": "left", "core_irq": "left", "dma_*": "bottom",
                "mem_*": "right", "ring_*": "top"}


# Settings

def tcl_words(text):
    """Split Tcl text into commands of words, keeping braced words whole."""
    commands, words, word, depth, comment = [], [], "", 0, False
    for char in text + "\n":
        if comment:
            comment = char != "\n"
            continue
        if depth == 0 and char == "#" and not words and not word:
            comment = True
        elif char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif depth == 0 and char in " \t\n":
            if word:
                words.append(word)
                word = ""
            if char == "\n" and words:
                commands.append(words)
                words = []
        else:
            word += char
    return commands


def read_settings(path):
    settings = {}
    for words in tcl_words(open(path).read()):
        if words[0] == "set" and len(words) == 3:
            settings[words[1]] = words[2]
    return settings


def tcl_list(text):
    words = tcl_words(text.replace("\n", " "))
    return words[0] if words else []


# Views

def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_tech_lef(path):
    """Return the spacing table of each routing layer and the shapes of the fixed vias."""
    spacing, vias = {}, {}
    kind, name, layer, table = None, None, None, None
    for line in open(path):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if kind is None and (words[0] == "LAYER" and len(words) == 2 or
                             words[0] == "VIA" and words[2:] in ([], ["DEFAULT"])):
            kind, name = words[0], words[1]
            if kind == "VIA":
                vias[name] = []
            continue
        if kind and words[:2] == ["END", name]:
            kind, name, table = None, None, None
            continue
        if kind == "LAYER":
            if words[0] == "SPACING" and len(words) == 3:
                spacing.setdefault(name, []).append((0.0, float(words[1])))
            elif words[0] == "SPACINGTABLE":
                table = spacing.setdefault(name, [])
            elif table is not None and words[0] == "WIDTH":
                table.append((float(words[1]), float(words[-2] if words[-1] == ";" else words[-1])))
        elif kind == "VIA":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                vias[name].append((layer, *(float(value) for value in words[1:5])))
    return spacing, vias


def read_manufacturing_grid(path):
    for line in open(path):
        words = line.split("#")[0].replace(";", " ; ").split()
        if words[:1] == ["MANUFACTURINGGRID"]:
            return float(words[1])
    raise ValueError(f"no MANUFACTURINGGRID in {path}")


def keepout_square(die, share, grid):
    """Northeast keep-out in um, its side rounded up to the manufacturing grid as the floorplan does."""
    side = math.ceil(share * (die[3] - die[1]) / grid - 1e-6) * grid
    return (die[2] - side, die[3] - side, die[2], die[3])


def spacing_for(table, width):
    """Least spacing to a shape whose narrow side is width, by the layer's table."""
    return max((value for least, value in table if width >= least), default=0.0)


def read_def(path, tech_vias=None):
    text = open(path).read()
    layout = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    units = layout["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    layout["die"] = [int(value) / units for value in die]
    layout["rows"] = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
                      for x, y, count, step in re.findall(
                          r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    layout["components"] = []
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            layout["components"].append((name, master, int(x) / units, int(y) / units, orient))
    layout["pins"] = []
    for entry in section("PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        shapes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", port)
            if not place:
                continue
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            shapes += [(layer, x + int(a) / units, y + int(b) / units, x + int(c) / units, y + int(d) / units)
                       for layer, a, b, c, d in re.findall(
                           r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)]
        layout["pins"].append((match.group(1), "SPECIAL" in entry, shapes))
    # Via shapes, from the DEF's own definitions or the technology's fixed vias
    via_shapes = {name: [(layer, *(value / units for value in box)) for layer, *box in shapes]
                  for name, shapes in (tech_vias or {}).items()}
    for entry in section("VIAS").split(";"):
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        shapes = []
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) \S+ (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, *enclosure = rule.groups()
            rows, columns = (1, 1)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            if rowcol:
                rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            array_x = columns * int(cut_x) + (columns - 1) * int(space_x)
            array_y = rows * int(cut_y) + (rows - 1) * int(space_y)
            for layer, enclose_x, enclose_y in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
                half_x = (array_x / 2 + int(enclose_x)) / units
                half_y = (array_y / 2 + int(enclose_y)) / units
                shapes.append((layer, -half_x, -half_y, half_x, half_y))
        for layer, a, b, c, d in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, int(a) / units, int(b) / units, int(c) / units, int(d) / units))
        via_shapes[match.group(1)] = shapes

    layout["special"] = []
    special = section("SPECIALNETS")
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(met\d|li1) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+)(?: \S+)? \) \( (-?\d+|\*) (-?\d+|\*)", special):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        # Special wires end flush with their end points, so only the width widens them
        half = int(width) / units / 2
        box = sorted((int(x1) / units, int(x2) / units)), sorted((int(y1) / units, int(y2) / units))
        along_x = half if box[0][0] == box[0][1] else 0.0
        along_y = half if box[1][0] == box[1][1] else 0.0
        layout["special"].append((layer, box[0][0] - along_x, box[1][0] - along_y,
                                  box[0][1] + along_x, box[1][1] + along_y))
    for layer, x, y, via in re.findall(r"(met\d|li1) \d+ (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) \) ([A-Za-z]\S*)", special):
        x, y = int(x) / units, int(y) / units
        for via_layer, x0, y0, x1, y1 in via_shapes.get(via, [(layer, -1.0, -1.0, 1.0, 1.0)]):
            layout["special"].append((via_layer, x + x0, y + y0, x + x1, y + y1))
    layout["nets"] = {}
    layout["wires"] = []
    for entry in section("NETS").split(";"):
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        layout["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        for layer, points in re.findall(r"(?:ROUTED|NEW) (met\d|li1)((?: \( [-\d*]+ [-\d*]+(?: \S+)? \))+)", entry):
            coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            previous = None
            for x, y in coordinates:
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous:
                    layout["wires"].append((layer, min(x, previous[0]), min(y, previous[1]),
                                            max(x, previous[0]), max(y, previous[1])))
                previous = (x, y)
    return layout


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def component_box(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Checks

class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, ok, text):
        print(f"check_floorplan: {'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files with the cell sizes; default the kit's")
    parser.add_argument("--tech-lef", help="technology LEF with the spacing rules; default the kit's")
    parser.add_argument("--unstitched", action="store_true", help="accept a layout before scan stitching")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = args.lef
    if not lefs:
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
        lefs = [os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")]
        lefs += sorted(glob.glob(os.path.join(kit, "sky130_sram_macros", "lef", "sky130_sram_*.lef")))
    sizes, classes = read_lef_sizes(lefs)
    tech_lef = args.tech_lef or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                                             "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef")
    spacing_rules, tech_vias = read_tech_lef(tech_lef)
    layout = read_def(args.def_file, tech_vias)
    check = Checker()
    die = layout["die"]
    print(f"check_floorplan: {args.def_file}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"{len(layout['components'])} components, {len(layout['pins'])} pins")
    missing = sorted({master for _, master, *_ in layout["components"] if master not in sizes})
    if missing:
        check.report(False, f"no size for masters {', '.join(missing[:5])}")
        return 1

    # Settings and outline against the targets
    wrong = [f"{key} {settings.get(key)}" for key, value in TARGETS.items()
             if abs(float(settings.get(key, "nan")) - value) > 1e-9]
    check.report(not wrong, "settings keep utilization 45%, aspect 3:2 and a keep-out of a fifth" +
                 (f" ({', '.join(wrong)})" if wrong else ""))
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check.report(abs(aspect - TARGETS["aspect"]) <= 0.01, f"outline {aspect:.3f}:1, wider east-west")

    # Keep-out square at the northeast corner
    keepout = keepout_square(die, float(settings["keepout_share"]), read_manufacturing_grid(tech_lef))
    print(f"check_floorplan: keep-out ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f})")

    # Utilization: cells with taps, without fill and decap, and macros, over the core less the keep-out
    row_height = min((b[3] - b[1] for c in layout["components"] for b in [component_box(c, sizes)]
                      if classes.get(c[1], "").startswith("CORE")), default=2.72)
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)
    keepout_in_core = max(0.0, min(keepout[2], core[2]) - max(keepout[0], core[0])) * \
        max(0.0, min(keepout[3], core[3]) - max(keepout[1], core[1]))
    area = 0.0
    for component in layout["components"]:
        master = component[1]
        kind = classes.get(master, "")
        if "SPACER" in kind or re.search(r"fill|decap", master):
            continue
        width, height = sizes[master]
        area += width * height
    free = (core[2] - core[0]) * (core[3] - core[1]) - keepout_in_core
    utilization = area / free
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    check.report(abs(utilization - target) <= tolerance,
                 f"utilization {100 * utilization:.2f}% against {100 * target:.0f}% +- {100 * tolerance:.0f}")

    # Nothing of the block inside the keep-out
    inside = [c[0] for c in layout["components"] if overlaps(component_box(c, sizes), keepout)]
    check.report(not inside, f"no cell or macro in the keep-out ({len(inside)} found{': ' + inside[0] if inside else ''})")
    inside = [r for r in rows if overlaps((r[0], r[1], r[0] + r[2], r[1] + row_height), keepout)]
    check.report(not inside, f"no row in the keep-out ({len(inside)} found)")
    inside = [p[0] for p in layout["pins"] for s in p[2] if overlaps(s[1:], keepout)]
    check.report(not inside, f"no pin shape in the keep-out ({len(inside)} found)")
    inside = [s for s in layout["special"] if overlaps(s[1:], keepout)]
    check.report(not inside, f"no supply wire in the keep-out ({len(inside)} found)")
    inside = [w for w in layout["wires"] if overlaps(w[1:], keepout) or
              (w[1] == w[3] or w[2] == w[4]) and keepout[0] < w[1] < keepout[2] and keepout[1] < w[2] < keepout[3]]
    check.report(not inside, f"no signal wire in the keep-out ({len(inside)} of {len(layout['wires'])} segments)")

    # Macros by master and number
    macro_pattern = re.compile(settings["macro_name_pattern"])
    banks, tags = {}, {}
    for component in layout["components"]:
        name, master = component[0], component[1]
        match = macro_pattern.search(name.replace("\\", ""))
        if master == settings["data_master"] and match:
            banks[int(match.group(1))] = component
        elif master == settings["tag_master"] and match:
            tags[int(match.group(1))] = component
    check.report(sorted(banks) == list(range(8)) and sorted(tags) == [0, 1],
                 f"eight data macros and two tag macros found ({len(banks)} and {len(tags)})")
    if sorted(banks) != list(range(8)) or sorted(tags) != [0, 1]:
        return 1
    box = {("bank", k): component_box(c, sizes) for k, c in banks.items()}
    box.update({("tag", k): component_box(c, sizes) for k, c in tags.items()})
    orient = {("bank", k): ORIENTATIONS[c[4]] for k, c in banks.items()}
    orient.update({("tag", k): ORIENTATIONS[c[4]] for k, c in tags.items()})
    grid = 0.005
    off_grid = [k for k, b in box.items() if abs(b[0] / grid - round(b[0] / grid)) > 1e-6 or
                abs(b[1] / grid - round(b[1] / grid)) > 1e-6]
    check.report(not off_grid, f"macros on the {grid} um manufacturing grid ({len(off_grid)} off)")
    check.report(all(orient[("bank", k)] == "MX" for k in range(4)),
                 "banks 0 to 3 mirrored (MX), port 0 facing north: " + " ".join(orient[("bank", k)] for k in range(4)))
    check.report(all(orient[("bank", k)] == "R0" for k in range(4, 8)),
                 "banks 4 to 7 unmirrored (R0), port 0 facing south: " + " ".join(orient[("bank", k)] for k in range(4, 8)))
    check.report(all(abs(box[("bank", k)][1] - core[1]) < 0.01 for k in range(4)),
                 "banks 0 to 3 flush with the south edge of the core")
    north = die[3] - (core[1] - die[1])
    check.report(all(abs(box[("bank", k)][3] - north) < 0.01 for k in range(4, 7)),
                 "banks 4 to 6 flush with the north edge of the core, as far in as the south row")
    check.report(box[("bank", 7)][3] <= keepout[1],
                 f"bank 7 below the keep-out (top {box[('bank', 7)][3]:.2f}, keep-out from {keepout[1]:.2f})")
    check.report(all(abs(box[("bank", k)][0] - box[("bank", k + 4)][0]) < 0.01 for k in range(4)),
                 "bank k and bank k+4 share a column")
    spacing = float(settings["macro_spacing"])
    gaps = [box[("bank", k + 1)][0] - box[("bank", k)][2] for k in range(3)]
    gcell = float(settings["gcell"])
    check.report(spacing <= gaps[0] < spacing + gcell and spacing <= gaps[2] < spacing + gcell,
                 f"{spacing:.0f} um between the macros of a row, within a router cell "
                 f"({gaps[0]:.2f}, {gaps[2]:.2f})")
    check.report(gaps[1] > 4 * spacing, f"middle gap of {gaps[1]:.1f} um")
    tag0, tag1 = box[("tag", 0)], box[("tag", 1)]
    check.report(orient[("tag", 0)] == "R0" and orient[("tag", 1)] == "MY",
                 f"tag 0 unmirrored and tag 1 mirrored (MY): {orient[('tag', 0)]} {orient[('tag', 1)]}")
    channel = tag1[0] - tag0[2]
    check.report(abs(tag0[1] - tag1[1]) < 0.01 and channel >= 30.0,
                 f"tags side by side, port-1 edges {channel:.2f} um apart (at least 30)")
    spine = (box[("bank", 0)][3], box[("bank", 4)][1])
    check.report(spine[0] <= tag0[1] and tag0[3] <= spine[1] and tag0[0] < (die[0] + die[2]) / 2 < tag1[2],
                 "tags at the middle of the spine")

    # Pin sides and layers
    sides = dict(zip(tcl_list(settings["pin_sides"])[0::2], tcl_list(settings["pin_sides"])[1::2]))
    wrong = [f"{pattern} not {side}" for pattern, side in TARGET_SIDES.items()
             if pattern not in tcl_list(sides.get(side, ""))]
    check.report(not wrong, "settings put core ports west, DMA south, memory master east and ring north" +
                 (f" ({', '.join(wrong)})" if wrong else ""))
    layers = {"left": settings["pin_hor_layer"], "right": settings["pin_hor_layer"],
              "bottom": settings["pin_ver_layer"], "top": settings["pin_ver_layer"]}
    ranges = {"left": ("y", spine[0], spine[1]), "right": ("y", spine[0], box[("bank", 7)][1]),
              "bottom": ("x", box[("bank", 1)][2], box[("bank", 2)][0]),
              "top": ("x", box[("bank", 5)][2], box[("bank", 6)][0])}
    wrong = []
    for name, special, shapes in layout["pins"]:
        if special:
            continue
        expected = next((side for side, patterns in sides.items()
                         if any(fnmatch.fnmatchcase(name, p) for p in tcl_list(patterns))), None)
        if not shapes:
            wrong.append(f"{name} has no shape")
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        edge = min((abs(x0 - die[0]), "left"), (abs(die[2] - x1), "right"),
                   (abs(y0 - die[1]), "bottom"), (abs(die[3] - y1), "top"))[1]
        axis, low, high = ranges[edge]
        middle = (x0 + x1) / 2 if axis == "x" else (y0 + y1) / 2
        if edge != expected:
            wrong.append(f"{name} on the {edge} edge, expected {expected}")
        elif layer != layers[edge]:
            wrong.append(f"{name} on {layer}, expected {layers[edge]}")
        elif not low <= middle <= high:
            wrong.append(f"{name} at {middle:.1f} um, outside {low:.1f} to {high:.1f} on the {edge} edge")
    signal_pins = sum(1 for p in layout["pins"] if not p[1])
    check.report(not wrong, f"{signal_pins} pins on their edges, ranges and layers" +
                 (f" ({len(wrong)} wrong, such as {wrong[0]})" if wrong else ""))

    # Pins against the supply grid
    check_pin_clearance(check, layout, spacing_rules)

    # Routing layers
    check.report(settings["signal_layers"] == "met1-met4", f"signal layers {settings['signal_layers']}")
    high = [w for w in layout["wires"] if w[0] not in ("li1", "met1", "met2", "met3", "met4")]
    high += [p for p in layout["pins"] if not p[1] and any(s[0] not in ("met1", "met2", "met3", "met4") for s in p[2])]
    check.report(not high, f"no signal wire or pin above met4 ({len(high)} found)")
    supply = {s[0] for s in layout["special"]}
    check.report("met5" in supply, f"supply grid on {', '.join(sorted(supply))}")

    # Scan chains
    check_chains(check, layout, settings, args.unstitched)

    print(f"check_floorplan: {check.failures} failed")
    return 1 if check.failures else 0


def check_pin_clearance(check, layout, spacing):
    """Every signal pin keeps its layer's spacing from the supply wires and via pads."""
    bucket = 10.0
    die = layout["die"]
    pins = defaultdict(list)
    for name, special, shapes in layout["pins"]:
        if special:
            continue
        for layer, x0, y0, x1, y1 in shapes:
            edge = min((abs(x0 - die[0]), "left"), (abs(die[2] - x1), "right"),
                       (abs(y0 - die[1]), "bottom"), (abs(die[3] - y1), "top"))[1]
            for column in range(int(x0 // bucket), int(x1 // bucket) + 1):
                for row in range(int(y0 // bucket), int(y1 // bucket) + 1):
                    pins[(layer, column, row)].append((name, edge, x0, y0, x1, y1))
    pin_layers = {key[0] for key in pins}
    nearest = {}
    wrong = {}
    reach = 10.0
    for layer, x0, y0, x1, y1 in layout["special"]:
        if layer not in pin_layers:
            continue
        seen = set()
        for column in range(int((x0 - reach) // bucket), int((x1 + reach) // bucket) + 1):
            for row in range(int((y0 - reach) // bucket), int((y1 + reach) // bucket) + 1):
                for pin in pins.get((layer, column, row), []):
                    if pin[0] in seen:
                        continue
                    seen.add(pin[0])
                    name, edge, a0, b0, a1, b1 = pin
                    gap = math.hypot(max(0.0, a0 - x1, x0 - a1), max(0.0, b0 - y1, y0 - b1))
                    width = max(min(x1 - x0, y1 - y0), min(a1 - a0, b1 - b0))
                    least = spacing_for(spacing.get(layer, []), width)
                    if gap < least - 1e-6 and gap < wrong.get(name, (math.inf,))[0]:
                        wrong[name] = (gap, layer, least)
                    if gap <= reach and gap < nearest.get(edge, (math.inf,))[0]:
                        nearest[edge] = (gap, layer)
    # Report the closest supply shape on each edge, if one lies within reach
    closest = ", ".join(f"{edge} {gap:.2f} um on {layer}" for edge, (gap, layer) in sorted(nearest.items()))
    check.report(not wrong, f"signal pins clear of supply wires and vias by the layer spacing "
                 f"({len(wrong)} too close; nearest within {reach:.0f} um: {closest or 'none'})")
    for name, (gap, layer, least) in sorted(wrong.items(), key=lambda item: item[1][0])[:10]:
        print(f"check_floorplan:       {name} {gap:.3f} um from a supply shape on {layer}, needs {least}")


def check_chains(check, layout, settings, unstitched):
    masters = {c[0]: c[1] for c in layout["components"]}
    loads = defaultdict(list)
    drivers = {}
    port_nets = defaultdict(list)
    net_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_nets[net].append(pin)
                continue
            net_of[(inst, pin)] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def scan_loads(net, seen=None):
        """SCD pins and scan outputs that a net reaches through buffers and inverters."""
        found = []
        seen = seen or set()
        if net in seen:
            return found
        seen.add(net)
        found += [("PORT", port) for port in port_nets.get(net, []) if port.startswith(settings["scan_out_port"])]
        for inst, pin in loads[net]:
            if pin == "SCD":
                found.append((inst, pin))
            elif pin == "A" and PATH_CELLS.search(masters[inst]):
                output = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
                if output:
                    found += scan_loads(output, seen)
        return found

    def clock_root(inst):
        net = net_of.get((inst, "CLK")) or net_of.get((inst, "CLK_N"))
        for _ in range(64):
            if net is None:
                return None
            if port_nets.get(net):
                return port_nets[net][0]
            driver = drivers.get(net)
            if driver is None:
                return None
            net = net_of.get((driver[0], "CLK")) or net_of.get((driver[0], "A"))
        return None

    chains = dict(zip(tcl_list(settings["scan_chains"])[0::2], tcl_list(settings["scan_chains"])[1::2]))
    domain_of_chain = {int(index): clock for clock, indexes in chains.items() for index in tcl_list(indexes)}
    sync_pattern = re.compile(settings["sync_first_stage_pattern"])
    scan_flops = {c[0] for c in layout["components"] if re.search(r"__s(e?df)", c[1])}
    stitched = []
    wrong = []
    for index in sorted(domain_of_chain):
        start = next((net for net, ports in port_nets.items()
                      if f"{settings['scan_in_port']}[{index}]" in ports), None)
        flops = []
        reached = scan_loads(start) if start else []
        while len(reached) == 1 and reached[0][0] != "PORT" and len(flops) <= len(scan_flops):
            flop = reached[0][0]
            flops.append(flop)
            reached = scan_loads(net_of.get((flop, "Q")))
        ends = reached == [("PORT", f"{settings['scan_out_port']}[{index}]")]
        if not ends:
            wrong.append(f"chain {index} breaks after {len(flops)} flops")
            continue
        stitched.append(index)
        domains = {clock_root(flop) for flop in flops}
        if domains != {domain_of_chain[index]}:
            wrong.append(f"chain {index} clocked by {', '.join(sorted(str(d) for d in domains))}")
        if flops and sync_pattern.search(flops[-1].replace("\\", "")):
            wrong.append(f"chain {index} ends on synchroniser stage {flops[-1]}")
        print(f"check_floorplan: chain {index}: {len(flops)} flops on {domain_of_chain[index]}")
    if not stitched and unstitched:
        print("check_floorplan: scan chains not stitched yet, accepted by --unstitched")
        return
    check.report(len(stitched) == len(domain_of_chain) and not wrong,
                 f"{len(stitched)} of {len(domain_of_chain)} scan chains stitched, each within one clock" +
                 (f" ({'; '.join(wrong[:3])})" if wrong else ""))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"check_floorplan: could not run: {error!r}")
        sys.exit(2)

#!/usr/bin/env python3
"""Abstract LEF of the routed l2c."""

import argparse
import re
import sys

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}
SUPPLY_USE = {"POWER", "GROUND"}


# Views

def read_tech(path):
    """Return the routing layers in order and the least spacing of each."""
    layers, spacing = [], {}
    name, table = None, False
    for line in open(path):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name = words[1]
        elif name and words[:2] == ["END", name]:
            name, table = None, False
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(name)
        elif name and words[0] == "SPACING" and len(words) >= 2:
            spacing.setdefault(name, float(words[1]))
        elif name and words[0] == "SPACINGTABLE":
            table = True
        elif name and table and words[0] == "WIDTH" and float(words[1]) == 0.0:
            spacing.setdefault(name, float(words[2]))
    return layers, spacing


def read_antenna(paths):
    """Return the gate and diffusion area of every pin of every cell, by (cell, pin)."""
    areas = {}
    cell, pin = None, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell, pin = words[1], None
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and cell and pin:
                gate, diffusion = areas.get((cell, pin), (0.0, 0.0))
                if words[0] == "ANTENNAGATEAREA":
                    gate = max(gate, float(words[1]))
                else:
                    diffusion = max(diffusion, float(words[1]))
                areas[(cell, pin)] = (gate, diffusion)
    return areas


def sections(path, wanted):
    """Yield (section, statement) for each statement of the wanted DEF sections, read as a stream."""
    current, statement = None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in wanted and len(words) >= 2:
                current = words[0]
            elif words[0] in ("UNITS", "DIEAREA"):
                yield words[0], line
            continue
        if words[:2] == ["END", current]:
            current, statement = None, []
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield current, " ".join(statement)
            statement = []


def read_def(path):
    layout = {"pins": {}, "special": {}, "components": {}, "nets": {}, "net_use": {}, "blockages": []}
    for section, text in sections(path, {"PINS", "SPECIALNETS", "COMPONENTS", "NETS", "BLOCKAGES"}):
        if section == "UNITS":
            layout["units"] = int(text.split()[3])
        elif section == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", text)]
            layout["die"] = tuple(value / layout["units"] for value in numbers[:4])
        elif section == "PINS":
            read_pin(layout, text)
        elif section == "SPECIALNETS":
            read_special(layout, text)
        elif section == "COMPONENTS":
            words = text.split()
            layout["components"][words[1]] = words[2]
        elif section == "BLOCKAGES" and text.split()[1] == "LAYER":
            numbers = [int(value) / layout["units"] for value in re.findall(r"-?\d+", text.split("RECT")[1])]
            layout["blockages"].append((text.split()[2], *numbers[:4]))
        elif section == "NETS":
            name = text.split()[1]
            layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            use = re.search(r"\+ USE (\S+)", text)
            if use:
                layout["net_use"][name] = use.group(1)
    return layout


def read_pin(layout, text):
    units = layout["units"]
    name = text.split()[1]
    net = re.search(r"\+ NET (\S+)", text).group(1)
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    shapes = []
    for port in text.split("+ PORT")[1:] or [text]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            continue
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *box in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x0, y0, x1, y1 = (int(value) for value in box)
            corners = [ORIENT[orient](*corner) for corner in ((x0, y0), (x1, y1))]
            xs = sorted(corner[0] + x for corner in corners)
            ys = sorted(corner[1] + y for corner in corners)
            shapes.append((layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
    layout["pins"][name] = {
        "net": net, "direction": direction.group(1) if direction else "INOUT",
        "use": use.group(1) if use else "SIGNAL", "shapes": shapes,
    }


def read_special(layout, text):
    """Keep the straight wires of each special net; special wires end flush with their points."""
    units = layout["units"]
    name = text.split()[1]
    wires = layout["special"].setdefault(name, [])
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", text):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        half = int(width) / 2
        xs = sorted((int(x0), int(x1)))
        ys = sorted((int(y0), int(y1)))
        if xs[0] == xs[1]:
            box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
        else:
            box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
        wires.append((layer, *(round(value / units, 3) for value in box)))


# Geometry

def subtract(regions, holes):
    """Return rectangles covering the regions less the holes, in bands of y."""
    edges = sorted({value for box in regions + holes for value in (box[1], box[3])})
    bands = []
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        spans = [(box[0], box[2]) for box in regions if box[1] < middle < box[3]]
        cuts = sorted((box[0], box[2]) for box in holes if box[1] < middle < box[3])
        pieces = []
        for start, end in spans:
            for cut_start, cut_end in cuts:
                if cut_end <= start or cut_start >= end:
                    continue
                if cut_start - start > 5e-4:
                    pieces.append((start, cut_start))
                start = max(start, cut_end)
            if end - start > 5e-4:
                pieces.append((start, end))
        bands.append((low, high, sorted(pieces)))
    # Join bands of the same spans
    boxes, open_spans = [], {}
    for low, high, pieces in bands:
        joined = {}
        for span in pieces:
            start_y = open_spans.pop(span, low)
            joined[span] = start_y
        for span, start_y in open_spans.items():
            boxes.append((span[0], start_y, span[1], previous_high))
        open_spans = joined
        previous_high = high
    for span, start_y in open_spans.items():
        boxes.append((span[0], start_y, span[1], previous_high))
    return sorted(boxes, key=lambda box: (box[1], box[0]))


def keepout_box(layout, layers):
    """Return the keep-out, the routing blockage at the northeast corner that the floorplan put on every layer."""
    die = layout["die"]
    boxes = {tuple(box) for layer, *box in layout["blockages"]
             if layer in layers and box[2] == die[2] and box[3] == die[3]}
    covered = {layer for layer, *box in layout["blockages"] if tuple(box) in boxes}
    if len(boxes) != 1 or not set(layers) <= covered:
        sys.exit(f"write_lef: no single keep-out blockage at the northeast corner on every routing layer ({len(boxes)} found)")
    return boxes.pop()


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rect(box):
    return "RECT " + " ".join(number(value) for value in box) + " ;"


# Antenna areas seen from each port

def antenna_areas(layout, cell_areas, pin):
    gate, diffusion = 0.0, 0.0
    for instance, instance_pin in layout["nets"].get(pin["net"], []):
        if instance == "PIN":
            continue
        master = layout["components"].get(instance)
        area = cell_areas.get((master, instance_pin))
        if area:
            gate += area[0]
            diffusion += area[1]
    return gate, diffusion


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for antenna areas")
    parser.add_argument("--power-layer", default="met5")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers, spacing = read_tech(args.tech_lef)
    cell_areas = read_antenna(args.lef)
    print(f"write_lef: reading {args.def_file}")
    layout = read_def(args.def_file)
    die = layout["die"]
    keepout = keepout_box(layout, layers)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"write_lef: outline {number(width)} x {number(height)} um, keep-out {' '.join(number(v) for v in keepout)}")

    # Sort the pins
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in SUPPLY_USE}

    # Mark the clock pins
    # The layout marks only the clock nets as USE CLOCK, and their pins keep USE SIGNAL, so each
    # pin takes the use of its net.
    for pin in signals.values():
        if layout["net_use"].get(pin["net"]) == "CLOCK":
            pin["use"] = "CLOCK"
    clocks = sorted(name for name, pin in signals.items() if pin["use"] == "CLOCK")
    print(f"write_lef: clock pins {', '.join(clocks) or 'none'}")
    supplies = {name: pin for name, pin in layout["pins"].items() if pin["use"] in SUPPLY_USE}
    if not signals or not supplies:
        sys.exit("write_lef: the DEF has no signal pins or no supply pins")

    # Take the supply ports from the straps on the power layer
    straps = {}
    for name, pin in supplies.items():
        straps[name] = [wire[1:] for wire in layout["special"].get(pin["net"], []) if wire[0] == args.power_layer]
        if not straps[name]:
            sys.exit(f"write_lef: no {args.power_layer} strap on {pin['net']}")
        print(f"write_lef: {len(straps[name])} {args.power_layer} straps of {name}")

    # Cover the block outside the keep-out on every routing layer, and on the
    # power layer leave each strap free by the layer's spacing, so that the chip
    # joins the straps and routes nothing else over the block
    block = subtract([die], [keepout])
    clearance = spacing.get(args.power_layer, 0.0)
    bloated = [tuple(round(value, 3) for value in (x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance))
               for boxes in straps.values() for x0, y0, x1, y1 in boxes]
    obstructions = {layer: block for layer in layers if layer != args.power_layer}
    obstructions[args.power_layer] = subtract(block, bloated)

    # Write the abstract
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO l2c", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN l2c 0 0 ;",
             f"  SIZE {number(width)} BY {number(height)} ;", "  SYMMETRY X Y ;"]
    for name in sorted(signals):
        pin = signals[name]
        lines += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;"]
        gate, diffusion = antenna_areas(layout, cell_areas, pin)
        if gate > 0:
            lines.append(f"    ANTENNAGATEAREA {gate:.6f} ;")
        if diffusion > 0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.6f} ;")
        lines.append("    PORT")
        for layer, *box in pin["shapes"]:
            lines += [f"      LAYER {layer} ;", f"        {rect(box)}"]
        lines += ["    END", f"  END {name}"]
    for name in sorted(supplies):
        pin = supplies[name]
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {pin['use']} ;"]
        for box in sorted(straps[name], key=lambda box: (box[1], box[0])):
            lines += ["    PORT", f"      LAYER {args.power_layer} ;", f"        {rect(box)}", "    END"]
        lines.append(f"  END {name}")
    lines.append("  OBS")
    for layer in layers:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      {rect(box)}" for box in obstructions[layer]]
    lines += ["  END", "END l2c", "", "END LIBRARY", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"write_lef: {len(signals)} signal pins, {len(supplies)} supply pins, "
          f"{sum(len(boxes) for boxes in obstructions.values())} obstructions, written to {args.out}")


if __name__ == "__main__":
    main()

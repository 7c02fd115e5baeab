#!/usr/bin/env python3
"""Check of the l2c abstract against the floorplan."""

import argparse
import fnmatch
import math
import os
import re
import sys

from check_floorplan import TARGET_SIDES, read_settings, tcl_list

SIDES = ("left", "bottom", "right", "top")
EDGE_NAMES = {"left": "west", "bottom": "south", "right": "east", "top": "north"}
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYER = "met5"
TOLERANCE = 5e-4


def read_lef(path):
    """Return the macro's size, its pins with their shapes, and its obstructions."""
    macro = {"size": None, "pins": {}, "obstructions": []}
    pin, layer, in_obs, name = None, None, False, None
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
        elif words[0] == "SIZE" and name:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and name and not in_obs:
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                sys.exit(f"check_lef: {path}:{number}: unreadable RECT")
            if in_obs:
                macro["obstructions"].append((layer, *box))
            elif pin is not None:
                pin["shapes"].append((layer, *box))
            else:
                sys.exit(f"check_lef: {path}:{number}: RECT outside a pin or OBS")
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif words[0] in ("POLYGON", "VIA"):
            sys.exit(f"check_lef: {path}:{number}: {words[0]} is not read by this check")
    if macro["size"] is None:
        sys.exit(f"check_lef: {path}: no MACRO SIZE")
    return macro


def clock_ports(paths):
    """Return the ports that the constraints' create_clock commands name."""
    ports = set()
    for path in paths:
        for number, line in enumerate(open(path), 1):
            if not line.split("#")[0].strip().startswith("create_clock"):
                continue
            found = re.search(r"\[get_ports \{?([^\]}]+)\}?\]", line)
            if not found:
                sys.exit(f"check_lef: {path}:{number}: create_clock without get_ports is not read by this check")
            ports.update(found.group(1).split())
    return ports


def manufacturing_grid(path):
    for line in open(path):
        words = line.split()
        if words[:1] == ["MANUFACTURINGGRID"]:
            return float(words[1])
    sys.exit(f"check_lef: {path}: no MANUFACTURINGGRID")


def overlaps(box, other):
    return box[0] < other[2] - TOLERANCE and other[0] < box[2] - TOLERANCE and \
        box[1] < other[3] - TOLERANCE and other[1] < box[3] - TOLERANCE


def uncovered(region, boxes):
    """Area of the region left uncovered by the boxes, in bands of y."""
    edges = sorted({region[1], region[3]} | {value for box in boxes for value in (box[1], box[3])
                                             if region[1] < value < region[3]})
    area = 0.0
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        spans = sorted((max(box[0], region[0]), min(box[2], region[2])) for box in boxes
                       if box[1] < middle < box[3] and box[0] < region[2] and box[2] > region[0])
        covered, reach = 0.0, region[0]
        for start, end in spans:
            if end > reach:
                covered += end - max(start, reach)
                reach = end
        area += (region[2] - region[0] - covered) * (high - low)
    return area


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, ok, text):
        print(f"check_lef: {'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech-lef", help="technology LEF with the manufacturing grid; default the kit's")
    parser.add_argument("--sdc", action="append", required=True, help="constraints whose clock ports must be USE CLOCK")
    parser.add_argument("--same-as", help="abstract of an earlier release whose outline, pins and keep-out must stay")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    tech_lef = args.tech_lef or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                                             "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef")
    macro = read_lef(args.lef)
    check = Checker()

    # Size against the frozen outline
    frozen = tuple(float(value) for value in tcl_list(settings["frozen_die"]))
    width, height = macro["size"]
    check.report(len(frozen) == 2 and abs(width - frozen[0]) < TOLERANCE and abs(height - frozen[1]) < TOLERANCE,
                 f"size {width:g} x {height:g} um against the frozen outline {' x '.join(f'{v:g}' for v in frozen)} um")

    # Keep-out square from the frozen outline, its side rounded up to the grid as the floorplan does
    grid = manufacturing_grid(tech_lef)
    side = math.ceil(float(settings["keepout_share"]) * frozen[1] / grid - 1e-6) * grid
    keepout = (frozen[0] - side, frozen[1] - side, frozen[0], frozen[1])
    print(f"check_lef: keep-out ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f})")

    # Pin sides from the settings, which must keep the interfaces on their edges
    pairs = tcl_list(settings["pin_sides"])
    patterns = [(pattern, side) for side, names in zip(pairs[0::2], pairs[1::2]) for pattern in tcl_list(names)]
    wrong = [f"{pattern} not {EDGE_NAMES[side]}" for pattern, side in TARGET_SIDES.items()
             if (pattern, side) not in patterns]
    check.report(not wrong, "settings keep core ports west, DMA south, memory master east and ring north" +
                 (f" ({', '.join(wrong)})" if wrong else ""))

    # Signal pins on their edges and layers
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    counts = {side: 0 for side in SIDES}
    misplaced, unassigned, off_layer, empty = [], [], [], []
    for name, pin in sorted(signals.items()):
        side = next((side for pattern, side in patterns if fnmatch.fnmatchcase(name, pattern)), None)
        if side is None:
            unassigned.append(name)
            continue
        if not pin["shapes"]:
            empty.append(name)
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            on_edge = {"left": abs(x0) < TOLERANCE, "bottom": abs(y0) < TOLERANCE,
                       "right": abs(x1 - frozen[0]) < TOLERANCE, "top": abs(y1 - frozen[1]) < TOLERANCE}
            if not on_edge[side]:
                found = [EDGE_NAMES[edge] for edge, ok in on_edge.items() if ok] or ["no edge"]
                misplaced.append(f"{name} on {'/'.join(found)}, not {EDGE_NAMES[side]}")
            if layer not in SIGNAL_LAYERS:
                off_layer.append(f"{name} on {layer}")
        if not any(entry.startswith(name + " ") for entry in misplaced):
            counts[side] += 1
    check.report(bool(signals) and not unassigned, f"every signal pin has an edge in the settings ({len(signals)} pins"
                 + (f", none for {', '.join(unassigned[:5])}" if unassigned else "") + ")")
    check.report(not empty, f"every signal pin has a shape ({len(empty)} without)")
    check.report(not misplaced, "every signal pin on the edge of its interface: " +
                 ", ".join(f"{counts[side]} {EDGE_NAMES[side]}" for side in SIDES) +
                 (f" ({len(misplaced)} off: {'; '.join(misplaced[:5])})" if misplaced else ""))
    check.report(not off_layer, "signal pins on met1 to met4" + (f" ({'; '.join(off_layer[:5])})" if off_layer else ""))

    # Clock pins by their use
    clocks = clock_ports(args.sdc)
    wrong = [f"{name} {'missing' if name not in macro['pins'] else 'USE ' + macro['pins'][name]['use']}"
             for name in sorted(clocks) if macro["pins"].get(name, {}).get("use") != "CLOCK"]
    wrong += [f"{name} USE CLOCK without a clock" for name, pin in sorted(macro["pins"].items())
              if pin["use"] == "CLOCK" and name not in clocks]
    check.report(clocks and not wrong, f"every clock port has USE CLOCK ({', '.join(sorted(clocks)) or 'no clock'} in "
                 f"the constraints" + (f"; {'; '.join(wrong)})" if wrong else ")"))

    # Supply pins on the straps
    for use in ("POWER", "GROUND"):
        pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] == use}
        shapes = [shape for pin in pins.values() for shape in pin["shapes"]]
        check.report(len(pins) == 1 and shapes and all(shape[0] == SUPPLY_LAYER for shape in shapes),
                     f"one {use.lower()} pin with its ports on {SUPPLY_LAYER} "
                     f"({', '.join(pins) or 'none'}, {len(shapes)} shapes)")

    # Nothing in the keep-out on any layer
    inside = [f"{name} on {shape[0]}" for name, pin in macro["pins"].items() for shape in pin["shapes"]
              if overlaps(shape[1:], keepout)]
    check.report(not inside, f"no pin shape in the keep-out ({len(inside)} found" +
                 (f": {'; '.join(inside[:5])})" if inside else ")"))
    inside = [f"{layer} {' '.join(f'{v:g}' for v in box)}" for layer, *box in macro["obstructions"]
              if overlaps(box, keepout)]
    check.report(not inside, f"no obstruction in the keep-out ({len(inside)} found" +
                 (f": {'; '.join(inside[:5])})" if inside else ")"))

    # Signal layers closed over the block outside the keep-out
    block = [(0.0, 0.0, frozen[0], keepout[1]), (0.0, keepout[1], keepout[0], frozen[1])]
    for layer in sorted(SIGNAL_LAYERS):
        boxes = [box for name, *box in macro["obstructions"] if name == layer]
        gap = sum(uncovered(region, boxes) for region in block)
        check.report(gap < 1.0, f"{layer} obstructed over the block outside the keep-out ({gap:.1f} um2 open)")

    # Supply straps free of obstructions on their own layer
    straps = [shape[1:] for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")
              for shape in pin["shapes"] if shape[0] == SUPPLY_LAYER]
    blocked = sum(1 for strap in straps for layer, *box in macro["obstructions"]
                  if layer == SUPPLY_LAYER and overlaps(strap, box))
    check.report(not blocked, f"{SUPPLY_LAYER} straps free of obstructions ({blocked} overlaps)")

    # Outline, pins and keep-out of an earlier release, which the chip's abstract holds
    if args.same_as:
        earlier = read_lef(args.same_as)
        check.report(earlier["size"] == macro["size"], f"size equal to {args.same_as} "
                     f"({' x '.join(f'{v:g}' for v in earlier['size'])} um)")
        # The use of a pin may be mended between releases, as USE CLOCK was for the clock pins
        def placed(pin):
            return None if pin is None else (pin["direction"], pin["shapes"])

        changed = sorted(name for name in set(earlier["pins"]) | set(macro["pins"])
                         if placed(earlier["pins"].get(name)) != placed(macro["pins"].get(name)))
        check.report(not changed, f"pins equal to {args.same_as}: {len(macro['pins'])} pins, name, direction "
                     f"and shapes ({len(changed)} differ" + (f": {', '.join(changed[:5])})" if changed else ")"))
        blocked = sorted(set((layer, *box) for layer, *box in earlier["obstructions"] if overlaps(box, keepout)) ^
                         set((layer, *box) for layer, *box in macro["obstructions"] if overlaps(box, keepout)))
        check.report(not blocked, f"keep-out equal to {args.same_as} ({len(blocked)} obstructions differ in it)")

    print(f"check_lef: {'FAIL' if check.failures else 'pass'}, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())

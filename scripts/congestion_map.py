#!/usr/bin/env python3
"""Congestion map of a global route, drawn as a PNG."""

import argparse
import math
import re
import struct
import sys
import zlib


def read_tech(path):
    """Return pitch and direction of each routing layer."""
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[0] == "DIRECTION":
            layers.setdefault(name, {})["direction"] = words[1]
        elif name and words[0] == "PITCH":
            layers.setdefault(name, {})["pitch"] = float(words[1])
    return {k: v for k, v in layers.items() if "pitch" in v and "direction" in v}


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_def(path, sizes):
    """Return die box, units and the boxes of the macros."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    pattern = r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(x) / units, float(y) / units
            macros.append((x, y, x + width, y + height))
    return die, units, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--settings", required=True, help="flow settings, for the layer adjustments")
    parser.add_argument("--pitches", default="met1:0.34,met2:0.35,met3:0.615,met4:0.615",
                        help="track pitch that the router counts on each layer (its line-to-via pitch)")
    parser.add_argument("--gcell", type=float, default=6.9)
    parser.add_argument("--scale", type=int, default=2, help="pixels per router cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = read_tech(args.tech_lef)
    settings = open(args.settings).read()
    words = re.search(r"^set layer_adjustments \{([^}]*)\}", settings, re.M).group(1).split()
    adjustments = {layer: float(value) for layer, value in zip(words[0::2], words[1::2])}
    share_of_height = float(re.search(r"^set keepout_share (\S+)", settings, re.M).group(1))
    die, units, macros = read_def(args.def_file, read_macro_sizes(args.macro_lef))
    print(f"congestion_map: die {die[2]:.1f} x {die[3]:.1f} um, {len(macros)} macros")

    # Count the wires over each router cell edge: across the cell's right edge
    # on horizontal layers and across its top edge on vertical ones
    columns = int(math.ceil((die[2] - die[0]) / args.gcell))
    rows = int(math.ceil((die[3] - die[1]) / args.gcell))
    usage = {layer: [[0] * columns for _ in range(rows)] for layer in adjustments}
    segments = 0
    for line in open(args.segments):
        words = line.split()
        if len(words) != 6 or words[2] != words[5] or words[2] not in usage:
            continue
        x1, y1, x2, y2 = (float(words[i]) / units for i in (0, 1, 3, 4))
        grid = usage[words[2]]
        column1, column2 = sorted((int(x1 / args.gcell), int(x2 / args.gcell)))
        row1, row2 = sorted((int(y1 / args.gcell), int(y2 / args.gcell)))
        if row1 == row2:
            for column in range(max(column1, 0), min(column2, columns)):
                grid[row1][column] += 1
        elif column1 == column2:
            for row in range(max(row1, 0), min(row2, rows)):
                grid[row][column1] += 1
        segments += 1
    print(f"congestion_map: {segments} wire segments on {', '.join(usage)}")

    # Mark the cells that a macro covers
    covered = [[False] * columns for _ in range(rows)]
    for x0, y0, x1, y1 in macros:
        for row in range(int(y0 / args.gcell), min(int(math.ceil(y1 / args.gcell)), rows)):
            for column in range(int(x0 / args.gcell), min(int(math.ceil(x1 / args.gcell)), columns)):
                middle_x = (column + 0.5) * args.gcell
                middle_y = (row + 0.5) * args.gcell
                if x0 <= middle_x <= x1 and y0 <= middle_y <= y1:
                    covered[row][column] = True

    # Worst share of the adjusted tracks used across an edge of a cell, the
    # layers of one direction taken together as the router counts overflow
    pitches = dict((layer, float(pitch)) for layer, pitch in
                   (item.split(":") for item in args.pitches.split(",")))
    capacity = {layer: math.floor(args.gcell / pitches[layer]) * (1 - adjustment)
                for layer, adjustment in adjustments.items()}
    directions = {}
    for layer in usage:
        directions.setdefault(tech[layer]["direction"], []).append(layer)
    worst = 0.0
    histogram = [0] * 6
    share = [[0.0] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            if covered[row][column]:
                continue
            value = 0.0
            for direction, layers in directions.items():
                total = sum(capacity[layer] for layer in layers)
                if direction == "HORIZONTAL":
                    edges = [(row, column)] + ([(row, column - 1)] if column else [])
                else:
                    edges = [(row, column)] + ([(row - 1, column)] if row else [])
                for edge_row, edge_column in edges:
                    used = sum(usage[layer][edge_row][edge_column] for layer in layers)
                    value = max(value, used / total)
            share[row][column] = value
            worst = max(worst, value)
            histogram[min(int(value * 5), 5)] += 1
    open_cells = sum(histogram)
    print(f"congestion_map: worst cell at {100 * worst:.0f}% of its adjusted tracks")
    for step, count in enumerate(histogram):
        label = f"{20 * step}-{20 * step + 20}%" if step < 5 else "over 100%"
        print(f"congestion_map: {label:>10} {count:7d} cells ({100.0 * count / open_cells:.1f}%)")

    # Colour from blue (empty) through green and yellow to red (full)
    def colour(value):
        value = min(value, 1.2) / 1.2
        stops = [(0.0, (20, 30, 120)), (0.4, (30, 160, 60)), (0.7, (230, 220, 40)), (1.0, (210, 20, 20))]
        for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
            if value <= high:
                t = (value - low) / (high - low)
                return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
        return stops[-1][1]

    # Draw the map, macros grey and the keep-out black, with a scale from 0 to
    # 120% along the bottom
    side = share_of_height * (die[3] - die[1])
    for row in range(rows):
        for column in range(columns):
            if (column + 0.5) * args.gcell > die[2] - side and (row + 0.5) * args.gcell > die[3] - side:
                covered[row][column] = None
    scale = args.scale
    raw = bytearray()
    for row in reversed(range(rows)):
        line = bytearray([0])
        for column in range(columns):
            cell = covered[row][column]
            rgb = (0, 0, 0) if cell is None else (110, 110, 110) if cell else colour(share[row][column])
            line += bytes(rgb) * scale
        raw += bytes(line) * scale
    width = columns * scale
    for _ in range(4 * scale):
        raw += bytes([0]) + bytes(0 for _ in range(3 * width))
    for _ in range(6 * scale):
        line = bytearray([0])
        for x in range(width):
            line += bytes(colour(1.2 * x / (width - 1)))
        raw += bytes(line)
    height = rows * scale + 10 * scale

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(bytes(raw), 6))
    png += chunk(b"IEND", b"")
    with open(args.out, "wb") as handle:
        handle.write(png)
    print(f"congestion_map: wrote {args.out} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

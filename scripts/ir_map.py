#!/usr/bin/env python3
"""Static IR drop map from the sign-off's per-pin voltages."""

import argparse
import csv
import struct
import sys
import zlib


def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise ValueError(f"{path}: header lacks {sorted(needed)}")
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: cannot read {row}")
    if not points:
        raise ValueError(f"{path}: no voltages")
    return points


def tile_drops(points, supply, ground, tile):
    tiles = {}
    for x, y, voltage in points:
        drop = supply - voltage if not ground else voltage
        key = (int(x // tile), int(y // tile))
        tiles[key] = max(tiles.get(key, 0.0), drop)
    return tiles


def colour(fraction):
    # Blue through green and yellow to red
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0, 0, 160), (0, 170, 0), (230, 220, 0), (220, 0, 0)]
    position = fraction * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    part = position - index
    return tuple(int(a + (b - a) * part) for a, b in zip(stops[index], stops[index + 1]))


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(sum((pixels[y][x] for x in range(width)), ())) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="voltages of the supply rail's pins (CSV)")
    parser.add_argument("--ground", required=True, help="voltages of the ground rail's pins (CSV)")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the analysis, V")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit per rail, % of the supply")
    parser.add_argument("--tile", type=float, default=50.0, help="tile size, um")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    # Read both rails
    try:
        rails = {"power": read_voltages(args.power), "ground": read_voltages(args.ground)}
    except (OSError, ValueError) as error:
        print(f"ir_map: fail  {error}")
        return 1

    # Find each rail's worst tile
    failed = 0
    maps = {}
    for name, points in rails.items():
        tiles = tile_drops(points, args.supply, name == "ground", args.tile)
        maps[name] = tiles
        (column, row), worst = max(tiles.items(), key=lambda item: item[1])
        percent = 100.0 * worst / args.supply
        verdict = "pass" if percent <= args.limit else "fail"
        failed += verdict == "fail"
        print(f"ir_map: {verdict}  {name} rail: {len(points)} pins, worst {1000 * worst:.2f} mV "
              f"({percent:.3f}% of {args.supply} V, limit {args.limit}%) in the tile at "
              f"({column * args.tile:.0f}, {row * args.tile:.0f}) um")

    # Draw the two rails side by side, each tile one pixel block, scaled to the worse rail
    scale = max(max(tiles.values()) for tiles in maps.values()) or 1.0
    columns = 1 + max(key[0] for tiles in maps.values() for key in tiles)
    rows = 1 + max(key[1] for tiles in maps.values() for key in tiles)
    block = 4
    gap = 4
    width = (2 * columns) * block + gap
    height = rows * block
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for offset, name in enumerate(("power", "ground")):
        for (column, row), drop in maps[name].items():
            for dy in range(block):
                for dx in range(block):
                    x = offset * (columns * block + gap) + column * block + dx
                    y = height - 1 - (row * block + dy)
                    pixels[y][x] = colour(drop / scale)
    write_png(args.png, width, height, pixels)
    print(f"ir_map: map of {columns} x {rows} tiles of {args.tile:.0f} um written to {args.png}, "
          f"supply rail left, ground rail right, red at {1000 * scale:.2f} mV")
    print(f"ir_map: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

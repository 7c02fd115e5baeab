#!/usr/bin/env python3
"""Supply feed points of l2c for sign-off, from the power grid of a layout."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="flow settings, for the keep-out share")
    parser.add_argument("--layer", default="met5")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    share = float(re.search(r"^set keepout_share (\S+)", open(args.settings).read(), re.M).group(1))
    keepout_y = die[3] - share * (die[3] - die[1])
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)

    # Feed each strap that reaches a die edge at that end, a half width inside it
    sources = {}
    for net, body in re.findall(r"^\s+- (\S+) (.*?)(?=^\s+- |\Z)", special, re.M | re.S):
        points = []
        pattern = rf"{args.layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, body):
            if y1 != y2:
                continue
            half = int(width) / units / 2
            y = int(y1) / units
            west, east = sorted((int(x1) / units, int(x2) / units))
            if abs(west - die[0]) < 0.01:
                points.append((round(west + half, 3), y))
            if abs(east - die[2]) < 0.01:
                points.append((round(east - half, 3), y))
        sources[net] = sorted(points, key=lambda p: (p[1], p[0]))
        west_only = sum(1 for x, y in sources[net] if y > keepout_y)
        print(f"power_sources: {net}: {len(sources[net])} feed points, {west_only} of them beside the keep-out")

    with open(args.out, "w") as out:
        out.write("# Supply feed points of l2c: both ends of each met5 strap, west ends only beside the keep-out\n")
        out.write(f"# Written by scripts/power_sources.py from the power grid; run 'make power-sources' after the outline changes\n\n")
        out.write("[power.sources]\n")
        for net, points in sources.items():
            rows = ",\n".join(f'    ["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
            out.write(f"{net} = [\n{rows},\n]\n")
    print(f"power_sources: wrote {args.out}")
    return 0 if all(sources.values()) else 1


if __name__ == "__main__":
    sys.exit(main())

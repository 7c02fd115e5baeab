#!/usr/bin/env python3
"""Check of the hand-off netlist against the final layout."""

import argparse
import re
import sys
from collections import Counter

from check_floorplan import read_settings

INSTANCE = re.compile(r"^\s*(sky130_\S+)\s+(\S+)\s*\(")
FILL = re.compile(r"sky130_fd_sc_hd__fill_\d+$")


def def_masters(path):
    """Count the components of a DEF by master, read as a stream."""
    masters, inside = Counter(), False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            masters[line.split()[2]] += 1
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", help="final layout whose cells the netlist must hold")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = Counter()
    modules = 0
    for line in open(args.netlist):
        if line.startswith("module "):
            modules += 1
        match = INSTANCE.match(line)
        if match:
            masters[match.group(1)] += 1
    print(f"check_netlist: {args.netlist}: {modules} module, {sum(masters.values())} instances")
    failures = 0

    def report(ok, text):
        nonlocal failures
        print(f"check_netlist: {'pass' if ok else 'FAIL'}  {text}")
        failures += not ok

    # Fill removed, macros kept
    report(modules == 1, f"one flat module ({modules})")
    fill = sum(count for master, count in masters.items() if FILL.match(master))
    report(fill == 0, f"no fill cells ({fill})")
    data, tags = masters[settings["data_master"]], masters[settings["tag_master"]]
    report(data == 8 and tags == 2, f"8 data and 2 tag macros as instances ({data} and {tags})")

    # Every other cell of the layout in the netlist
    if args.def_file:
        placed = Counter({master: count for master, count in def_masters(args.def_file).items()
                          if not FILL.match(master)})
        different = sorted(master for master in placed.keys() | masters.keys() if placed[master] != masters[master])
        report(not different, f"{sum(placed.values())} cells of the layout without fill, by master" +
               (f" ({len(different)} masters differ: " + ", ".join(
                   f"{m} {masters[m]} for {placed[m]}" for m in different[:4]) + ")" if different else ""))
    print(f"check_netlist: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

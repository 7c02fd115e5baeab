#!/usr/bin/env python3
"""Check of the hand-off parasitics of each corner."""

import argparse
import re
import sys


def read_spef(path):
    """Return the design name, the port names and each net's total capacitance."""
    spef = {"design": None, "ports": set(), "nets": {}, "names": {}, "cap_unit": None}
    section = None
    for line in open(path):
        if line.startswith("*DESIGN "):
            spef["design"] = line.split(None, 1)[1].strip().strip('"')
        elif line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            spef["cap_unit"] = float(value) * {"FF": 1e-15, "PF": 1e-12}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*PORTS"):
            section = "ports"
        elif line.startswith("*D_NET"):
            section = None
            words = line.split()
            name = spef["names"].get(words[1], words[1])
            spef["nets"][name] = float(words[2]) * spef["cap_unit"]
        elif section == "names" and line.startswith("*"):
            words = line.split()
            if len(words) == 2:
                spef["names"][words[0]] = words[1]
        elif section == "ports" and line.strip():
            words = line.split()
            if len(words) >= 2 and words[1] in ("I", "O", "B"):
                spef["ports"].add(spef["names"].get(words[0], words[0]))
            else:
                section = None
    return spef


def netlist_ports(path):
    ports = set()
    for line in open(path):
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
        if match:
            _, high, low, name = match.groups()
            if high is None:
                ports.add(name)
            else:
                ports |= {f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)}
        elif re.match(r"\s*(wire|sky130_)", line):
            break
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE",
                        help="one per corner, from the largest capacitance to the smallest")
    args = parser.parse_args()

    ports = netlist_ports(args.netlist)
    failures = 0

    def report(ok, text):
        nonlocal failures
        print(f"check_spef: {'pass' if ok else 'FAIL'}  {text}")
        failures += not ok

    # Each corner names the block and every port
    totals = []
    nets = None
    for entry in args.spef:
        corner, path = entry.split("=", 1)
        spef = read_spef(path)
        total = sum(spef["nets"].values())
        totals.append((corner, total))
        print(f"check_spef: {corner}: {len(spef['nets'])} nets, {total * 1e12:.1f} pF in all")
        report(spef["design"] == "l2c", f"{corner} design {spef['design']}")
        escaped = {port.replace("\\", "") for port in spef["ports"]}
        missing = sorted(ports - escaped)
        report(ports and not missing, f"{corner} holds all {len(ports)} ports of the netlist" +
               (f" ({len(missing)} missing: {', '.join(missing[:4])})" if missing else ""))
        report(nets is None or set(spef["nets"]) == nets, f"{corner} holds the same nets as the first corner")
        nets = nets or set(spef["nets"])

    # Extraction rules of each corner in order
    ordered = all(larger[1] > smaller[1] for larger, smaller in zip(totals, totals[1:]))
    report(ordered, "capacitance falls from corner to corner: " +
           ", ".join(f"{corner} {total * 1e12:.1f} pF" for corner, total in totals))
    print(f"check_spef: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

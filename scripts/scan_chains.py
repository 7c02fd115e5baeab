#!/usr/bin/env python3
"""Scan chains of a gate-level l2c netlist."""

import argparse
import re
import sys
from collections import Counter

from check_floorplan import read_settings, tcl_list

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
STATEMENT_START = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")
PIN_START = re.compile(r"\.\w+\s*\(\s*[^{\s]")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.masters = {}
        self.pins = {}
        self.driver = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "inout", "wire"):
                continue
            name = name.strip()
            pins = {pin: net for pin, net in PIN.findall(body)}
            if len(PIN_START.findall(body)) != len(pins):
                raise ValueError(f"{path}: could not read every pin of {name}")
            self.masters[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        # Refuse a netlist with a statement that the pattern above did not take whole
        started = sum(1 for match in STATEMENT_START.finditer(text) if match.group(1) != "module")
        if not self.masters or not self.ports or started != len(self.masters):
            raise ValueError(f"{path}: {len(self.masters)} instances read of {started}, {len(self.ports)} ports")

    def kind(self, name):
        """Classify a cell by its connected pins: flop, clock gate, buffer, inverter or other."""
        pins = set(self.pins[name])
        if "SCD" in pins and "Q" in pins:
            return "scan flop"
        if "GCLK" in pins:
            return "clock gate"
        if ("CLK" in pins or "CLK_N" in pins) and ("Q" in pins or "Q_N" in pins):
            return "flop"
        if pins == {"A", "X"}:
            return "buffer"
        if pins == {"A", "Y"}:
            return "inverter"
        return "other"


def clock_source(netlist, net, memo):
    """Return the clock port behind a net and the number of inversions on the way."""
    path = []
    root, inversions = None, 0
    for _ in range(256):
        if net in memo:
            root, inversions = memo[net]
            break
        path.append(net)
        if netlist.ports.get(net) == "input":
            root = net
            break
        if net not in netlist.driver:
            break
        cell, _ = netlist.driver[net]
        kind = netlist.kind(cell)
        if kind == "clock gate":
            net = netlist.pins[cell].get("CLK")
        elif kind in ("buffer", "inverter"):
            net = netlist.pins[cell]["A"]
        else:
            break
    # Fill the memo from the root back, counting inverters on each net's way
    for step in reversed(path):
        cell = netlist.driver.get(step, (None,))[0]
        if cell is not None and netlist.kind(cell) == "inverter":
            inversions += 1
        memo[step] = (root, inversions)
    return memo[path[0]] if path else (root, inversions)


def trace_chain(netlist, index, in_port, out_port):
    """Walk one chain backwards from its scan output to its scan input."""
    start = f"{out_port}[{index}]"
    if start not in netlist.ports:
        return [], 0, f"no port {start}"
    net = start
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return flops, 0, f"loop at net {net}"
        seen.add(net)
        if net == f"{in_port}[{index}]":
            break
        if net not in netlist.driver:
            return flops, 0, f"net {net} has no driver after {len(flops)} flops from the output"
        cell, pin = netlist.driver[net]
        kind = netlist.kind(cell)
        if kind == "scan flop":
            flops.append(cell)
            inversions += pin == "Q_N"
            net = netlist.pins[cell].get("SCD")
        elif kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            net = netlist.pins[cell]["A"]
        else:
            return flops, 0, f"net {net} is driven by {netlist.masters[cell]} {cell}"
        if net is None:
            return flops, 0, f"{cell} has no scan input"
    flops.reverse()
    return flops, inversions % 2, None


def write_include(path, netlist_path, chains):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    clocks = ", ".join(f'"{chain["clock"]}"' for chain in chains)
    with open(path, "w") as out:
        out.write(f"// Scan chains of {netlist_path}\n")
        out.write("// Generated by scripts/scan_chains.py from the netlist; rebuilt with it and never edited.\n\n")
        out.write(f"localparam int SCAN_CHAIN_COUNT = {len(chains)};\n")
        out.write(f"localparam int SCAN_CHAIN_LENGTH [SCAN_CHAIN_COUNT] = '{{{lengths}}};\n")
        out.write(f"localparam bit SCAN_CHAIN_INVERTED [SCAN_CHAIN_COUNT] = '{{{inverted}}};\n")
        out.write(f"localparam string SCAN_CHAIN_CLOCK [SCAN_CHAIN_COUNT] = '{{{clocks}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True, help="flow settings with the scan port names and chains")
    parser.add_argument("--include", help="write the chain table for the testbench here")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    words = tcl_list(settings["scan_chains"])
    clock_of_chain = {int(index): clock for clock, indexes in zip(words[0::2], words[1::2])
                      for index in tcl_list(indexes)}

    # Read the netlist
    print(f"scan_chains: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    kinds = Counter(netlist.kind(name) for name in netlist.masters)
    print(f"scan_chains: {len(netlist.masters)} cells, {kinds['scan flop']} scan flops, "
          f"{kinds['flop']} other flops, {kinds['clock gate']} clock gates", flush=True)
    failures = []
    if kinds["flop"]:
        plain = sorted(name for name in netlist.masters if netlist.kind(name) == "flop")
        failures.append(f"{len(plain)} flops without scan, first {plain[0]}")

    # Trace every chain and find its clock
    memo = {}
    owner = {}
    chains = []
    for index in sorted(clock_of_chain):
        flops, inverted, error = trace_chain(netlist, index, settings["scan_in_port"], settings["scan_out_port"])
        if error:
            failures.append(f"chain {index} broken: {error}")
            print(f"scan_chains: chain {index}: broken, {error}", flush=True)
            owner.update((flop, index) for flop in flops)
            continue
        domains = Counter()
        falling = 0
        for flop in flops:
            pins = netlist.pins[flop]
            root, inversions = clock_source(netlist, pins.get("CLK", pins.get("CLK_N")), memo)
            domains[str(root)] += 1
            falling += ("CLK_N" in pins) != bool(inversions % 2)
            if flop in owner:
                failures.append(f"{flop} is on chains {owner[flop]} and {index}")
            owner[flop] = index
        counts = ", ".join(f"{count} on {root}" for root, count in sorted(domains.items()))
        print(f"scan_chains: chain {index}: {len(flops)} flops ({counts}), {falling} on the falling edge, "
              f"{'inverted' if inverted else 'not inverted'}", flush=True)
        if set(domains) != {clock_of_chain[index]}:
            failures.append(f"chain {index} should be on {clock_of_chain[index]} alone but has {counts}")
        chains.append({"flops": flops, "inverted": int(inverted), "clock": clock_of_chain[index]})

    # Totals by clock
    for clock in sorted(set(clock_of_chain.values())):
        members = [chain for chain in chains if chain["clock"] == clock]
        print(f"scan_chains: {clock}: {len(members)} chains, {sum(len(c['flops']) for c in members)} flops",
              flush=True)

    # Every scan flop on a chain
    scan_flops = [name for name in netlist.masters if netlist.kind(name) == "scan flop"]
    left_out = sorted(set(scan_flops) - set(owner))
    if left_out:
        failures.append(f"{len(left_out)} scan flops on no chain, first {left_out[0]}")

    for failure in failures:
        print(f"scan_chains: FAIL {failure}", flush=True)
    if failures:
        return 1
    if args.include:
        write_include(args.include, args.netlist, chains)
        print(f"scan_chains: chain table written to {args.include}", flush=True)
    print(f"scan_chains: pass, {len(chains)} chains hold all {len(scan_flops)} scan flops", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"scan_chains: could not run: {error!r}")
        sys.exit(2)

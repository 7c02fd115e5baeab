#!/usr/bin/env python3
# Connections of the replay marker cells to the located nets

import argparse
import re
import sys


def read_plan(path):
    plan = {}
    for line in open(path).read().splitlines()[1:]:
        port, net, polarity, _ = line.split('\t')
        plan[port] = (net, polarity)
    return plan


def port_bit(name, width):
    # hb_set[1][3] of a [1:0][7:0] port is bit 11 of the flat port
    match = re.match(r'(\w+)\[(\d+)\]\[(\d+)\]$', name)
    if match:
        return f'{match.group(1)}[{int(match.group(2)) * width + int(match.group(3))}]'
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cells', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    plan = {port_bit(port, 8): value for port, value in read_plan(args.plan).items()}
    text = re.sub(r'/\*.*?\*/', '', open(args.cells).read(), flags=re.S)
    widths = {}
    for direction, high, name in re.findall(r'^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;', text, re.M):
        widths[name] = (direction, int(high) + 1 if high else 0)
    rows = []
    status = 0
    for master, instance, body in re.findall(r'^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
        instance = instance.lstrip('\\')
        name = f'{args.prefix}{instance}' if '$_' in instance else f'{args.prefix}replay_{instance.strip("_")}'
        for pin, net in re.findall(r'\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)', body):
            net = net.strip().lstrip('\\').strip()
            base = net.split('[')[0]
            if base in ('clk', 'rst_n'):
                rows.append((name, master, pin, base, ''))
            elif base == 'replay_ahead':
                rows.append((name, master, pin, 'new', f'{args.prefix}{net}'))
            elif base in widths:
                if net not in plan:
                    print(f'eco-connect: FAIL port {net} of the marker has no point')
                    status = 1
                    continue
                located, polarity = plan[net]
                rows.append((name, master, pin, 'invert' if polarity == 'complement' else 'net', located))
            elif net in ("1'b0", "1'b1"):
                rows.append((name, master, pin, 'tie', net[-1]))
            else:
                rows.append((name, master, pin, 'new', f'{args.prefix}{net}' if net.startswith(('replayed', 'returning'))
                             else f'{args.prefix}replay_{net.strip("_")}'))
    # Join each marker output to its cut term with one gate, strong enough for the old loads
    for lane in (0, 1):
        cut, polarity = plan[f'tr_ahead[{lane}]']
        name = f'{args.prefix}replay_join{lane}'
        marker = f'{args.prefix}replay_ahead[{lane}]'
        if polarity == 'equal':
            rows += [(name, 'sky130_fd_sc_hd__or2_4', 'A', 'cut', cut),
                     (name, 'sky130_fd_sc_hd__or2_4', 'B', 'new', marker),
                     (name, 'sky130_fd_sc_hd__or2_4', 'X', 'tap', cut)]
        else:
            rows += [(name, 'sky130_fd_sc_hd__and2b_4', 'A_N', 'new', marker),
                     (name, 'sky130_fd_sc_hd__and2b_4', 'B', 'cut', cut),
                     (name, 'sky130_fd_sc_hd__and2b_4', 'X', 'tap', cut)]

    with open(args.out, 'w') as out:
        for row in rows:
            out.write('\t'.join(row) + '\n')
    print(f'eco-connect: {len({row[0] for row in rows})} cells, {len(rows)} pins')
    sys.exit(status)


if __name__ == '__main__':
    main()

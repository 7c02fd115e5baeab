#!/usr/bin/env python3
# Nets of a routed netlist that compute RTL signals

import argparse
import json
import re
import sys

import numpy as np

WORDS = 64
FULL = np.uint64(0xFFFFFFFFFFFFFFFF)


# Liberty: direction and function of each pin, and which cells hold state
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = text[match.end():close_brace(text, match.end())]
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) or \
            'clock_gating_integrated_cell' in body
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():close_brace(body, pin.end())]
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  parse_function(function.group(1)) if function else None)
        cells[match.group(1)] = (sequential, pins)
    return cells


def close_brace(text, start):
    depth = 1
    index = start
    while depth:
        depth += {'{': 1, '}': -1}.get(text[index], 0)
        index += 1
    return index - 1


# Liberty functions as small trees
def parse_function(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'&*|+^()]|[01]|\s+", expression)
    cleaned = []
    for token in tokens:
        if token.isspace():
            cleaned.append(' ')
        else:
            cleaned.append(token)
    # a blank between two operands is an AND
    items = []
    for index, token in enumerate(cleaned):
        if token == ' ':
            before = next((t for t in reversed(cleaned[:index]) if t != ' '), None)
            after = next((t for t in cleaned[index + 1:] if t != ' '), None)
            if before not in (None, '!', '&', '*', '|', '+', '^', '(') and \
                    after not in (None, '&', '*', '|', '+', '^', ')', "'"):
                items.append('&')
            continue
        items.append(token)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = either()
            take()
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def both():
        node = primary()
        while peek() in ('&', '*'):
            take()
            node = ('and', node, primary())
        return node

    def differ():
        node = both()
        while peek() == '^':
            take()
            node = ('xor', node, both())
        return node

    def either():
        node = differ()
        while peek() in ('|', '+'):
            take()
            node = ('or', node, differ())
        return node

    return either()


def evaluate(node, pins):
    kind = node[0]
    if kind == 'pin':
        return pins[node[1]]
    if kind == 'const':
        return np.full(WORDS, FULL if node[1] else np.uint64(0))
    if kind == 'not':
        return ~evaluate(node[1], pins)
    left = evaluate(node[1], pins)
    right = evaluate(node[2], pins)
    return left & right if kind == 'and' else left | right if kind == 'or' else left ^ right


# Routed netlist: instances with their pin nets, buses split into bits
def read_netlist(path):
    text = re.sub(r'//[^\n]*', '', open(path).read())
    text = text[text.index(');', text.index('module')) + 2:]
    instances = []
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement or statement.split()[0] in ('input', 'output', 'inout', 'wire', 'endmodule', 'assign'):
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
        if not match:
            continue
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)', match.group(3)):
            value = pin.group(2).strip()
            if value.startswith('{'):
                bits = [clean(bit) for bit in value[1:-1].split(',')]
                for index, bit in enumerate(reversed(bits)):
                    connections[f'{pin.group(1)}[{index}]'] = bit
            elif value:
                connections[pin.group(1)] = clean(value)
        instances.append((match.group(1), match.group(2).lstrip('\\').strip(), connections))
    return instances


def clean(name):
    return re.sub(r'\s+', '', name.strip().lstrip('\\'))


def register_name(instance):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', instance)


# Values of the start points, shared by both designs
class Stimulus:
    def __init__(self, seed, density):
        self.rng = np.random.default_rng(seed)
        self.density = density
        self.values = {}

    def get(self, name):
        if name not in self.values:
            bits = self.rng.random((WORDS, 64)) < self.density_of(name)
            self.values[name] = np.packbits(bits, axis=1, bitorder='little').view(np.uint64).ravel()
        return self.values[name]

    def density_of(self, name):
        # Narrow line and age fields, so that compares of sets, tags and ages often match
        match = re.search(r'(line|set|_op|age|tag|dout\d)\w*\[(\d+)\]$', name)
        if self.density == 'narrow' and match:
            return 0.5 if int(match.group(2)) in (0, 8) else 0.0
        return self.density if isinstance(self.density, float) else 0.5


# Simulate the routed netlist from its registers, ports and macro outputs
def simulate_netlist(cells, instances, stimulus):
    values = {"1'b0": np.zeros(WORDS, np.uint64), "1'b1": np.full(WORDS, FULL)}
    driver = {}
    combinational = []
    for index, (cell, instance, pins) in enumerate(instances):
        if cell not in cells:
            for pin, net in pins.items():
                if re.match(r'dout\d\[\d+\]', pin):
                    values[net] = stimulus.get(f'{instance}/{pin}')
            continue
        sequential, library_pins = cells[cell]
        outputs = [pin for pin, (direction, _) in library_pins.items() if direction == 'output' and pin in pins]
        if sequential:
            state = stimulus.get(register_name(instance))
            for pin in outputs:
                values[pins[pin]] = ~state if pin == 'Q_N' else state
            continue
        combinational.append(index)
        for pin in outputs:
            driver[pins[pin]] = index
    for index in topological(cells, instances, combinational, driver, values):
        cell, instance, pins = instances[index]
        library_pins = cells[cell][1]
        inputs = {}
        for pin, (direction, _) in library_pins.items():
            if direction == 'input':
                net = pins.get(pin)
                if net not in values:
                    values[net] = stimulus.get(net)
                inputs[pin] = values[net]
        for pin, (direction, function) in library_pins.items():
            if direction == 'output' and pin in pins and function:
                values[pins[pin]] = evaluate(function, inputs)
    return values


def topological(cells, instances, combinational, driver, values):
    order = []
    mark = {}
    for start in combinational:
        stack = [(start, False)]
        while stack:
            index, leaving = stack.pop()
            if leaving:
                mark[index] = 2
                order.append(index)
                continue
            if index in mark:
                continue
            mark[index] = 1
            stack.append((index, True))
            cell, _, pins = instances[index]
            for pin, (direction, _) in cells[cell][1].items():
                source = driver.get(pins.get(pin)) if direction == 'input' else None
                if source is not None and source not in mark:
                    stack.append((source, False))
    return order


# Simulate the bit-level reference of the RTL from the same start points
def simulate_reference(module, stimulus, registers):
    names = {}
    for name, net in module['netnames'].items():
        offset = net.get('offset', 0)
        for index, bit in enumerate(net['bits']):
            if isinstance(bit, int):
                label = name if len(net['bits']) == 1 else f'{name}[{index + offset}]'
                names.setdefault(bit, []).append((net['hide_name'], label, len(net['bits'])))
    values = {}
    for name, port in module['ports'].items():
        if port['direction'] == 'input':
            for index, bit in enumerate(port['bits']):
                values[bit] = stimulus.get(name if len(port['bits']) == 1 else f'{name}[{index}]')
    gates = []
    for cell_name, cell in module['cells'].items():
        kind = cell['type']
        if kind.startswith('$_DFF') or kind.startswith('$_SDFF') or kind.startswith('$_DLATCH'):
            bit = cell['connections']['Q'][0]
            labels = [label for hidden, label, _ in names.get(bit, []) if label in registers]
            if not labels:
                raise SystemExit(f'eco-locate: FAIL the reference register at bit {bit} has no name of the netlist')
            values[bit] = stimulus.get(labels[0])
        elif not kind.startswith('$'):
            for pin, bits in cell['connections'].items():
                if cell['port_directions'].get(pin) == 'output':
                    for index, bit in enumerate(bits):
                        label = cell_name.lstrip('\\') + f'/{pin}[{index}]'
                        values[bit] = stimulus.get(label)
        else:
            gates.append(cell)
    driver = {}
    for cell in gates:
        for pin, bits in cell['connections'].items():
            if cell['port_directions'][pin] == 'output':
                driver[bits[0]] = cell
    ones = np.full(WORDS, FULL)
    zeros = np.zeros(WORDS, np.uint64)

    def value(bit):
        if bit in ('0', 'x', 'z'):
            return zeros
        if bit == '1':
            return ones
        if bit in values:
            return values[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            cell = driver.get(top)
            if cell is None:
                values[top] = stimulus.get(f'#{top}')
                stack.pop()
                continue
            pending = [b for pin, bits in cell['connections'].items()
                       if cell['port_directions'][pin] == 'input' for b in bits
                       if isinstance(b, int) and b not in values]
            if pending:
                stack.extend(pending)
                continue
            values[top] = gate(cell, value)
            stack.pop()
        return values[bit]

    return names, value


def gate(cell, value):
    pins = {pin: value(bits[0]) for pin, bits in cell['connections'].items()
            if cell['port_directions'][pin] == 'input'}
    kind = cell['type']
    if kind == '$_NOT_':
        return ~pins['A']
    if kind == '$_AND_':
        return pins['A'] & pins['B']
    if kind == '$_OR_':
        return pins['A'] | pins['B']
    if kind == '$_XOR_':
        return pins['A'] ^ pins['B']
    if kind == '$_MUX_':
        return (pins['A'] & ~pins['S']) | (pins['B'] & pins['S'])
    if kind == '$_NAND_':
        return ~(pins['A'] & pins['B'])
    if kind == '$_NOR_':
        return ~(pins['A'] | pins['B'])
    if kind == '$_XNOR_':
        return ~(pins['A'] ^ pins['B'])
    if kind == '$_ANDNOT_':
        return pins['A'] & ~pins['B']
    if kind == '$_ORNOT_':
        return pins['A'] | ~pins['B']
    if kind == '$_BUF_':
        return pins['A']
    raise ValueError(f'reference gate {kind} is not handled')


# Points file: marker port, kind and what the net must carry, with bit ranges expanded
def read_points(path):
    points = []
    for line in open(path):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        port, kind, what = line.split(None, 2)
        ranged = re.match(r'(.*)\[(\d+):(\d+)\]$', port)
        if ranged and kind == 'register':
            base, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            source, source_high, source_low = re.match(r'(.*)\[(\d+):(\d+)\]$', what).groups()
            for offset in range(high - low + 1):
                points.append((f'{base}[{low + offset}]', kind, f'{source}[{int(source_low) + offset}]'))
        else:
            points.append((port, kind, what))
    return points


# Terms over register bits
def term_functions(stimulus):
    def reg(name):
        return stimulus.get(name)

    def word(name, high, low):
        return [stimulus.get(f'{name}[{bit}]') for bit in range(low, high + 1)]

    def eq(left, right):
        result = np.full(WORDS, FULL)
        for a, b in zip(left, right):
            result &= ~(a ^ b)
        return result

    def greater(left, right):
        result = np.zeros(WORDS, np.uint64)
        same = np.full(WORDS, FULL)
        for a, b in reversed(list(zip(left, right))):
            result |= same & a & ~b
            same &= ~(a ^ b)
        return result

    def mux(select, low, high):
        return (low & ~select) | (high & select)

    return {'reg': reg, 'word': word, 'eq': eq, 'greater': greater, 'mux': mux}


# Keep the candidates that no other candidate drives through logic
def roots(found, instances, cells):
    driver = {}
    for cell, instance, pins in instances:
        if cell in cells and not cells[cell][0]:
            for pin, (direction, _) in cells[cell][1].items():
                if direction == 'output' and pin in pins:
                    driver[pins[pin]] = (cell, pins)
    nets = {net for net, _ in found}
    kept = []
    for net, polarity in found:
        seen = {net}
        stack = [net]
        driven = False
        while stack and len(seen) < 5000 and not driven:
            cell_pins = driver.get(stack.pop())
            if cell_pins is None:
                continue
            cell, pins = cell_pins
            for pin, (direction, _) in cells[cell][1].items():
                source = pins.get(pin) if direction == 'input' else None
                if source in nets and source != net:
                    driven = True
                if source is not None and source not in seen:
                    seen.add(source)
                    stack.append(source)
        if not driven:
            kept.append((net, polarity))
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--points', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    print('eco-locate: reading the netlist, the library and the reference')
    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    registers = {}
    for cell, instance, pins in instances:
        if cell in cells and cells[cell][0] and 'Q' in pins:
            registers[register_name(instance)] = pins['Q']
    module = json.load(open(args.reference))['modules']['l2c']
    points = read_points(args.points)

    # Take registers by the net on their output pin
    plan = {}
    status = 0
    for port, kind, what in points:
        if kind == 'register':
            if what not in registers:
                print(f'eco-locate: FAIL no register {what} in the netlist')
                status = 1
                continue
            plan[port] = (registers[what], 'equal', 'register')

    # Simulate both designs and keep the nets that match each signal or term in every round
    wanted = {}
    for port, kind, what in points:
        if kind == 'signal':
            base, index = re.match(r'(.*?)(?:\[(\d+)\])?$', what).groups()
            net = module['netnames'].get(base)
            if net is None:
                sys.exit(f'eco-locate: FAIL the reference has no signal {base}')
            wanted[port] = ('signal', net['bits'][int(index or 0) - net.get('offset', 0)])
        elif kind == 'term':
            wanted[port] = ('term', what)
    candidates = {port: None for port in wanted}
    counts = {port: [0, 0] for port in wanted}
    for round_number, density in enumerate([0.5, 'narrow', 0.2, 0.8, 'narrow', 0.5]):
        stimulus = Stimulus(round_number + 1, density)
        values = simulate_netlist(cells, instances, stimulus)
        _, reference_value = simulate_reference(module, stimulus, set(registers))
        functions = term_functions(stimulus)
        by_value = {}
        for net, bits in values.items():
            by_value.setdefault(bits.tobytes(), set()).add(net)
        for port, (kind, what) in wanted.items():
            target = reference_value(what) if kind == 'signal' else eval(what, {'__builtins__': {}}, functions)
            ones = int(np.unpackbits(target.view(np.uint8)).sum())
            counts[port][0] += ones
            counts[port][1] += WORDS * 64 - ones
            found = {(net, 'equal') for net in by_value.get(target.tobytes(), ())} | \
                    {(net, 'complement') for net in by_value.get((~target).tobytes(), ())}
            candidates[port] = found if candidates[port] is None else candidates[port] & found
        print(f'eco-locate: round {round_number + 1} of 6 ({density}) done')

    for port in wanted:
        ones, zeros = counts[port]
        found = roots(sorted(candidates[port] or ()), instances, cells)
        if min(ones, zeros) < 100:
            print(f'eco-locate: FAIL {port} took one value too rarely ({ones} ones, {zeros} zeros)')
            status = 1
        # A term is cut at its net, so it needs one root; a signal is only read, from any root
        if not found or (wanted[port][0] == 'term' and len(found) != 1):
            print(f'eco-locate: FAIL {port} has {len(found)} root nets among {len(candidates[port] or ())} matches')
            status = 1
            continue
        found.sort(key=lambda item: (item[1] != 'equal', item[0]))
        plan[port] = (found[0][0], found[0][1], f'{ones} ones, {zeros} zeros, {len(candidates[port])} matches, '
                                                f'{len(found)} roots')

    with open(args.out, 'w') as out:
        out.write('port\tnet\tpolarity\tfound\n')
        for port, _, _ in points:
            if port in plan:
                net, polarity, note = plan[port]
                out.write(f'{port}\t{net}\t{polarity}\t{note}\n')
                print(f'eco-locate: {port} is net {net} ({polarity}; {note})')
    print('eco-locate: ' + ('FAIL' if status else 'PASS') + f', {len(plan)} of {len(points)} points')
    sys.exit(status)


if __name__ == '__main__':
    main()

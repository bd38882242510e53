#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

TOKEN = re.compile(r"""\\(?P<escaped>\S+)
                     | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
                     | (?P<name>[A-Za-z_][\w$]*)
                     | (?P<number>\d*\s*'[sS]?[bBoOdDhH][\w?]+|\d+)
                     | (?P<symbol>\S)""", re.S | re.X)
DECLARATIONS = {'input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1', 'wand', 'wor', 'reg'}
KIT_OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'Z', 'L_HI', 'L_LO'}
KINDS = ('register', 'sram', 'partition', 'other', 'antenna diode')
HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
WIDE_FANOUT = 8
SPLIT_GATE = 'u_idle_gate.u_cell'


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def tokens_of(text):
    for match in TOKEN.finditer(text):
        if match.lastgroup != 'comment':
            yield match.group(match.lastgroup)


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f'{path}: missing')
        self.path = path
        self.tokens = list(tokens_of(open(path).read()))
        self.position = 0
        self.modules = {}
        while self.position < len(self.tokens):
            if self.take() == 'module':
                self.read_module()
        if not self.modules:
            fail(f'{path}: no module')
        used = {cell for module in self.modules.values() for cell, _ in module['cells'].values()}
        tops = [name for name in self.modules if name not in used]
        if len(tops) != 1:
            fail(f'{path}: expected one top module, found {tops}')
        self.name = tops[0]
        top = self.modules[self.name]
        self.ports = top['ports']
        self.cells = top['cells']
        self.assigns = top['assigns']

    def peek(self):
        if self.position >= len(self.tokens):
            fail(f'{self.path}: unexpected end of file')
        return self.tokens[self.position]

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            fail(f'{self.path}: expected {expected!r} at token {self.position}, found {value!r}')
        self.position += 1
        return value

    def read_range(self):
        self.take('[')
        high = int(self.take())
        low = high
        if self.peek() == ':':
            self.take()
            low = int(self.take())
        self.take(']')
        return high, low

    def read_names(self):
        names = [self.take()]
        while self.peek() == ',':
            self.take()
            names.append(self.take())
        self.take(';')
        return names

    def read_module(self):
        name = self.take()
        module = {'ports': {}, 'cells': {}, 'assigns': [], 'ranges': {}}
        self.modules[name] = module
        self.ranges = module['ranges']
        while self.take() != ';':
            pass
        while True:
            word = self.take()
            if word == 'endmodule':
                return
            if word in DECLARATIONS:
                if self.peek() in ('wire', 'reg', 'signed'):
                    self.take()
                bits = self.read_range() if self.peek() == '[' else None
                for net in self.read_names():
                    if bits:
                        self.ranges[net] = bits
                    if word in ('input', 'output', 'inout'):
                        module['ports'][net] = word
            elif word == 'assign':
                while True:
                    target = self.read_expression()
                    self.take('=')
                    source = self.read_expression()
                    if len(target) != len(source):
                        fail(f'{self.path}: assign of {len(source)} bits to {len(target)}')
                    module['assigns'] += zip(source, target)
                    if self.take() == ';':
                        break
            else:
                self.read_instance(word, module)

    def read_instance(self, cell, module):
        if self.peek() == '#':
            self.take()
            self.skip_group()
        instance = self.take()
        if instance in module['cells']:
            fail(f'{self.path}: instance {instance} appears twice')
        pins = {}
        self.take('(')
        while self.peek() != ')':
            if self.take() != '.':
                fail(f'{self.path}: {instance} ({cell}) has connections by position')
            pin = self.take()
            self.take('(')
            bits = [] if self.peek() == ')' else self.read_expression()
            self.take(')')
            for index, net in enumerate(bits):
                if net is not None:
                    pins[pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'] = net
            if self.peek() == ',':
                self.take()
        self.take(')')
        self.take(';')
        module['cells'][instance] = (cell, pins)

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            depth += {'(': 1, ')': -1}.get(value, 0)
            if depth == 0:
                return

    def read_expression(self):
        value = self.take()
        if value == '{':
            bits = []
            while True:
                bits += self.read_expression()
                if self.take() == '}':
                    return bits
        if "'" in value:
            size = value.split("'")[0].strip()
            return [None] * int(size or 32)
        if value[0].isdigit():
            return [None] * 32
        if self.peek() == '[':
            high, low = self.read_range()
        elif value in self.ranges:
            high, low = self.ranges[value]
        else:
            return [value]
        step = -1 if high >= low else 1
        return [f'{value}[{index}]' for index in range(high, low + step, step)]


def read_liberty(paths):
    areas = {}
    outputs = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f'{path}: missing')
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$]+)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*area\s*:\s*([\d.eE+-]+)', line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if match and cell and pin and match.group(1) == 'output':
                outputs.setdefault(cell, set()).add(pin)
        if not areas:
            fail(f'{path}: no cell areas')
    return areas, outputs


def is_output(cell, pin, outputs):
    base = pin.split('[')[0]
    if cell in outputs:
        return base in outputs[cell]
    return cell.startswith('sg13g2_') and base in KIT_OUTPUTS


def connect(netlist, outputs):
    drivers = {}
    loads = {}
    for port, direction in netlist.ports.items():
        bits = netlist.modules[netlist.name]['ranges'].get(port)
        names = [port] if bits is None else [f'{port}[{index}]' for index in
                                              range(min(bits), max(bits) + 1)]
        for name in names:
            if direction == 'input':
                drivers.setdefault(name, []).append(('port', name))
            elif direction == 'output':
                loads.setdefault(name, []).append(('port', name))
    for instance, (cell, pins) in netlist.cells.items():
        for pin, net in pins.items():
            table = drivers if is_output(cell, pin, outputs) else loads
            table.setdefault(net, []).append((instance, pin))
    for index, (source, target) in enumerate(netlist.assigns):
        if source is None:
            continue
        drivers.setdefault(target, []).append((f'assign {index}', 'Y'))
        loads.setdefault(source, []).append((f'assign {index}', 'A'))
    for net, sources in drivers.items():
        if len(sources) > 1:
            named = ', '.join(f'{instance}/{pin}' if instance != 'port' else f'port {pin}'
                              for instance, pin in sources[:4])
            fail(f'{netlist.path}: net {net} has {len(sources)} drivers ({named})')
    return loads


def is_clock_pin(cell, pin):
    if cell.startswith('sg13g2_'):
        return pin == 'CLK'
    if cell.startswith('RM_IHPSG13'):
        return re.fullmatch('[A-Z]_CLK', pin) is not None
    return pin == 'clk'


def sink_kind(cell, pin):
    if cell.startswith('sg13g2_antenna'):
        return 'antenna diode'
    if cell.startswith('sg13g2_'):
        return 'register' if pin == 'CLK' else 'other'
    if cell.startswith('RM_IHPSG13'):
        return 'sram' if is_clock_pin(cell, pin) else 'other'
    return 'partition' if pin == 'clk' else 'other'


def trace(netlist, loads, root, split, visited):
    tree = {'cells': [], 'sinks': [], 'nets': {}}
    stack = [(root, 0, 0, False)]
    while stack:
        net, depth, inversions, gated = stack.pop()
        if net in visited:
            fail(f'{netlist.path}: loop through net {net}')
        visited.add(net)
        sinks = 0
        for instance, pin in loads.get(net, []):
            if instance == 'port':
                tree['sinks'].append(('other', f'output port {pin}', depth, inversions, gated))
                sinks += 1
                continue
            if instance.startswith('assign '):
                index = int(instance.split()[1])
                stack.append((netlist.assigns[index][1], depth, inversions, gated))
                continue
            cell, pins = netlist.cells[instance]
            if cell.startswith(('sg13g2_buf_', 'sg13g2_inv_')) and pin == 'A':
                output = pins.get('X', pins.get('Y'))
                inverting = cell.startswith('sg13g2_inv_')
            elif cell.startswith('sg13g2_slgcp_') and pin == 'CLK':
                output = pins.get('GCLK')
                inverting = False
            else:
                kind = sink_kind(cell, pin)
                tree['sinks'].append((kind, f'{cell}/{pin}', depth, inversions, gated))
                # antenna diodes load the net but clock nothing, so they stay out of the fan-out
                if kind != 'antenna diode':
                    sinks += 1
                continue
            tree['cells'].append((instance, cell, gated))
            if output is not None:
                stack.append((output, depth + 1, inversions + inverting, gated or instance == split))
        tree['nets'][net] = (sinks, gated)
    return tree


def read_report(path, roots):
    if not os.path.isfile(path):
        fail(f'{path}: missing')
    try:
        figures = json.load(open(path))['checks']['clocks']['figures']
    except (ValueError, KeyError, TypeError) as error:
        fail(f'{path}: no clocks figures ({error})')

    def number(name):
        value = figures.get(name)
        if isinstance(value, dict):
            value = value.get('value')
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f'{path}: figure {name} missing or not a number ({value!r})')
        return float(value)

    arrivals = {}
    for root in roots:
        pattern = re.compile(rf'clock_arrival_{re.escape(root)}_func_(.+)_ns')
        corners = [match.group(1) for match in map(pattern.fullmatch, figures) if match]
        if not corners:
            fail(f'{path}: no clock_arrival_{root}_func_<corner>_ns figure')
        for corner in corners:
            arrivals[root, corner] = number(f'clock_arrival_{root}_func_{corner}_ns')
    overall = {name: number(name) for name in ('clock_latency_ns', 'clock_skew_ns', 'clock_slew_ps')}
    return arrivals, overall


def read_instances(path):
    if not os.path.isfile(path):
        fail(f'{path}: missing')
    power = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            if number == 1:
                if fields != HEADER:
                    fail(f'{path}:1: header is {fields}, expected {HEADER}')
                continue
            try:
                if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                total = float(fields[5])
                if not math.isfinite(total):
                    raise ValueError
            except ValueError:
                fail(f'{path}:{number}: cannot parse {line.rstrip()!r}')
            power[fields[0]] = (fields[1], total)
    if not power:
        fail(f'{path}: no instance rows')
    return power


def spread(values):
    if not values:
        return '-'
    return f'{min(values)}/{sum(values) / len(values):.1f}/{max(values)}'


def cell_order(cell):
    family, size = cell.rsplit('_', 1)
    return family, int(size) if size.isdigit() else 0


def report_root(root, tree, parts, areas, power, split):
    columns = []
    for _, part in parts:
        wanted = {False, True} if part is None else {part}
        cells = [entry for entry in tree['cells'] if entry[2] in wanted]
        columns.append({
            'sinks': [sink for sink in tree['sinks'] if sink[4] in wanted],
            'drivers': [entry for entry in cells if 'slgcp' not in entry[1]],
            'gates': [entry for entry in cells if 'slgcp' in entry[1]],
            'fanouts': [sinks for sinks, gated in tree['nets'].values() if sinks and gated in wanted],
        })
    rows = []

    def row(name, measure):
        rows.append((name, [str(measure(column)) for column in columns]))

    # sinks
    for kind in KINDS:
        if any(sink[0] == kind for sink in tree['sinks']):
            row(f'sinks {kind}', lambda column: sum(1 for sink in column['sinks'] if sink[0] == kind))
    row('odd inversions to a sink', lambda column: sum(1 for sink in column['sinks'] if sink[3] % 2))

    # buffers, inverters and gates
    for cell in sorted({entry[1] for entry in tree['cells'] if 'slgcp' not in entry[1]}, key=cell_order):
        row(cell, lambda column: sum(1 for entry in column['drivers'] if entry[1] == cell))
    row('buffers and inverters', lambda column: len(column['drivers']))
    row('  not named clkbuf_*', lambda column: sum(1 for entry in column['drivers']
                                                   if not entry[0].startswith('clkbuf_')))
    if areas:
        missing = sorted({entry[1] for entry in tree['cells'] if entry[1] not in areas})
        if missing:
            fail(f'no Liberty area for {", ".join(missing)}')
        row('buffer area (um2)', lambda column: f'{sum(areas[entry[1]] for entry in column["drivers"]):.0f}')
    row('clock gates', lambda column: len(column['gates']))

    # levels and leaf fan-out
    for kind in KINDS:
        if any(sink[0] == kind for sink in tree['sinks']):
            row(f'levels to {kind} (min/mean/max)',
                lambda column: spread([sink[2] for sink in column['sinks'] if sink[0] == kind]))
    row('leaf nets', lambda column: len(column['fanouts']))
    row('leaf fan-out (min/mean/max)', lambda column: spread(column['fanouts']))
    row(f'leaf nets over {WIDE_FANOUT}', lambda column: sum(1 for value in column['fanouts'] if value > WIDE_FANOUT))

    # power
    if power is not None:
        for entry in tree['cells']:
            instance, cell, _ = entry
            if instance not in power:
                fail(f'tree cell {instance} missing from the instances tsv')
            if power[instance][0] != cell:
                fail(f'tree cell {instance} is {cell} in the netlist but {power[instance][0]} in the tsv')
        row('buffer power (mW)', lambda column: f'{sum(power[entry[0]][1] for entry in column["drivers"]) * 1e3:.3f}')
        row('gate power (mW)', lambda column: f'{sum(power[entry[0]][1] for entry in column["gates"]) * 1e3:.3f}')

    title = f'clock {root}'
    if split:
        title += f' (free: above {split}, gated: below it)'
    width = max(len(name) for name, _ in rows)
    lines = [title, f'{"":{width}}' + ''.join(f'  {label:>12}' for label, _ in parts)]
    lines += [f'{name:{width}}' + ''.join(f'  {value:>12}' for value in values) for name, values in rows]

    others = {}
    for kind, where, *_ in tree['sinks']:
        if kind == 'other':
            others[where] = others.get(where, 0) + 1
    for where, count in sorted(others.items()):
        lines.append(f'other sink {where} x {count}')
    return lines


def run(arguments):
    netlist = Netlist(arguments.netlist)
    areas, outputs = read_liberty(arguments.liberty) if arguments.liberty else ({}, {})
    loads = connect(netlist, outputs)

    roots = arguments.clock or ['clk'] + (['pclk'] if 'pclk' in netlist.ports else [])
    for root in roots:
        if netlist.ports.get(root) != 'input':
            fail(f'{netlist.path}: no input port {root}')
    split = arguments.split
    if split is None and SPLIT_GATE in netlist.cells:
        split = SPLIT_GATE
    if split is not None and 'slgcp' not in netlist.cells.get(split, ('',))[0]:
        fail(f'{netlist.path}: no clock gate {split}')

    arrivals, overall = read_report(arguments.report, roots) if arguments.report else (None, None)
    power = read_instances(arguments.instances) if arguments.instances else None

    lines = [f'{netlist.name}: {len(netlist.cells)} instances, clock ports {", ".join(roots)}', '']
    visited = set()
    trees = {}
    for root in roots:
        tree = trace(netlist, loads, root, split, visited)
        trees[root] = tree
        in_tree = any(instance == split for instance, _, _ in tree['cells'])
        parts = [('all', None), ('free', False), ('gated', True)] if in_tree else [('all', None)]
        lines += report_root(root, tree, parts, areas, power, split if in_tree else None) + ['']

    # every clock buffer and clock pin must hang on a tree
    reached = {instance for tree in trees.values() for instance, _, _ in tree['cells']}
    stray = sorted(instance for instance in netlist.cells if instance.startswith('clkbuf_') and instance not in reached)
    if stray:
        fail(f'{len(stray)} clkbuf_* cells not reached from {", ".join(roots)} (first {stray[0]})')
    clocked = {net for tree in trees.values() for net in tree['nets']}
    loose = sorted(f'{instance}/{pin}' for instance, (cell, pins) in netlist.cells.items()
                   for pin, net in pins.items() if is_clock_pin(cell, pin) and net not in clocked)
    if loose:
        fail(f'{len(loose)} clock pins off the clock trees (first {loose[0]})')

    if arrivals is not None:
        corners = list(dict.fromkeys(corner for _, corner in arrivals))
        width = max(len(corner) for corner in corners)
        lines.append('mean clock arrival at registers, mode func (ns)')
        lines.append(f'{"":{width}}' + ''.join(f'  {root:>8}' for root in roots))
        for corner in corners:
            values = [arrivals.get((root, corner)) for root in roots]
            lines.append(f'{corner:{width}}' + ''.join(f'  {"-":>8}' if value is None else f'  {value:8.3f}'
                                                        for value in values))
        lines.append(f'latency {overall["clock_latency_ns"]:.3f} ns, skew {overall["clock_skew_ns"]:.3f} ns, '
                     f'slew {overall["clock_slew_ps"]:.1f} ps')
        lines.append('')
    return lines


def main():
    parser = argparse.ArgumentParser(description='Clock tree structure, insertion delay and power of a routed netlist.')
    parser.add_argument('--netlist', required=True, help='final flat Verilog netlist')
    parser.add_argument('--clock', action='append', help='clock port (default clk, and pclk where present)')
    parser.add_argument('--split', help=f'clock gate that splits the tree into free and gated parts '
                                        f'(default {SPLIT_GATE} where present)')
    parser.add_argument('--report', help='sign-off report.json for the insertion delay figures')
    parser.add_argument('--instances', help='sign-off power/instances.tsv for the tree power')
    parser.add_argument('--liberty', action='append', help='Liberty file for cell areas and pin directions')
    arguments = parser.parse_args()

    try:
        lines = run(arguments)
    except Failure as failure:
        print(f'clock tree: FAIL {failure}')
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'clock tree: FAIL {type(error).__name__}: {error}')
        sys.exit(1)
    print('\n'.join(lines))
    print('clock tree: PASS')


if __name__ == '__main__':
    main()

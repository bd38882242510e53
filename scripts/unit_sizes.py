#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SUMMARY = 'unit sizes'
IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*)'
BIT = IDENTIFIER + r'(?:\s*\[\d+\])?'
GATES = ('logic', 'buffer', 'tie')


def fail(message):
    print(f'{SUMMARY}: FAIL, {message}')
    sys.exit(1)


def read_liberty(path, macro):
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = {'area': 0.0, 'pins': {}, 'function': {}, 'kind': 'macro' if macro else 'logic'}
            cells[match.group(1)] = cell
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if match:
            pin = match.group(2)
            continue
        match = re.match(r'\s*area\s*:\s*([\d.]+)', line)
        if match and pin is None:
            cell['area'] = float(match.group(1))
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin is not None:
            cell['pins'][pin] = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin is not None:
            cell['function'][pin] = match.group(1).strip()
            continue
        if macro:
            continue
        if re.match(r'\s*clock_gating_integrated_cell\s*:', line):
            cell['kind'] = 'clock gate'
        elif re.match(r'\s*(ff|latch)\s*\(', line) and cell['kind'] == 'logic':
            cell['kind'] = 'flop'

    # buffers and ties by their function
    for cell in cells.values():
        inputs = [name for name, direction in cell['pins'].items() if direction == 'input']
        outputs = [name for name, direction in cell['pins'].items() if direction == 'output']
        if cell['kind'] != 'logic' or len(outputs) != 1:
            continue
        if len(inputs) == 1 and cell['function'].get(outputs[0]) == inputs[0]:
            cell['kind'] = 'buffer'
        elif not inputs:
            cell['kind'] = 'tie'
    return cells


def clean(name):
    name = re.sub(r'\s+', '', name)
    return name[1:] if name.startswith('\\') else name


def split_statements(text):
    # an escaped name ends at white space and may hold any other character
    statement = []
    escaped = False
    for char in text:
        if escaped:
            escaped = not char.isspace()
        elif char == '\\':
            escaped = True
        elif char == ';':
            yield ''.join(statement).strip()
            statement = []
            continue
        statement.append(char)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/|\(\*.*?\*\)', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    modules = {}
    for chunk in re.split(r'\bendmodule\b', text):
        module = None
        for statement in split_statements(chunk):
            keyword = statement.split(None, 1)[0] if statement else ''
            if keyword == 'module':
                name = clean(re.match(r'module\s+(' + IDENTIFIER + ')', statement).group(1))
                module = {'ports': {}, 'widths': {}, 'cells': [], 'assigns': 0}
                modules[name] = module
            elif module is None or not keyword:
                continue
            elif keyword in ('input', 'output', 'inout', 'wire'):
                high, low, names = re.match(r'\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S).groups()
                for name in re.findall(IDENTIFIER, names):
                    name = clean(name)
                    if high is not None:
                        module['widths'][name] = (int(high), int(low))
                    if keyword != 'wire':
                        module['ports'][name] = keyword
            elif keyword == 'assign':
                module['assigns'] += 1
            else:
                match = re.match(r'(' + IDENTIFIER + r')\s+(' + IDENTIFIER + r')\s*\((.*)\)\s*$', statement, re.S)
                if not match:
                    fail(f'{path}: cannot read "{statement[:60]}"')
                cell_type, name, body = match.groups()
                pins = re.findall(r'\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)', body)
                module['cells'].append((clean(name), clean(cell_type), pins))
    return modules


def expand(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{'):
        bits = []
        for part in re.findall(r"\d+'b[01]+|" + BIT, expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    match = re.match(r"\d+'b([01]+)$", expression)
    if match:
        return ["1'b" + value for value in match.group(1)]
    name = clean(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path, top, library):
        modules = read_netlist(path)
        if top not in modules:
            fail(f'{path} holds no module {top}')
        module = modules[top]
        if module['assigns']:
            fail(f'{path}: {top} has assign statements, which a flat netlist should not have')
        self.library = library
        self.cells = {}
        self.driver = {}
        self.outputs = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.output_ports = set()
        for port, direction in module['ports'].items():
            for bit in expand(port, module['widths']):
                if direction == 'input':
                    self.driver[bit] = ('port', bit)
                else:
                    self.output_ports.add(bit)
        for name, cell_type, pins in module['cells']:
            view = library.get(cell_type)
            if view is None:
                fail(f'{path}: no view of {cell_type} ({name})')
            inputs = []
            for pin, expression in pins:
                direction = view['pins'].get(pin)
                if direction is None:
                    fail(f'{path}: {cell_type} has no pin {pin} ({name})')
                for index, bit in enumerate(reversed(expand(expression, module['widths']))):
                    if direction != 'output':
                        inputs.append((pin, index, bit))
                        self.loads[bit].append(name)
                    elif bit in self.driver:
                        fail(f'{path}: net {bit} has two drivers')
                    else:
                        self.driver[bit] = ('cell', name, pin, index)
                        self.outputs[name].append(bit)
            self.cells[name] = (cell_type, inputs)

    def kind(self, name):
        return self.library[self.cells[name][0]]['kind']

    def signatures(self, table):
        # A net is named by what it computes from ports and the outputs of
        # flops, clock gates, macros and boxes. Buffers pass the name of their
        # input on, so buffer trees that differ leave the gates after them alike.
        signature = {}

        def intern(key):
            return table.setdefault(key, len(table))

        for net in self.driver:
            stack = [net]
            while stack:
                bit = stack[-1]
                if bit in signature:
                    stack.pop()
                    continue
                source = self.driver.get(bit)
                if source is None or source[0] == 'port':
                    signature[bit] = intern(('net', bit))
                    stack.pop()
                    continue
                _, name, pin, index = source
                kind = self.kind(name)
                if kind not in GATES:
                    signature[bit] = intern(('source', name, pin, index))
                    stack.pop()
                    continue
                inputs = self.cells[name][1]
                waiting = [input_bit for _, _, input_bit in inputs if input_bit not in signature]
                if waiting:
                    if len(stack) > 2 * len(self.driver):
                        fail(f'a loop of gates runs through {name}')
                    stack.extend(waiting)
                    continue
                if kind == 'buffer':
                    signature[bit] = signature[inputs[0][2]]
                else:
                    terms = tuple(sorted((pin_name, position, signature[input_bit])
                                         for pin_name, position, input_bit in inputs))
                    signature[bit] = intern(('gate', self.cells[name][0], pin, terms))
                stack.pop()
        return signature

    def key(self, name, signature):
        cell_type, inputs = self.cells[name]
        kind = self.kind(name)
        if kind in GATES:
            return (kind, cell_type, tuple(sorted((pin, position, signature.get(bit))
                                                  for pin, position, bit in inputs)))
        return (kind, cell_type, name)

    def support(self):
        # the flops, gates, macros, boxes and input ports behind each gate
        result = {}
        for name in self.cells:
            stack = [name]
            while stack:
                current = stack[-1]
                if current in result:
                    stack.pop()
                    continue
                waiting = []
                sources = set()
                for _, _, bit in self.cells[current][1]:
                    driver = self.driver.get(bit)
                    if driver is None:
                        continue
                    if driver[0] == 'port':
                        sources.add(driver[1])
                    elif self.kind(driver[1]) == 'tie':
                        continue
                    elif self.kind(driver[1]) not in GATES:
                        sources.add(driver[1])
                    elif driver[1] in result:
                        sources |= result[driver[1]]
                    else:
                        waiting.append(driver[1])
                if waiting:
                    stack.extend(waiting)
                    continue
                result[current] = frozenset(sources)
                stack.pop()
        return result


def pair(flat, kept):
    # each cell of the flat netlist takes the place of its twin in the netlist that keeps the groups
    table = {}
    flat_signature = flat.signatures(table)
    kept_signature = kept.signatures(table)
    twins = collections.defaultdict(list)
    for name in sorted(kept.cells):
        twins[kept.key(name, kept_signature)].append(name)
    flat_keys = collections.defaultdict(list)
    for name in sorted(flat.cells):
        flat_keys[flat.key(name, flat_signature)].append(name)

    place = {}
    unpaired = []
    shared_buffers = 0
    for key, names in flat_keys.items():
        candidates = twins.get(key, [])
        if len(candidates) < len(names):
            unpaired.extend(names[len(candidates):])
        if key[0] == 'buffer' and len(candidates) > len(names) \
                and len({instance_of(candidate) for candidate in candidates}) > 1:
            shared_buffers += len(names)
        for name, twin in zip(names, candidates):
            place[name] = twin
    spare = sum(len(twins.get(key, [])) - len(names) for key, names in flat_keys.items()
                if len(twins.get(key, [])) > len(names))
    spare += sum(len(names) for key, names in twins.items() if key not in flat_keys)
    return place, unpaired, spare, shared_buffers


def instance_of(path):
    path = re.sub(r'\$_.*$', '', path)
    parts = re.split(r'\.(?![^\[]*\])', path)
    return '.'.join(parts[:-1])


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r'\*', '.*'), name) is not None


def within(path, patterns):
    for pattern in patterns:
        scope = re.sub(r'\$_.*$', '', path)
        while scope:
            if matches(pattern, scope) or matches(pattern, re.sub(r'(\[\d+\])+$', '', scope)):
                return True
            scope = instance_of(scope)
    return False


def read_constants(paths):
    constants = {}
    for path in paths:
        text = open(path).read()
        for name, value in re.findall(r'localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;', text):
            constants[name] = value
    return constants


# Each line of a unit file is "unit: rule", and the first rule that fits a cell decides.
#   kind KINDS              cells of these kinds (tie, macro, box)
#   under INSTANCES         gates, flops and clock gates in these instances
#   from LEVELS <- SOURCES  gates at these levels whose inputs come only from these flops and ports
#   to LEVELS -> READERS    gates at these levels that only these cells or ports read
# A name in brackets, such as fire[OP_TRIG], takes its value from the packages.
def read_units(path, constants):
    units = []
    for line in open(path):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        label, _, rule = line.partition(':')
        for name in re.findall(r'\[([A-Za-z_]\w*)\]', rule):
            if name not in constants:
                fail(f'{path}: no value for {name}')
            rule = rule.replace(f'[{name}]', f'[{constants[name]}]')
        words = rule.split()
        if not words or words[0] not in ('kind', 'under', 'from', 'to'):
            fail(f'{path}: cannot read "{line}"')
        units.append((label.strip(), words[0], words[1:]))
    return units


def readers_of(netlist, place, name, levels):
    # where a gate's output is read, looking through the gates of the same levels
    readers = set()
    seen = {name}
    stack = [name]
    while stack:
        current = stack.pop()
        for bit in netlist.outputs.get(current, ()):
            if bit in netlist.output_ports:
                readers.add('port:' + bit)
            for load in netlist.loads.get(bit, ()):
                if load in seen:
                    continue
                seen.add(load)
                if instance_of(place[load]) in levels and netlist.kind(load) in GATES:
                    stack.append(load)
                else:
                    readers.add(place[load])
    return readers


def assign(netlist, place, units, ignored):
    support = netlist.support()
    unit = {}
    for name in netlist.cells:
        kind = netlist.kind(name)
        scope = instance_of(place[name])
        for label, rule, words in units:
            if rule == 'kind':
                found = kind in words
            elif rule == 'under':
                found = kind not in ('macro', 'box') and within(scope, words)
            else:
                # logic that synthesis leaves at a level above the units
                levels, _, ends = ' '.join(words).partition('<-' if rule == 'from' else '->')
                levels = [level.strip('.') for level in levels.split()]
                if kind not in GATES or scope not in levels:
                    found = False
                elif rule == 'from':
                    sources = [source for source in support[name] if source not in ignored]
                    found = bool(sources) and all(within(source, ends.split()) for source in sources)
                else:
                    readers = readers_of(netlist, place, name, levels)
                    found = bool(readers) and all(within(reader, ends.split()) for reader in readers)
            if found:
                unit[name] = label
                break
        else:
            fail(f'no unit holds {name} ({netlist.cells[name][0]} at {place[name]})')
    return unit


def read_counts(counts_path, usage_path):
    counts = {}
    for line in open(counts_path):
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    for line in open(usage_path):
        words = line.split()
        if len(words) == 3 and words[2] == 'cells':
            counts['area'] = float(words[1])
    for field in ('cells', 'registers', 'area'):
        if field not in counts:
            fail(f'no {field} in {counts_path} or {usage_path}')
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--macro-liberty', action='append', default=[])
    parser.add_argument('--box', action='append', default=[])
    parser.add_argument('--constants', action='append', default=[])
    parser.add_argument('--ignore-input', action='append', default=[])
    parser.add_argument('--units', required=True)
    parser.add_argument('--counts', required=True)
    parser.add_argument('--usage', required=True)
    parser.add_argument('flat')
    parser.add_argument('kept')
    options = parser.parse_args()

    library = {}
    for path in options.liberty:
        library.update(read_liberty(path, macro=False))
    for path in options.macro_liberty:
        library.update(read_liberty(path, macro=True))
    for path in options.box:
        for name, module in read_netlist(path).items():
            library[name] = {'area': 0.0, 'kind': 'box', 'function': {}, 'pins': dict(module['ports'])}

    flat = Netlist(options.flat, options.top, library)
    kept = Netlist(options.kept, options.top, library)
    place, unpaired, spare, shared_buffers = pair(flat, kept)
    if unpaired:
        for name in unpaired[:10]:
            print(f'  no twin: {name} ({flat.cells[name][0]})')
        fail(f'{len(unpaired)} of {len(flat.cells)} cells have no twin in {options.kept}')
    kept_types = collections.Counter(cell_type for cell_type, _ in kept.cells.values())
    for name in place.values():
        kept_types[kept.cells[name][0]] -= 1
    spare_types = ', '.join(f'{count} {cell_type}' for cell_type, count in sorted(kept_types.items()) if count)
    if any(count and library[cell_type]['kind'] != 'buffer' for cell_type, count in kept_types.items()):
        fail(f'{options.kept} has more than buffers beyond the flat netlist ({spare_types})')

    units = read_units(options.units, read_constants(options.constants))
    unit = assign(flat, place, units, set(options.ignore_input))
    rows = collections.OrderedDict((label, [0, 0, 0.0]) for label, _, _ in units)
    for name, label in unit.items():
        cell_type = flat.cells[name][0]
        rows[label][0] += 1
        rows[label][1] += flat.kind(name) == 'flop'
        rows[label][2] += library[cell_type]['area']
    total = [sum(row[column] for row in rows.values()) for column in range(3)]

    print(f'level {options.top}')
    print(f'{"unit":36s} {"cells":>7s} {"flops":>6s} {"area_um2":>11s}')
    for label, (cells, flops, area) in rows.items():
        print(f'{label:36s} {cells:7d} {flops:6d} {area:11.1f}')
    print(f'{"total":36s} {total[0]:7d} {total[1]:6d} {total[2]:11.1f}')
    print(f'paired {len(place)} cells with the kept netlist, which has {spare} more ({spare_types or "none"})')
    print(f'buffers with twins in more than one instance: {shared_buffers}')

    counts = read_counts(options.counts, options.usage)
    if total[0] != counts['cells'] or total[1] != counts['registers'] or abs(total[2] - counts['area']) > 0.5:
        fail(f'the units sum to {total[0]} cells, {total[1]} flops and {total[2]:.1f} um2, '
             f'the netlist has {counts["cells"]}, {counts["registers"]} and {counts["area"]:.1f}')
    print(f'{SUMMARY}: PASS, the units sum to the netlist\'s {total[0]} cells, {total[1]} flops '
          f'and {total[2]:.1f} um2')
    return 0


if __name__ == '__main__':
    sys.exit(main())

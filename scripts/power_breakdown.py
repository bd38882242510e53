#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

FIGURES = ('power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
           'leakage_power_mw', 'workload_ns', 'workload_energy_nj')
HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
SPLITS = ('clock gates', 'registers', 'memories', 'partitions', 'other logic')
TOLERANCE = 0.005
MEMORY = 'RM_IHPSG13_'
PARTITION = 'trk_part'
PARTITION_NOTE = r'each trk_part counts with the ([\d.]+) mW of its own run'
MACRO_NOTE = 'the power of trk_part is only what Liberty and power.macro_mw state'
PHYSICAL = re.compile(r'fill|decap|tap|antenna|tiehi|tielo')


def fail(message):
    print(f'power breakdown: FAIL {message}')
    sys.exit(1)


def read_report(folder):
    path = os.path.join(folder, 'report.json')
    if not os.path.isfile(path):
        fail(f'{path}: missing')
    try:
        power = json.load(open(path))['checks']['power']
    except (ValueError, KeyError, TypeError) as error:
        fail(f'{path}: no power check ({error})')
    if power.get('status') != 'pass':
        fail(f'{path}: power check status is {power.get("status")}, not pass')

    figures = {}
    for name in FIGURES:
        value = power.get('figures', {}).get(name, {}).get('value')
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f'{path}: power figure {name} missing or not a number ({value!r})')
        figures[name] = float(value)
    if figures['power_mw'] <= 0:
        fail(f'{path}: power_mw is {figures["power_mw"]}')

    # the top's tsv lists each partition at zero and a note gives its power
    # or, for a measurement, power.macro_mw gives it inside macro_power_mw
    partition_mw = None
    given = False
    for note in power.get('notes', []):
        match = re.search(PARTITION_NOTE, note)
        if match:
            partition_mw = float(match.group(1))
        given = given or MACRO_NOTE in note
    return path, figures, partition_mw, given


def unit_of(instance, cell):
    if '.' in instance:
        return instance.split('.')[0]
    if cell == PARTITION:
        return instance
    if instance.startswith(('clkbuf', 'clkload')):
        return 'clock tree'
    if instance.startswith('spare_'):
        return 'spares'
    if PHYSICAL.search(cell):
        return 'other'
    if re.fullmatch(r'_\d+_', instance):
        return 'unnamed logic'
    return 'inserted cells'


def split_of(cell):
    if 'slgcp' in cell:
        return 'clock gates'
    if 'dff' in cell or 'sdf' in cell:
        return 'registers'
    if cell.startswith(MEMORY):
        return 'memories'
    if cell == PARTITION:
        return 'partitions'
    return 'other logic'


def read_instances(folder):
    path = os.path.join(folder, 'power', 'instances.tsv')
    if not os.path.isfile(path):
        fail(f'{path}: missing')
    units = {}
    total_mw = 0.0
    memories_mw = 0.0
    partitions = []
    rows = 0
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            if number == 1:
                if fields != HEADER:
                    fail(f'{path}:1: header is {fields}, expected {HEADER}')
                continue
            if len(fields) != len(HEADER):
                fail(f'{path}:{number}: {len(fields)} columns, expected {len(HEADER)}')
            instance, cell = fields[:2]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                values = [math.nan]
            if not instance or not cell or not all(math.isfinite(value) for value in values):
                fail(f'{path}:{number}: cannot parse {line.rstrip()!r}')

            total = values[3] * 1e3
            unit = units.setdefault(unit_of(instance, cell), dict.fromkeys(SPLITS, 0.0))
            unit[split_of(cell)] += total
            total_mw += total
            if cell.startswith(MEMORY):
                memories_mw += total
            if cell == PARTITION:
                partitions.append(instance)
            rows += 1
    if rows == 0:
        fail(f'{path}: no instance rows')
    return path, units, total_mw, memories_mw, partitions


def read_run(argument):
    label, separator, folder = argument.partition('=')
    if not separator or not label or not folder:
        fail(f'--run {argument!r}: expected LABEL=FOLDER')
    if not os.path.isdir(folder):
        fail(f'{folder}: missing run folder')
    report, figures, partition_mw, given = read_report(folder)
    tsv, units, tsv_mw, memories_mw, partitions = read_instances(folder)

    # partitions are counted outside the tsv, each at its own run's power
    outside_mw = 0.0
    if partitions:
        if partition_mw is None and given:
            partition_mw = (figures['macro_power_mw'] - memories_mw) / len(partitions)
            if partition_mw <= 0:
                fail(f'{report}: macro_power_mw leaves {partition_mw:.4f} mW for each {PARTITION}')
        if partition_mw is None:
            fail(f'{report}: {tsv} has {len(partitions)} {PARTITION} rows but the power check has no note of their power')
        outside_mw = partition_mw * len(partitions)
        for instance in partitions:
            units[instance]['partitions'] += partition_mw

    counted_mw = tsv_mw + outside_mw
    error = abs(counted_mw - figures['power_mw']) / figures['power_mw']
    if error > TOLERANCE:
        fail(f'{tsv}: sums to {tsv_mw:.4f} mW, plus {outside_mw:.4f} mW of partitions is {counted_mw:.4f} mW, '
             f'but power_mw in {report} is {figures["power_mw"]:.4f} mW ({error:.2%}, limit {TOLERANCE:.1%})')

    groups = {
        'total': figures['power_mw'],
        'clock network': figures['clock_power_mw'],
        'registers': figures['sequential_power_mw'],
        'combinational': figures['combinational_power_mw'],
        'memories': memories_mw,
        'partitions': figures['macro_power_mw'] - memories_mw if partitions else None,
        'leakage': figures['leakage_power_mw'],
        'window (ns)': figures['workload_ns'],
        'energy (nJ)': figures['workload_energy_nj'],
    }
    check = (f'{label}: tsv {tsv_mw:.4f} mW + partitions {outside_mw:.4f} mW = {counted_mw:.4f} mW, '
             f'report {figures["power_mw"]:.4f} mW, {error:.3%} apart (limit {TOLERANCE:.1%}), ok')
    return label, groups, units, check


def table(title, labels, rows):
    width = max(len(name) for name, _ in rows)
    lines = [title, f'{"":{width}}' + ''.join(f'  {label:>14}' for label in labels)]
    for name, values in rows:
        cells = ''.join(f'  {"-":>14}' if value is None else f'  {value:14.3f}' for value in values)
        lines.append(f'{name:{width}}{cells}')
    return lines


def main():
    parser = argparse.ArgumentParser(description='Power of signed-off runs by group and by unit.')
    parser.add_argument('--run', action='append', required=True, metavar='LABEL=FOLDER',
                        help='signoff run folder holding report.json and power/instances.tsv')
    parser.add_argument('--output', help='file for the tables (default: standard output)')
    arguments = parser.parse_args()

    runs = [read_run(argument) for argument in arguments.run]
    labels = [label for label, _, _, _ in runs]

    # groups
    names = list(runs[0][1])
    lines = table('power by group (mW)', labels, [(name, [groups[name] for _, groups, _, _ in runs]) for name in names])
    lines += [
        'Total, clock network, registers, combinational and leakage are the power check\'s figures power_mw,',
        'clock_power_mw, sequential_power_mw, combinational_power_mw and leakage_power_mw.',
        'The clock network holds the clock tree buffers and inverters and the clock gates.',
        'Memories are summed from the SRAM rows of instances.tsv, and partitions are macro_power_mw less those rows.',
        'Leakage is also inside the other groups and covers the cells of instances.tsv only, not the partitions.',
        '',
    ]

    # units
    units = sorted({unit for _, _, run_units, _ in runs for unit in run_units},
                   key=lambda unit: [-sum(run_units.get(unit, {}).values()) for _, _, run_units, _ in runs] + [unit])
    rows = []
    for unit in units:
        parts = [run_units.get(unit) for _, _, run_units, _ in runs]
        rows.append((unit, [None if part is None else sum(part.values()) for part in parts]))
        shown = [split for split in SPLITS if any(part and abs(part[split]) >= 0.0005 for part in parts)]
        if len(shown) < 2:
            continue
        for split in shown:
            rows.append((f'  {split}', [None if part is None else part[split] for part in parts]))
    lines += table('power by unit (mW)', labels, rows)
    lines += [
        'Units are the first level of the instance name, summed from instances.tsv, except that each partition',
        'instance counts with the power that the power check notes for it, or that power.macro_mw gives it.',
        'Registers are the dff and sdf cells, and clock gates the slgcp cells.',
        'Unnamed logic holds the cells that synthesis left without hierarchy.',
        'Inserted cells are the buffers and ECO cells that the layout flow added.',
        'Other holds the fill, tap, antenna and tie cells outside the units.',
        '',
    ]

    # checks
    lines += [check for _, _, _, check in runs]

    text = '\n'.join(lines) + '\n'
    if arguments.output:
        with open(arguments.output, 'w') as output:
            output.write(text)
    else:
        sys.stdout.write(text)
    print(f'power breakdown: PASS {len(runs)} runs')


if __name__ == '__main__':
    main()

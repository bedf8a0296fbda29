#!/usr/bin/env python3
"""File lists and tables of the workload activity trace (scripts/activity_monitor.sv)."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

TOGGLES = re.compile(r'ACTIVITY toggles (\S+) (\w+) bits=(\d+) cycles=(\d+) classes=([\w,]+) counts=([\d/,]+)$')
SRAM = re.compile(r'ACTIVITY sram (\S+) (\w+) cycles=(\d+) enable=(\d+) write=(\d+) read=(\d+) read_consumed=(\d+) '
                  r'read_dropped=(\d+) address_bits=(\d+) address_idle=(\d+) address_enabled=(\d+) data_bits=(\d+) '
                  r'data_no_write=(\d+) data_write=(\d+)$')
LANE = re.compile(r'ACTIVITY lane (\S+) cycles=(\d+) accumulating=(\d+) zero_activation=(\d+) zero_weight=(\d+) '
                  r'activation=(\d+)/(\d+) weight=(\d+)/(\d+) product=(\d+)/(\d+) sum=(\d+)/(\d+) '
                  r'accumulator=(\d+)/(\d+)$')
SCOPE = re.compile(r'^(.*?)\.(?:u_lane_array|u_activity)\.')

# Bits at each lane's pins: operands, the two nibble product registers, the adder and the accumulator
LANE_ITEMS = [
    ('activation', 'activation operand', 8),
    ('weight', 'weight operand', 8),
    ('product', 'product registers', 24),
    ('sum', 'adder output', 27),
    ('accumulator', 'accumulator', 26),
]

CLASS_NAMES = {
    'idle': 'valid low',
    'weight': 'weight beat',
    'other': 'scale or descriptor beat',
    'held': 'not clocked',
    'beat': 'weight beat loaded',
    'advance': 'high half moved in',
    'reset': 'reset',
}

PARTITION_BUSES = ['weight_data', 'weight_data_q', 'weight_high', 'weight_half']
PARTITION_SRAMS = ['u_input_buffer_0', 'u_input_buffer_1', 'u_activation_buffer_0', 'u_activation_buffer_1',
                   'u_skip_buffer_1', 'u_skip_buffer_2', 'u_output_buffer']
TOP_SEGMENTS = ['sequencer', 's0', 's1', 'pair_0', 'pair_1']
TOP_BANKS = ['u_weight_bank_0', 'u_weight_bank_1', 'u_weight_bank_2', 'u_weight_bank_3']


def fail(message):
    print(f'FAIL activity: {message}', file=sys.stderr)
    sys.exit(1)


def write_files(arguments):
    design = json.loads(Path(arguments.design).read_text())
    bench = design['bench']
    if bench['top'] != arguments.bench:
        fail(f'{arguments.design} runs the bench {bench["top"]}, not {arguments.bench}')
    workload = [word for word in bench['plusargs'] if 'workload' in word]
    if len(workload) != 1:
        fail(f'{arguments.design} names {len(workload)} workload runs among its plusargs, not one')
    period = design['clocks'][0]['period_ns']

    files = design['files'] + arguments.model + bench['files'] + [arguments.monitor]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        fail(f'missing source files: {" ".join(missing)}')

    words = files + [f'+define+{arguments.define}'] + workload + [f'+period_ns={period}']
    Path(arguments.output).write_text('\n'.join(words) + '\n')


def scope_of(path):
    match = SCOPE.match(path)
    if not match:
        fail(f'no partition or top scope in {path}')
    return match.group(1)


def parse(log):
    lanes = collections.defaultdict(list)
    buses = collections.defaultdict(dict)
    srams = collections.defaultdict(dict)
    for number, line in enumerate(Path(log).read_text(errors='replace').splitlines(), 1):
        if not line.startswith('ACTIVITY'):
            continue
        if match := LANE.match(line):
            values = [int(value) for value in match.groups()[1:]]
            lanes[scope_of(match.group(1))].append(values)
        elif match := TOGGLES.match(line):
            path, item, bits, cycles, classes, counts = match.groups()
            labels = classes.split(',')
            pairs = counts.split(',')
            if len(labels) != len(pairs) or any(label not in CLASS_NAMES for label in labels):
                fail(f'{log}:{number}: classes and counts do not match: {line}')
            split = []
            for label, pair in zip(labels, pairs):
                class_cycles, toggles = pair.split('/')
                split.append((label, int(class_cycles), int(toggles)))
            if sum(entry[1] for entry in split) != int(cycles):
                fail(f'{log}:{number}: class cycles do not add up to the run: {line}')
            buses[scope_of(path)][item] = (int(bits), int(cycles), split)
        elif match := SRAM.match(line):
            path, name = match.group(1), match.group(2)
            keys = ['cycles', 'enable', 'write', 'read', 'read_consumed', 'read_dropped', 'address_bits',
                    'address_idle', 'address_enabled', 'data_bits', 'data_no_write', 'data_write']
            record = dict(zip(keys, (int(value) for value in match.groups()[2:])))
            if record['read_consumed'] + record['read_dropped'] != record['read']:
                fail(f'{log}:{number}: consumed and dropped reads do not add up: {line}')
            srams[scope_of(path)][name] = record
        else:
            fail(f'{log}:{number}: line not understood: {line}')
    return lanes, buses, srams


def rate(toggles, bits, cycles):
    return f'{toggles / (bits * cycles):.5f}' if bits and cycles else '-'


def share(part, whole):
    return f'{100.0 * part / whole:.1f}%' if whole else '-'


def count(value):
    return f'{value:,}'


def table(header, rows, left=(0,)):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column in left else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append('  '.join(cells).rstrip())
    return lines


def bus_rows(items, names):
    rows = []
    for name in names:
        bits, cycles, split = items[name]
        for index, (label, class_cycles, toggles) in enumerate(split):
            rows.append([name if index == 0 else '', bits if index == 0 else '', CLASS_NAMES[label],
                         count(class_cycles), count(toggles), rate(toggles, bits, cycles),
                         rate(toggles, bits, class_cycles)])
    return table(['bus', 'bits', 'cycles of the class', 'cycles', 'toggles', 'per bit per cycle',
                  'per bit per cycle of the class'], rows, left=(0, 2))


def sram_rows(records, names):
    accesses = []
    pins = []
    for name in names:
        record = records[name]
        cycles = record['cycles']
        idle = cycles - record['enable']
        no_write = cycles - record['write']
        accesses.append([name, count(record['enable']), share(record['enable'], cycles), count(record['write']),
                         count(record['read']), count(record['read_consumed']), count(record['read_dropped'])])
        pins.append([name, count(idle), count(record['address_idle']),
                     rate(record['address_idle'], record['address_bits'], cycles),
                     rate(record['address_idle'], record['address_bits'], idle),
                     count(record['address_enabled']),
                     rate(record['address_enabled'], record['address_bits'], cycles),
                     count(record['data_no_write']),
                     rate(record['data_no_write'], record['data_bits'], cycles),
                     rate(record['data_no_write'], record['data_bits'], no_write)])
    lines = table(['SRAM', 'enable', 'of cycles', 'write', 'read', 'read consumed', 'read dropped'], accesses)
    lines += ['']
    lines += table(['SRAM', 'cycles enable low', 'address toggles, enable low', 'per bit per cycle',
                    'per bit per idle cycle', 'address toggles, enable high', 'per bit per cycle',
                    'write data toggles, no write', 'per bit per cycle', 'per bit per cycle without write'],
                   pins)
    return lines


def lane_totals(rows):
    totals = [sum(column) for column in zip(*rows)]
    return {
        'cycles': rows[0][0],
        'accumulating': rows[0][1],
        'products': totals[1],
        'zero_activation': totals[2],
        'zero_weight': totals[3],
        'activation': (totals[4], totals[5]),
        'weight': (totals[6], totals[7]),
        'product': (totals[8], totals[9]),
        'sum': (totals[10], totals[11]),
        'accumulator': (totals[12], totals[13]),
    }


def single_cycle_count(groups):
    cycles = {cycles for cycles in groups}
    if len(cycles) != 1:
        fail(f'the counters saw different cycle counts: {sorted(cycles)}')
    return cycles.pop()


def partition_tables(lanes, buses, srams, instance, period):
    scopes = sorted(lanes)
    if not scopes:
        fail('no lane lines: the monitor was not bound into the lanes')
    for scope in scopes:
        if [name for name in PARTITION_BUSES if name not in buses.get(scope, {})]:
            fail(f'{scope} lacks weight bus lines')
        if [name for name in PARTITION_SRAMS if name not in srams.get(scope, {})]:
            fail(f'{scope} lacks SRAM lines')
        if len(lanes[scope]) != len(lanes[scopes[0]]):
            fail(f'{scope} has {len(lanes[scope])} lanes, {scopes[0]} {len(lanes[scopes[0]])}')
        if len({row[1] for row in lanes[scope]}) != 1:
            fail(f'the lanes of {scope} disagree on their accumulate cycles')
    named = [scope for scope in scopes if scope == instance or scope.endswith('.' + instance)]
    if len(named) != 1:
        fail(f'instance {instance} is not among the partitions: {" ".join(scopes)}')
    scope = named[0]

    cycles = single_cycle_count([row[0] for scope_rows in lanes.values() for row in scope_rows]
                                + [item[1] for items in buses.values() for item in items.values()]
                                + [record['cycles'] for records in srams.values() for record in records.values()])
    count_lanes = len(lanes[scope])
    totals = lane_totals(lanes[scope])

    lines = [f'Workload activity of dms_partition {scope}',
             f'run: {count(cycles)} cycles of clk at {period} ns, the whole workload run', '',
             f'MAC lanes: {count_lanes} lanes. A product is used when the accumulator takes it '
             '(acc_enable in the cycle after the multiply).',
             f'cycles with acc_enable: {count(totals["accumulating"])} ({share(totals["accumulating"], cycles)}), '
             f'without: {count(cycles - totals["accumulating"])}',
             f'products accumulated: {count(totals["products"])}, with a zero activation '
             f'{count(totals["zero_activation"])} ({share(totals["zero_activation"], totals["products"])}), '
             f'with a zero weight {count(totals["zero_weight"])} ({share(totals["zero_weight"], totals["products"])})',
             '']
    rows = []
    for key, label, bits in LANE_ITEMS:
        used, dropped = totals[key]
        pins = bits * count_lanes
        rows.append([label, pins, count(used), count(dropped), rate(used, pins, cycles), rate(dropped, pins, cycles),
                     share(dropped, used + dropped)])
    lines += table(['item', 'bits', 'toggles used', 'toggles dropped', 'used per bit per cycle',
                    'dropped per bit per cycle', 'dropped share'], rows)
    lines += ['', 'The accumulator row splits its toggles by whether it was loaded at the edge before.', '',
              'Weight bits', '']
    lines += bus_rows(buses[scope], PARTITION_BUSES)
    lines += ['', 'SRAMs', '']
    lines += sram_rows(srams[scope], PARTITION_SRAMS)

    lines += ['', 'All partitions', '']
    rows = []
    for other in scopes:
        totals = lane_totals(lanes[other])
        operands_used = totals['activation'][0] + totals['weight'][0]
        operands_dropped = totals['activation'][1] + totals['weight'][1]
        bus = buses[other]['weight_data_q'][2]
        records = srams[other].values()
        rows.append([other, count(totals['accumulating']), count(operands_used), count(operands_dropped),
                     share(operands_dropped, operands_used + operands_dropped),
                     count(sum(toggles for label, _, toggles in bus if label != 'weight')),
                     count(sum(record['enable'] for record in records)),
                     count(sum(record['read_dropped'] for record in records)),
                     count(sum(record['address_idle'] for record in records))])
    lines += table(['partition', 'acc_enable cycles', 'operand toggles used', 'dropped', 'dropped share',
                    'weight_data_q toggles, no lane load', 'SRAM enables', 'reads dropped',
                    'address toggles, enable low'], rows)
    return lines


def top_tables(buses, srams, period):
    scopes = sorted(set(buses) | set(srams))
    if len(scopes) != 1:
        fail(f'expected one top, found {len(scopes)}: {" ".join(scopes)}')
    scope = scopes[0]
    if [name for name in TOP_SEGMENTS if name not in buses[scope]]:
        fail(f'{scope} lacks trunk segment lines')
    if [name for name in TOP_BANKS if name not in srams.get(scope, {})]:
        fail(f'{scope} lacks weight bank lines')
    cycles = single_cycle_count([item[1] for item in buses[scope].values()]
                                + [record['cycles'] for record in srams[scope].values()])

    lines = [f'Workload activity of dms_top {scope}',
             f'run: {count(cycles)} cycles of clk at {period} ns, the whole workload run', '',
             'Weight broadcast trunk, each segment with its own valid and kind', '']
    lines += bus_rows(buses[scope], TOP_SEGMENTS)
    lines += ['', 'Weight banks', '']
    lines += sram_rows(srams[scope], TOP_BANKS)
    return lines


def write_tables(arguments):
    design = json.loads(Path(arguments.design).read_text())
    period = design['clocks'][0]['period_ns']
    lanes, buses, srams = parse(arguments.log)
    if design['top'] == 'dms_partition':
        lines = partition_tables(lanes, buses, srams, design['bench'].get('instance', 'dut'), period)
    elif design['top'] == 'dms_top':
        if lanes:
            fail('lane lines in the top run: the partition monitor was compiled in')
        lines = top_tables(buses, srams, period)
    else:
        fail(f'no tables for the level {design["top"]}')
    Path(arguments.output).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines[:2]))
    print(f'tables written to {arguments.output}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    files = commands.add_parser('files', help='file list of one level for the simulator')
    files.add_argument('design', help='designs/LEVEL.json')
    files.add_argument('--bench', required=True, help='top module of the bench')
    files.add_argument('--monitor', required=True)
    files.add_argument('--define', required=True)
    files.add_argument('--model', action='append', default=[])
    files.add_argument('-o', '--output', required=True)

    tables = commands.add_parser('tables', help='tables from the simulation log of one level')
    tables.add_argument('design', help='designs/LEVEL.json')
    tables.add_argument('log')
    tables.add_argument('-o', '--output', required=True)

    arguments = parser.parse_args()
    if arguments.command == 'files':
        write_files(arguments)
    else:
        if not Path(arguments.log).is_file():
            fail(f'no log {arguments.log}')
        write_tables(arguments)


if __name__ == '__main__':
    main()

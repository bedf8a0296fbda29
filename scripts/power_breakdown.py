#!/usr/bin/env python3
"""Power of one level by kind of cell and by unit, from a sign-off run.

Reads the instance powers that sign-off's power check writes on the workload
bench (power/instances.tsv: internal, switching and leakage power of every
instance at the typical corner) and the run's figures (report.json). Sign-off
adds each SRAM's power.macro_mw of the limits on top of what the SRAM's
Liberty gives, and each hardened block's power from its own run; the figures
hold those sums, and the difference to the instances is printed as such.
"""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

KINDS = ['SRAMs', 'partitions', 'clock buffers', 'clock gates', 'registers', 'trunk repeaters',
         'hold buffers', 'other buffers and inverters', 'combinational logic', 'physical cells']


def kind_of(name, master):
    if master.startswith('fakeram'):
        return 'SRAMs'
    if master == 'dms_partition':
        return 'partitions'
    if re.match(r'(TAPCELL|FILLER|DECAP)', master):
        return 'physical cells'
    if master.startswith('ICG'):
        return 'clock gates'
    if name.startswith('clkbuf') or name.startswith('clkload'):
        return 'clock buffers'
    if re.match(r'(DFF|SDF|DHL|DLL|ASYNC)', master):
        return 'registers'
    if name.startswith('trunk_repeater'):
        return 'trunk repeaters'
    if name.startswith('hold'):
        return 'hold buffers'
    if re.match(r'(BUF|INV|HB)', master):
        return 'other buffers and inverters'
    return 'combinational logic'


def unit_of(name):
    """The instance's module below the level, or the layout's own cells."""
    if '.' not in name:
        return '(layout and top-level cells)'
    head = name.split('.', 1)[0]
    return re.sub(r'\[\d+\]$', '[*]', head)


def figure(report, name):
    value = report['figures'].get(name)
    if isinstance(value, dict):
        value = value.get('value')
    if value is None:
        raise KeyError(name)
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', type=Path, help="sign-off's output folder of a whole run")
    parser.add_argument('--units', type=int, default=12, help='units listed by power')
    arguments = parser.parse_args()

    table = arguments.folder / 'power' / 'instances.tsv'
    report_file = arguments.folder / 'report.json'
    for path in (table, report_file):
        if not path.is_file():
            print(f'power_breakdown: missing {path}')
            return 1
    report = json.loads(report_file.read_text())
    try:
        total_mw = figure(report, 'power_mw')
        macro_mw = figure(report, 'macro_power_mw')
    except KeyError as error:
        print(f'power_breakdown: no figure {error} in {report_file}')
        return 1

    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    rows = 0
    with table.open() as channel:
        for row in csv.DictReader(channel, delimiter='\t'):
            rows += 1
            try:
                values = [float(row[key]) * 1000 for key in ('internal_w', 'switching_w', 'leakage_w', 'total_w')]
            except (KeyError, ValueError):
                print(f'power_breakdown: line {rows + 1} of {table} not understood')
                return 1
            kind = kind_of(row['instance'].replace('\\', ''), row['cell'])
            entry = kinds[kind]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
            units[unit_of(row['instance'].replace('\\', ''))][kind] += values[3]
    if rows == 0:
        print(f'power_breakdown: no instance in {table}')
        return 1

    instance_total = sum(entry[4] for entry in kinds.values())
    macro_instances = kinds['SRAMs'][4] + kinds['partitions'][4]
    adder = macro_mw - macro_instances
    print(f'{"kind":30} {"cells":>8} {"internal":>9} {"switching":>9} {"leakage":>8} {"total mW":>9} {"share":>6}')
    for kind in KINDS:
        count, internal, switching, leakage, total = kinds.get(kind, (0, 0.0, 0.0, 0.0, 0.0))
        print(f'{kind:30} {count:8d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {total:9.3f} {100 * total / total_mw:5.1f}%')
    print(f'{"macros beyond their Liberty":30} {"":8} {"":9} {"":9} {"":8} {adder:9.3f} {100 * adder / total_mw:5.1f}%')
    print(f'{"all (sign-off power_mw)":30} {rows:8d} {"":9} {"":9} {"":8} {total_mw:9.3f}')
    difference = total_mw - instance_total - adder
    if abs(difference) > 0.01 * total_mw:
        print(f'power_breakdown: the parts add up to {instance_total + adder:.3f} mW, not {total_mw:.3f}')
        return 1

    print()
    print(f'units by power (mW), the {arguments.units} largest:')
    ranked = sorted(units.items(), key=lambda item: -sum(item[1].values()))[:arguments.units]
    for unit, by_kind in ranked:
        parts = ', '.join(f'{kind} {value:.3f}' for kind, value in sorted(by_kind.items(), key=lambda item: -item[1])
                          if value >= 0.001)
        print(f'  {unit:32} {sum(by_kind.values()):8.3f}  ({parts})')
    return 0


if __name__ == '__main__':
    sys.exit(main())

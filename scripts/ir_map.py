#!/usr/bin/env python3
"""Drop map of a window of the layout from a sign-off IR run.

Reads the per-instance supply voltages and instance powers that sign-off's
static IR check leaves in its folder (ir/NET.voltage.csv and ir/NET.tcl), and
the placed DEF for the cells' masters. Prints the worst drop in each bin of a
window, the power in the window by kind of cell, and the cells that draw the
most there.
"""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path


def kind_of(name):
    if name.startswith('trunk_repeater'):
        return 'trunk repeaters'
    if name.startswith('clkbuf') or name.startswith('clkload'):
        return 'clock buffers'
    if name.startswith('hold'):
        return 'hold buffers'
    return 'other cells'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', type=Path, help="sign-off's output folder of the IR run")
    parser.add_argument('def_file', type=Path, help='the DEF that the run read')
    parser.add_argument('--net', default='VDD')
    parser.add_argument('--volts', type=float, default=0.7)
    parser.add_argument('--window', type=float, nargs=4, metavar=('X0', 'X1', 'Y0', 'Y1'), required=True)
    parser.add_argument('--bin', type=float, nargs=2, default=(4.0, 2.16), metavar=('DX', 'DY'))
    parser.add_argument('--top', type=int, default=10, help='cells listed by power')
    arguments = parser.parse_args()
    x0, x1, y0, y1 = arguments.window
    dx, dy = arguments.bin

    voltages = arguments.folder / 'ir' / f'{arguments.net}.voltage.csv'
    script = arguments.folder / 'ir' / f'{arguments.net}.tcl'
    for path in (voltages, script, arguments.def_file):
        if not path.is_file():
            print(f'ir_map: missing {path}')
            return 1

    worst = {}
    with voltages.open() as channel:
        for row in csv.DictReader(channel):
            x = float(row['X location'])
            y = float(row['Y location'])
            if x0 <= x <= x1 and y0 <= y <= y1:
                volts = float(row['Voltage'])
                name = row['Instance'].replace('\\', '')
                if name not in worst or volts < worst[name][0]:
                    worst[name] = (volts, x, y)
    if not worst:
        print('ir_map: no instance in the window')
        return 1

    match = re.search(r'set ::so::watts \[list (.*?)\]\n', script.read_text())
    if not match:
        print(f'ir_map: no instance powers in {script}')
        return 1
    tokens = re.findall(r'"([^"]*)"', match.group(1))
    watts = {name.replace('\\', ''): float(value) for name, value in zip(tokens[0::2], tokens[1::2])}

    masters = {}
    for line in arguments.def_file.open():
        found = re.match(r'\s+- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|SOURCE)', line)
        if found:
            masters[found.group(1).replace('\\', '')] = found.group(2)

    supply = arguments.volts if arguments.net == 'VDD' else 0.0
    bins = {}
    for volts, x, y in worst.values():
        key = (int((x - x0) // dx), int((y - y0) // dy))
        bins[key] = max(bins.get(key, 0.0), abs(supply - volts) * 1000)
    columns = int((x1 - x0) // dx) + 1
    rows = int((y1 - y0) // dy) + 1
    print(f'{arguments.net} drop in mV, worst in each {dx:g} x {dy:g} um bin, '
          f'x from {x0:g} to {x1:g} um (columns), y from {y1:g} down to {y0:g} um (rows)')
    for row in range(rows - 1, -1, -1):
        cells = ' '.join(f'{bins[(column, row)]:4.1f}' if (column, row) in bins else '   .' for column in range(columns))
        print(f'{y0 + row * dy:6.1f} {cells}')

    by_kind = collections.defaultdict(lambda: [0, 0.0])
    for name in worst:
        entry = by_kind[kind_of(name)]
        entry[0] += 1
        entry[1] += watts.get(name, 0.0)
    print('power in the window by kind:')
    for kind, (count, total) in sorted(by_kind.items()):
        print(f'  {kind:16} {count:6d} cells {total * 1000:8.4f} mW')
    ranked = sorted(worst, key=lambda name: -watts.get(name, 0.0))[:arguments.top]
    print('cells that draw the most:')
    for name in ranked:
        volts, x, y = worst[name]
        print(f'  {watts.get(name, 0.0) * 1000:.4f} mW  {name:28} {masters.get(name, "?"):24} '
              f'({x:.1f}, {y:.1f})  drop {abs(supply - volts) * 1000:.2f} mV')
    return 0


if __name__ == '__main__':
    sys.exit(main())

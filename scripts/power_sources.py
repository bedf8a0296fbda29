#!/usr/bin/env python3
"""Feed points of the top's sign-off configuration, from the power stage's bump list."""

import argparse
import re
import sys

BEGIN = 'sources.VDD = ['
END_MARK = re.compile(r'^\]$')


def read_bumps(path):
    points = {'VDD': [], 'VSS': []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in points:
                raise ValueError(f'{path}:{number}: cannot read {line.strip()!r}')
            points[fields[0]].append((fields[1], float(fields[2]), float(fields[3])))
    for net, entries in points.items():
        if not entries:
            raise ValueError(f'{path}: no feed point of {net}')
    return points


def format_sources(points):
    lines = []
    for net in ('VDD', 'VSS'):
        lines.append(f'sources.{net} = [')
        entries = [f'["{layer}", {x:.1f}, {y:.1f}]' for layer, x, y in points[net]]
        for start in range(0, len(entries), 6):
            lines.append('  ' + ', '.join(entries[start:start + 6]) + ',')
        lines.append(']')
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--check', action='store_true', help='fail if the configuration differs, write nothing')
    parser.add_argument('bumps', help="the power stage's bumps.txt")
    parser.add_argument('config', help="the top's sign-off configuration")
    arguments = parser.parse_args()

    try:
        points = read_bumps(arguments.bumps)
        with open(arguments.config) as handle:
            lines = handle.read().split('\n')
    except (OSError, ValueError) as error:
        print(f'FAIL power sources: {error}')
        return 1

    starts = [index for index, line in enumerate(lines) if line == BEGIN]
    if len(starts) != 1:
        print(f'FAIL power sources: {arguments.config} has {len(starts)} lines {BEGIN!r}, one expected')
        return 1
    start = starts[0]
    ends = [index for index in range(start, len(lines)) if END_MARK.match(lines[index])]
    if len(ends) < 2 or not lines[ends[0] + 1].startswith('sources.VSS = ['):
        print(f'FAIL power sources: {arguments.config} has no VSS list right after the VDD list')
        return 1
    new_lines = lines[:start] + format_sources(points) + lines[ends[1] + 1:]

    count = len(points['VDD']) + len(points['VSS'])
    if arguments.check:
        ok = new_lines == lines
        print(f"{'PASS' if ok else 'FAIL'} power sources: {count} feed points in {arguments.bumps}, "
              f"{'the same' if ok else 'not the same'} in {arguments.config}")
        return 0 if ok else 1
    with open(arguments.config, 'w') as handle:
        handle.write('\n'.join(new_lines))
    print(f'wrote {count} feed points into {arguments.config}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

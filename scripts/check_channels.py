#!/usr/bin/env python3
"""Channels between neighbouring partitions of each row of the top, from its DEF."""

import argparse
import sys

import layout

LIMIT_UM = 10.0
PARTITION = 'dms_partition'
ROWS = 2
PER_ROW = 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', action='append', required=True, help="LEF with the partition's view")
    parser.add_argument('def_file', metavar='DEF', help="the top's DEF")
    arguments = parser.parse_args()

    try:
        macros = layout.read_lef_macros(arguments.lef)
        if PARTITION not in macros:
            raise layout.LayoutError(f'no LEF view of {PARTITION}')
        width, height = macros[PARTITION]['size']
        design = layout.read_def(arguments.def_file)
        rows = {}
        for name, master, status, x, y, orientation in design.components:
            if master != PARTITION:
                continue
            if status == 'UNPLACED':
                raise layout.LayoutError(f'{name} is not placed')
            across, up = (width, height) if orientation in ('N', 'S', 'FN', 'FS') else (height, width)
            left = design.microns(x)
            bottom = design.microns(y)
            rows.setdefault(round(bottom, 3), []).append((left, left + across, name))
        if len(rows) != ROWS or any(len(row) != PER_ROW for row in rows.values()):
            shape = ', '.join(str(len(row)) for row in rows.values())
            raise layout.LayoutError(f'expected {ROWS} rows of {PER_ROW} partitions, found rows of {shape}')
    except (layout.LayoutError, OSError) as error:
        print(f'FAIL channels: {error}')
        return 1

    failed = 0
    for bottom, row in sorted(rows.items()):
        row.sort()
        for (_, west_end, west_name), (east_start, _, east_name) in zip(row, row[1:]):
            gap = east_start - west_end
            verdict = 'PASS' if 0.0 <= gap <= LIMIT_UM + 1e-6 else 'FAIL'
            failed += verdict == 'FAIL'
            print(f'{verdict} channel {west_name} to {east_name}: {gap:.3f} um, limit {LIMIT_UM:.0f} um')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

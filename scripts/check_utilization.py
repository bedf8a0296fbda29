#!/usr/bin/env python3
"""Partition utilization: standard cells and macros over the outline, from the partition's DEF."""

import argparse
import sys

import layout

TARGET_PCT = 53.0
# The specification fixes about 53% at RTL freeze. We take two points either
# way as near, which the plan's 52.6% and the first placement's 54% both meet.
TOLERANCE_PCT = 2.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', action='append', required=True, help='LEF with the masters, once each')
    parser.add_argument('def_file', metavar='DEF', help="the partition's DEF")
    arguments = parser.parse_args()

    try:
        macros = layout.read_lef_macros(arguments.lef)
        design = layout.read_def(arguments.def_file)
        cell_area = 0.0
        macro_area = 0.0
        for name, master, *_ in design.components:
            if master not in macros:
                raise layout.LayoutError(f'no LEF view of {master} ({name})')
            kind = macros[master]['class'] or ''
            width, height = macros[master]['size']
            if kind.startswith('BLOCK'):
                macro_area += width * height
            elif kind.startswith('CORE') and kind != 'CORE SPACER':
                cell_area += width * height
            elif kind != 'CORE SPACER':
                raise layout.LayoutError(f'{master} has LEF class {kind}')
        x1, y1, x2, y2 = design.die
        outline = design.microns(x2 - x1) * design.microns(y2 - y1)
    except (layout.LayoutError, OSError) as error:
        print(f'FAIL utilization: {error}')
        return 1

    utilization = 100.0 * (cell_area + macro_area) / outline
    verdict = 'PASS' if abs(utilization - TARGET_PCT) <= TOLERANCE_PCT else 'FAIL'
    print(f'{verdict} utilization {design.design}: {utilization:.1f}% (cells {cell_area:.0f} um2, macros '
          f'{macro_area:.0f} um2, outline {outline:.0f} um2), target {TARGET_PCT:.0f}% +- {TOLERANCE_PCT:.0f}')
    print(f'FIGURE partition_utilization_pct {utilization:.1f}')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())

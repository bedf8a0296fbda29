#!/usr/bin/env python3
"""SLVT share of the logic cells at each level, from the level's DEF."""

import argparse
import sys

import layout

LIMIT_PCT = 25.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', action='append', required=True, help='LEF with the masters, once each')
    parser.add_argument('defs', nargs='+', help='DEF of each level')
    arguments = parser.parse_args()

    failed = 0
    try:
        macros = layout.read_lef_macros(arguments.lef)
        for path in arguments.defs:
            design = layout.read_def(path)
            total = 0
            slvt = 0
            for name, master, *_ in design.components:
                if master not in macros:
                    raise layout.LayoutError(f'{path}: no LEF view of {master} ({name})')
                # Logic cells only, as the layout flow's area report counts them
                if macros[master]['class'] != 'CORE':
                    continue
                flavour = layout.threshold_flavour(master)
                if flavour is None:
                    raise layout.LayoutError(f'{path}: no threshold flavour in the name {master}')
                total += 1
                slvt += flavour == 'SL'
            if total == 0:
                raise layout.LayoutError(f'{path}: no logic cells')
            share = 100.0 * slvt / total
            verdict = 'PASS' if share <= LIMIT_PCT else 'FAIL'
            failed += verdict == 'FAIL'
            print(f'{verdict} slvt_share {design.design}: {slvt} of {total} cells, {share:.1f}%, limit {LIMIT_PCT:.0f}%')
    except (layout.LayoutError, OSError) as error:
        print(f'FAIL slvt_share: {error}')
        return 1
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

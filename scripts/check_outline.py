#!/usr/bin/env python3
"""Outline of the strip: about 4:1 with the long axis east-west, from the top's DEF."""

import argparse
import sys

import layout

RATIO = 4.0
TOLERANCE = 0.05


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', metavar='DEF', help="the top's DEF")
    arguments = parser.parse_args()

    try:
        design = layout.read_def(arguments.def_file)
    except (layout.LayoutError, OSError) as error:
        print(f'FAIL outline: {error}')
        return 1

    x1, y1, x2, y2 = design.die
    width = design.microns(x2 - x1)
    height = design.microns(y2 - y1)
    ratio = width / height if height > 0 else 0.0
    ok = width > height and abs(ratio - RATIO) <= RATIO * TOLERANCE
    print(f"{'PASS' if ok else 'FAIL'} outline {design.design}: {width:.3f} x {height:.3f} um (east-west by "
          f'north-south), {ratio:.3f}:1, asked {RATIO:.0f}:1 within {100 * TOLERANCE:.0f}% along east-west')
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())

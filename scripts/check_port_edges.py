#!/usr/bin/env python3
"""Every signal port of the top on its west edge, from the top's DEF."""

import argparse
import sys

import layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', metavar='DEF', help="the top's DEF")
    arguments = parser.parse_args()

    try:
        design = layout.read_def(arguments.def_file)
    except (layout.LayoutError, OSError) as error:
        print(f'FAIL port_edges: {error}')
        return 1

    die_x1, die_y1, die_x2, die_y2 = [design.microns(value) for value in design.die]
    signals = [pin for pin in design.pins if pin['use'] not in ('POWER', 'GROUND') and not pin['special']]
    astray = []
    for pin in signals:
        boxes = layout.pin_boxes(design, pin)
        if not boxes:
            astray.append(f"{pin['name']} (no placed shape)")
            continue
        for layer, x1, y1, x2, y2 in boxes:
            on_west = abs(x1 - die_x1) < 1e-3 and die_y1 <= y1 and y2 <= die_y2
            if not on_west:
                astray.append(f"{pin['name']} ({layer} at {x1:.3f}, {y1:.3f})")
                break
    if not signals:
        print(f'FAIL port_edges {design.design}: no signal ports')
        return 1
    verdict = 'PASS' if not astray else 'FAIL'
    print(f'{verdict} port_edges {design.design}: {len(signals) - len(astray)} of {len(signals)} signal ports on '
          f"the west edge {' '.join(astray[:5])}")
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())

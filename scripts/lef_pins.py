#!/usr/bin/env python3
"""Compare the outline, pins and pin shapes of a block's abstract with a reference abstract.

Each LEF must hold one macro. Its CLASS, FOREIGN, ORIGIN and SIZE and every PIN block (direction,
use, layers and rectangles, in order) must equal the reference's. Obstructions are compared too,
but only reported. Comments are ignored."""

import argparse
import re
import sys


def read_macro(path):
    try:
        with open(path) as stream:
            lines = [line.split('#')[0].strip() for line in stream]
    except OSError as error:
        sys.exit(f'FAIL lef_pins: {error}')
    lines = [line for line in lines if line]
    macros = [index for index, line in enumerate(lines) if line.startswith('MACRO ')]
    if len(macros) != 1:
        sys.exit(f'FAIL lef_pins: {path} holds {len(macros)} macros, not one')
    name = lines[macros[0]].split()[1]
    header, pins, obstructions = [], {}, []
    order = []
    index = macros[0] + 1
    while index < len(lines) and lines[index] != f'END {name}':
        line = lines[index]
        if line.startswith('PIN '):
            pin = line.split(None, 1)[1]
            body = []
            index += 1
            while lines[index] != f'END {pin}':
                body.append(' '.join(lines[index].split()))
                index += 1
            pins[pin] = body
            order.append(pin)
        elif line == 'OBS':
            index += 1
            while lines[index] != 'END':
                obstructions.append(' '.join(lines[index].split()))
                index += 1
        elif re.match(r'^(CLASS|FOREIGN|ORIGIN|SIZE|SYMMETRY|SITE)\b', line):
            header.append(' '.join(line.split()))
        index += 1
    if index >= len(lines):
        sys.exit(f'FAIL lef_pins: {path} ends inside macro {name}')
    if not pins:
        sys.exit(f'FAIL lef_pins: {path} has no pin')
    return name, header, pins, order, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef')
    parser.add_argument('reference')
    args = parser.parse_args()

    name, header, pins, order, obstructions = read_macro(args.lef)
    ref_name, ref_header, ref_pins, ref_order, ref_obstructions = read_macro(args.reference)
    problems = []
    if name != ref_name:
        problems.append(f'macro {name}, reference {ref_name}')
    if header != ref_header:
        problems.append(f'outline {header} against {ref_header}')
    for pin in sorted(set(pins) | set(ref_pins)):
        if pin not in ref_pins:
            problems.append(f'pin {pin} not in the reference')
        elif pin not in pins:
            problems.append(f'pin {pin} missing')
        elif pins[pin] != ref_pins[pin]:
            problems.append(f'pin {pin} differs: {pins[pin]} against {ref_pins[pin]}')
    shapes = sum(1 for body in pins.values() for line in body if line.startswith(('RECT', 'POLYGON')))
    obstruction_note = 'obstructions equal' if obstructions == ref_obstructions else \
        f'obstructions differ ({len(obstructions)} lines against {len(ref_obstructions)})'
    if problems:
        for problem in problems[:10]:
            print(f'  {problem}')
        print(f'FAIL lef_pins {name}: {len(problems)} differences from {args.reference}')
        sys.exit(1)
    print(f'PASS lef_pins {name}: outline {" ".join(header)}, {len(pins)} pins and {shapes} pin shapes '
          f'equal to the reference; {obstruction_note}')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Compare two abstracts of one macro: the header (class, origin, size, symmetry), every pin with
its shapes, and the obstructions. Pins are matched by name, since a writer may order them
differently."""

import argparse
import re
import sys

PIN = re.compile(r'^  PIN (\S+)\n(.*?)^  END \1\n', re.S | re.M)
OBS = re.compile(r'^  OBS\n(.*?)^  END\n', re.S | re.M)


def read(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f'lef_compare: FAIL, cannot read {path}: {error.strerror}')
    macro = re.search(r'^MACRO (\S+)\n(.*?)^END \1\n', text, re.S | re.M)
    if not macro:
        sys.exit(f'lef_compare: FAIL, no MACRO in {path}')
    body = macro.group(2)
    pins = {name: shapes for name, shapes in PIN.findall(body)}
    obstructions = OBS.findall(body)
    header = OBS.sub('', PIN.sub('', body))
    if not pins or 'SIZE' not in header:
        sys.exit(f'lef_compare: FAIL, {path} has no pins or no size')
    return macro.group(1), header, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reference')
    parser.add_argument('compared')
    args = parser.parse_args()

    name_a, header_a, pins_a, obs_a = read(args.reference)
    name_b, header_b, pins_b, obs_b = read(args.compared)
    failures = []
    if name_a != name_b:
        failures.append(f'macro {name_b} against {name_a}')
    if header_a != header_b:
        failures.append('the header (class, origin, size or symmetry) differs')
    missing = sorted(set(pins_a) - set(pins_b))
    extra = sorted(set(pins_b) - set(pins_a))
    changed = sorted(name for name in set(pins_a) & set(pins_b) if pins_a[name] != pins_b[name])
    for what, names in (('missing', missing), ('added', extra), ('with other shapes or properties', changed)):
        if names:
            failures.append(f'{len(names)} pins {what}: {" ".join(names[:5])}')
    if obs_a != obs_b:
        failures.append('the obstructions differ')
    order = 'in another order' if list(pins_a) != list(pins_b) else 'in the same order'
    for failure in failures:
        print(f'FAIL {failure}')
    shapes = sum(block.count('RECT') + block.count('POLYGON') for block in pins_a.values())
    verdict = 'FAIL' if failures else 'PASS'
    print(f'lef_compare: {verdict}, {name_a}: {len(pins_b)} of {len(pins_a)} pins with {shapes} shapes compared, '
          f'written {order}; {sum(block.count(chr(10)) for block in obs_a)} obstruction lines')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

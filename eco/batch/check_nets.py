#!/usr/bin/env python3
"""Compare the ECO's DEF with the released one: the same lines outside NETS, and in NETS changes in
exactly the planned nets, whose pins are those that the plan's edits give."""

import argparse
import re
import sys

NET_START = re.compile(r'^\s*- (\S+)')
PIN = re.compile(r'\( (\S+) (\S+) \)')


def read(path):
    lines = open(path).read().splitlines(True)
    start = next((index for index, line in enumerate(lines) if re.match(r'^NETS \d+ ;', line)), None)
    if start is None:
        sys.exit(f'check_nets: no NETS section in {path}')
    end = next(index for index in range(start, len(lines)) if lines[index].startswith('END NETS'))
    nets = {}
    index = start + 1
    while index < end:
        match = NET_START.match(lines[index])
        if not match:
            sys.exit(f'check_nets: {path}:{index + 1} cannot be read: {lines[index].strip()}')
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
        text = ''.join(lines[first:index + 1])
        head = text.split('+ ROUTED', 1)[0].split('+ USE', 1)[0]
        pins = {(instance.replace('\\', ''), pin) for instance, pin in PIN.findall(head)}
        nets[match.group(1)] = (text, pins)
        index += 1
    return lines[:start] + lines[end:], nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('released')
    parser.add_argument('changed')
    parser.add_argument('edits', help="the plan's edits")
    args = parser.parse_args()

    # What the plan gives: new nets, pins moved onto nets, and the nets that change
    new_nets, moved, planned = set(), {}, set()
    for line in open(args.edits):
        words = line.split()
        if not words:
            continue
        if words[0] == 'create':
            new_nets.add(words[1])
        elif words[0] == 'connect':
            moved[(words[1], words[2])] = words[3]
        elif words[0] == 'reroute':
            planned = set(words[1:])
        else:
            sys.exit(f'check_nets: unknown edit {line.strip()}')
    if not planned:
        sys.exit('check_nets: the edits name no rerouted nets')

    released_rest, released = read(args.released)
    changed_rest, changed = read(args.changed)
    failures = []
    if released_rest != changed_rest:
        failures.append('lines outside NETS differ')

    # Pins of each net as the plan gives them
    expected = {name: set(pins) for name, (_, pins) in released.items()}
    for name in new_nets:
        expected.setdefault(name, set())
    for pin, net in moved.items():
        for pins in expected.values():
            pins.discard(pin)
        expected[net].add(pin)

    differing = {name for name in set(released) | set(changed)
                 if released.get(name, (None,))[0] != changed.get(name, (None,))[0]}
    if differing != planned:
        failures.append(f'{len(differing)} nets differ, not the {len(planned)} planned: '
                        f'unplanned {sorted(differing - planned)[:5]}, unchanged {sorted(planned - differing)[:5]}')
    wrong = sorted(name for name in expected if changed.get(name, (None, set()))[1] != expected[name])
    if wrong:
        failures.append(f'{len(wrong)} nets have other pins than the plan gives, {wrong[:5]} first')
    unrouted = sorted(name for name in planned if name in changed and '+ ROUTED' not in changed[name][0])
    if unrouted:
        failures.append(f'planned nets without wires: {unrouted[:5]}')

    if failures:
        for failure in failures:
            print(f'FAIL eco_nets: {failure}')
        return 1
    print(f'PASS eco_nets: {len(differing)} nets differ from the release, exactly the planned ones, '
          f'{len(moved)} pins on the nets that the plan gives, every other line equal')
    return 0


if __name__ == '__main__':
    sys.exit(main())

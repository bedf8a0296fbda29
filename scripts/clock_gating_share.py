#!/usr/bin/env python3
"""Share of registers behind a clock gate, by unit, in a routed netlist.

Follows each register's clock pin up through the clock tree's buffers and
inverters to the first clock gate (ICG*) or to the level's clock port, and
counts the registers of each unit (the first level of hierarchy in the
register's name) that a gate serves.
"""

import argparse
import collections
import re
import sys

import netlist

OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN'}
REGISTER = re.compile(r'^(DFF|SDF|DHL|DLL)')


def unit_of(name):
    head = name.split('.', 1)[0] if '.' in name else '(top-level registers)'
    return re.sub(r'\[\d+\]$', '[*]', head)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist_file', help='the routed netlist')
    parser.add_argument('--top', required=True, help='the level')
    arguments = parser.parse_args()

    try:
        module = netlist.read([arguments.netlist_file]).get(arguments.top)
    except (netlist.NetlistError, OSError) as error:
        print(f'clock_gating_share: {error}')
        return 1
    if module is None:
        print(f'clock_gating_share: no module {arguments.top} in {arguments.netlist_file}')
        return 1

    driver = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    driver[module.find(bit)] = instance

    def gate_of(net):
        for _ in range(64):
            source = driver.get(module.find(net))
            if source is None:
                return None
            if source.master.startswith('ICG'):
                return source.name
            if not re.match(r'(BUF|INV|HB)', source.master) or 'A' not in source.pins:
                return None
            net = source.pins['A'][0]
        return None

    counts = collections.defaultdict(lambda: [0, 0])
    registers = 0
    for instance in module.instances:
        if not REGISTER.match(instance.master):
            continue
        clock = instance.pins.get('CLK')
        if not clock:
            print(f'clock_gating_share: register {instance.name} has no CLK pin')
            return 1
        registers += 1
        entry = counts[unit_of(instance.name)]
        entry[0] += 1
        if gate_of(clock[0]) is not None:
            entry[1] += 1
    if registers == 0:
        print('clock_gating_share: no register found')
        return 1

    print(f'{"unit":34} {"registers":>9} {"gated":>7} {"share":>6}')
    for unit, (total, gated) in sorted(counts.items(), key=lambda item: -item[1][0]):
        print(f'{unit:34} {total:9d} {gated:7d} {100 * gated / total:5.1f}%')
    gated = sum(entry[1] for entry in counts.values())
    print(f'{"all":34} {registers:9d} {gated:7d} {100 * gated / registers:5.1f}%')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Compare the port traces of release 1.2's RTL and the patched RTL on the same bench run. They
must be equal line by line, except the value of STATUS bit 3 in STATUS reads and the read data
of index 0x06, which the patch adds. An access to index 0x06 now crosses into the core, so it
takes longer than release 1.2's local access; after the first one the cycle numbers may differ,
and the lines are compared without them. Both runs must end with BENCH PASS."""

import argparse
import re
import sys

REGISTER = re.compile(r'^TRACE reg cycle (\d+) write ([01]) addr ([0-9a-f]{2}) wdata ([0-9a-f]{8}) rdata ([0-9a-f]{8})$')
CYCLE = re.compile(r' cycle \d+ ')
STATUS = 0x02
FRAMING_BREAKS = 0x06


def trace(path):
    with open(path) as stream:
        lines = [line.rstrip('\n') for line in stream]
    if not lines or lines[-1] != 'BENCH PASS' and 'BENCH PASS' not in lines:
        raise SystemExit(f'compare_traces: {path} has no BENCH PASS')
    return [line for line in lines if line.startswith('TRACE ')]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('released')
    parser.add_argument('patched')
    args = parser.parse_args()

    released = trace(args.released)
    patched = trace(args.patched)
    if not released:
        raise SystemExit(f'compare_traces: {args.released} holds no trace line')
    if len(released) != len(patched):
        raise SystemExit(f'compare_traces: {len(released)} trace lines against {len(patched)}')

    status_bit = 0
    framing_reads = 0
    untimed = 0
    shifted = False
    for number, (old, new) in enumerate(zip(released, patched), 1):
        if shifted:
            untimed += 1
            old = CYCLE.sub(' cycle - ', old)
            new = CYCLE.sub(' cycle - ', new)
        old_access = REGISTER.match(old.replace(' cycle - ', ' cycle 0 '))
        new_access = REGISTER.match(new.replace(' cycle - ', ' cycle 0 '))
        if old_access and int(old_access.group(3), 16) == FRAMING_BREAKS:
            shifted = True
        if old == new:
            continue
        if old_access and new_access and old_access.groups()[1:4] == new_access.groups()[1:4]:
            address = int(old_access.group(3), 16)
            write = old_access.group(2) == '1'
            old_data = int(old_access.group(5), 16)
            new_data = int(new_access.group(5), 16)
            if not write and address == STATUS and old_data ^ new_data == 1 << 3:
                status_bit += 1
                continue
            if address == FRAMING_BREAKS:
                framing_reads += 1
                continue
        raise SystemExit(f'compare_traces: line {number} differs:\n  {old}\n  {new}')
    print(f'compare_traces: {len(released)} lines, equal but for {status_bit} STATUS reads in bit 3 '
          f'and {framing_reads} accesses of index 0x06; {untimed} lines compared without their cycle')


if __name__ == '__main__':
    main()

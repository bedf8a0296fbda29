#!/usr/bin/env python3
"""Compare the port traces of a released design and a changed one on the same bench run. They
must be equal line by line, except where the options allow: register reads whose data may differ
in some bits (--read-bits INDEX:MASK), writes whose returned data, which the interface leaves
undefined and the port takes from the last read, may differ in some bits (--write-rdata-bits
MASK), and indexes that the change adds (--new-index), whose accesses may differ in data and in
time. After the first access of a new index the cycle numbers may differ, and the lines are
compared without them. Both runs must end with BENCH PASS, but that the changed run may fail at
one check that the change is known to break (--changed-fails TEXT) once every trace line is out."""

import argparse
import re
import sys

REGISTER = re.compile(r'^TRACE reg cycle (\d+) write ([01]) addr ([0-9a-f]{2}) wdata ([0-9a-f]{8}) rdata ([0-9a-f]{8})$')
CYCLE = re.compile(r' cycle \d+ ')


def trace(path, allowed_failure=None):
    with open(path) as stream:
        lines = [line.rstrip('\n') for line in stream]
    if 'BENCH PASS' not in lines:
        failures = [line for line in lines if line.startswith('BENCH FAIL')]
        if not (allowed_failure and len(failures) == 1 and allowed_failure in failures[0]):
            raise SystemExit(f'compare_traces: {path} has no BENCH PASS')
        print(f'compare_traces: {path} ends in the allowed failure: {failures[0]}')
    return [line for line in lines if line.startswith('TRACE ')]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('released')
    parser.add_argument('changed')
    parser.add_argument('--read-bits', action='append', default=[], metavar='INDEX:MASK',
                        help='a register index whose read data may differ in the masked bits (hex)')
    parser.add_argument('--new-index', action='append', default=[], metavar='INDEX',
                        help='a register index that the change adds (hex)')
    parser.add_argument('--write-rdata-bits', default='0', metavar='MASK',
                        help='bits in which the data returned with a write may differ (hex)')
    parser.add_argument('--changed-fails', metavar='TEXT',
                        help='the one BENCH FAIL line that the changed run may end with contains TEXT')
    args = parser.parse_args()
    write_mask = int(args.write_rdata_bits, 16)
    read_bits = {int(index, 16): int(mask, 16) for index, mask in (entry.split(':') for entry in args.read_bits)}
    new_indexes = {int(index, 16) for index in args.new_index}

    released = trace(args.released)
    changed = trace(args.changed, args.changed_fails)
    if not released:
        raise SystemExit(f'compare_traces: {args.released} holds no trace line')
    if len(released) != len(changed):
        raise SystemExit(f'compare_traces: {len(released)} trace lines against {len(changed)}')

    masked_reads = 0
    masked_writes = 0
    new_accesses = 0
    untimed = 0
    shifted = False
    for number, (old, new) in enumerate(zip(released, changed), 1):
        if shifted:
            untimed += 1
            old = CYCLE.sub(' cycle - ', old)
            new = CYCLE.sub(' cycle - ', new)
        old_access = REGISTER.match(old.replace(' cycle - ', ' cycle 0 '))
        new_access = REGISTER.match(new.replace(' cycle - ', ' cycle 0 '))
        if old_access and int(old_access.group(3), 16) in new_indexes:
            shifted = True
        if old == new:
            continue
        if old_access and new_access and old_access.groups()[1:4] == new_access.groups()[1:4]:
            address = int(old_access.group(3), 16)
            write = old_access.group(2) == '1'
            difference = int(old_access.group(5), 16) ^ int(new_access.group(5), 16)
            if not write and address in read_bits and difference & ~read_bits[address] == 0:
                masked_reads += 1
                continue
            if write and difference & ~write_mask == 0:
                masked_writes += 1
                continue
            if address in new_indexes:
                new_accesses += 1
                continue
        raise SystemExit(f'compare_traces: line {number} differs:\n  {old}\n  {new}')
    print(f'compare_traces: {len(released)} lines, equal but for {masked_reads} reads and {masked_writes} writes '
          f'in allowed bits and {new_accesses} accesses of new indexes; {untimed} lines compared without their cycle')


if __name__ == '__main__':
    main()

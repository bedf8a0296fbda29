#!/usr/bin/env python3
"""Splice the nets routed in the ECO's scratch copy into the released DEF, every other line kept."""

import argparse
import re
import sys

NET_START = re.compile(r'^\s*- (\S+)')


def net_entries(lines):
    """Entries of the NETS section: (name, first line, last line), and the section's bounds."""
    start = next((index for index, line in enumerate(lines) if re.match(r'^NETS \d+ ;', line)), None)
    if start is None:
        sys.exit('splice: no NETS section')
    entries = []
    index = start + 1
    while not lines[index].startswith('END NETS'):
        match = NET_START.match(lines[index])
        if not match:
            sys.exit(f'splice: unexpected line {index + 1} in NETS: {lines[index].strip()}')
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
        entries.append((match.group(1), first, index))
        index += 1
    return start, index, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('released')
    parser.add_argument('scratch')
    parser.add_argument('edits', help='the edits file, whose reroute line names the nets to take')
    parser.add_argument('output')
    args = parser.parse_args()

    rerouted = None
    for line in open(args.edits):
        if line.startswith('reroute '):
            rerouted = line.split()[1:]
    if not rerouted:
        sys.exit('splice: the edits name no rerouted nets')

    scratch = open(args.scratch).read().splitlines(True)
    _, _, scratch_entries = net_entries(scratch)
    routed = {name: ''.join(scratch[first:last + 1]) for name, first, last in scratch_entries}
    missing = sorted(set(rerouted) - set(routed))
    if missing:
        sys.exit(f'splice: the scratch copy lacks {len(missing)} nets, {missing[:5]} first')
    # The held nets are special there, and none of them may have regular wires
    extra = sorted(name for name in set(routed) - set(rerouted) if '+ ROUTED' in routed[name])
    if extra:
        sys.exit(f'splice: {len(extra)} held nets were routed in the scratch copy, {extra[:5]} first')
    unrouted = [name for name in rerouted if '+ ROUTED' not in routed[name]]
    if unrouted:
        sys.exit(f'splice: nets without wires in the scratch copy: {unrouted}')

    taken = set(rerouted)
    released = open(args.released).read().splitlines(True)
    start, end, entries = net_entries(released)
    names = {name for name, _, _ in entries}
    output = released[:start]
    output.append(f'NETS {len(names | set(rerouted))} ;\n')
    cursor = start + 1
    for name, first, last in entries:
        output.extend(released[cursor:first])
        output.append(routed[name] if name in taken else ''.join(released[first:last + 1]))
        cursor = last + 1
    output.extend(released[cursor:end])
    for name in rerouted:
        if name not in names:
            output.append(routed[name])
    output.extend(released[end:])
    with open(args.output, 'w') as stream:
        stream.writelines(output)
    replaced = len(set(rerouted) & names)
    print(f'splice: {replaced} nets replaced, {len(rerouted) - replaced} added, {len(entries) - replaced} kept as released')


if __name__ == '__main__':
    main()

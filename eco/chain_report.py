#!/usr/bin/env python3
"""The ECO top's chain report: the release's report, with each group of new flops counted into
the chain of the flop that the ECO linked them in front of. The chains are traced on the
release's netlists, so the report does not come from the netlist that it is later checked on."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scripts'))
import netlist  # noqa: E402
import scan_chains  # noqa: E402


def plain(name):
    return name.replace('\\', '')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', required=True, help="the release top's chains.rpt")
    parser.add_argument('--netlist', action='append', required=True, help="the release's top and partition netlists")
    parser.add_argument('--block-report', required=True, help="the partition's chains.rpt")
    parser.add_argument('--anchors', required=True, help="the ECO stage's anchors.txt")
    parser.add_argument('--added', required=True, help="the ECO stage's added.txt")
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    modules = netlist.read(args.netlist)
    block = scan_chains.check_against_report(scan_chains.trace_module(modules['dms_partition'], {}),
                                             args.block_report, 'dms_partition')
    chains = scan_chains.trace_module(modules['dms_top'], {'dms_partition': block})

    new_flops = []
    with open(args.added) as stream:
        for line in stream:
            name, master = line.split()
            if master.startswith('SDFH'):
                new_flops.append(name)

    lines = {}
    pattern = re.compile(r'^chain (\d+) (\d+) flops first (\S+) last (\S+)$')
    with open(args.report) as stream:
        for line in stream:
            match = pattern.match(line.strip())
            if not match:
                raise SystemExit(f'chain_report: line not understood: {line.strip()[:60]}')
            lines[int(match.group(1))] = [int(match.group(2)), match.group(3), match.group(4)]

    added = 0
    with open(args.anchors) as stream:
        for line in stream:
            anchor, count = line.split()
            found = [chain for chain in chains if plain(anchor) in chain['elements']]
            if len(found) != 1:
                raise SystemExit(f'chain_report: {anchor} is on {len(found)} chains of the release')
            chain = found[0]
            entry = lines[chain['chain']]
            entry[0] += int(count)
            if chain['elements'][0] == plain(anchor):
                group = sorted(name for name in new_flops if name.split('.')[0] == plain(anchor).split('.')[0])
                entry[1] = group[0]
            added += int(count)
    if added != len(new_flops):
        raise SystemExit(f'chain_report: {added} flops linked, {len(new_flops)} added')

    with open(args.output, 'w') as stream:
        for number in sorted(lines):
            count, first, last = lines[number]
            stream.write(f'chain {number} {count} flops first {first} last {last}\n')
    print(f'chain_report: {added} flops counted into {args.output}')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Scan chains of a netlist, checked against the flow's chain report, as a table for the shift testbench."""

import argparse
import re
import sys

import netlist


class ChainError(Exception):
    pass


def is_scan_flop(master):
    return master.startswith('SDFH')


def buffer_polarity(master):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    if re.match(r'^(BUF|HB)', master):
        return 0
    if re.match(r'^(INV|CKINV)', master):
        return 1
    return None


class Tracer:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                if len(nets) == 1:
                    self.loads.setdefault(module.find(nets[0]), []).append((instance, pin, None))
                else:
                    for index, net in enumerate(reversed(nets)):
                        self.loads.setdefault(module.find(net), []).append((instance, pin, index))
        self.ports = {}
        for port, kind in module.ports.items():
            if kind == 'output':
                for bit in module.bits(port):
                    self.ports.setdefault(module.find(bit), []).append(bit)

    def output_net(self, instance, pin, index=None):
        nets = instance.pins.get(pin)
        if not nets:
            return None
        net = nets[0] if index is None else list(reversed(nets))[index]
        return self.module.find(net)

    def next_links(self, net, polarity, seen):
        """Chain inputs and ports reached from a net through buffers and inverters."""
        if net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin, index in self.loads.get(net, []):
            master = instance.master
            if is_scan_flop(master) and pin == 'SI':
                found.append(('flop', instance, None, polarity))
            elif master in self.blocks and pin == 'scan_in':
                found.append(('block', instance, index, polarity))
            elif pin == 'A' and buffer_polarity(master) is not None:
                following = self.output_net(instance, 'Y')
                if following is not None:
                    found.extend(self.next_links(following, polarity ^ buffer_polarity(master), seen))
        for bit in self.ports.get(net, []):
            found.append(('port', bit, None, polarity))
        return found

    def trace(self, number, scan_in, scan_out):
        net = self.module.find(scan_in)
        elements = []
        flops = 0
        inverters = 0
        visited = set()
        while True:
            links = self.next_links(net, 0, set())
            ends = [link for link in links if link[0] == 'port' and link[1] == scan_out]
            chain_links = [link for link in links if link[0] in ('flop', 'block')]
            if ends and not chain_links:
                inverters += ends[0][3]
                return {'chain': number, 'flops': flops, 'elements': elements, 'inverters': inverters}
            if len(chain_links) != 1:
                place = elements[-1] if elements else scan_in
                raise ChainError(f'chain {number} after {place}: {len(chain_links)} next scan inputs and '
                                 f'{len(ends)} ends')
            kind, instance, index, link_polarity = chain_links[0]
            key = (instance.name, index)
            if key in visited:
                raise ChainError(f'chain {number} loops at {instance.name}')
            visited.add(key)
            elements.append(instance.name)
            inverters += link_polarity
            if kind == 'flop':
                flops += 1
                net = self.output_net(instance, 'QN')
            else:
                inner = self.blocks[instance.master][index]
                flops += inner['flops']
                inverters += inner['inverters']
                net = self.output_net(instance, 'scan_out', index)
            if net is None:
                raise ChainError(f'chain {number} ends open at {instance.name}')


def trace_module(module, blocks, functional=()):
    tracer = Tracer(module, blocks)
    inputs = module.bits('scan_in')
    outputs = module.bits('scan_out')
    if len(inputs) != len(outputs) or not inputs:
        raise ChainError(f'{module.name}: {len(inputs)} scan inputs and {len(outputs)} scan outputs')
    inputs = list(reversed(inputs))
    outputs = list(reversed(outputs))
    chains = [tracer.trace(number, inputs[number], outputs[number]) for number in range(len(inputs))]

    on_chains = {name for chain in chains for name in chain['elements']}
    spares = [instance.name for instance in module.instances
              if is_scan_flop(instance.master) and instance.name.startswith('spare_')]
    chained = [name for name in spares if name in on_chains]
    if chained:
        raise ChainError(f'{module.name}: spare flip-flop {chained[0]} is on a chain')
    stray = [instance.name for instance in module.instances
             if is_scan_flop(instance.master) and instance.name not in on_chains and not instance.name.startswith('spare_')]
    if stray:
        raise ChainError(f'{module.name}: {len(stray)} scan flops on no chain, for example {stray[0]}')
    # A spare flip-flop that an ECO connected keeps its scan pins tied, so it is a functional
    # register outside every chain
    used = [name for name in spares if name in functional]
    missing = sorted(set(functional) - set(spares))
    if missing:
        raise ChainError(f'{module.name}: {missing[0]} is named as a used spare flip-flop but is none')
    print(f'{module.name}: {len(spares)} spare flip-flops, none on a chain')
    for name in used:
        print(f'{module.name}: {name} is a used spare, a functional flip-flop outside scan')
    return chains


def read_report(path):
    """Element count of each chain in the flow's chains.rpt."""
    counts = {}
    pattern = re.compile(r'^chain (\d+) (\d+) flops first \S+ last \S+$')
    with open(path) as report:
        for line in report:
            line = line.strip()
            if not line:
                continue
            match = pattern.match(line)
            if not match:
                raise ChainError(f'{path}: line not understood: {line[:60]}')
            counts[int(match.group(1))] = int(match.group(2))
    if not counts:
        raise ChainError(f'{path}: no chains')
    return counts


def write_table(path, level, chains):
    """Lengths from the netlist. The polarity is that of the flops alone, each of
    which inverts, so an inverter on a chain's path shows in the simulation."""
    lengths = ', '.join(str(chain['flops']) for chain in chains)
    inverts = ', '.join(f"1'b{chain['flops'] % 2}" for chain in chains)
    with open(path, 'w') as table:
        table.write(f'// Scan chains of {level}, traced from its netlist\n')
        table.write(f'localparam int CHAINS = {len(chains)};\n')
        table.write(f'localparam int CHAIN_LENGTH [CHAINS] = \'{{{lengths}}};\n')
        table.write(f'localparam bit CHAIN_INVERTS [CHAINS] = \'{{{inverts}}};\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True, help='module whose chains are traced')
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--block', action='append', default=[], help='hardened block inside the top, traced first')
    parser.add_argument('--report', action='append', required=True, help='chains.rpt of the top, then of each block')
    parser.add_argument('-o', '--output', required=True, help='chain table for the testbench')
    parser.add_argument('--used-spares', help="file of the spares that an ECO connected, one a line; its flip-flops "
                        "are the top's functional registers outside scan")
    arguments = parser.parse_args()

    try:
        modules = netlist.read(arguments.netlist)
        if len(arguments.report) != 1 + len(arguments.block):
            raise ChainError('one chain report for the top and for each block')
        blocks = {}
        for name, report in zip(arguments.block, arguments.report[1:]):
            if name not in modules:
                raise ChainError(f'no module {name} in the netlists')
            blocks[name] = check_against_report(trace_module(modules[name], {}), report, name)
        if arguments.top not in modules:
            raise ChainError(f'no module {arguments.top} in the netlists')
        functional = []
        if arguments.used_spares:
            names = open(arguments.used_spares).read().split()
            if not names:
                raise ChainError(f'{arguments.used_spares} names no spare')
            top_instances = {instance.name: instance for instance in modules[arguments.top].instances} \
                if arguments.top in modules else {}
            functional = [name for name in names if name in top_instances and is_scan_flop(top_instances[name].master)]
        chains = check_against_report(trace_module(modules[arguments.top], blocks, functional), arguments.report[0],
                                      arguments.top)
    except (ChainError, netlist.NetlistError, OSError) as error:
        print(f'FAIL scan_chains: {error}')
        return 1

    write_table(arguments.output, arguments.top, chains)
    print(f'scan_chains: {arguments.output}')
    return 0


def check_against_report(chains, report, name):
    counts = read_report(report)
    for chain in chains:
        expected = counts.get(chain['chain'])
        found = len(chain['elements'])
        print(f"{name} chain {chain['chain']}: {chain['flops']} flops, {found} elements, "
              f"{chain['inverters']} inversions besides the flops, report {expected}")
        if expected != found:
            raise ChainError(f"{name} chain {chain['chain']} has {found} elements, the flow's report {expected}")
    if len(counts) != len(chains):
        raise ChainError(f"{name} has {len(chains)} chains, the flow's report {len(counts)}")
    return chains


if __name__ == '__main__':
    sys.exit(main())

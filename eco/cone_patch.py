#!/usr/bin/env python3
"""Plan a functional ECO: the fan-in cones of every register, clock gate enable, macro input and
output port whose logic differs between the release's synthesis and the patched RTL's, written as
Tcl data for the layout stage that copies them into the routed database."""

import argparse
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import netlist  # noqa: E402

# Output pins of the kit's cells; every other pin of a kit cell is an input
CELL_OUTPUTS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
CONSTANTS = {"1'b0": '0', "1'b1": '1'}


class PlanError(Exception):
    pass


def register_key(name):
    """A register's name without the cell suffix that synthesis adds ($_DFF_P_, $_DFFE_PP_)."""
    return name.split('$')[0]


def is_kit_cell(master):
    return '_ASAP7_75t_' in master


def is_flop(master):
    return is_kit_cell(master) and (master.startswith('DFF') or master.startswith('SDF'))


def is_clock_gate(master):
    return is_kit_cell(master) and master.startswith('ICG')


def is_tie(master):
    return is_kit_cell(master) and master.startswith('TIE')


def read_macro_outputs(lef_paths):
    """Output pin names (bus names without the index) of each macro, from its LEF."""
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif len(words) >= 2 and words[0] == 'PIN':
                    pin = words[1]
                elif len(words) >= 2 and words[0] == 'DIRECTION' and words[1] == 'OUTPUT' and macro and pin:
                    outputs[macro].add(re.sub(r'\[\d+\]$', '', pin))
    return outputs


def read_functions(liberty_paths, mask):
    """Logic functions of the kit's cells from Liberty, as callables on pattern words."""
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            cell = None
            pin = None
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r'[^A-Za-z0-9_ ()!*+^]', text):
                        raise PlanError(f'{cell} {pin}: function not understood: {text}')
                    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
                    code = compile(f'({expression}) & MASK', f'{cell}/{pin}', 'eval')
                    functions[(cell, pin)] = lambda values, code=code: eval(code, {'MASK': mask}, values)
    return functions


class Design:
    """One flat netlist with its drivers and loads by net."""

    def __init__(self, path, top, macro_outputs):
        modules = netlist.read([path])
        if top not in modules:
            raise PlanError(f'{path}: no module {top}')
        self.module = modules[top]
        self.macro_outputs = macro_outputs
        self.instances = {instance.name: instance for instance in self.module.instances}
        self.drivers = {}
        self.loads = {}
        for instance in self.module.instances:
            for pin, bits in instance.pins.items():
                for index, net in enumerate(reversed(bits)):
                    net = self.module.find(net)
                    bit = index if len(bits) > 1 or self.is_bus_pin(instance, pin) else None
                    if self.is_output(instance, pin):
                        if net in self.drivers:
                            raise PlanError(f'{path}: net {net} has two drivers')
                        self.drivers[net] = (instance, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, bit))
        self.input_ports = {}
        self.output_ports = {}
        for port, kind in self.module.ports.items():
            for name in self.module.bits(port):
                if kind == 'input':
                    self.input_ports[self.module.find(name)] = name
                elif kind == 'output':
                    self.output_ports[name] = self.module.find(name)
        self.registers = {}
        for instance in self.module.instances:
            if is_flop(instance.master) or is_clock_gate(instance.master):
                key = register_key(instance.name)
                if key in self.registers:
                    raise PlanError(f'{path}: two registers named {key}')
                self.registers[key] = instance
        self.values = {}

    def is_bus_pin(self, instance, pin):
        return not is_kit_cell(instance.master)

    def is_output(self, instance, pin):
        if is_kit_cell(instance.master):
            return pin in CELL_OUTPUTS
        return pin in self.macro_outputs.get(instance.master, set())

    def boundary(self, net):
        """The tag of a net that a cone stops at, or None for a net that a logic cell drives."""
        if net in CONSTANTS:
            return ('const', CONSTANTS[net])
        if net in self.input_ports:
            return ('port', self.input_ports[net])
        driver = self.drivers.get(net)
        if driver is None:
            raise PlanError(f'net {net} has no driver')
        instance, pin, bit = driver
        if is_tie(instance.master):
            return ('const', '1' if instance.master.startswith('TIEHI') else '0')
        if is_flop(instance.master) or is_clock_gate(instance.master):
            return ('register', register_key(instance.name), pin)
        if not is_kit_cell(instance.master):
            return ('macro', instance.name, pin if bit is None else f'{pin}[{bit}]')
        return None

    def value(self, net, functions, boundary_value):
        """The net's value on every random pattern at once, one bit a pattern."""
        net = self.module.find(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            tag = self.boundary(current)
            if tag is not None:
                self.values[current] = boundary_value(tag)
                stack.pop()
                continue
            instance, pin, _ = self.drivers[current]
            inputs = self.cell_inputs(instance)
            missing = [item for _, item in inputs if item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = functions.get((instance.master, pin))
            if function is None:
                raise PlanError(f'no function for {instance.master} pin {pin}')
            self.values[current] = function({name: self.values[item] for name, item in inputs})
            stack.pop()
        return self.values[net]

    def cell_inputs(self, instance):
        found = []
        for pin, bits in instance.pins.items():
            if not self.is_output(instance, pin):
                for net in bits:
                    found.append((pin, self.module.find(net)))
        return found

    def sinks(self):
        """Every point whose logic the ECO must reproduce, by a name common to both netlists."""
        found = {}
        for instance in self.module.instances:
            if is_flop(instance.master) or is_clock_gate(instance.master):
                for pin, bits in instance.pins.items():
                    if self.is_output(instance, pin) or pin in ('CLK', 'SE', 'SI'):
                        continue
                    found[('register', register_key(instance.name), pin)] = self.module.find(bits[0])
            elif not is_kit_cell(instance.master):
                for pin, bits in instance.pins.items():
                    if self.is_output(instance, pin):
                        continue
                    for index, net in enumerate(reversed(bits)):
                        name = pin if len(bits) == 1 and not self.is_bus_pin(instance, pin) else f'{pin}[{index}]'
                        found[('macro', instance.name, name)] = self.module.find(net)
        for name, net in self.output_ports.items():
            found[('port', name)] = net
        return found

    def cone(self, net, cells):
        """Logic cells behind a net, up to the boundary, added to cells."""
        stack = [self.module.find(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.boundary(current) is not None:
                continue
            instance, _, _ = self.drivers[current]
            cells[instance.name] = instance
            for _, item in self.cell_inputs(instance):
                stack.append(item)


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--released', required=True, help="the release's synthesized netlist")
    parser.add_argument('--patched', required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument('--layout', required=True, help="the released layout's netlist")
    parser.add_argument('--lef', action='append', default=[], help='LEF of a macro or hardened block')
    parser.add_argument('--liberty', action='append', default=[], help="Liberty of the kit's cells")
    parser.add_argument('--patterns', type=int, default=4096, help='random patterns for the comparison')
    parser.add_argument('--top', default='dms_top')
    parser.add_argument('--prefix', default='eco', help='name prefix of new cells and nets')
    parser.add_argument('-o', '--output', required=True, help='Tcl data for the layout stage')
    parser.add_argument('--summary', required=True, help='counts and the changed points')
    args = parser.parse_args()

    macro_outputs = read_macro_outputs(args.lef)
    released = Design(args.released, args.top, macro_outputs)
    patched = Design(args.patched, args.top, macro_outputs)
    layout = Design(args.layout, args.top, macro_outputs)

    # Points whose logic changed, and points that are new
    # A point is unchanged when both netlists give it the same value on every random pattern of
    # the cone's boundary. A difference that the patterns miss leaves a cone uncopied; the
    # equivalence proof of the ECO netlist against the patched RTL then fails.
    mask = (1 << args.patterns) - 1
    functions = read_functions(args.liberty, mask)
    boundary_values = {}

    def boundary_value(tag):
        if tag[0] == 'const':
            return mask if tag[1] == '1' else 0
        if tag not in boundary_values:
            boundary_values[tag] = random.Random(repr(tag)).getrandbits(args.patterns)
        return boundary_values[tag]

    released_sinks = released.sinks()
    patched_sinks = patched.sinks()
    gone = sorted(set(released_sinks) - set(patched_sinks))
    if gone:
        raise PlanError(f'{len(gone)} points of the release are not in the patched netlist, such as {gone[0]}')
    changed = []
    for key, net in sorted(patched_sinks.items()):
        if key not in released_sinks:
            changed.append(key)
        elif released.value(released_sinks[key], functions, boundary_value) != \
                patched.value(net, functions, boundary_value):
            changed.append(key)

    # Registers of the layout by name, and the new ones
    layout_registers = {register_key(instance.name): instance for instance in layout.module.instances
                        if is_flop(instance.master) or is_clock_gate(instance.master)}
    new_registers = sorted(key for key in patched.registers if key not in layout_registers)
    for key in new_registers:
        if not is_flop(patched.registers[key].master):
            raise PlanError(f'new clock gate {key}: the ECO adds flip-flops only')

    # Cones to copy
    cells = {}
    for key in changed:
        patched.cone(patched_sinks[key], cells)

    # Nets: boundary nets map to the layout, cone nets get new names
    net_names = {}
    counter = [0]

    def reference(net):
        tag = patched.boundary(net)
        if tag is None:
            if net not in net_names:
                net_names[net] = f'{args.prefix}_net_{counter[0]}'
                counter[0] += 1
            return ('new', net_names[net])
        if tag[0] == 'register':
            key, pin = tag[1], tag[2]
            if key in layout_registers:
                return ('pin', layout_registers[key].name, pin)
            return ('newpin', key, pin)
        if tag[0] == 'macro':
            return ('pin', tag[1], tag[2])
        return tag

    cell_names = {}
    lines = ['# Written by eco/cone_patch.py: the cones of an ECO, to copy into the routed top']
    lines.append('set eco_cells {')
    for index, name in enumerate(sorted(cells)):
        cell_names[name] = f'{args.prefix}_cell_{index}'
        instance = cells[name]
        connections = []
        for pin, bits in sorted(instance.pins.items()):
            net = patched.module.find(bits[0])
            connections.append(f'{pin} {tcl_word(" ".join(reference(net)))}')
        lines.append(f'  {{{cell_names[name]} {instance.master} {{{" ".join(connections)}}}}}')
    lines.append('}')

    # New flip-flops: their D nets, and the layout's flops that share their clock in the patched netlist
    lines.append('set eco_registers {')
    for key in new_registers:
        instance = patched.registers[key]
        clock = patched.module.find(instance.pins['CLK'][0])
        partners = []
        prefix = key.rsplit('.', 1)[0] + '.' if '.' in key else ''
        for load, pin, _ in patched.loads.get(clock, []):
            # Synchronizer stages are no anchors: a scan link into one would be a second input
            if pin == 'CLK' and is_flop(load.master) and register_key(load.name) in layout_registers \
                    and '_sync.' not in load.name:
                partner = layout_registers[register_key(load.name)].name
                if register_key(load.name).startswith(prefix):
                    partners.append(partner)
        if not partners:
            raise PlanError(f'new register {key}: no flop of the layout shares its clock')
        data = reference(patched.module.find(instance.pins['D'][0]))
        lines.append(f'  {{{tcl_word(instance.name)} {instance.master} {tcl_word(" ".join(data))} {tcl_word(" ".join(partners))}}}')
    lines.append('}')

    # Changed points of the layout: their new nets
    lines.append('set eco_sinks {')
    for key in changed:
        net = patched_sinks[key]
        source = tcl_word(' '.join(reference(net)))
        if key[0] == 'register':
            if key[1] in new_registers:
                continue
            if key[1] not in layout_registers:
                raise PlanError(f'changed register {key[1]} is not in the layout')
            lines.append(f'  {{pin {layout_registers[key[1]].name} {key[2]} {source}}}')
        elif key[0] == 'macro':
            lines.append(f'  {{pin {key[1]} {key[2]} {source}}}')
        else:
            lines.append(f'  {{port {key[1]} {{}} {source}}}')
    lines.append('}')

    with open(args.output, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')

    # The release's cones of the same points, which the sweep removes where nothing else uses them
    released_cells = {}
    for key in changed:
        if key in released_sinks:
            released.cone(released_sinks[key], released_cells)

    with open(args.summary, 'w') as stream:
        stream.write(f'changed points {len(changed)}\n')
        stream.write(f'released cone cells {len(released_cells)}\n')
        stream.write(f'new registers {len(new_registers)}\n')
        stream.write(f'cone cells {len(cells)}\n')
        stream.write(f'cone nets {len(net_names)}\n')
        masters = {}
        for instance in cells.values():
            masters[instance.master] = masters.get(instance.master, 0) + 1
        for key in changed:
            stream.write('point ' + ' '.join(key) + '\n')
        for master, count in sorted(masters.items()):
            stream.write(f'master {master} {count}\n')
    print(f'{len(changed)} changed points, {len(new_registers)} new registers, {len(cells)} cone cells')


if __name__ == '__main__':
    try:
        main()
    except (PlanError, netlist.NetlistError) as error:
        sys.exit(f'cone_patch: {error}')

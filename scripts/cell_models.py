#!/usr/bin/env python3
"""Simulation models of the kit's standard cells, written from their Liberty views."""

import argparse
import gzip
import re
import sys


class LibertyError(Exception):
    pass


LIBERTY_TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"\\]+')


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def tokens_of(path):
    with open_text(path) as source:
        text = re.sub(r'/\*.*?\*/', ' ', source.read(), flags=re.S)
    return LIBERTY_TOKEN.findall(text)


def read_cells(path, wanted):
    """Cells of one Liberty file whose names are in wanted, as nested dicts.

    Statements are NAME : VALUE [;], NAME ( ARGS ) [;] and NAME ( ARGS ) { ... }.
    """
    tokens = tokens_of(path)
    count = len(tokens)
    cells = {}

    def fail(position, message):
        context = ' '.join(tokens[max(position - 3, 0):position + 3])
        raise LibertyError(f'{path}: {message} near "{context}"')

    def group_body(position, group):
        while position < count:
            token = tokens[position]
            if token == '}':
                return position + 1
            if token in '(){}:;,' or position + 1 >= count:
                fail(position, 'statement expected')
            name = token
            following = tokens[position + 1]
            if following == ':':
                if position + 2 >= count:
                    fail(position, 'value expected')
                group['attributes'][name] = tokens[position + 2].strip('"')
                position += 3
                if position < count and tokens[position] == ';':
                    position += 1
            elif following == '(':
                close = position + 2
                while close < count and tokens[close] != ')':
                    close += 1
                if close >= count:
                    fail(position, 'unclosed argument list')
                arguments = [token.strip('"') for token in tokens[position + 2:close] if token != ',']
                position = close + 1
                if position < count and tokens[position] == '{':
                    child = {'kind': name, 'name': ','.join(arguments), 'attributes': {}, 'groups': []}
                    group['groups'].append(child)
                    if name == 'cell' and child['name'] in wanted:
                        cells[child['name']] = child
                    position = group_body(position + 1, child)
                elif position < count and tokens[position] == ';':
                    position += 1
            else:
                fail(position, 'statement not understood')
        return position

    root = {'kind': 'file', 'name': path, 'attributes': {}, 'groups': []}
    if group_body(0, root) < count:
        fail(count - 1, 'unbalanced brace')
    return cells


# Liberty's boolean expressions, written with Verilog's operators
TOKEN = re.compile(r'\s*(?:(\w+)|(.))')


def to_verilog(expression):
    tokens = [(name, symbol) for name, symbol in TOKEN.findall(expression) if name or symbol.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def operand():
        nonlocal position
        name, symbol = peek()
        if symbol == '!':
            position += 1
            text = '~' + operand()
        elif symbol == '(':
            position += 1
            text = '(' + disjunction() + ')'
            if peek()[1] != ')':
                raise LibertyError(f'unbalanced function "{expression}"')
            position += 1
        elif name in ('0', '1'):
            position += 1
            text = "1'b" + name
        elif name:
            position += 1
            text = name
        else:
            raise LibertyError(f'function "{expression}" not understood')
        while peek()[1] == "'":
            position += 1
            text = '~' + text
        return text

    def conjunction():
        nonlocal position
        terms = [operand()]
        while True:
            name, symbol = peek()
            if symbol in ('*', '&'):
                position += 1
                terms.append(operand())
            elif name or symbol in ('!', '('):
                terms.append(operand())
            else:
                return ' & '.join(terms)

    def exclusive():
        nonlocal position
        terms = [conjunction()]
        while peek()[1] == '^':
            position += 1
            terms.append(conjunction())
        return ' ^ '.join(terms)

    def disjunction():
        nonlocal position
        terms = [exclusive()]
        while peek()[1] in ('+', '|'):
            position += 1
            terms.append(exclusive())
        return ' | '.join(terms)

    text = disjunction()
    if position != len(tokens):
        raise LibertyError(f'function "{expression}" not understood')
    return text


def pins_of(cell):
    pins = []
    for group in cell['groups']:
        if group['kind'] == 'pin':
            direction = group['attributes'].get('direction')
            if direction in ('input', 'output'):
                pins.append((group['name'], direction, group['attributes']))
    return pins


def model(cell):
    name = cell['name']
    pins = pins_of(cell)
    ports = ', '.join(pin for pin, _, _ in pins)
    lines = [f'module {name} ({ports});']
    for pin, direction, _ in pins:
        lines.append(f'  {direction} {pin};')

    flops = [group for group in cell['groups'] if group['kind'] == 'ff']
    latches = [group for group in cell['groups'] if group['kind'] == 'latch']
    gating = cell['attributes'].get('clock_gating_integrated_cell')

    # Flops load without delay. Clock buffers and gates are continuous
    # assignments, so every flop sees its edge before any flop output moves.
    for flop in flops:
        state, inverse = [part.strip() for part in flop['name'].split(',')]
        clock = flop['attributes']['clocked_on']
        if set(flop['attributes']) & {'clear', 'preset'}:
            raise LibertyError(f'{name}: flip-flop with clear or preset')
        lines.append(f'  reg {state};')
        if any(re.search(rf'\b{inverse}\b', attributes.get('function', '')) for _, _, attributes in pins):
            lines.append(f'  wire {inverse} = ~{state};')
        lines.append(f'  always @(posedge {to_verilog(clock)}) {state} <= {to_verilog(flop["attributes"]["next_state"])};')

    if latches:
        raise LibertyError(f'{name}: latch cells are not modelled')

    if gating:
        # The kit's gates open while CLK is low: the latch follows ENA or SE and
        # the output is CLK AND the latched enable.
        if gating != 'latch_posedge_precontrol':
            raise LibertyError(f'{name}: clock gate of kind {gating}')
        clock = enable = test = None
        for pin, _, attributes in pins:
            if attributes.get('clock_gate_clock_pin') == 'true':
                clock = pin
            elif attributes.get('clock_gate_enable_pin') == 'true':
                enable = pin
            elif attributes.get('clock_gate_test_pin') == 'true':
                test = pin
        if not (clock and enable and test):
            raise LibertyError(f'{name}: clock gate pins not found')
        lines.append('  reg IQ;')
        lines.append(f'  always_latch if (!{clock}) IQ = {enable} | {test};')
        for pin, direction, attributes in pins:
            if attributes.get('clock_gate_out_pin') == 'true':
                lines.append(f'  assign {pin} = {clock} & IQ;')
    else:
        for pin, direction, attributes in pins:
            if direction == 'output':
                if 'function' not in attributes:
                    raise LibertyError(f'{name}: output {pin} has no function')
                lines.append(f'  assign {pin} = {to_verilog(attributes["function"])};')

    lines.append('endmodule')
    return '\n'.join(lines)


INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
MODULE = re.compile(r'^\s*module\s+(\w+)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}


def masters_of(netlists):
    used = set()
    defined = set()
    for path in netlists:
        with open(path) as text:
            for line in text:
                match = MODULE.match(line)
                if match:
                    defined.add(match.group(1))
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    used.add(match.group(1))
    return used - defined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lib', action='append', required=True, help='Liberty file, once each')
    parser.add_argument('--netlist', action='append', required=True, help='netlist whose cells are modelled')
    parser.add_argument('--skip', action='append', default=[], help='cell with a model of its own')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    cells = {}
    try:
        wanted = masters_of(arguments.netlist) - set(arguments.skip)
        for path in arguments.lib:
            cells.update(read_cells(path, wanted - set(cells)))
        # Taps, fill and decaps have no Liberty view and no pins in the netlist
        physical = {name for name in wanted - set(cells) if re.match(r'(TAPCELL|FILLER|DECAP)', name)}
        missing = sorted(wanted - set(cells) - physical)
        if missing:
            raise LibertyError(f'no Liberty view for {len(missing)} cells: {" ".join(missing[:8])}')
        models = [model(cells[name]) for name in sorted(cells)]
        models += [f'module {name} ();\nendmodule' for name in sorted(physical)]
    except (LibertyError, KeyError, OSError) as error:
        print(f'cell_models: {error}', file=sys.stderr)
        return 1

    with open(arguments.output, 'w') as output:
        output.write('// Generated from Liberty: functions, flip-flops and clock gates, without delays\n')
        output.write('`timescale 1ns/1ps\n\n')
        output.write('\n\n'.join(models))
        output.write('\n')
    print(f'cell_models: {len(models)} cells written to {arguments.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the bus plan's figures as built from the spans that bus_plan.tcl measured."""

import argparse
import hashlib
import statistics
import sys

WIDTHS = {'weight': 131, 'tile': 68, 'command': 8, 'reset': 1}

# Spans of each eastbound bus with the plan's figures (Bus plan, "Stations" and "Repeaters")
SPANS = [
    ('output-s0', 'output registers to S0', 1, 'about 50 um, 40 ps'),
    ('s0-pair_0', 'S0 to the pair 0 station', 1, 'tap at about 83 um'),
    ('s0-pair_1', 'S0 to the pair 1 station', 1, 'tap at about 258 um'),
    ('s0-s1', 'S0 to S1', 1, 'about 521 um, 420 ps, 5 repeaters about 90 um apart'),
    ('pair_0-pins', 'pair 0 station to partitions 0 and 1', 2, 'about 25 um, 20 ps'),
    ('pair_1-pins', 'pair 1 station to partitions 2 and 3', 2, 'about 25 um, 20 ps'),
    ('s1-pair_2', 'S1 to partitions 4 and 5', 2, 'about 90 um, 70 ps'),
    ('s1-pair_3', 'S1 to partitions 6 and 7', 2, 'about 90 um, 70 ps, 2 repeaters'),
]

STATIONS = [
    ('output', 'output registers', 'about 65'),
    ('s0', 'S0', 'about 117'),
    ('pair_0', 'pair 0 station', 'about 200'),
    ('pair_1', 'pair 1 station', 'about 375'),
    ('s1', 'S1', 'about 638'),
]

CHAIN_ROWS = ['chain_north', 'chain_south']
CHAIN_WIDTH = 65
CHAIN_PLAN = {
    'crossing': 'one 9.936 um channel, straight M4, no repeater',
    'merge': 'as short as a crossing',
}

PLAN_SPACING = 'about 90 um on M6 (150 at first)'
PLAN_TRUNK_REPEATERS = '5, and the inverter that drives the wire at S0 (3 at first)'
PLAN_SLEW = 'near 60 ps'
PLAN_REPEATERS = 'about 1,040 on the trunk, and what repair adds elsewhere'
KIT_INFIX = '_ASAP7_75t'


class InputError(Exception):
    pass


class Span:
    def __init__(self, fields, line_number):
        (_, self.group, self.span, self.key, self.launch, self.capture, delay, capture_slew, worst_slew,
         layers, repeaters, logic, spacing) = fields
        try:
            self.delay = float(delay)
            self.capture_slew = float(capture_slew)
            self.worst_slew = float(worst_slew)
            self.layers = {}
            for item in filter(None, layers.split(',')):
                layer, length = item.split(':')
                self.layers[layer] = float(length)
            self.repeaters = [cell_entry(item) for item in filter(None, repeaters.split(';'))]
            self.logic = [cell_entry(item) for item in filter(None, logic.split(';'))]
            self.spacing = [float(item) for item in spacing.split(',')]
        except ValueError as error:
            raise InputError(f'line {line_number}: {error}') from None
        if not self.layers or len(self.spacing) != len(self.repeaters) + len(self.logic) + 1:
            raise InputError(f'line {line_number}: span {self.span} of {self.key} has no wire or uneven hops')

    @property
    def length(self):
        return sum(self.layers.values())


def cell_entry(text):
    name, master, x, y = text.split(' ')
    return name, master, float(x), float(y)


def read_measurements(path):
    spans = []
    positions = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'span' and len(fields) == 13:
                spans.append(Span(fields, number))
            elif fields[0] == 'position' and len(fields) == 6:
                try:
                    positions.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
                except ValueError as error:
                    raise InputError(f'line {number}: {error}') from None
            else:
                raise InputError(f'line {number}: not a span or position record')
    return spans, positions


def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()[:16]


# Formatting
def short(master):
    return master.replace(KIT_INFIX, '')


def number(value, digits=1):
    return f'{value:,.{digits}f}'


def layer_text(layers):
    shown = [f'{layer} {number(length)}' for layer, length in sorted(layers.items()) if length >= 0.05]
    return ', '.join(shown) or '0'


def tally(masters, shown=4):
    counts = {}
    for master in masters:
        counts[short(master)] = counts.get(short(master), 0) + 1
    ranked = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    text = ', '.join(f'{count} {master}' for master, count in ranked[:shown])
    if len(ranked) > shown:
        text += f' and {len(ranked) - shown} other kinds'
    return text


def cells_text(span):
    text = str(len(span.repeaters))
    if span.repeaters:
        text += ': ' + ', '.join(short(master) for _, master, _, _ in span.repeaters)
    if span.logic:
        text += '; logic ' + ', '.join(short(master) for _, master, _, _ in span.logic)
    return text


def wire_name(key):
    if '.' in key:
        bit, partition = key.rsplit('.', 1)
        return f'``{bit}`` at ``u_partition_{partition}``'
    return f'``{key}``'


def table(header, rows, widths=None):
    lines = ['.. list-table::', '   :header-rows: 1']
    if widths:
        lines.append('   :widths: ' + ' '.join(str(width) for width in widths))
    lines.append('')
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((('   * - ' if index == 0 else '     - ') + str(cell)).rstrip())
    return lines + ['']


def worst_and_median(spans):
    ordered = sorted(spans, key=lambda span: span.delay)
    return ordered[-1], ordered[(len(ordered) - 1) // 2]


def span_rows(title, plan, spans):
    worst, median = worst_and_median(spans)
    picked = [('only wire', worst)] if len(spans) == 1 else [('worst', worst), ('median', median)]
    rows = []
    for label, span in picked:
        rows.append(['', '', f'{label}: {wire_name(span.key)}', layer_text(span.layers), number(span.length),
                     cells_text(span), ', '.join(f'{hop:.0f}' for hop in span.spacing), number(span.delay),
                     f'{span.capture_slew:.0f} / {span.worst_slew:.0f}'])
    if len(spans) > 1:
        layers = {}
        for span in spans:
            for layer, length in span.layers.items():
                layers[layer] = layers.get(layer, 0.0) + length
        unique = {name: master for span in spans for name, master, _, _ in span.repeaters}
        hops = [hop for span in spans for hop in span.spacing]
        cells = f'{len(unique)} cells'
        if unique:
            cells += ': ' + tally(unique.values())
        rows.append(['', '', f'all {len(spans)} wires', layer_text(layers), number(sum(layers.values())), cells,
                     f'median {statistics.median(hops):.0f}, longest {max(hops):.0f}',
                     f'{number(min(span.delay for span in spans))} to {number(max(span.delay for span in spans))}',
                     f'{max(span.capture_slew for span in spans):.0f} / {max(span.worst_slew for span in spans):.0f}'])
    rows[0][0] = title
    rows[0][1] = plan
    return rows


SPAN_HEADER = ['span', 'plan', 'wire', 'wire by layer (um)', 'length (um)', 'repeaters', 'hops (um)',
               'delay (ps)', 'slew at end / largest (ps)']
SPAN_WIDTHS = [12, 12, 14, 18, 7, 22, 12, 8, 8]


def write_document(arguments, spans, positions):
    by_span = {}
    for span in spans:
        by_span.setdefault((span.group, span.span), []).append(span)

    for bus, width in WIDTHS.items():
        for span_id, _, per_bit, _ in SPANS:
            found = len(by_span.get((bus, span_id), []))
            if found != width * per_bit:
                raise InputError(f'the {bus} bus has {found} wires on span {span_id}, expected {width * per_bit}')
    chain_spans = {}
    for row in CHAIN_ROWS:
        chain_spans[row] = list(dict.fromkeys(span.span for span in spans if span.group == row))
        if len(chain_spans[row]) != 4 or not chain_spans[row][-1].endswith('-merge'):
            raise InputError(f'{row} has hops {chain_spans[row]}, expected three crossings and the merge')
        for span_id in chain_spans[row]:
            if len(by_span[(row, span_id)]) != CHAIN_WIDTH:
                raise InputError(f'{row} span {span_id} has {len(by_span[(row, span_id)])} wires, expected {CHAIN_WIDTH}')

    command = f"make bus-plan BUS_PLAN_RUN='{arguments.run}'"
    lines = [
        '.. Generated by scripts/bus_plan.py from the spans that scripts/bus_plan.tcl measured,',
        f'.. with {command}. Edits here are lost at the next run.',
        f'.. Run: {arguments.run}',
        f'.. Database: {arguments.database}, sha256 {digest(arguments.database)}',
        f'.. Parasitics: {arguments.parasitics}, sha256 {digest(arguments.parasitics)}',
        '',
        f'These are the figures of the {arguments.run}, measured on the routed top ({arguments.database}) and '
        f'timed at the slow corner with the parasitics of {arguments.parasitics} by ``{command}``.',
        '',
        'A span runs from the pin that launches a bit (a register output, or a partition\'s chain output) to the '
        'pin that receives it (a register\'s data input, or a partition\'s input pin). Its wire is the routed length '
        'along the shortest way between the two pins, net by net, so a tap counts the trunk up to the tap. '
        'Its repeaters are the buffers and inverters on the worst timed path of the span, and its hops are the '
        'wire lengths between launching pin, repeaters and receiving pin. The delay is the arrival at the receiving '
        'pin less the arrival at the launching pin, at SS with the 5% late derate of the constraints, so it holds '
        'the repeaters but not the clock-to-output time. Slew is the transition at the receiving pin and the largest '
        'transition at any receiver of the span. For each bus the table gives the wire with the largest delay, the '
        'median wire by delay and the totals of all wires. Cell names drop the kit\'s infix ``_ASAP7_75t`` '
        '(``INVx2_SL`` is ``INVx2_ASAP7_75t_SL``).',
        '',
        'Wire inside the partitions is not measured here. A span into a partition ends at its pin, and a chain '
        'hop starts at the chain output pin, whose timing view holds the hop register and the partition\'s own '
        'wire from its east pins.',
        '',
    ]

    # Summary against the plan
    eastbound = [span for span in spans if span.group in WIDTHS]
    trunk = [span for bus in WIDTHS for span in by_span[(bus, 's0-s1')]]
    trunk_worst, _ = worst_and_median(trunk)
    inner_hops = [hop for span in trunk for hop in span.spacing[1:-1]]
    repeaters = {name for span in eastbound for name, _, _, _ in span.repeaters}
    slowest_slew = max(eastbound, key=lambda span: span.worst_slew)
    lines += ['Against the plan', '~~~~~~~~~~~~~~~~', '']
    lines += table(['figure', 'plan', 'as built'], [
        ['S0 to S1, median length', 'about 521 um', f'{number(statistics.median(span.length for span in trunk))} um'],
        ['S0 to S1, worst wire by delay', 'about 420 ps',
         f'{number(trunk_worst.delay)} ps ({wire_name(trunk_worst.key)}, {number(trunk_worst.length)} um)'],
        ['repeaters on each wire from S0 to S1', PLAN_TRUNK_REPEATERS,
         f'median {statistics.median(len(span.repeaters) for span in trunk):.0f}, '
         f'{min(len(span.repeaters) for span in trunk)} to {max(len(span.repeaters) for span in trunk)}'],
        ['repeater spacing on the trunk', PLAN_SPACING,
         f'median {statistics.median(inner_hops):.0f} um between repeaters from S0 to S1'],
        ['transitions', PLAN_SLEW,
         f'largest {slowest_slew.worst_slew:.0f} ps ({wire_name(slowest_slew.key)}, '
         f'{dict((span_id, title) for span_id, title, _, _ in SPANS)[slowest_slew.span]})'],
        ['repeaters of the four buses', PLAN_REPEATERS, f'{len(repeaters):,}'],
    ])

    # Stations
    lines += ['Station positions', '~~~~~~~~~~~~~~~~~', '',
              'Positions are the centres of the station registers, taken over all four buses from S0 on.', '']
    rows = []
    for station, title, plan in STATIONS:
        if station == 'output':
            selections = [(f'{title}, {bus}', [bus]) for bus in WIDTHS]
        else:
            selections = [(title, list(WIDTHS))]
        for label, buses in selections:
            found = [position for position in positions if position[0] in buses and position[1] == station]
            if not found:
                raise InputError(f'no positions for the {label}')
            xs = [x for _, _, _, x, _ in found]
            ys = [y for _, _, _, _, y in found]
            instances = ', '.join(f'``{name}``' for name in sorted({name for _, _, name, _, _ in found}))
            rows.append([label, instances, len(found), number(statistics.mean(xs)),
                         f'{number(min(xs))} to {number(max(xs))}', f'{number(min(ys))} to {number(max(ys))}', plan])
    lines += table(['station', 'instances', 'registers', 'x (um)', 'x range (um)', 'y range (um)', 'plan x (um)'], rows)

    # Eastbound spans
    for bus, width in WIDTHS.items():
        title = f'{bus.capitalize()} bus'
        lines += [title, '~' * len(title), '']
        rows = []
        for span_id, span_title, _, plan in SPANS:
            rows += span_rows(span_title, plan, by_span[(bus, span_id)])
        lines += table(SPAN_HEADER, rows, SPAN_WIDTHS)

    # Result chains
    lines += ['Result chain hops', '~~~~~~~~~~~~~~~~~', '',
              'Each row\'s chain runs west from partition to partition and ends at the merge input registers. The '
              'positions are the centres of the chain output pins and of the merge input registers.', '']
    rows = []
    for row in CHAIN_ROWS:
        for station in dict.fromkeys(position[1] for position in positions if position[0] == row):
            found = [position for position in positions if position[0] == row and position[1] == station]
            xs = [x for _, _, _, x, _ in found]
            ys = [y for _, _, _, _, y in found]
            instances = ', '.join(f'``{name}``' for name in sorted({name for _, _, name, _, _ in found}))
            what = 'merge input registers' if station == 'merge' else 'chain output pins'
            rows.append([row.split('_')[1], instances, f'{len(found)} {what}', number(statistics.mean(xs)),
                         f'{number(min(ys))} to {number(max(ys))}'])
    lines += table(['row', 'instances', 'points', 'x (um)', 'y range (um)'], rows)

    rows = []
    for row in CHAIN_ROWS:
        for span_id in chain_spans[row]:
            source, target = span_id.split('-')
            kind = 'merge' if target == 'merge' else 'crossing'
            target = 'the merge input registers' if target == 'merge' else f'``{target}``'
            rows += span_rows(f'{row.split("_")[1]}: ``{source}`` to {target}', CHAIN_PLAN[kind], by_span[(row, span_id)])
    lines += table(SPAN_HEADER, rows, SPAN_WIDTHS)

    with open(arguments.output, 'w') as stream:
        stream.write('\n'.join(lines).rstrip('\n') + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('measurements', help='span and position records of bus_plan.tcl')
    parser.add_argument('--run', required=True, help='the run that made the layout, such as "r11 layout"')
    parser.add_argument('--database', required=True, help="the routed top's database that was measured")
    parser.add_argument('--parasitics', required=True, help='the SS parasitics that were read')
    parser.add_argument('-o', '--output', required=True, help='reStructuredText file to write')
    arguments = parser.parse_args()

    try:
        if not arguments.run.strip():
            raise InputError('the run name is empty')
        spans, positions = read_measurements(arguments.measurements)
        if not spans:
            raise InputError(f'{arguments.measurements} holds no spans')
        write_document(arguments, spans, positions)
    except (InputError, OSError) as error:
        print(f'FAIL bus_plan: {error}')
        return 1
    print(f'bus_plan: {len(spans)} spans written to {arguments.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

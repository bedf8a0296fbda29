#!/usr/bin/env python3
"""Read-back of the hand-off LEF and GDS of both levels against each other and the netlists."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

import netlist

# Grid of the outline, and how deep a supply shape may reach in from the
# outline and still count as the end of a rail or strap cut at the edge
TOLERANCE = 1e-4
EDGE_DEPTH = 0.05
PARTITIONS = 8
SUPPLY_LAYER = {'dms_top': 'M9', 'dms_partition': 'M5'}
USED_LAYERS = {'dms_top': [f'M{index}' for index in range(1, 10)],
               'dms_partition': [f'M{index}' for index in range(1, 6)]}
EMPTY_ALLOWED = re.compile(r'^fakeram')


class LefError(Exception):
    pass


def lef_tokens(path):
    text = Path(path).read_text()
    text = re.sub(r'#[^\n]*', '', text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def read_lef(path):
    """Macros of a LEF file with size, class, pins (direction, use, shapes) and obstruction layers."""
    tokens = lef_tokens(path)
    position = 0

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != ';':
            position += 1
        if position >= len(tokens):
            raise LefError(f'{path}: statement without an end: {" ".join(tokens[start:start + 6])}')
        position += 1
        return tokens[start:position - 1]

    def shapes(closing):
        """LAYER and RECT statements up to END, as (layer, x1, y1, x2, y2)."""
        nonlocal position
        layer = None
        found = []
        while True:
            if position >= len(tokens):
                raise LefError(f'{path}: {closing} has no END')
            word = tokens[position]
            if word == 'END':
                position += 1
                return found
            words = statement()
            if words[0] == 'LAYER':
                layer = words[1]
            elif words[0] in ('RECT', 'POLYGON'):
                values = words[1:]
                if values and values[0] == 'MASK':
                    values = values[2:]
                numbers = [float(value) for value in values]
                if layer is None or len(numbers) < 4 or len(numbers) % 2:
                    raise LefError(f'{path}: shape not understood in {closing}: {" ".join(words)}')
                xs, ys = numbers[0::2], numbers[1::2]
                found.append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif words[0] not in ('WIDTH', 'CLASS'):
                raise LefError(f'{path}: {words[0]} not understood in {closing}')

    macros = {}
    while position < len(tokens):
        word = tokens[position]
        if word == 'END' and position + 1 < len(tokens) and tokens[position + 1] == 'LIBRARY':
            return macros
        if word == 'UNITS':
            while tokens[position] != 'END':
                position += 1
            position += 2
            continue
        if word != 'MACRO':
            statement()
            continue
        name = tokens[position + 1]
        position += 2
        macro = {'size': None, 'class': None, 'pins': {}, 'obstructions': set()}
        macros[name] = macro
        while True:
            if position >= len(tokens):
                raise LefError(f'{path}: macro {name} has no END')
            word = tokens[position]
            if word == 'END':
                if tokens[position + 1] != name:
                    raise LefError(f'{path}: END {tokens[position + 1]} inside macro {name}')
                position += 2
                break
            if word == 'PIN':
                pin_name = tokens[position + 1]
                position += 2
                pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
                while True:
                    if position >= len(tokens):
                        raise LefError(f'{path}: pin {pin_name} has no END')
                    word = tokens[position]
                    if word == 'END':
                        if tokens[position + 1] != pin_name:
                            raise LefError(f'{path}: END {tokens[position + 1]} inside pin {pin_name}')
                        position += 2
                        break
                    if word == 'PORT':
                        position += 1
                        pin['shapes'].extend(shapes(f'pin {pin_name}'))
                        continue
                    words = statement()
                    if words[0] == 'DIRECTION':
                        pin['direction'] = words[1]
                    elif words[0] == 'USE':
                        pin['use'] = words[1]
                macro['pins'][pin_name] = pin
                continue
            if word == 'OBS':
                position += 1
                macro['obstructions'].update(layer for layer, *_ in shapes(f'the obstructions of {name}'))
                continue
            words = statement()
            if words[0] == 'SIZE':
                if len(words) != 4 or words[2] != 'BY':
                    raise LefError(f'{path}: SIZE of {name} not understood')
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'CLASS':
                macro['class'] = ' '.join(words[1:])
    raise LefError(f'{path}: no END LIBRARY')


def netlist_ports(path, level):
    module = netlist.read([path]).get(level)
    if module is None:
        raise netlist.NetlistError(f'{path}: no module {level}')
    return {bit for name in module.ports for bit in module.bits(name)}


def close(first, second):
    return abs(first - second) < TOLERANCE


def edges_touched(shape, width, height):
    _, x1, y1, x2, y2 = shape
    edges = set()
    if close(x1, 0):
        edges.add('west')
    if close(x2, width):
        edges.add('east')
    if close(y1, 0):
        edges.add('south')
    if close(y2, height):
        edges.add('north')
    return edges


def at_edge(shape, width, height):
    """A sliver where a rail or strap ends at the outline."""
    _, x1, y1, x2, y2 = shape
    return (edges_touched(shape, width, height)
            and (x2 - x1 <= EDGE_DEPTH or y2 - y1 <= EDGE_DEPTH))


def check_lef(level, lef_path, netlist_path, problems, notes):
    macros = read_lef(lef_path)
    if list(macros) != [level]:
        problems.append(f'{lef_path.name} holds {sorted(macros)}, not {level} alone')
        return None
    macro = macros[level]
    if macro['class'] != 'BLOCK' or macro['size'] is None:
        problems.append(f'{lef_path.name}: class {macro["class"]}, size {macro["size"]}')
        return None
    width, height = macro['size']

    ports = netlist_ports(netlist_path, level)
    signals = {name: pin for name, pin in macro['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    missing = sorted(ports - set(signals))
    extra = sorted(set(signals) - ports)
    if missing or extra:
        problems.append(f'{lef_path.name}: pins missing {missing[:5]}, pins not in the netlist {extra[:5]}')

    astray = []
    for name, pin in sorted(signals.items()):
        if not pin['shapes']:
            astray.append(f'{name} (no shape)')
            continue
        for shape in pin['shapes']:
            edges = edges_touched(shape, width, height)
            if level == 'dms_top' and edges != {'west'} or not edges:
                astray.append(f'{name} ({shape[0]} at {shape[1]:g}, {shape[2]:g})')
                break
    if astray:
        where = 'on the west edge' if level == 'dms_top' else 'on the outline'
        problems.append(f'{lef_path.name}: {len(astray)} signal pins not {where}: {" ".join(astray[:5])}')

    supply_layer = SUPPLY_LAYER[level]
    for name, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        pin = macro['pins'].get(name)
        if pin is None or pin['use'] != use:
            problems.append(f'{lef_path.name}: no {name} pin with USE {use}')
            continue
        straps = [shape for shape in pin['shapes'] if shape[0] == supply_layer
                  and (close(shape[2], 0) and close(shape[4], height) or close(shape[1], 0) and close(shape[3], width))]
        others = [shape for shape in pin['shapes'] if shape not in straps]
        inside = [shape for shape in others if not at_edge(shape, width, height)]
        if not straps:
            problems.append(f'{lef_path.name}: {name} has no {supply_layer} strap across the block')
        if inside:
            problems.append(f'{lef_path.name}: {name} has {len(inside)} shapes besides its straps inside the outline')
        layers = sorted({shape[0] for shape in others})
        notes.append(f'{level} {name}: {len(straps)} {supply_layer} straps across the block, '
                     f'{len(others) - len(inside)} slivers at the outline on {" ".join(layers) or "no layer"}')

    uncovered = [layer for layer in USED_LAYERS[level] if layer not in macro['obstructions']]
    if uncovered:
        problems.append(f'{lef_path.name}: no obstruction on {" ".join(uncovered)}')
    notes.append(f'{level} LEF: {width:g} x {height:g} um, {len(signals)} signal pins, '
                 f'obstructions on {len(macro["obstructions"])} layers')
    return width, height


def block_name(name):
    """A cell's name in the partition's own GDS, from its name in either stream."""
    return name.removeprefix('dms_partition__')


def geometry(layout, cell):
    """Merged shapes and texts of one cell by layer, and its instances."""
    shapes = {}
    for index in layout.layer_indexes():
        region = kdb.Region(cell.shapes(index))
        texts = sorted({str(text) for text in cell.shapes(index).each(kdb.Shapes.STexts)})
        if not region.is_empty() or texts:
            shapes[str(layout.get_info(index))] = (region.merged(), texts)
    instances = sorted((block_name(layout.cell(instance.cell_index).name), str(instance.trans), instance.size())
                       for instance in cell.each_inst())
    return shapes, instances


def same_geometry(first_layout, first, second_layout, second):
    first_shapes, first_instances = geometry(first_layout, first)
    second_shapes, second_instances = geometry(second_layout, second)
    if first_instances != second_instances or set(first_shapes) != set(second_shapes):
        return False
    for layer, (region, texts) in first_shapes.items():
        other_region, other_texts = second_shapes[layer]
        if texts != other_texts or not (region ^ other_region).is_empty():
            return False
    return True


def check_gds(folder, sizes, problems, notes):
    layouts = {}
    for level in ('dms_partition', 'dms_top'):
        layout = kdb.Layout()
        layout.read(str(folder / f'{level}.gds'))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            problems.append(f'{level}.gds has the top cells {tops}')
            return
        box = layout.top_cell().dbbox()
        if sizes.get(level) and not (close(box.left, 0) and close(box.bottom, 0) and close(box.right, sizes[level][0])
                                     and close(box.top, sizes[level][1])):
            problems.append(f'{level}.gds spans {box}, its LEF {sizes[level]}')
        layouts[level] = layout

    top_layout = layouts['dms_top']
    top = top_layout.top_cell()
    placed = 0
    for instance in top.each_inst():
        if top_layout.cell(instance.cell_index).name == 'dms_partition':
            placed += instance.size()
            if not instance.dbbox().inside(top.dbbox()):
                problems.append(f'a dms_partition instance at {instance.dcplx_trans} reaches out of the strip')
    if placed != PARTITIONS:
        problems.append(f'dms_top.gds holds {placed} instances of dms_partition, not {PARTITIONS}')

    # The partition and every cell under it, as merged into the top, against
    # the partition's own stream
    partition_layout = layouts['dms_partition']
    partition = partition_layout.top_cell()
    # The top's stream-out names the partition's vias after the partition
    # (scripts/gds_own_cells.py), as its own vias bear the same names.
    names = ['dms_partition'] + sorted({partition_layout.cell(index).name for index in partition.called_cells()})

    def top_name(name):
        return f'dms_partition__{name}' if name.startswith('VIA_') else name

    def shape_count(layout, cell):
        return sum(cell.shapes(index).size() for index in layout.layer_indexes())

    differing = []
    repeated = []
    for name in names:
        other = top_layout.cell(top_name(name))
        if other is None or not same_geometry(partition_layout, partition_layout.cell(name), top_layout, other):
            differing.append(name)
        elif shape_count(top_layout, other) > shape_count(partition_layout, partition_layout.cell(name)):
            repeated.append(name)
    if differing:
        problems.append(f'{len(differing)} cells of the partition differ in the top: {" ".join(differing[:5])}')
    if repeated:
        problems.append(f'{len(repeated)} cells of the partition hold shapes twice in the top: {" ".join(repeated[:5])}')

    empty = sorted({cell.name for layout in layouts.values() for cell in layout.each_cell() if cell.is_empty()})
    unexpected = [name for name in empty if not EMPTY_ALLOWED.match(name)]
    if unexpected:
        problems.append(f'cells without layout: {" ".join(unexpected)}')
    notes.append(f'GDS: {placed} partitions in the strip, {len(names) - len(differing)} of {len(names)} partition cells '
                 f'alike in both streams, {len(repeated)} with repeated shapes in the top, empty cells {" ".join(empty)}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', type=Path, help='the hand-off folder')
    arguments = parser.parse_args()
    folder = arguments.folder

    problems = []
    notes = []
    sizes = {}
    try:
        for level in ('dms_partition', 'dms_top'):
            sizes[level] = check_lef(level, folder / f'{level}.lef', folder / f'{level}.v', problems, notes)
        check_gds(folder, sizes, problems, notes)
    except (LefError, netlist.NetlistError, OSError, RuntimeError, ValueError) as error:
        print(f'FAIL handoff_layout: {error}')
        return 1

    for note in notes:
        print(note)
    for problem in problems:
        print(f'FAIL handoff_layout: {problem}')
    if problems:
        return 1
    print('PASS handoff_layout: both LEFs and both GDS files read back')
    return 0


if __name__ == '__main__':
    sys.exit(main())

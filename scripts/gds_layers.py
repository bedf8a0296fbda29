#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files of one top cell, for a metal-only change."""

import argparse
import csv
import fnmatch
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as kdb

ROUTING = re.compile(r'^[MV][1-9](\.|$)')
FLAGS = (kdb.LayoutDiff.Verbose | kdb.LayoutDiff.NoProperties | kdb.LayoutDiff.BoxesAsPolygons
         | kdb.LayoutDiff.PathsAsPolygons | kdb.LayoutDiff.NoLayerNames | kdb.LayoutDiff.DontSummarizeMissingLayers)


class InputError(Exception):
    pass


def kit_layer_names(lyt_path, lyp_path):
    """Names by (layer, datatype): the stream map of the technology file first, then the layer properties."""
    names = {}
    with open(lyt_path) as stream:
        text = stream.read()
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text):
        names.setdefault((int(layer), int(datatype)), name)
    for properties in ElementTree.parse(lyp_path).getroot().iter('properties'):
        numbers = re.match(r'^(\d+)/(\d+)@', properties.findtext('source') or '')
        words = re.match(r'^\s*\d+\s*/\s*\d+\s+(\S+)\s+(\S+)', properties.findtext('name') or '')
        if not numbers or not words:
            continue
        base, purpose = words.groups()
        name = base if purpose.lower() == 'drawing' else f'{base}.{purpose.upper()}'
        names.setdefault((int(numbers.group(1)), int(numbers.group(2))), name)
    if not names:
        raise InputError(f'no layer names in {lyt_path} or {lyp_path}')
    return names


def stack_order(name, number):
    """Base layers by GDS number, then M1, V1, M2 and so on up the stack."""
    match = re.match(r'^([MV])([1-9])(.*)$', name)
    if not match:
        return (0, number[0], number[1], '')
    kind, level, purpose = match.groups()
    return (1, int(level) * 2 + (kind == 'V'), 0, purpose)


def placement(instance, layout):
    """What places an instance or instance array, by the name of its cell."""
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    name = layout.cell(instance.cell_index).name
    if instance.is_regular_array():
        return (name, trans, instance.na, instance.nb, instance.a, instance.b)
    return (name, trans)


class Side:
    """One of the two layouts: layer indexes by GDS number and the router's vias in the top."""

    def __init__(self, path, via_pattern):
        self.path = path
        if not os.path.isfile(path):
            raise InputError(f'{path} does not exist')
        self.layout = kdb.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise InputError(f'{path} cannot be read: {str(error).splitlines()[0]}')
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise InputError(f'{path} has {len(tops)} top cells, not one')
        self.top = tops[0]
        self.cells = {cell.name for cell in self.layout.each_cell()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if any(not cell.shapes(index).is_empty() for cell in self.layout.each_cell()):
                self.layers[(info.layer, info.datatype)] = index

        # The stream-out makes a cell of each DEF via, placed in the top alone
        top_index = self.top.cell_index()
        self.vias = {}
        for cell in self.layout.each_cell():
            if (fnmatch.fnmatchcase(cell.name, via_pattern) and cell.child_cells() == 0
                    and set(cell.each_parent_cell()) == {top_index}):
                self.vias[cell.name] = {number: cell.shapes(index).size() for number, index in self.layers.items()}
        self.others = [cell.cell_index() for cell in self.layout.each_cell()
                       if cell.name not in self.vias and cell.cell_index() != top_index]

    def layer(self, number):
        return self.layers.get(number)

    def top_shapes(self, number):
        """The top's own shapes on a layer and those of its vias."""
        index = self.layer(number)
        if index is None:
            return 0
        count = self.top.shapes(index).size()
        for name, shapes in self.vias.items():
            if shapes.get(number):
                placed = sum(parent.inst().size() for parent in self.layout.cell(name).each_parent_inst())
                count += placed * shapes[number]
        return count

    def via_box(self, key):
        box = self.layout.cell(key[0]).bbox().transformed(key[1])
        if len(key) > 2:
            na, nb, a, b = key[2:]
            box = box + box.moved(a * (na - 1) + b * (nb - 1))
        return box

    def labels(self, keys):
        """Instance names of some placements in the top, for messages."""
        found = []
        for instance in self.top.each_inst():
            key = placement(instance, self.layout)
            if key in keys:
                found.append(f'{instance.property(1) or "unnamed"} ({key[0]} at {key[1]})')
                keys = keys - {key}
                if not keys:
                    break
        return found

    def local_region(self, number, window):
        """The top's own shapes and vias on a layer that touch the window, merged."""
        index = self.layer(number)
        if index is None:
            return kdb.Region()
        iterator = kdb.RecursiveShapeIterator(self.layout, self.top, index, window, True)
        iterator.unselect_cells(self.others)
        return kdb.Region(iterator)


class Differences:
    """What LayoutDiff reports, by cell and layer: shapes and instances of either side alone."""

    def __init__(self, before, after):
        self.before = before
        self.after = after
        self.cell = None
        self.layer = None
        self.cells_alone = []
        self.shapes = {}
        self.instances = {}
        diff = kdb.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_cell_in_a_only = lambda cell: self.cells_alone.append((cell.name, before.path))
        diff.on_cell_in_b_only = lambda cell: self.cells_alone.append((cell.name, after.path))
        diff.on_instance_in_a_only = lambda instance, properties: self.instance(0, instance)
        diff.on_instance_in_b_only = lambda instance, properties: self.instance(1, instance)
        diff.on_polygon_in_a_only = lambda polygon, properties: self.shape(0, polygon)
        diff.on_polygon_in_b_only = lambda polygon, properties: self.shape(1, polygon)
        diff.on_text_in_a_only = lambda text, properties: self.shape(0, text)
        diff.on_text_in_b_only = lambda text, properties: self.shape(1, text)
        diff.on_edge_in_a_only = lambda edge, properties: self.shape(0, edge)
        diff.on_edge_in_b_only = lambda edge, properties: self.shape(1, edge)
        self.identical = diff.compare(before.top, after.top, FLAGS)

    def begin_cell(self, cell_before, cell_after):
        self.cell = (cell_before or cell_after).name

    def begin_layer(self, info, index_before, index_after):
        self.layer = (info.layer, info.datatype)

    def shape(self, side, shape):
        # The object that LayoutDiff hands over is reused for the next shape, so keep a copy
        self.shapes.setdefault((self.cell, self.layer), ([], []))[side].append(shape.dup())

    def instance(self, side, instance):
        layout = (self.before, self.after)[side].layout
        self.instances.setdefault(self.cell, (Counter(), Counter()))[side][placement(instance.dup(), layout)] += 1

    def changed_cells(self):
        return {cell for cell, _ in self.shapes} | set(self.instances)


def layer_change(before, after, number, top_shapes, vias_gone, vias_new):
    """Shape counts and areas removed and added on one layer of the top."""
    gone, new = top_shapes
    removed = len(gone)
    added = len(new)
    window = kdb.Region()
    for shape in gone + new:
        if not isinstance(shape, kdb.Text):
            window.insert(shape.bbox())
    for side, changed in ((before, vias_gone), (after, vias_new)):
        for key, count in changed.items():
            per_via = side.vias[key[0]].get(number, 0)
            if per_via == 0:
                continue
            if side is before:
                removed += count * per_via
            else:
                added += count * per_via
            window.insert(side.via_box(key))

    area_removed = area_added = 0
    if not window.is_empty():
        local_before = before.local_region(number, window)
        local_after = after.local_region(number, window)
        area_removed = (local_before - local_after).area()
        area_added = (local_after - local_before).area()
    return removed, added, area_removed, area_added


def fail(message):
    print(f'FAIL {message}')
    print('gds_layers: FAIL')
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before', help='the GDS before the change')
    parser.add_argument('after', help='the GDS after the change')
    parser.add_argument('--may-change', nargs='*', default=[], metavar='LAYER',
                        help="layer names or patterns (M2.*) on which the top cell's own shapes and vias may differ")
    parser.add_argument('--layer-name', action='append', default=[], metavar='NAME=LAYER/DATATYPE',
                        help='a name for a layer that the kit does not name')
    platform = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7', 'KLayout')
    parser.add_argument('--lyt', default=os.path.join(platform, 'asap7.lyt'), help="the kit's technology file")
    parser.add_argument('--lyp', default=os.path.join(platform, 'asap7.lyp'), help="the kit's layer properties")
    parser.add_argument('--via-cells', default='VIA_*', help="name pattern of the router's via cells in the top")
    parser.add_argument('--csv', help='also write the table here')
    arguments = parser.parse_args()

    started = time.time()
    try:
        names = kit_layer_names(arguments.lyt, arguments.lyp)
        for item in arguments.layer_name:
            match = re.match(r'^([\w.]+)=(\d+)/(\d+)$', item)
            if not match:
                raise InputError(f'--layer-name {item} is not NAME=LAYER/DATATYPE')
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
        before = Side(arguments.before, arguments.via_cells)
        after = Side(arguments.after, arguments.via_cells)
    except (InputError, OSError, ElementTree.ParseError) as error:
        print(f'gds_layers: {error}')
        print('gds_layers: FAIL, the comparison did not run')
        return 2

    top = before.top.name
    if after.top.name != top:
        return fail(f'the top cells differ: {top} and {after.top.name}')
    if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
        return fail(f'the database units differ: {before.layout.dbu} and {after.layout.dbu} um')
    square = before.layout.dbu ** 2

    numbers = sorted(set(before.layers) | set(after.layers))
    unnamed = [f'{layer}/{datatype}' for layer, datatype in numbers if (layer, datatype) not in names]
    if unnamed:
        return fail(f'layers that the kit does not name: {" ".join(unnamed)} (name them with --layer-name)')
    for pattern in arguments.may_change:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in names.values()):
            return fail(f'--may-change {pattern} matches no layer name')
    allowed = {number for number in numbers
               if any(fnmatch.fnmatchcase(names[number], pattern) for pattern in arguments.may_change)}

    differences = Differences(before, after)
    failures = []

    # Subcells: each one compared once, and the top's vias only as its layers
    vias = set(before.vias) | set(after.vias)
    for name, path in differences.cells_alone:
        if name not in vias:
            failures.append(f'cell {name} is in {path} alone')
    compared = sorted((before.cells & after.cells) - vias - {top})
    changed_in_cells = {}
    differing_cells = sorted(differences.changed_cells() - vias - {top})
    for name in differing_cells:
        phrases = []
        for (cell, number), (gone, new) in sorted(differences.shapes.items()):
            if cell == name:
                changed_in_cells.setdefault(number, []).append(name)
                phrases.append(f'{len(gone)} shapes gone and {len(new)} new on {names.get(number, number)}')
        if name in differences.instances:
            gone, new = differences.instances[name]
            phrases.append(f'{sum(gone.values())} instances gone or moved and {sum(new.values())} new or moved')
        failures.append(f'cell {name} differs: {"; ".join(phrases[:4])}')

    # Vias by placement, and a via cell that changed as all its vias gone and placed again
    placements_gone, placements_new = differences.instances.get(top, (Counter(), Counter()))
    vias_gone = Counter({key: count for key, count in placements_gone.items() if key[0] in before.vias})
    vias_new = Counter({key: count for key, count in placements_new.items() if key[0] in after.vias})
    cells_gone = placements_gone - vias_gone
    cells_new = placements_new - vias_new
    redefined = (differences.changed_cells() & set(before.vias) & set(after.vias))
    for side, changed in ((before, vias_gone), (after, vias_new)):
        for name in redefined:
            for parent in side.layout.cell(name).each_parent_inst():
                changed[placement(parent.inst(), side.layout)] += 1

    # Cell instances of the top by placement
    if cells_gone or cells_new:
        examples = before.labels(set(list(cells_gone)[:3])) + after.labels(set(list(cells_new)[:3]))
        failures.append(f'{sum(cells_gone.values())} cell instances of the top are gone or moved and '
                        f'{sum(cells_new.values())} are new or moved: {", ".join(examples)}')

    # The top's own shapes and vias, layer by layer
    rows = []
    for number in sorted(numbers, key=lambda number: stack_order(names[number], number)):
        name = names[number]
        top_shapes = differences.shapes.get((top, number), ([], []))
        removed, added, area_removed, area_added = layer_change(before, after, number, top_shapes, vias_gone, vias_new)
        cells = changed_in_cells.get(number, [])
        top_changed = bool(removed or added or area_removed or area_added)
        if not top_changed and not cells:
            verdict = 'identical'
        elif number in allowed and not cells:
            verdict = 'changed, allowed'
        else:
            verdict = 'CHANGED'
            if top_changed and number not in allowed:
                failures.append(f'layer {name} ({number[0]}/{number[1]}) of the top changed')
        rows.append({
            'layer': name, 'gds': f'{number[0]}/{number[1]}',
            'group': 'routing' if ROUTING.match(name) else 'base',
            'verdict': verdict, 'top_shapes': before.top_shapes(number), 'removed': removed, 'added': added,
            'removed_um2': f'{area_removed * square:.4f}', 'added_um2': f'{area_added * square:.4f}',
            'xor_um2': f'{(area_removed + area_added) * square:.4f}',
            'cells_changed': ' '.join(cells[:3]) + (f' and {len(cells) - 3} more' if len(cells) > 3 else ''),
        })

    columns = list(rows[0]) if rows else ['layer']
    widths = {column: max([len(column)] + [len(str(row[column])) for row in rows]) for column in columns}
    print('  '.join(column.ljust(widths[column]) for column in columns).rstrip())
    for row in rows:
        print('  '.join(str(row[column]).ljust(widths[column]) for column in columns).rstrip())
    if arguments.csv:
        with open(arguments.csv, 'w', newline='') as stream:
            stream.write(f'# Generated by scripts/gds_layers.py from {os.path.basename(arguments.before)} '
                         f'and {os.path.basename(arguments.after)}; areas in um2\n')
            writer = csv.DictWriter(stream, fieldnames=columns)
            writer.writeheader()
            writer.writerows(rows)

    print()
    base = [row for row in rows if row['group'] == 'base']
    base_changed = [row['layer'] for row in base if row['verdict'] != 'identical']
    if base_changed:
        print(f'base layers: {len(base_changed)} of {len(base)} CHANGED: {" ".join(base_changed)}')
    else:
        print(f'base layers: all {len(base)} identical ({" ".join(row["layer"] for row in base)})')
    routing_changed = [row['layer'] for row in rows if row['group'] == 'routing' and row['verdict'] != 'identical']
    print(f'routing layers changed: {" ".join(routing_changed) or "none"}')
    print(f'subcells: {len(compared) - len(differing_cells)} of {len(compared)} identical')
    print(f'top placements: {sum(cells_gone.values())} cell instances gone or moved and {sum(cells_new.values())} '
          f'new or moved; {sum(vias_gone.values())} vias gone and {sum(vias_new.values())} new')
    for failure in failures:
        print(f'FAIL {failure}')
    if not failures and not differences.identical and not rows:
        failures.append('the layouts differ in a way that no layer shows')
    print(f'gds_layers: {"FAIL" if failures else "PASS"} in {time.time() - started:.1f} s')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

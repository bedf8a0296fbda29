"""Reader for the parts of DEF and LEF files that the target checks use."""

import re


class LayoutError(Exception):
    pass


class Def:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.components = []
        self.pins = []
        self.declared = {}
        self.ended = False

    def microns(self, value):
        return value / self.units


COMPONENT = re.compile(r'^-\s+(\S+)\s+(\S+)(.*)$', re.S)
PLACEMENT = re.compile(r'\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)')
PIN_NAME = re.compile(r'^-\s+(\S+)\s+\+\s*NET\s+(\S+)(.*)$', re.S)
LAYER_BOX = re.compile(r'\+\s*LAYER\s+(\S+)(?:\s+\+\s*\w+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)')


def def_statements(lines, end):
    """Statements of one section up to its END line, each ending in a semicolon."""
    statement = []
    for line in lines:
        text = line.strip()
        if text.startswith('END ' + end):
            if statement:
                raise LayoutError(f'section {end} ends inside a statement')
            return
        statement.append(text)
        if text.endswith(';'):
            yield ' '.join(statement)[:-1].strip()
            statement = []
    raise LayoutError(f'section {end} has no END')


def read_def(path):
    layout = Def()
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith('DESIGN '):
                layout.design = text.split()[1]
            elif text.startswith('UNITS DISTANCE MICRONS'):
                layout.units = int(text.split()[3])
            elif text.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', text)]
                if len(numbers) != 4:
                    raise LayoutError(f'{path}: only rectangular die areas are read: {text}')
                layout.die = tuple(numbers)
            elif text == 'END DESIGN':
                layout.ended = True
            elif text.startswith('COMPONENTS '):
                layout.declared['COMPONENTS'] = int(text.split()[1])
                for statement in def_statements(lines, 'COMPONENTS'):
                    match = COMPONENT.match(statement)
                    if not match:
                        raise LayoutError(f'{path}: component not understood: {statement[:80]}')
                    name, master, rest = match.groups()
                    placement = PLACEMENT.search(rest)
                    if placement:
                        status, x, y, orientation = placement.groups()
                        layout.components.append((name, master, status, int(x), int(y), orientation))
                    elif re.search(r'\+\s*UNPLACED', rest):
                        layout.components.append((name, master, 'UNPLACED', None, None, None))
                    else:
                        raise LayoutError(f'{path}: component without placement: {statement[:80]}')
            elif text.startswith('PINS '):
                layout.declared['PINS'] = int(text.split()[1])
                for statement in def_statements(lines, 'PINS'):
                    match = PIN_NAME.match(statement)
                    if not match:
                        raise LayoutError(f'{path}: pin not understood: {statement[:80]}')
                    name, net, rest = match.groups()
                    use = re.search(r'\+\s*USE\s+(\w+)', rest)
                    special = bool(re.search(r'\+\s*SPECIAL\b', rest))
                    ports = []
                    for port in re.split(r'\+\s*PORT\b', rest)[1:] or [rest]:
                        boxes = LAYER_BOX.findall(port)
                        placement = PLACEMENT.search(port)
                        if boxes and placement:
                            status, x, y, orientation = placement.groups()
                            ports.append((int(x), int(y), orientation,
                                          [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in boxes]))
                    layout.pins.append({'name': name, 'net': net, 'use': use.group(1) if use else 'SIGNAL',
                                        'special': special, 'ports': ports})
    if layout.units is None or layout.die is None or layout.design is None:
        raise LayoutError(f'{path}: no DESIGN, UNITS or DIEAREA')
    if not layout.ended:
        raise LayoutError(f'{path}: no END DESIGN, the file is cut short')
    for section, found in (('COMPONENTS', layout.components), ('PINS', layout.pins)):
        if section not in layout.declared:
            raise LayoutError(f'{path}: no {section} section')
        if layout.declared[section] != len(found):
            raise LayoutError(f'{path}: {len(found)} {section.lower()} read, {layout.declared[section]} declared')
    return layout


def pin_boxes(layout, pin):
    """Absolute boxes of a pin's shapes, in microns."""
    boxes = []
    for x, y, orientation, shapes in pin['ports']:
        for layer, x1, y1, x2, y2 in shapes:
            corners = [rotate(orientation, px, py) for px, py in ((x1, y1), (x2, y2))]
            xs = [x + px for px, _ in corners]
            ys = [y + py for _, py in corners]
            boxes.append((layer, layout.microns(min(xs)), layout.microns(min(ys)),
                          layout.microns(max(xs)), layout.microns(max(ys))))
    return boxes


def rotate(orientation, x, y):
    table = {
        'N': (x, y), 'S': (-x, -y), 'E': (y, -x), 'W': (-y, x),
        'FN': (-x, y), 'FS': (x, -y), 'FE': (y, x), 'FW': (-y, -x),
    }
    if orientation not in table:
        raise LayoutError(f'orientation {orientation} not understood')
    return table[orientation]


def read_lef_macros(paths):
    """Size and class of every macro in the LEF files, in microns."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    name = words[1]
                    macros[name] = {'class': None, 'size': None}
                elif name and words[0] == 'CLASS':
                    macros[name]['class'] = ' '.join(words[1:]).rstrip(';').strip()
                elif name and words[0] == 'SIZE':
                    if len(words) < 4 or words[2] != 'BY':
                        raise LayoutError(f'{path}: SIZE of {name} not understood')
                    macros[name]['size'] = (float(words[1]), float(words[3].rstrip(';')))
                elif name and words[0] == 'END' and len(words) > 1 and words[1] == name:
                    if macros[name]['size'] is None:
                        raise LayoutError(f'{path}: macro {name} has no SIZE')
                    name = None
    return macros


def is_physical_only(master):
    """Taps, fill and decaps, which neither the share nor the utilization counts."""
    return bool(re.match(r'^(TAPCELL|FILLER|DECAP)', master))


def threshold_flavour(master):
    match = re.match(r'^\w+_ASAP7_75t_(L|R|SL)$', master)
    return match.group(1) if match else None

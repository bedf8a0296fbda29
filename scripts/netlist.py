"""Reader for the flat gate-level Verilog that synthesis and the layout tool write."""

import re


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def clean_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].split()[0]
    return text


def split_top(text, separator=','):
    parts = []
    depth = 0
    start = 0
    for index, character in enumerate(text):
        if character in '({':
            depth += 1
        elif character in ')}':
            depth -= 1
        elif character == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


CONSTANT = re.compile(r"^(\d+)'[bB]([01xXzZ]+)$")
BIT = re.compile(r'^(\\\S+|[A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\]$')
RANGE = re.compile(r'^(\\\S+|[A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$')


def expression_bits(module, text):
    """Net names of an expression, most significant bit first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith('{') and text.endswith('}'):
        result = []
        for part in split_top(text[1:-1]):
            result.extend(expression_bits(module, part))
        return result
    match = CONSTANT.match(text)
    if match:
        value = match.group(2).lower().rjust(int(match.group(1)), '0')
        return [f"1'b{digit}" for digit in value]
    match = RANGE.match(text)
    if match:
        name, high, low = clean_name(match.group(1)), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]
    match = BIT.match(text)
    if match:
        return [f'{clean_name(match.group(1))}[{match.group(2)}]']
    name = clean_name(text)
    if not re.match(r'^[^\s{}(),]+$', name):
        raise NetlistError(f'connection not understood: {text[:60]}')
    return module.bits(name)


DECLARATION = re.compile(r'^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', re.S)
INSTANCE = re.compile(r'^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$', re.S)
PIN = re.compile(r'^\.\s*([A-Za-z_][\w$]*)\s*\((.*)\)$', re.S)


def statements(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'^\s*`[^\n]*', '', text, flags=re.M)
    # Escaped names end at white space and may hold a semicolon
    statement = []
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character == '\\':
            end = position
            while end < length and not text[end].isspace():
                end += 1
            statement.append(text[position:end] + ' ')
            position = end
            continue
        if character == ';':
            yield ''.join(statement).strip()
            statement = []
        else:
            statement.append(character)
        position += 1
    rest = ''.join(statement).strip()
    if rest:
        yield rest


def read(paths):
    """Modules of one or more netlists, by name."""
    modules = {}
    module = None
    for path in paths:
        for statement in statements(path):
            while statement.startswith('endmodule'):
                module = None
                statement = statement[len('endmodule'):].strip()
            if not statement:
                continue
            if statement.startswith('module '):
                match = re.match(r'^module\s+([A-Za-z_][\w$]*)\s*(\((.*)\))?$', statement, re.S)
                if not match:
                    raise NetlistError(f'{path}: module header not understood')
                module = Module(match.group(1))
                modules[module.name] = module
                continue
            if module is None:
                raise NetlistError(f'{path}: statement outside a module: {statement[:60]}')
            match = DECLARATION.match(statement)
            if match:
                kind, _, high, low, names = match.groups()
                for name in split_top(names):
                    name = clean_name(name)
                    if high is not None:
                        module.widths[name] = (int(high), int(low))
                    if kind != 'wire':
                        module.ports[name] = kind
                continue
            if statement.startswith('assign '):
                left, _, right = statement[len('assign '):].partition('=')
                left_bits = expression_bits(module, left)
                right_bits = expression_bits(module, right)
                if len(left_bits) != len(right_bits):
                    raise NetlistError(f'{path}: assignment of unequal widths: {statement[:60]}')
                for first, second in zip(left_bits, right_bits):
                    module.join(first, second)
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f'{path}: statement not understood: {statement[:60]}')
            master, name, body = match.groups()
            pins = {}
            for connection in split_top(body):
                pin = PIN.match(connection)
                if not pin:
                    raise NetlistError(f'{path}: connection not understood in {name}: {connection[:60]}')
                pins[pin.group(1)] = expression_bits(module, pin.group(2))
            module.instances.append(Instance(master, clean_name(name), pins))
    if module is not None:
        raise NetlistError('a netlist ends inside a module')
    return modules

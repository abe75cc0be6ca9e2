#!/usr/bin/env python3
"""Functional ECO on a routed top netlist: what a new synthesis changes, and the edits that bring it in."""

import argparse
import fnmatch
import heapq
import math
import random
import re
import sys
import time
from collections import Counter, defaultdict, deque

SCAN_PINS = frozenset(('SCD', 'SCE'))
MACRO_SCAN_PINS = ('scan_in*',)
SCAN_PORTS = ('scan_out*',)
CONSTANTS = {"1'b0": 0, "1'b1": 1}

# Bit-parallel patterns: sections of 512 bits, each an AND or OR of k uniform words, so that every
# input is 1 with probability 1/2, 1/4, 3/4, 1/8, 7/8, 1/16 and 15/16 in its own section.
SECTION_BITS = 512
SECTIONS = (('and', 1), ('and', 1), ('and', 2), ('or', 2), ('and', 3), ('or', 3), ('and', 4), ('or', 4))
WIDTH = SECTION_BITS * len(SECTIONS)
MASK = (1 << WIDTH) - 1

SEQUENTIAL = ('register', 'latch', 'clock_gate', 'macro')


class EcoError(Exception):
    pass


# Liberty

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,\n]|[^\s(){};:,"]+')


class Group:
    __slots__ = ('kind', 'args', 'attrs', 'groups')

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\\\r?\n', ' ', text)
    tokens = LIB_TOKEN.findall(text)
    root = Group('', [])
    stack = [root]
    index, count = 0, len(tokens)
    while index < count:
        token = tokens[index]
        if token == '}':
            if len(stack) == 1:
                raise EcoError(f'{path}: unbalanced closing brace')
            stack.pop()
            index += 1
            continue
        if token in (';', ',', '\n'):
            index += 1
            continue
        after = index + 1
        while after < count and tokens[after] == '\n':
            after += 1
        following = tokens[after] if after < count else ''
        if following == ':':
            cursor = after + 1
            values = []
            # Simple attributes end at the line, also where the semicolon is missing
            while cursor < count and tokens[cursor] not in (';', '}', '\n'):
                values.append(unquote(tokens[cursor]))
                cursor += 1
            stack[-1].attrs[token] = ' '.join(values)
            index = cursor
        elif following == '(':
            cursor = after + 1
            args = []
            while cursor < count and tokens[cursor] != ')':
                if tokens[cursor] not in (',', '\n'):
                    args.append(unquote(tokens[cursor]))
                cursor += 1
            cursor += 1
            while cursor < count and tokens[cursor] == '\n':
                cursor += 1
            if cursor < count and tokens[cursor] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = cursor + 1
            else:
                index = cursor
        else:
            raise EcoError(f'{path}: cannot parse Liberty near {token!r} {following!r}')
    if len(stack) != 1:
        raise EcoError(f'{path}: unbalanced braces at end of file')
    return root


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")
OPERAND_END = frozenset((')', "'"))
OPERAND_START = frozenset(('(', '!'))


def is_operand(token):
    return token[0].isalnum() or token[0] == '_'


class FunctionParser:
    """Liberty boolean expression to a Python expression over bit-parallel ints."""

    def __init__(self, text, where):
        self.where = where
        self.text = text
        raw = []
        position = 0
        stripped = text.strip()
        while position < len(stripped):
            match = FUNCTION_TOKEN.match(stripped, position)
            if not match:
                raise EcoError(f'{where}: cannot parse function {text!r}')
            raw.append(match.group(1))
            position = match.end()
        self.tokens = []
        for token in raw:
            if self.tokens:
                last = self.tokens[-1]
                if (is_operand(last) or last in OPERAND_END) and (is_operand(token) or token in OPERAND_START):
                    self.tokens.append('*')
            self.tokens.append(token)
        self.position = 0
        self.variables = []

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        code = self.parse_or()
        if self.peek() is not None:
            raise EcoError(f'{self.where}: trailing text in function {self.text!r}')
        return code

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() in ('*', '&'):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == '^':
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def parse_unary(self):
        if self.peek() == '!':
            self.take()
            return f'(M ^ {self.parse_unary()})'
        code = self.parse_primary()
        while self.peek() == "'":
            self.take()
            code = f'(M ^ {code})'
        return code

    def parse_primary(self):
        token = self.take()
        if token is None:
            raise EcoError(f'{self.where}: function {self.text!r} ends early')
        if token == '(':
            code = self.parse_or()
            if self.take() != ')':
                raise EcoError(f'{self.where}: unbalanced parenthesis in {self.text!r}')
            return code
        if token == '0':
            return '0'
        if token == '1':
            return 'M'
        if not is_operand(token):
            raise EcoError(f'{self.where}: unexpected {token!r} in {self.text!r}')
        if token not in self.variables:
            self.variables.append(token)
        return f'v{self.variables.index(token)}'


def compile_function(text, where):
    parser = FunctionParser(text, where)
    code = parser.parse()
    arguments = ''.join(f', v{index}' for index in range(len(parser.variables)))
    return eval(f'lambda M{arguments}: {code}'), parser.variables


class LibPin:
    __slots__ = ('name', 'direction', 'function', 'clock', 'three_state')

    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.function = None
        self.clock = False
        self.three_state = False


class LibCell:
    def __init__(self, name):
        self.name = name
        self.kind = 'physical'
        self.pins = {}
        self.buses = {}
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.next_state = None
        self.clock_pins = set()
        self.data_pins = []


def assign_cell(name):
    cell = LibCell(name)
    cell.pins = {'A': LibPin('A', 'input'), 'Y': LibPin('Y', 'output')}
    cell.inputs, cell.outputs = ['A'], ['Y']
    cell.kind = 'comb'
    cell.functions = {'Y': compile_function('A', name)}
    return cell


class Library:
    def __init__(self):
        self.cells = {'$assign': assign_cell('$assign')}

    def read(self, path):
        root = parse_liberty(path)
        for library in root.groups:
            if library.kind != 'library':
                continue
            bus_types = {}
            for group in library.groups:
                if group.kind == 'type' and group.args:
                    first = int(group.attrs.get('bit_from', 0))
                    last = int(group.attrs.get('bit_to', 0))
                    bus_types[group.args[0]] = (first, last)
            for group in library.groups:
                if group.kind == 'cell' and group.args:
                    cell = self.build_cell(group, bus_types, path)
                    self.cells[cell.name] = cell

    def build_cell(self, group, bus_types, path):
        cell = LibCell(group.args[0])
        where = f'{path}: cell {cell.name}'
        sequential = None
        memory = False
        for child in group.groups:
            if child.kind == 'pin':
                for name in child.args:
                    pin = LibPin(name, child.attrs.get('direction', ''))
                    pin.function = child.attrs.get('function')
                    pin.clock = child.attrs.get('clock', 'false') == 'true'
                    pin.three_state = 'three_state' in child.attrs
                    cell.pins[name] = pin
            elif child.kind == 'bus':
                name = child.args[0]
                type_name = child.attrs.get('bus_type')
                if type_name not in bus_types:
                    raise EcoError(f'{where}: bus {name} has unknown bus_type {type_name}')
                first, last = bus_types[type_name]
                step = -1 if first > last else 1
                bits = [f'{name}[{index}]' for index in range(first, last + step, step)]
                cell.buses[name] = bits
                direction = child.attrs.get('direction', '')
                clock = child.attrs.get('clock', 'false') == 'true'
                for member in child.groups:
                    if member.kind == 'pin':
                        direction = member.attrs.get('direction', direction)
                        clock = clock or member.attrs.get('clock', 'false') == 'true'
                for bit in bits:
                    pin = LibPin(bit, direction)
                    pin.clock = clock
                    cell.pins[bit] = pin
            elif child.kind in ('ff', 'latch', 'ff_bank', 'latch_bank'):
                sequential = child
            elif child.kind in ('memory', 'statetable'):
                memory = True
        cell.inputs = [name for name, pin in cell.pins.items() if pin.direction == 'input']
        cell.outputs = [name for name, pin in cell.pins.items() if pin.direction == 'output']
        others = [name for name, pin in cell.pins.items() if pin.direction not in ('input', 'output', 'internal')]
        cell.clock_pins = {name for name in cell.inputs if cell.pins[name].clock}
        if sequential is not None:
            if sequential.kind.endswith('_bank'):
                cell.kind = 'unsupported'
                return cell
            cell.kind = 'register' if sequential.kind == 'ff' else 'latch'
            state = sequential.attrs.get('next_state' if cell.kind == 'register' else 'data_in')
            clock = sequential.attrs.get('clocked_on' if cell.kind == 'register' else 'enable', '')
            if state is None:
                raise EcoError(f'{where}: sequential group without next_state or data_in')
            function, variables = compile_function(state, where)
            cell.next_state = (function, variables)
            if clock:
                cell.clock_pins |= set(compile_function(clock, where)[1]) & set(cell.inputs)
            cell.data_pins = [name for name in variables if name not in SCAN_PINS and name not in cell.clock_pins]
        elif 'clock_gating_integrated_cell' in group.attrs:
            cell.kind = 'clock_gate'
        elif others or any(cell.pins[name].three_state for name in cell.outputs):
            cell.kind = 'unsupported'
        elif not cell.outputs:
            cell.kind = 'physical'
        else:
            combinational = not memory
            for name in cell.outputs:
                text = cell.pins[name].function
                if not text:
                    combinational = False
                    break
                function, variables = compile_function(text, where)
                if any(variable not in cell.inputs for variable in variables):
                    combinational = False
                    break
                cell.functions[name] = (function, variables)
            if not combinational:
                cell.functions = {}
            cell.kind = 'comb' if combinational else 'macro'
        return cell

    def cell(self, master, where=''):
        cell = self.cells.get(master)
        if cell is None:
            raise EcoError(f'{where}no Liberty cell {master}')
        return cell

    def constant_cell(self, value, preferred):
        text = '1' if value else '0'

        def ties(cell):
            return cell.kind == 'comb' and not cell.inputs and len(cell.outputs) == 1 \
                and cell.pins[cell.outputs[0]].function == text

        if preferred in self.cells:
            if not ties(self.cells[preferred]):
                raise EcoError(f'{preferred} is not a tie cell for constant {value}')
            return self.cells[preferred]
        for name in sorted(self.cells):
            if ties(self.cells[name]):
                return self.cells[name]
        raise EcoError(f'no tie cell for constant {value} in the Liberty files')


# Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
                           r"|\(\*.*?\*\)|//[^\n]*|/\*.*?\*/|\S", re.S)
SIMPLE_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*\Z')
BIT_NAME = re.compile(r'(.*)\[(\d+)\]\Z')


class Inst:
    __slots__ = ('name', 'master', 'groups', 'pins')

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.groups = []
        self.pins = {}


class Design:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.declarations = []
        self.ranges = {}
        self.directions = {}
        self.insts = {}
        self.escaped = set()
        self.assign_count = 0

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        bits = []
        for name in self.port_order:
            if self.directions.get(name) == direction:
                bits.extend(self.bits(name))
        return bits

    def net_names(self):
        names = set()
        for kind, name in self.declarations:
            names.update(self.bits(name))
        for inst in self.insts.values():
            names.update(net for net in inst.pins.values() if net)
        return names


class VerilogReader:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        with open(path) as handle:
            text = handle.read()
        self.tokens = [token for token in VERILOG_TOKEN.findall(text) if token[:2] not in ('//', '/*', '(*')]
        self.index = 0

    def fail(self, message):
        near = ' '.join(self.tokens[self.index:self.index + 8])
        raise EcoError(f'{self.path}: {message} near {near!r}')

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail('unexpected end of file')
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            self.fail(f'expected {expected!r}')
        self.index += 1
        return token

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ''

    def name(self, design=None):
        token = self.take()
        if token[0] == '\\':
            if design is not None:
                design.escaped.add(token[1:])
            return token[1:]
        if not SIMPLE_NAME.match(token):
            self.index -= 1
            self.fail('expected a name')
        return token

    def read(self):
        self.take('module')
        design = Design(self.name())
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                if self.peek() in ('input', 'output', 'inout'):
                    self.fail('ANSI port declarations are not supported')
                design.port_order.append(self.name(design))
                if self.peek() == ',':
                    self.take(',')
            self.take(')')
        self.take(';')
        while True:
            token = self.peek()
            if token == 'endmodule':
                self.take()
                break
            if token == '':
                self.fail('missing endmodule')
            if token in ('input', 'output', 'inout', 'wire'):
                self.declaration(design)
            elif token == 'assign':
                self.assignment(design)
            elif token in ('module', 'reg', 'supply0', 'supply1', 'tri', 'parameter', 'localparam'):
                self.fail(f'{token!r} is outside the flat netlist subset')
            else:
                self.instance(design)
        if self.index != len(self.tokens):
            self.fail('text after endmodule (only one flat module is read)')
        for name in design.escaped:
            match = BIT_NAME.match(name)
            if match and match.group(1) in design.ranges:
                raise EcoError(f'{self.path}: escaped name {name} collides with a bit of bus {match.group(1)}')
        for name in design.port_order:
            if name not in design.directions:
                raise EcoError(f'{self.path}: port {name} has no direction')
        return design

    def declaration(self, design):
        kind = self.take()
        if kind != 'wire' and self.peek() == 'wire':
            self.take()
        bus = None
        if self.peek() == '[':
            self.take('[')
            msb = int(self.take())
            self.take(':')
            lsb = int(self.take())
            self.take(']')
            bus = (msb, lsb)
        while True:
            name = self.name(design)
            if bus:
                design.ranges[name] = bus
            if kind == 'wire':
                if name not in design.directions:
                    design.declarations.append(('wire', name))
            else:
                if name in design.directions:
                    self.fail(f'port {name} declared twice')
                design.directions[name] = kind
                design.declarations.append((kind, name))
            if self.peek() == ',':
                self.take(',')
                continue
            self.take(';')
            break

    def expression(self, design):
        token = self.peek()
        if token == '{':
            self.take('{')
            if self.peek().isdigit() and self.tokens[self.index + 1] == '{':
                repeat = int(self.take())
                inner = self.expression(design)
                self.take('}')
                return inner * repeat
            nets = []
            while True:
                nets.extend(self.expression(design))
                if self.peek() == ',':
                    self.take(',')
                    continue
                self.take('}')
                return nets
        if token[:1] != '\\' and "'" in token:
            self.take()
            width, _, value = token.partition("'")
            base = value[0].lower() if value[0] not in 'sS' else value[1].lower()
            digits = value.lstrip('sS')[1:].replace('_', '')
            if any(char in 'xXzZ?' for char in digits):
                self.fail('x or z constants are not supported')
            number = int(digits, {'b': 2, 'o': 8, 'd': 10, 'h': 16}[base])
            size = int(width) if width else 32
            return ["1'b1" if (number >> bit) & 1 else "1'b0" for bit in range(size - 1, -1, -1)]
        if token and token[0].isdigit():
            self.fail('unsized numbers are not supported')
        name = self.name(design)
        if self.peek() == '[':
            self.take('[')
            high = int(self.take())
            if self.peek() == ':':
                self.take(':')
                low = int(self.take())
                self.take(']')
                step = -1 if high >= low else 1
                return [f'{name}[{index}]' for index in range(high, low + step, step)]
            self.take(']')
            return [f'{name}[{high}]']
        return design.bits(name)

    def assignment(self, design):
        self.take('assign')
        while True:
            left = self.expression(design)
            self.take('=')
            right = self.expression(design)
            if len(left) != len(right):
                self.fail('assign with unequal widths')
            for target, source in zip(left, right):
                design.assign_count += 1
                inst = Inst(f'$assign{design.assign_count}', '$assign')
                inst.groups = [('A', None), ('Y', None)]
                inst.pins = {'A': source, 'Y': target}
                design.insts[inst.name] = inst
            if self.peek() == ',':
                self.take(',')
                continue
            self.take(';')
            break

    def instance(self, design):
        master = self.name()
        if self.peek() == '#':
            self.fail('parameterized instances are not supported')
        inst = Inst(self.name(design), master)
        if inst.name in design.insts:
            self.fail(f'instance {inst.name} appears twice')
        self.take('(')
        if self.peek() == ')':
            self.take(')')
            self.take(';')
            design.insts[inst.name] = inst
            return
        cell = self.library.cells.get(master)
        if cell is None:
            self.fail(f'cell {master} is in no Liberty file')
        while True:
            if self.peek() != '.':
                self.fail('only named pin connections are supported')
            self.take('.')
            pin = self.name()
            self.take('(')
            nets = [] if self.peek() == ')' else self.expression(design)
            self.take(')')
            if pin in cell.buses:
                bits = cell.buses[pin]
                if nets and len(nets) != len(bits):
                    self.fail(f'{master}.{pin} is {len(bits)} bits wide, connected to {len(nets)}')
                inst.groups.append((pin, bits))
                for position, bit in enumerate(bits):
                    inst.pins[bit] = nets[position] if nets else None
            elif pin in cell.pins:
                if len(nets) > 1:
                    self.fail(f'{master}.{pin} is one bit, connected to {len(nets)}')
                inst.groups.append((pin, None))
                inst.pins[pin] = nets[0] if nets else None
            else:
                self.fail(f'{master} has no pin {pin}')
            if self.peek() == ',':
                self.take(',')
                continue
            self.take(')')
            self.take(';')
            break
        design.insts[inst.name] = inst


def verilog_name(name, design):
    if name in CONSTANTS:
        return name
    match = BIT_NAME.match(name)
    if match and match.group(1) in design.ranges:
        return f'{verilog_name(match.group(1), design)}[{match.group(2)}]'
    if SIMPLE_NAME.match(name):
        return name
    return f'\\{name} '


def write_verilog(design, path, header):
    lines = [f'// {header}', f'module {design.name} ({", ".join(verilog_name(name, design) for name in design.port_order)});']
    for kind, name in design.declarations:
        bus = design.ranges.get(name)
        width = f' [{bus[0]}:{bus[1]}]' if bus else ''
        lines.append(f' {kind}{width} {verilog_name(name, design)};')
    for inst in design.insts.values():
        if inst.master == '$assign':
            lines.append(f' assign {verilog_name(inst.pins["Y"], design)} = {verilog_name(inst.pins["A"], design)};')
            continue
        connections = []
        for pin, bits in inst.groups:
            if bits is None:
                net = inst.pins.get(pin)
                connections.append(f'.{pin}({verilog_name(net, design) if net else ""})')
                continue
            nets = [inst.pins.get(bit) for bit in bits]
            if not any(nets):
                connections.append(f'.{pin}()')
            elif not all(nets):
                raise EcoError(f'{inst.name}.{pin}: a bus pin with some bits open cannot be written')
            else:
                connections.append(f'.{pin}({{{", ".join(verilog_name(net, design) for net in nets)}}})')
        instance_name = inst.name if SIMPLE_NAME.match(inst.name) else f'\\{inst.name} '
        lines.append(f' {inst.master} {instance_name} ({", ".join(connections)});')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# Placement

def read_def(path):
    places = {}
    ports = {}
    scale = 1000.0
    section = None
    pending = ''
    port_name = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith('UNITS DISTANCE MICRONS'):
                    scale = float(stripped.split()[3])
                elif stripped.startswith('COMPONENTS'):
                    section = 'components'
                elif stripped.startswith('PINS'):
                    section = 'pins'
                elif stripped.startswith('NETS') or stripped.startswith('SPECIALNETS'):
                    if ports or places:
                        break
                continue
            if stripped.startswith('END COMPONENTS') or stripped.startswith('END PINS'):
                section = None
                continue
            if section == 'components':
                pending += ' ' + stripped
                if not stripped.endswith(';'):
                    continue
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', pending)
                if match:
                    name = match.group(1).replace('\\', '')
                    places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5), match.group(2))
                pending = ''
            elif section == 'pins':
                if stripped.startswith('- '):
                    port_name = stripped.split()[1].replace('\\', '')
                match = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', stripped)
                if match and port_name and port_name not in ports:
                    ports[port_name] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
    if not places:
        raise EcoError(f'{path}: no placed components')
    return places, ports


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = macros.setdefault(words[1], {'size': None, 'pins': {}})
                elif macro is None:
                    continue
                elif words[0] == 'SIZE' and len(words) >= 4:
                    macro['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN':
                    pin = words[1]
                elif words[0] == 'RECT' and pin and pin not in macro['pins']:
                    numbers = [float(word) for word in words[1:] if re.match(r'-?[\d.]+\Z', word)]
                    if len(numbers) >= 4:
                        macro['pins'][pin] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def orient(x, y, width, height, orientation):
    table = {
        'N': (x, y), 'S': (width - x, height - y), 'FN': (width - x, y), 'FS': (x, height - y),
        'W': (height - y, x), 'E': (y, width - x), 'FW': (y, x), 'FE': (height - y, width - x),
    }
    return table.get(orientation, (x, y))


class Placement:
    def __init__(self, places, ports, macros):
        self.places = places
        self.ports = ports
        self.macros = macros

    def location(self, inst, pin=None):
        if inst is None:
            return self.ports.get(pin)
        place = self.places.get(inst)
        if place is None:
            return None
        x, y, orientation, master = place
        macro = self.macros.get(master)
        if macro and macro['size']:
            width, height = macro['size']
            offset = macro['pins'].get(pin, (width / 2, height / 2))
            dx, dy = orient(offset[0], offset[1], width, height, orientation)
            return (x + dx, y + dy)
        return (x, y)


# Connectivity and simulation

class Graph:
    def __init__(self, design, library, holds, seed):
        self.design = design
        self.library = library
        self.seed = seed
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.passive = defaultdict(list)
        self.inputs = design.port_bits('input')
        self.outputs = design.port_bits('output')
        if design.port_bits('inout'):
            raise EcoError(f'{design.name}: inout ports are not supported')
        for net in self.inputs:
            self.driver[net] = (None, net)
        for net in self.outputs:
            self.loads[net].append((None, net))
        for inst in design.insts.values():
            if not inst.pins:
                continue
            cell = library.cell(inst.master, f'{design.name}: {inst.name}: ')
            if cell.kind == 'unsupported':
                raise EcoError(f'{design.name}: {inst.name} uses {inst.master}, which this engine cannot model')
            self.cells[inst.name] = cell
            for pin, net in inst.pins.items():
                if net is None or net in CONSTANTS:
                    continue
                if cell.kind == 'physical':
                    self.passive[net].append(inst.name)
                elif cell.pins[pin].direction == 'output':
                    if net in self.driver:
                        raise EcoError(f'{design.name}: net {net} has two drivers, {self.driver[net]} and {inst.name}/{pin}')
                    self.driver[net] = (inst.name, pin)
                else:
                    self.loads[net].append((inst.name, pin))
        for name, value in holds.items():
            if name not in self.inputs:
                raise EcoError(f'{design.name}: held input {name} is not an input port')
        self.holds = holds
        self.variables = {}
        self.simulate()

    def variable(self, key):
        value = self.variables.get(key)
        if value is None:
            generator = random.Random(f'{self.seed}/{key}')
            value = 0
            for position, (operation, count) in enumerate(SECTIONS):
                word = generator.getrandbits(SECTION_BITS)
                for _ in range(count - 1):
                    other = generator.getrandbits(SECTION_BITS)
                    word = word & other if operation == 'and' else word | other
                value |= word << (position * SECTION_BITS)
            self.variables[key] = value
        return value

    def pin_value(self, inst, pin):
        net = inst.pins.get(pin)
        if net is None:
            return self.variable(f'open:{inst.name}/{pin}')
        return self.net_value(net)

    def net_value(self, net):
        value = self.sig.get(net)
        if value is None:
            if net in self.driver:
                raise EcoError(f'{self.design.name}: net {net} read before it was computed')
            value = self.variable(f'float:{net}')
            self.sig[net] = value
        return value

    def simulate(self):
        self.sig = {"1'b0": 0, "1'b1": MASK}
        for net in self.inputs:
            if net in self.holds:
                self.sig[net] = MASK if self.holds[net] else 0
            else:
                self.sig[net] = self.variable(f'pi:{net}')
        comb = []
        for name, cell in self.cells.items():
            inst = self.design.insts[name]
            if cell.kind in SEQUENTIAL:
                for pin in cell.outputs:
                    net = inst.pins.get(pin)
                    if net:
                        self.sig[net] = self.variable(f'q:{name}/{pin}')
            elif cell.kind == 'comb':
                comb.append(name)
        pending = {}
        readers = defaultdict(list)
        ready = deque()
        for name in comb:
            inst = self.design.insts[name]
            count = 0
            for pin in self.cells[name].inputs:
                net = inst.pins.get(pin)
                source = self.driver.get(net) if net else None
                if source and source[0] is not None and self.cells[source[0]].kind == 'comb':
                    count += 1
                    readers[net].append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        done = 0
        self.order = []
        while ready:
            name = ready.popleft()
            self.order.append(name)
            done += 1
            inst = self.design.insts[name]
            cell = self.cells[name]
            for pin, (function, variables) in cell.functions.items():
                net = inst.pins.get(pin)
                if not net:
                    continue
                self.sig[net] = function(MASK, *[self.pin_value(inst, variable) for variable in variables])
                for reader in readers.get(net, ()):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
        if done != len(comb):
            loop = sorted(name for name, count in pending.items() if count)[:5]
            raise EcoError(f'{self.design.name}: combinational loop through {", ".join(loop)}')

    def is_constant_net(self, net):
        if net in CONSTANTS:
            return True
        source = self.driver.get(net)
        if not source or source[0] is None:
            return False
        cell = self.cells[source[0]]
        if cell.kind != 'comb':
            return False
        if cell.name == '$assign':
            return self.is_constant_net(self.design.insts[source[0]].pins['A'])
        return not cell.inputs


def scan_structure(graph):
    """Nets and cells that only feed scan pins, so they carry no function while scan is off."""
    nets, cells = set(), set()

    def scan_load(inst, pin):
        if inst is None:
            return any(fnmatch.fnmatchcase(pin, pattern) for pattern in SCAN_PORTS)
        if inst in cells:
            return True
        cell = graph.cells[inst]
        if cell.kind == 'register' and pin in SCAN_PINS:
            return True
        if cell.kind == 'macro':
            base = BIT_NAME.match(pin).group(1) if BIT_NAME.match(pin) else pin
            return any(fnmatch.fnmatchcase(base, pattern) for pattern in MACRO_SCAN_PINS)
        return False

    candidates = [name for name, cell in graph.cells.items() if cell.kind in ('comb', 'latch') and cell.name != '$assign']
    changed = True
    while changed:
        changed = False
        for net, loads in graph.loads.items():
            if net not in nets and loads and all(scan_load(inst, pin) for inst, pin in loads):
                nets.add(net)
                changed = True
        for name in candidates:
            if name in cells:
                continue
            inst = graph.design.insts[name]
            outputs = [inst.pins.get(pin) for pin in graph.cells[name].outputs if inst.pins.get(pin)]
            if outputs and all(net in nets for net in outputs):
                cells.add(name)
                changed = True
    return nets, cells


def clock_nets(graph):
    nets = set()
    work = []
    for name, cell in graph.cells.items():
        inst = graph.design.insts[name]
        for pin in cell.clock_pins:
            net = inst.pins.get(pin)
            if net:
                work.append(net)
    while work:
        net = work.pop()
        if net in nets:
            continue
        nets.add(net)
        source = graph.driver.get(net)
        if not source or source[0] is None:
            continue
        cell = graph.cells[source[0]]
        inst = graph.design.insts[source[0]]
        if cell.kind == 'comb':
            pins = cell.inputs
        elif cell.kind == 'clock_gate':
            pins = cell.clock_pins
        else:
            continue
        work.extend(inst.pins[pin] for pin in pins if inst.pins.get(pin))
    return nets


def clock_source(graph, net):
    """Port or cell at the root of a clock net, through buffers, inverters and held clock muxes."""
    inverted = False
    seen = set()
    while net and net not in seen:
        seen.add(net)
        source = graph.driver.get(net)
        if source is None:
            raise EcoError(f'{graph.design.name}: clock net {net} has no driver')
        if source[0] is None:
            return ('port', source[1], inverted)
        inst = graph.design.insts[source[0]]
        cell = graph.cells[source[0]]
        if cell.kind != 'comb':
            return ('cell', inst.name, inverted)
        value = graph.sig[net]
        following = None
        for pin in cell.inputs:
            candidate = inst.pins.get(pin)
            if candidate and graph.sig.get(candidate) == value:
                following = candidate
                break
            if candidate and graph.sig.get(candidate) == value ^ MASK:
                following = candidate
                inverted = not inverted
                break
        if following is None:
            raise EcoError(f'{graph.design.name}: clock net {net} is not a buffered copy of one input of {inst.name}')
        net = following
    raise EcoError(f'{graph.design.name}: clock trace from {net} loops')


class Point:
    __slots__ = ('key', 'kind', 'value', 'clock')

    def __init__(self, key, kind, value, clock=False):
        self.key = key
        self.kind = kind
        self.value = value
        self.clock = clock


def compare_points(graph, scan_cells):
    points = {}
    for name, cell in graph.cells.items():
        if cell.kind not in SEQUENTIAL or name in scan_cells:
            continue
        inst = graph.design.insts[name]
        if cell.kind in ('register', 'latch'):
            function, variables = cell.next_state
            if cell.data_pins:
                value = function(MASK, *[graph.pin_value(inst, variable) for variable in variables])
                key = (name, cell.data_pins[0])
                points[key] = Point(key, f'{cell.kind} data', value)
            skipped = set(variables) | SCAN_PINS
            kind = f'{cell.kind} pin'
        elif cell.kind == 'clock_gate':
            skipped = set()
            kind = 'clock gate enable'
        else:
            skipped = set()
            kind = 'macro input'
        for pin in cell.inputs:
            if pin in cell.clock_pins:
                key = (name, pin)
                points[key] = Point(key, 'clock pin', graph.pin_value(inst, pin), clock=True)
            elif pin not in skipped:
                key = (name, pin)
                points[key] = Point(key, kind, graph.pin_value(inst, pin))
    for net in graph.outputs:
        if any(fnmatch.fnmatchcase(net, pattern) for pattern in SCAN_PORTS):
            continue
        key = ('', net)
        points[key] = Point(key, 'output port', graph.net_value(net))
    return points


def point_name(key):
    return key[1] if not key[0] else f'{key[0]}/{key[1]}'


def sequential_names(graph, scan_cells):
    return {name for name, cell in graph.cells.items() if cell.kind in SEQUENTIAL and name not in scan_cells}


# Exact checks

class Unknown(Exception):
    pass


COLUMNS = {}


def columns(count):
    """Truth-table columns of count variables, as ints over 2**count rows."""
    if count not in COLUMNS:
        rows = 1 << count
        COLUMNS[count] = [sum(1 << row for row in range(rows) if (row >> index) & 1) for index in range(count)]
    return COLUMNS[count]


def truth_table(function, count):
    return function((1 << (1 << count)) - 1, *columns(count))


def local_compare(function_a, classes_a, function_b, classes_b):
    """1 when two functions of the same classes are equal, -1 when complementary, 0 otherwise."""
    names = sorted({name for name, inverted in classes_a + classes_b if name not in CONSTANTS})
    if len(names) > 12:
        return 0
    mask = (1 << (1 << len(names))) - 1
    column = dict(zip(names, columns(len(names))))

    def value(item):
        name, inverted = item
        base = (mask if CONSTANTS[name] else 0) if name in CONSTANTS else column[name]
        return base ^ mask if inverted else base

    first = function_a(mask, *[value(item) for item in classes_a])
    second = function_b(mask, *[value(item) for item in classes_b])
    if first == second:
        return 1
    return -1 if first == second ^ mask else 0


IDENTITY = compile_function('A', 'identity')[0]
ZERO = ("1'b0", False)
ONE = ("1'b0", True)


class Correspondence:
    """Exact equivalences between new and old nets, by induction from the free variables over cells
    that compute the same function of corresponding inputs. New nets without one are tainted."""

    def __init__(self, graph0, graph1):
        self.graph0 = graph0
        self.graph1 = graph1
        self.class1 = {"1'b0": ZERO, "1'b1": ONE}
        self.class0 = {}
        self.members0 = defaultdict(list)
        self.tainted = set()
        self.readers0 = defaultdict(list)
        for name, cell in graph0.cells.items():
            if cell.kind == 'comb' and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                function, variables = cell.functions[cell.outputs[0]]
                polarity = local_compare(function, [('a', False)], IDENTITY, [('a', False)])
                if polarity and variables:
                    net = graph0.design.insts[name].pins.get(variables[0])
                    if net:
                        self.readers0[net].append((name, polarity))
        self.assign0("1'b0", ZERO)
        self.assign0("1'b1", ONE)
        for net in graph1.inputs:
            self.class1[net] = (ONE if graph1.holds[net] else ZERO) if net in graph1.holds else (net, False)
        for net in graph0.inputs:
            if net in self.class1:
                self.assign0(net, self.class1[net])
        for name, cell in graph1.cells.items():
            if cell.kind not in SEQUENTIAL:
                continue
            inst1 = graph1.design.insts[name]
            other = graph0.cells.get(name)
            for pin in cell.outputs:
                net = inst1.pins.get(pin)
                if not net:
                    continue
                if other is None or other.kind != cell.kind:
                    self.tainted.add(net)
                    continue
                self.class1[net] = (net, False)
                net0 = graph0.design.insts[name].pins.get(pin)
                if net0:
                    self.assign0(net0, (net, False))
        for name, cell in graph0.cells.items():
            if cell.kind == 'comb' and not cell.inputs:
                inst = graph0.design.insts[name]
                for pin, (function, variables) in cell.functions.items():
                    if inst.pins.get(pin):
                        self.assign0(inst.pins[pin], ONE if function(1) else ZERO)
        self.by_value0 = defaultdict(list)
        for name, cell in graph0.cells.items():
            if cell.kind == 'comb' and cell.inputs:
                inst = graph0.design.insts[name]
                for pin in cell.functions:
                    net = inst.pins.get(pin)
                    if net:
                        self.by_value0[graph0.sig[net]].append((name, pin))
        self.swept = 0
        self.unproven = 0

    def build(self, prover):
        """New cells in topological order: explained cell by cell, else swept by a SAT miter against an old
        net of the same signature, else tainted."""
        graph1 = self.graph1
        for name in graph1.order:
            inst = graph1.design.insts[name]
            cell = graph1.cells[name]
            for pin, (function, variables) in cell.functions.items():
                net = inst.pins.get(pin)
                if not net:
                    continue
                classes = [self.class1.get(inst.pins.get(variable)) for variable in variables]
                found = None if None in classes else self.explain(function, classes, net)
                if found is None:
                    found = self.sweep(prover, net)
                if found is None:
                    self.tainted.add(net)
                else:
                    self.class1[net] = found

    def sweep(self, prover, net):
        value = self.graph1.sig[net]
        point1 = (IDENTITY, ['A'], [net], '')
        if value in (0, MASK):
            item = ONE if value else ZERO
            constant = (compile_function('1' if value else '0', 'constant')[0], [], [], '')
            result = prover.equal(point1, constant)
            self.unproven += result is None
            return item if result is True else None
        candidates = [(name0, pin0) for name0, pin0 in self.by_value0.get(value, ())]
        candidates.sort(key=lambda item: (self.graph0.design.insts[item[0]].pins[item[1]] not in self.class0, item))
        for name0, pin0 in candidates[:2]:
            net0 = self.graph0.design.insts[name0].pins[pin0]
            result = prover.equal(point1, (IDENTITY, ['A'], [net0], ''))
            if result is not True:
                self.unproven += result is None
                continue
            self.swept += 1
            item = self.class0.get(net0)
            if item is None:
                item = (net, False)
                self.assign0(net0, item)
            return item
        return None

    def assign0(self, net, item):
        work = [(net, item)]
        while work:
            net, item = work.pop()
            if net in self.class0:
                continue
            self.class0[net] = item
            self.members0[item].append(net)
            for reader, polarity in self.readers0.get(net, ()):
                output = self.graph0.design.insts[reader].pins.get(self.graph0.cells[reader].outputs[0])
                if output:
                    work.append((output, (item[0], item[1] ^ (polarity < 0))))

    def explain(self, function, classes, net):
        names = {name for name, inverted in classes if name not in CONSTANTS}
        if len(names) <= 1:
            # A function of one class or none is that class, its complement or a constant
            for item in [(name, False) for name in names] + [ZERO]:
                result = local_compare(function, classes, IDENTITY, [item])
                if result:
                    return (item[0], item[1] ^ (result < 0))
        value = self.graph1.sig[net]
        found = None
        for key in (value, value ^ MASK):
            for name0, pin0 in self.by_value0.get(key, ()):
                inst0 = self.graph0.design.insts[name0]
                function0, variables0 = self.graph0.cells[name0].functions[pin0]
                classes0 = [self.class0.get(inst0.pins.get(variable)) for variable in variables0]
                if None in classes0 or {name for name, inverted in classes0 if name not in CONSTANTS} != names:
                    continue
                result = local_compare(function, classes, function0, classes0)
                if not result:
                    continue
                net0 = inst0.pins[pin0]
                if found is None:
                    known = self.class0.get(net0)
                    found = (known[0], known[1] ^ (result < 0)) if known else (net, False)
                self.assign0(net0, (found[0], found[1] ^ (result < 0)))
        return found


def point_function(graph, key):
    """Function of a compare point, its pins and their nets."""
    if not key[0]:
        return IDENTITY, [key[1]], [key[1]], ''
    inst = graph.design.insts[key[0]]
    cell = graph.cells[key[0]]
    if cell.kind in ('register', 'latch') and cell.data_pins and key[1] == cell.data_pins[0]:
        function, variables = cell.next_state
        return function, variables, [inst.pins.get(variable) for variable in variables], inst.name
    return IDENTITY, [key[1]], [inst.pins.get(key[1])], inst.name


CUBES = {}


def prime_cubes(rows, count):
    """Prime implicants of a set of truth-table rows, as (bits, care) pairs."""
    full = (1 << count) - 1
    current = {(row, full) for row in rows}
    primes = set()
    while current:
        merged = set()
        following = set()
        by_care = defaultdict(list)
        for cube in current:
            by_care[cube[1]].append(cube)
        for care, cubes in by_care.items():
            present = set(cubes)
            for bits, _ in cubes:
                for index in range(count):
                    bit = 1 << index
                    if care & bit and not bits & bit and (bits | bit, care) in present:
                        following.add((bits, care & ~bit))
                        merged.add((bits, care))
                        merged.add((bits | bit, care))
        primes |= current - merged
        current = following
    return sorted(primes)


def gate_cubes(table, count):
    """Primes of the off-set and the on-set of a cell, for a CNF that propagates like the cell."""
    key = (table, count)
    if key not in CUBES:
        rows = range(1 << count)
        CUBES[key] = (prime_cubes([row for row in rows if not (table >> row) & 1], count),
                      prime_cubes([row for row in rows if (table >> row) & 1], count))
    return CUBES[key]


class Prover:
    """SAT miters between a new and an old function, over the exact correspondences."""

    def __init__(self, correspondence, cut_limit=3000, full_limit=3000, conflict_limit=300):
        self.correspondence = correspondence
        self.graph0 = correspondence.graph0
        self.graph1 = correspondence.graph1
        self.cut_limit = cut_limit
        self.full_limit = full_limit
        self.conflict_limit = conflict_limit
        self.tables = {}
        self.calls = 0

    def table(self, function, count):
        key = (function, count)
        if key not in self.tables:
            self.tables[key] = truth_table(function, count)
        return self.tables[key]

    def equal(self, point1, point0, full=True, conflicts=None):
        """True when equal, False when a witness exists, None when the limits were reached. The first
        miter cuts at corresponding nets, and a witness there is confirmed on the whole new cone."""
        self.calls += 1
        for cut in ((True, False) if full else (True,)):
            self.cut = cut
            self.count = 1
            self.clauses = [[1]]
            self.literals1 = {}
            self.literals0 = {}
            self.free = {}
            self.cells = 0
            self.cell_limit = self.cut_limit if cut else self.full_limit
            try:
                first = self.root(1, point1)
                second = self.root(0, point0)
            except Unknown:
                return None
            if first == second:
                return True
            if first == -second:
                if not cut or not full:
                    return False
                continue
            self.clauses += [[first, second], [-first, -second]]
            result = solve(self.count, self.clauses, conflicts or self.conflict_limit)
            if result is None:
                return None
            if result is False:
                return True
            if not cut or not full:
                return False
        return False

    def fresh(self):
        self.count += 1
        return self.count

    def gate(self, table, inputs):
        if not inputs:
            return 1 if table & 1 else -1
        output = self.fresh()
        for value, cubes in enumerate(gate_cubes(table, len(inputs))):
            target = output if value else -output
            for bits, care in cubes:
                clause = [-literal if (bits >> index) & 1 else literal
                          for index, literal in enumerate(inputs) if (care >> index) & 1]
                clause.append(target)
                self.clauses.append(clause)
        self.cells += 1
        if self.cells > self.cell_limit:
            raise Unknown()
        return output

    def free_variable(self, key):
        if key not in self.free:
            self.free[key] = self.fresh()
        return self.free[key]

    def root(self, side, point):
        function, pins, nets, owner = point
        inputs = []
        for pin, net in zip(pins, nets):
            if net is None:
                inputs.append(self.free_variable(('open', owner, pin)))
            else:
                inputs.append(self.literal1(net) if side == 1 else self.literal0(net))
        return self.gate(self.table(function, len(inputs)), inputs)

    def expand(self, side, graph, net):
        source = graph.driver.get(net)
        inst = graph.design.insts[source[0]]
        function, variables = graph.cells[source[0]].functions[source[1]]
        inputs = []
        for variable in variables:
            pin_net = inst.pins.get(variable)
            if pin_net is None:
                inputs.append(self.free_variable(('open', inst.name, variable)))
            else:
                inputs.append(self.literal1(pin_net) if side == 1 else self.literal0(pin_net))
        return self.gate(self.table(function, len(inputs)), inputs)

    def literal1(self, net):
        literal = self.literals1.get(net)
        if literal is not None:
            return literal
        graph = self.graph1
        item = self.correspondence.class1.get(net)
        source = graph.driver.get(net)
        comb = source is not None and source[0] is not None and graph.cells[source[0]].kind == 'comb'
        if item is not None:
            name, inverted = item
            if name in CONSTANTS:
                literal = 1 if CONSTANTS[name] ^ inverted else -1
            elif name != net:
                literal = self.literal1(name)
                literal = -literal if inverted else literal
            elif not comb or self.cut:
                literal = self.free_variable(('class', name))
            else:
                literal = self.expand(1, graph, net)
        elif not comb:
            literal = self.free_variable(('new', net))
        else:
            literal = self.expand(1, graph, net)
        self.literals1[net] = literal
        return literal

    def literal0(self, net):
        literal = self.literals0.get(net)
        if literal is not None:
            return literal
        graph = self.graph0
        item = self.correspondence.class0.get(net)
        if item is not None:
            name, inverted = item
            if name in CONSTANTS:
                literal = 1 if CONSTANTS[name] ^ inverted else -1
            else:
                literal = self.literal1(name)
                literal = -literal if inverted else literal
        else:
            source = graph.driver.get(net)
            if source is None or source[0] is None or graph.cells[source[0]].kind != 'comb':
                literal = self.free_variable(('old', net))
            else:
                literal = self.expand(0, graph, net)
        self.literals0[net] = literal
        return literal


def solve(count, clauses, conflict_limit):
    """CDCL: True when satisfiable, False when not, None past the conflict limit."""
    value = [0] * (count + 1)
    level = [0] * (count + 1)
    reason = [None] * (count + 1)
    activity = [0.0] * (count + 1)
    phase = [-1] * (count + 1)
    watches = defaultdict(list)
    trail = []
    limits = []
    units = []
    for clause in clauses:
        clause = list(dict.fromkeys(clause))
        if any(-literal in clause for literal in clause):
            continue
        if not clause:
            return False
        if len(clause) == 1:
            units.append(clause[0])
        else:
            watches[clause[0]].append(clause)
            watches[clause[1]].append(clause)

    def truth(literal):
        state = value[abs(literal)]
        return state if literal > 0 else -state

    def assign(literal, why):
        variable = abs(literal)
        value[variable] = 1 if literal > 0 else -1
        level[variable] = len(limits)
        reason[variable] = why
        trail.append(literal)

    for literal in units:
        if truth(literal) < 0:
            return False
        if truth(literal) == 0:
            assign(literal, None)
    head = 0

    def propagate():
        nonlocal head
        while head < len(trail):
            false_literal = -trail[head]
            head += 1
            watching = watches[false_literal]
            kept = []
            conflict = None
            position = 0
            while position < len(watching):
                clause = watching[position]
                position += 1
                if clause[0] == false_literal:
                    clause[0], clause[1] = clause[1], clause[0]
                first = clause[0]
                if truth(first) > 0:
                    kept.append(clause)
                    continue
                for index in range(2, len(clause)):
                    if truth(clause[index]) >= 0:
                        clause[1], clause[index] = clause[index], clause[1]
                        watches[clause[1]].append(clause)
                        break
                else:
                    kept.append(clause)
                    if truth(first) < 0:
                        conflict = clause
                        kept.extend(watching[position:])
                        break
                    assign(first, clause)
            watches[false_literal] = kept
            if conflict is not None:
                return conflict
        return None

    increment = 1.0
    heap = [(0.0, variable) for variable in range(1, count + 1)]
    conflicts = 0
    while True:
        conflict = propagate()
        if conflict is not None:
            conflicts += 1
            if not limits:
                return False
            if conflicts > conflict_limit:
                return None
            seen = set()
            learned = []
            pending = 0
            clause = conflict
            index = len(trail) - 1
            current = len(limits)
            while True:
                for literal in clause:
                    variable = abs(literal)
                    if variable in seen or level[variable] == 0:
                        continue
                    seen.add(variable)
                    activity[variable] += increment
                    heapq.heappush(heap, (-activity[variable], variable))
                    if level[variable] == current:
                        pending += 1
                    else:
                        learned.append(literal)
                while abs(trail[index]) not in seen:
                    index -= 1
                literal = trail[index]
                index -= 1
                pending -= 1
                if pending == 0:
                    break
                clause = reason[abs(literal)]
            learned.insert(0, -literal)
            back = 0
            if len(learned) > 1:
                best = max(range(1, len(learned)), key=lambda position: level[abs(learned[position])])
                learned[1], learned[best] = learned[best], learned[1]
                back = level[abs(learned[1])]
            while len(limits) > back:
                start = limits.pop()
                for undone in trail[start:]:
                    variable = abs(undone)
                    phase[variable] = value[variable]
                    value[variable] = 0
                    reason[variable] = None
                    heapq.heappush(heap, (-activity[variable], variable))
                del trail[start:]
            head = len(trail)
            if len(learned) == 1:
                assign(learned[0], None)
            else:
                watches[learned[0]].append(learned)
                watches[learned[1]].append(learned)
                assign(learned[0], learned)
            increment *= 1.05
            if increment > 1e100:
                activity = [item * 1e-100 for item in activity]
                increment *= 1e-100
                heap = [(-activity[variable], variable) for variable in range(1, count + 1) if not value[variable]]
                heapq.heapify(heap)
            continue
        variable = 0
        while heap:
            candidate = heapq.heappop(heap)[1]
            if not value[candidate]:
                variable = candidate
                break
        if not variable:
            return True
        limits.append(len(trail))
        assign(variable if phase[variable] > 0 else -variable, None)


class Comparison:
    pass


def compare_all(graph0, graph1, scan0, scan1):
    """Differing compare points as (key, kind, change, method), with what the checks needed."""
    points0 = compare_points(graph0, scan0)
    points1 = compare_points(graph1, scan1)
    correspondence = Correspondence(graph0, graph1)
    prover = Prover(correspondence)
    correspondence.build(prover)
    seq0 = sequential_names(graph0, scan0)
    seq1 = sequential_names(graph1, scan1)
    added = seq1 - seq0
    differences = []
    methods = Counter()
    for key in sorted(points1):
        point = points1[key]
        if key[0] in added:
            differences.append((key, point.kind, 'new register', 'new'))
            continue
        if key not in points0:
            differences.append((key, point.kind, 'only in new', 'new'))
            continue
        if points0[key].value != point.value:
            differences.append((key, point.kind, 'changed', 'simulation'))
            continue
        point1 = point_function(graph1, key)
        point0 = point_function(graph0, key)
        classes1 = [correspondence.class1.get(net) if net else None for net in point1[2]]
        classes0 = [correspondence.class0.get(net) if net else None for net in point0[2]]
        if None not in classes1 and None not in classes0 and local_compare(point1[0], classes1, point0[0], classes0) == 1:
            methods['structure'] += 1
            continue
        result = prover.equal(point1, point0, conflicts=3000)
        if result is True:
            methods['SAT'] += 1
        elif result is False:
            differences.append((key, point.kind, 'changed', 'SAT'))
        else:
            differences.append((key, point.kind, 'unproven', 'SAT limit'))
    for key in sorted(set(points0) - set(points1)):
        differences.append((key, points0[key].kind, 'only in old', 'old'))
    result = Comparison()
    result.differences = differences
    result.compared = len(set(points0) | set(points1))
    result.methods = methods
    result.correspondence = correspondence
    result.prover = prover
    result.points1 = points1
    return result


# The engine

class Engine:
    def __init__(self, old, new, library, holds, placement, prefix, tie_high, tie_low, buffer):
        self.old = old
        self.new = new
        self.library = library
        self.placement = placement
        self.prefix = prefix
        self.tie_cells = {1: library.constant_cell(1, tie_high), 0: library.constant_cell(0, tie_low)}
        self.buffer = library.cell(buffer)
        if self.buffer.kind != 'comb' or len(self.buffer.inputs) != 1 or len(self.buffer.outputs) != 1:
            raise EcoError(f'{buffer} is not a buffer')
        self.graph0 = Graph(old, library, holds, seed=1)
        self.graph1 = Graph(new, library, holds, seed=1)
        self.holds = holds
        self.scan_nets0, self.scan_cells0 = scan_structure(self.graph0)
        self.scan_cells1 = scan_structure(self.graph1)[1]
        self.clock_nets0 = clock_nets(self.graph0)
        self.used_insts = set(old.insts)
        self.used_nets = old.net_names() | set(self.graph0.inputs) | set(self.graph0.outputs)
        self.new_nets = []
        self.new_cells = []
        self.new_registers = []
        self.connects = []
        self.reconnects = []
        self.clock_requests = []
        self.removed = []
        self.bypassed = []
        self.copied = {}
        self.reference = {}
        self.lost_loads = []
        self.orphans = []
        self.rows = []
        self.tie_count = 0
        self.sat_anchors = 0
        self.counts = {'cells': 0, 'anchors': set()}

    # Differences

    def compare(self):
        seq0 = sequential_names(self.graph0, self.scan_cells0)
        seq1 = sequential_names(self.graph1, self.scan_cells1)
        self.removed_registers = sorted(seq0 - seq1)
        self.added_registers = sorted(seq1 - seq0)
        for name in self.removed_registers + self.added_registers:
            graph = self.graph0 if name in seq0 else self.graph1
            if graph.cells[name].kind == 'macro':
                raise EcoError(f'macro {name} exists in only one of the netlists')
        for name in sorted(seq0 & seq1):
            kind0 = self.graph0.cells[name].kind
            kind1 = self.graph1.cells[name].kind
            if kind0 != kind1 or (kind0 == 'macro' and self.old.insts[name].master != self.new.insts[name].master):
                raise EcoError(f'{name} is a {self.old.insts[name].master} in the old netlist and a '
                               f'{self.new.insts[name].master} in the new one, which this engine does not swap')
        comparison = compare_all(self.graph0, self.graph1, self.scan_cells0, self.scan_cells1)
        self.compared = comparison.compared
        self.methods = comparison.methods
        self.correspondence = comparison.correspondence
        self.prover = comparison.prover
        self.points1 = comparison.points1
        removed = set(self.removed_registers)
        self.differences = []
        for key, kind, change, method in comparison.differences:
            if change == 'only in old':
                if key[0] in removed:
                    continue
                raise EcoError(f'compare point {point_name(key)} exists only in the old netlist')
            if change == 'only in new':
                raise EcoError(f'compare point {point_name(key)} exists only in the new netlist, '
                               f'on a cell that the old netlist has with other pins')
            if change == 'changed' and key[0] and self.pin_net0(key) is None:
                change = 'connected'
            self.differences.append((key, kind, change, method))

    def pin_net0(self, key):
        if not key[0]:
            return key[1]
        inst = self.old.insts.get(key[0])
        return inst.pins.get(key[1]) if inst else None

    # Names

    def fresh_inst(self, base):
        name = base
        serial = 1
        while name in self.used_insts:
            name = f'{base}_{serial}'
            serial += 1
        self.used_insts.add(name)
        return name

    def fresh_net(self, base):
        name = base
        serial = 1
        while name in self.used_nets:
            name = f'{base}_{serial}'
            serial += 1
        self.used_nets.add(name)
        self.new_nets.append(name)
        self.old.declarations.append(('wire', name))
        return name

    # Anchors

    def build_anchors(self):
        changed_ports = {key[1] for key, kind, change, method in self.differences if not key[0]}
        removed = set(self.removed_registers)
        self.anchor_ok = set()
        self.anchors = defaultdict(list)
        for net, value in self.graph0.sig.items():
            if value in (0, MASK) or net in CONSTANTS:
                continue
            source = self.graph0.driver.get(net)
            if source is None or net in self.clock_nets0 or net in self.scan_nets0 or net in changed_ports:
                continue
            if source[0] is not None and (source[0] in removed or source[0] in self.scan_cells0):
                continue
            self.anchor_ok.add(net)
            self.anchors[value].append(net)
        for nets in self.anchors.values():
            nets.sort()

    def find_anchor(self, net1, reference):
        """Old net proven equal to a new one: by correspondence, else by a SAT miter on the nearest candidates."""
        item = self.correspondence.class1.get(net1)
        if item is not None:
            exact = sorted(net for net in self.correspondence.members0.get(item, ()) if net in self.anchor_ok)
            if exact:
                return self.nearest(exact, reference)
        candidates = list(self.anchors.get(self.graph1.sig[net1], ()))
        point1 = (IDENTITY, ['A'], [net1], '')
        for _ in range(3):
            if not candidates:
                break
            chosen = self.nearest(candidates, reference)
            candidates.remove(chosen)
            if self.prover.equal(point1, (IDENTITY, ['A'], [chosen], '')) is True:
                self.sat_anchors += 1
                return chosen
        return None

    def driver_location(self, net):
        source = self.graph0.driver.get(net)
        if source is None:
            return None
        return self.placement.location(source[0], source[1])

    def nearest(self, candidates, reference):
        if len(candidates) == 1 or reference is None:
            return candidates[0]
        best, best_distance = candidates[0], math.inf
        for net in candidates:
            location = self.driver_location(net)
            if location is None:
                continue
            distance = abs(location[0] - reference[0]) + abs(location[1] - reference[1])
            if distance < best_distance:
                best, best_distance = net, distance
        return best

    # Edits

    def add_inst(self, name, master, groups, reference):
        inst = Inst(name, master)
        inst.groups = list(groups)
        cell = self.library.cell(master)
        for pin in cell.pins:
            inst.pins[pin] = None
        self.old.insts[name] = inst
        self.new_cells.append(name)
        self.reference[name] = reference
        self.counts['cells'] += 1
        return inst

    def set_pin(self, inst, pin, net):
        if inst.name in self.reference:
            inst.pins[pin] = net
            if net is not None:
                self.connects.append((inst.name, pin, net))
            return
        old = inst.pins.get(pin)
        if old == net:
            return
        inst.pins[pin] = net
        self.reconnects.append((inst.name, pin, old, net))
        if old is not None:
            self.lost_loads.append(old)
            if self.library.cell(inst.master).pins[pin].direction == 'output':
                self.orphans.append(inst.name)

    def tie(self, value, reference):
        self.tie_count += 1
        cell = self.tie_cells[value]
        name = self.fresh_inst(f'{self.prefix}tie_{self.tie_count}')
        inst = self.add_inst(name, cell.name, [(pin, None) for pin in cell.pins], reference)
        net = self.fresh_net(f'{name}_net')
        self.set_pin(inst, cell.outputs[0], net)
        return net

    def source_net(self, net1, reference):
        """N0 net, old or new, that carries the function of N1's net."""
        if net1 is None:
            return None
        if self.graph1.is_constant_net(net1):
            return self.tie(1 if self.graph1.sig[net1] else 0, reference)
        return self.resolve(net1, reference)

    def resolve(self, net1, reference):
        if net1 in self.copied:
            return self.copied[net1]
        source = self.graph1.driver.get(net1)
        if source is None:
            raise EcoError(f'net {net1} of the new netlist has no driver')
        if source[0] is None and net1 in self.holds:
            if net1 not in self.graph0.inputs:
                raise EcoError(f'held input {net1} is missing from the old netlist')
            return net1
        if self.graph1.sig[net1] not in (0, MASK):
            chosen = self.find_anchor(net1, reference)
            if chosen is not None:
                self.counts['anchors'].add(chosen)
                return chosen
        if source[0] is None:
            if net1 in self.graph0.inputs:
                return net1
            raise EcoError(f'input port {net1} exists only in the new netlist')
        inst1 = self.new.insts[source[0]]
        cell1 = self.graph1.cells[inst1.name]
        if cell1.kind in SEQUENTIAL:
            if inst1.name in self.added:
                inst0 = self.add_sequential(inst1.name)
            elif inst1.name in self.old.insts:
                inst0 = self.old.insts[inst1.name]
            else:
                raise EcoError(f'{inst1.name} exists only in the new netlist and is not a register')
            net = inst0.pins.get(source[1])
            if net is None:
                net = self.fresh_net(f'{self.prefix}{net1}')
                self.set_pin(inst0, source[1], net)
            return net
        # Buffers of the new netlist are not copied, because the flow repairs the loads of the new cells
        if cell1.name == '$assign' or (len(cell1.inputs) == 1 and local_compare(
                cell1.functions[source[1]][0], [('a', False)], IDENTITY, [('a', False)]) == 1):
            net = self.source_net(inst1.pins.get(cell1.inputs[0]), reference)
            self.copied[net1] = net
            return net
        inst0 = self.add_inst(self.fresh_inst(f'{self.prefix}{inst1.name}'), inst1.master, inst1.groups, reference)
        for pin in cell1.outputs:
            output = inst1.pins.get(pin)
            if output:
                net = self.fresh_net(f'{self.prefix}{output}')
                self.copied[output] = net
                self.set_pin(inst0, pin, net)
        for pin in cell1.inputs:
            self.set_pin(inst0, pin, self.source_net(inst1.pins.get(pin), reference))
        return self.copied[net1]

    def add_sequential(self, name):
        if name in self.old.insts:
            return self.old.insts[name]
        inst1 = self.new.insts[name]
        cell = self.graph1.cells[name]
        if cell.kind == 'macro':
            raise EcoError(f'macro {name} exists only in the new netlist')
        if name in self.used_insts:
            raise EcoError(f'new register {name} clashes with a name in the old netlist')
        self.used_insts.add(name)
        inst0 = self.add_inst(name, inst1.master, inst1.groups, None)
        self.counts['cells'] -= 1
        if cell.kind == 'register':
            self.new_registers.append(name)
        for pin in cell.outputs:
            output = inst1.pins.get(pin)
            if output:
                net = self.fresh_net(f'{self.prefix}{output}')
                self.copied[output] = net
                self.set_pin(inst0, pin, net)
        return inst0

    def clock_request(self, inst0, pin, net1):
        kind, source, inverted = clock_source(self.graph1, net1)
        if inverted:
            raise EcoError(f'{inst0.name}/{pin} takes an inverted clock, which a clock request cannot express')
        if kind == 'port':
            if source not in self.graph0.inputs:
                raise EcoError(f'clock port {source} is missing from the old netlist')
            root = source
        else:
            gate = self.add_sequential(source) if source in self.added else self.old.insts.get(source)
            if gate is None:
                raise EcoError(f'clock source {source} is missing from the old netlist')
            outputs = [gate.pins.get(out) for out in self.library.cell(gate.master).outputs]
            root = next((net for net in outputs if net), None)
            if root is None:
                root = self.fresh_net(f'{self.prefix}{source}_clock')
                self.set_pin(gate, self.library.cell(gate.master).outputs[0], root)
        self.clock_requests.append((inst0.name, pin, source, root))
        old = inst0.pins.get(pin)
        inst0.pins[pin] = root
        if inst0.name not in self.reference:
            self.reconnects.append((inst0.name, pin, old, None))
            if old is not None:
                self.lost_loads.append(old)

    def point_location(self, key):
        if not key[0]:
            return self.placement.location(None, key[1])
        return self.placement.location(key[0], key[1])

    def fix_point(self, key):
        name, pin = key
        reference = self.point_location(key)
        net1 = self.new.insts[name].pins.get(pin)
        inst0 = self.add_sequential(name) if name in self.added else self.old.insts[name]
        if self.points1[key].clock:
            if net1 is None:
                self.set_pin(inst0, pin, None)
            else:
                self.clock_request(inst0, pin, net1)
            return
        if reference is None:
            reference = self.estimate_location(name)
        if inst0.name in self.reference and self.reference[inst0.name] is None:
            self.reference[inst0.name] = reference
        self.set_pin(inst0, pin, self.source_net(net1, reference))

    def estimate_location(self, name):
        """Centroid of placed registers, macros and ports near a new register in the new netlist."""
        graph = self.graph1
        readers = self.graph1.loads
        found = []
        seen = {name}
        frontier = [name]
        for _ in range(4):
            following = []
            for inst_name in frontier:
                inst = self.new.insts[inst_name]
                cell = graph.cells[inst_name]
                for pin, net in inst.pins.items():
                    if not net or net in CONSTANTS or pin in cell.clock_pins:
                        continue
                    if cell.pins[pin].direction == 'output':
                        neighbours = readers.get(net, ())
                    else:
                        neighbours = [graph.driver[net]] if net in graph.driver else []
                    for other, other_pin in neighbours:
                        if other is None:
                            location = self.placement.location(None, other_pin)
                            if location:
                                found.append(location)
                        elif other not in seen:
                            seen.add(other)
                            if graph.cells[other].kind == 'comb':
                                following.append(other)
                            else:
                                location = self.placement.location(other, other_pin)
                                if location:
                                    found.append(location)
            frontier = following[:500]
            if found:
                break
        if not found:
            return None
        return (sum(p[0] for p in found) / len(found), sum(p[1] for p in found) / len(found))

    def fix_output(self, port):
        reference = self.placement.location(None, port)
        function = self.source_net(port, reference)
        source = self.graph0.driver.get(port)
        if source is None or source[0] is None:
            raise EcoError(f'output port {port} has no driving cell in the old netlist')
        driver = self.old.insts[source[0]]
        cell = self.graph0.cells[driver.name]

        # A port buffer that drives nothing else stays in place, and only its input moves
        loads = [load for load in self.graph0.loads[port] if load[0] is not None]
        if not loads and cell.kind == 'comb' and len(cell.inputs) == 1 and \
                local_compare(cell.functions[cell.outputs[0]][0], [('a', False)], IDENTITY, [('a', False)]) == 1:
            self.set_pin(driver, cell.inputs[0], function)
            return
        others = [(inst, pin) for inst, pin in self.graph0.loads[port]
                  if inst is not None and self.old.insts[inst].pins.get(pin) == port]
        if others:
            kept = self.fresh_net(f'{self.prefix}{port}_old')
            self.set_pin(driver, source[1], kept)
            for inst, pin in others:
                self.set_pin(self.old.insts[inst], pin, kept)
        else:
            self.set_pin(driver, source[1], None)
        owner = self.net_owner(function)
        if owner is not None and function in self.new_nets and self.new_loads(function) == 0:
            inst, pin = owner
            self.connects.remove((inst.name, pin, function))
            self.new_nets.remove(function)
            self.old.declarations.remove(('wire', function))
            self.set_pin(inst, pin, port)
            for net1, net0 in self.copied.items():
                if net0 == function:
                    self.copied[net1] = port
            return
        name = self.fresh_inst(f'{self.prefix}buf_{port}')
        inst = self.add_inst(name, self.buffer.name, [(pin, None) for pin in self.buffer.pins], reference)
        self.set_pin(inst, self.buffer.inputs[0], function)
        self.set_pin(inst, self.buffer.outputs[0], port)

    def net_owner(self, net):
        for name in reversed(self.new_cells):
            inst = self.old.insts[name]
            cell = self.library.cell(inst.master)
            for pin in cell.outputs:
                if inst.pins.get(pin) == net:
                    return inst, pin
        return None

    def new_loads(self, net):
        count = 0
        for name in self.new_cells:
            inst = self.old.insts[name]
            cell = self.library.cell(inst.master)
            count += sum(1 for pin in cell.inputs if inst.pins.get(pin) == net)
        return count

    def run(self):
        self.compare()
        self.build_anchors()
        self.added = set(self.added_registers)
        ordered = [item for item in self.differences if item[0][0]] + [item for item in self.differences if not item[0][0]]
        for key, kind, change, method in ordered:
            self.counts = {'cells': 0, 'anchors': set()}
            if key[0]:
                self.fix_point(key)
            else:
                self.fix_output(key[1])
            self.rows.append((key, kind, change, method, self.counts['cells'], len(self.counts['anchors'])))
        self.sweep()
        self.place()

    # Removal

    def sweep(self):
        design = self.old
        driver, loads, passive = {}, defaultdict(list), defaultdict(list)
        for net in self.graph0.inputs:
            driver[net] = (None, net)
        for net in self.graph0.outputs:
            loads[net].append((None, net))
        cells = {}
        for inst in design.insts.values():
            if not inst.pins:
                continue
            cell = self.library.cell(inst.master)
            cells[inst.name] = cell
            for pin, net in inst.pins.items():
                if net is None or net in CONSTANTS:
                    continue
                if cell.kind == 'physical':
                    passive[net].append(inst.name)
                elif cell.pins[pin].direction == 'output':
                    driver[net] = (inst.name, pin)
                else:
                    loads[net].append((inst.name, pin))
        removed = set(self.removed_registers)
        new = set(self.new_cells)
        touched = set(self.lost_loads)
        queue = deque(driver[net][0] for net in self.lost_loads if net in driver)
        queue.extend(self.orphans)

        for name in self.removed_registers:
            inst = design.insts[name]
            cell = cells[name]
            touched.update(inst.pins.get(pin) for pin in cell.outputs if inst.pins.get(pin))
            for pin, net in inst.pins.items():
                if net and pin in cell.inputs and net not in CONSTANTS:
                    touched.add(net)
                    if net in driver:
                        queue.append(driver[net][0])

        def protected(name):
            cell = cells[name]
            if name in new or cell.kind != 'comb' or cell.name == '$assign' or name in self.scan_cells0:
                return True
            return any(inst_net in self.clock_nets0 for inst_net in
                       (design.insts[name].pins.get(pin) for pin in cell.outputs) if inst_net)

        def live(net):
            return [(inst, pin) for inst, pin in loads.get(net, ()) if inst is None or inst not in removed]

        while queue:
            name = queue.popleft()
            if name is None or name in removed or protected(name):
                continue
            inst = design.insts[name]
            cell = cells[name]
            outputs = [inst.pins.get(pin) for pin in cell.outputs if inst.pins.get(pin)]
            touched.update(outputs)
            if any(live(output) for output in outputs):
                continue
            removed.add(name)
            for pin in cell.inputs:
                net = inst.pins.get(pin)
                if net and net not in CONSTANTS:
                    touched.add(net)
                    if net in driver:
                        queue.append(driver[net][0])

        def scan_load(inst, pin, seen):
            if inst is None:
                return any(fnmatch.fnmatchcase(pin, pattern) for pattern in SCAN_PORTS)
            cell = cells[inst]
            if cell.kind == 'register':
                return pin in SCAN_PINS
            if cell.kind == 'macro':
                return any(fnmatch.fnmatchcase(pin.split('[')[0], pattern) for pattern in MACRO_SCAN_PINS)
            if cell.kind not in ('comb', 'latch') or inst in seen:
                return False
            seen.add(inst)
            outputs = [design.insts[inst].pins.get(output) for output in cell.outputs]
            return all(scan_load(load, load_pin, seen) for net in outputs if net for load, load_pin in live(net))

        # What a removed scan flop still feeds takes the flop's scan input, which keeps the chain closed
        removed_set = set(self.removed_registers)
        for name in self.removed_registers:
            inst = design.insts[name]
            chain = inst.pins.get('SCD')
            while chain in driver and driver[chain][0] in removed_set:
                chain = design.insts[driver[chain][0]].pins.get('SCD')
            for pin in cells[name].outputs:
                net = inst.pins.get(pin)
                if not net:
                    continue
                for load, load_pin in live(net):
                    if chain is None or not scan_load(load, load_pin, set()):
                        raise EcoError(f'removed register {name} still drives {load or "port"}/{load_pin}')
                    design.insts[load].pins[load_pin] = chain
                    loads[net].remove((load, load_pin))
                    loads[chain].append((load, load_pin))
                    self.bypassed.append((load, load_pin, net, chain))
        for net in sorted(touched):
            source = driver.get(net)
            has_driver = source is not None and (source[0] is None or source[0] not in removed)
            if not has_driver or not live(net):
                removed.update(passive.get(net, ()))
        self.removed = sorted(removed)
        self.removed_masters = Counter(design.insts[name].master for name in self.removed)
        for name in self.removed:
            del design.insts[name]

    # Position hints

    def place(self):
        design = self.old
        drivers, loads = {}, defaultdict(list)
        for inst in design.insts.values():
            if not inst.pins or inst.master == '$assign':
                continue
            cell = self.library.cell(inst.master)
            if cell.kind == 'physical':
                continue
            for pin, net in inst.pins.items():
                if net is None or net in CONSTANTS or pin in cell.clock_pins:
                    continue
                if cell.pins[pin].direction == 'output':
                    drivers[net] = (inst.name, pin)
                else:
                    loads[net].append((inst.name, pin))
        for net in self.graph0.inputs:
            drivers[net] = (None, net)
        for net in self.graph0.outputs:
            loads[net].append((None, net))
        new = set(self.new_cells)
        neighbours = {}
        for name in self.new_cells:
            inst = design.insts[name]
            cell = self.library.cell(inst.master)
            found = []
            for pin, net in inst.pins.items():
                if net is None or net in CONSTANTS or pin in cell.clock_pins:
                    continue
                if cell.pins[pin].direction == 'output':
                    found.extend(load for load in loads.get(net, ()) if load[0] != name)
                elif net in drivers:
                    found.append(drivers[net])
            neighbours[name] = found
        self.positions = {}
        fixed = {}
        for name in self.new_cells:
            points = []
            for other, pin in neighbours[name]:
                if other in new:
                    continue
                location = self.placement.location(other, pin)
                if location:
                    points.append(location)
            fixed[name] = points
            if points:
                self.positions[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            else:
                self.positions[name] = self.reference.get(name) or (0.0, 0.0)
        for _ in range(30):
            updated = {}
            for name in self.new_cells:
                points = list(fixed[name]) + [self.positions[other] for other, pin in neighbours[name] if other in new]
                updated[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
                    if points else self.positions[name]
            self.positions = updated


# Outputs

TCL_SPECIAL = re.compile(r'[\s$\[\]\\{}";]')


def tcl_word(text):
    if '{' in text or '}' in text or text.endswith('\\'):
        raise EcoError(f'name {text} cannot be written to Tcl')
    return '{' + text + '}' if TCL_SPECIAL.search(text) else text


def odb_name(name, design):
    """Instance or net name as the placed database spells it: brackets of escaped names carry a backslash."""
    match = BIT_NAME.match(name)
    if match and match.group(1) in design.ranges:
        return tcl_word(name)
    return tcl_word(name.replace('[', '\\[').replace(']', '\\]'))


def write_tcl(engine, path, script):
    design = engine.old
    ids = lambda name: odb_name(name, design)
    lines = [f'# Written by {script}']
    for net in engine.new_nets:
        lines.append(f'eco_net {ids(net)}')
    for name in engine.new_cells:
        x, y = engine.positions[name]
        lines.append(f'eco_cell {ids(name)} {design.insts[name].master} {x:.2f} {y:.2f}')
    for name, pin, old, net in engine.reconnects:
        if name not in design.insts:
            continue
        if old is not None:
            lines.append(f'eco_disconnect {ids(name)} {tcl_word(pin)}')
        if net is not None:
            lines.append(f'eco_connect {ids(name)} {tcl_word(pin)} {ids(net)}')
    for name, pin, old, chain in engine.bypassed:
        if name not in design.insts:
            continue
        lines.append(f'eco_disconnect {ids(name)} {tcl_word(pin)}')
        if chain is not None:
            lines.append(f'eco_connect {ids(name)} {tcl_word(pin)} {ids(chain)}')

    # New cells connect once the old drivers are off their nets
    for name, pin, net in engine.connects:
        lines.append(f'eco_connect {ids(name)} {tcl_word(pin)} {ids(net)}')
    for name, pin, source, root in engine.clock_requests:
        lines.append(f'eco_clock {ids(name)} {tcl_word(pin)} {ids(source)}')
    for name in engine.new_registers:
        lines.append(f'eco_register {ids(name)}')
    for name in engine.removed:
        lines.append(f'eco_remove {ids(name)}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def rst_table(header, rows):
    cells = [header] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append('  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_report(engine, path, script, arguments, check):
    problems, compared, methods = check
    kinds = Counter((kind, change) for key, kind, change, method in engine.differences)
    added = Counter(engine.old.insts[name].master for name in engine.new_cells)
    title = f'Functional ECO of {engine.old.name}'
    held = ', '.join(f'``{hold}``' for hold in arguments.hold) or 'no input'
    lines = [f'.. Written by {script}', '', title, '=' * len(title), '']
    lines += [f'The routed netlist ``{arguments.old}`` was compared with the new synthesis ``{arguments.new}``, '
              f'with {held} held. {len(engine.differences)} of {engine.compared} compare points differ, and the '
              f'edits add {len(engine.new_cells)} cells and {len(engine.new_nets)} nets and remove '
              f'{len(engine.removed)} cells.', '']
    lines += [f'Every net is simulated with {WIDTH} random patterns, in {len(SECTIONS)} sections whose inputs are 1 '
              'with probability 1/2, 1/4 to 1/16 or 3/4 to 15/16, and a point whose signatures differ is different. '
              'Equal signatures are not taken as equality. The point is proven equal, either by exact '
              'correspondence (the same function of corresponding inputs, cell by cell from the registers and '
              'ports) or by a SAT miter, and anchors are proven the same way. A point that the SAT limits leave '
              'open is edited as different. Registers, macros and ports are matched by name, so the edited '
              'netlist must still pass the formal equivalence check against the new netlist.', '']
    lines += ['Counts', '------', '']
    counts = [
        ('Compare points', engine.compared),
        ('Points that differ', len(engine.differences)),
        ('Points proven equal by correspondence', engine.methods['structure']),
        ('Points proven equal by SAT', engine.methods['SAT']),
        ('Points left unproven, edited as different', sum(1 for item in engine.differences if item[2] == 'unproven')),
        ('New nets matched to restructured old logic by SAT', engine.correspondence.swept),
        ('New nets whose match the SAT limits left open', engine.correspondence.unproven),
        ('Registers added', len(engine.added_registers)),
        ('Registers removed', len(engine.removed_registers)),
        ('Cells added', len(engine.new_cells)),
        ('Cells removed', len(engine.removed)),
        ('Nets added', len(engine.new_nets)),
        ('Anchors proven by SAT', engine.sat_anchors),
        ('Clock requests', len(engine.clock_requests)),
        ('Scan connections bypassed', len(engine.bypassed)),
        ('Self-check mismatches', len(problems)),
    ]
    lines += rst_table(['Item', 'Count'], counts) + ['']
    lines += [f'The self-check reads the edited netlist back and compares its {compared} points with the new '
              f'netlist on fresh patterns: {methods["structure"]} are equal by correspondence and {methods["SAT"]} '
              f'by SAT' + (', and it passes.' if not problems else f', and {len(problems)} do not match.'), '']
    if kinds:
        lines += ['Differing points by kind', '------------------------', '']
        lines += rst_table(['Kind', 'Change', 'Points'], [(kind, change, count) for (kind, change), count in sorted(kinds.items())]) + ['']
    if added:
        lines += ['Cells added by master', '---------------------', '']
        lines += rst_table(['Master', 'Cells'], sorted(added.items())) + ['']
    if engine.removed:
        lines += ['Cells removed by master', '-----------------------', '']
        lines += rst_table(['Master', 'Cells'], sorted(engine.removed_masters.items())) + ['']
    if engine.removed_registers:
        lines += ['Registers removed', '-----------------', '']
        lines += [f'* ``{name}``' for name in engine.removed_registers] + ['']
    if engine.clock_requests:
        lines += ['Clock requests', '--------------', '',
                  'The flow connects these pins to a nearby leaf of the named source\'s clock tree.', '']
        lines += rst_table(['Pin', 'Source'], [(f'``{name}/{pin}``', source) for name, pin, source, root in engine.clock_requests]) + ['']
    if engine.rows:
        lines += ['Differing points', '----------------', '',
                  'Found by names the check that told the point apart (simulation, a SAT witness, or new for a '
                  'new register). Cone cells counts the cells copied for the point itself, new registers not '
                  'included, and anchors counts the distinct old nets its copy connects to.', '']
        rows = [(f'``{point_name(key)}``', kind, change, method, cells, anchors)
                for key, kind, change, method, cells, anchors in engine.rows]
        lines += rst_table(['Point', 'Kind', 'Change', 'Found by', 'Cone cells', 'Anchors'], rows) + ['']
    if problems:
        lines += ['Self-check', '----------', '', 'These points of the edited netlist do not match the new netlist:', '']
        lines += [f'* {item}' for item in problems[:50]] + ['']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


# Self-check

def self_check(edited_path, library, holds, new):
    """Mismatches between the edited netlist, read back from disk, and the new netlist, on fresh patterns."""
    edited = VerilogReader(edited_path, library).read()
    graph_edited = Graph(edited, library, holds, seed=2)
    graph_new = Graph(new, library, holds, seed=2)
    scan_edited = scan_structure(graph_edited)[1]
    scan_new = scan_structure(graph_new)[1]
    comparison = compare_all(graph_edited, graph_new, scan_edited, scan_new)
    problems = [f'{point_name(key)}: {change} ({method})' for key, kind, change, method in comparison.differences]
    for name, cell in sorted(graph_edited.cells.items()):
        if cell.kind == 'physical':
            continue
        inst = edited.insts[name]
        for pin in cell.inputs:
            net = inst.pins.get(pin)
            if net is None and cell.kind == 'comb':
                problems.append(f'{name}/{pin} is open')
            elif net is not None and net not in CONSTANTS and net not in graph_edited.driver:
                problems.append(f'{name}/{pin} reads net {net}, which nothing drives')
    return problems, comparison.compared, comparison.methods


# Command line

def parse_holds(texts):
    holds = {}
    for text in texts:
        name, _, value = text.partition('=')
        if value not in ('0', '1') or not name:
            raise EcoError(f'--hold {text}: expected NAME=0 or NAME=1')
        holds[name] = int(value)
    return holds


def expand_holds(holds, design):
    expanded = {}
    for name, value in holds.items():
        for bit in design.bits(name):
            expanded[bit] = value
    return expanded


def main():
    parser = argparse.ArgumentParser(description='Edit a routed netlist so that it matches a new synthesis.')
    parser.add_argument('--old', help='routed netlist to edit')
    parser.add_argument('--old-def', help='placement of the routed netlist')
    parser.add_argument('--new', required=True, help='new synthesized netlist')
    parser.add_argument('--liberty', action='append', required=True, help='Liberty file (repeat)')
    parser.add_argument('--lef', action='append', default=[], help='LEF with macro pins, for position hints (repeat)')
    parser.add_argument('--hold', action='append', default=[], help='input held constant, NAME=0 or NAME=1 (repeat)')
    parser.add_argument('--prefix', default='eco_', help='prefix of new cell and net names')
    parser.add_argument('--tie-high', default='sg13g2_tiehi')
    parser.add_argument('--tie-low', default='sg13g2_tielo')
    parser.add_argument('--buffer', default='sg13g2_buf_1')
    parser.add_argument('--report', help='reStructuredText report')
    parser.add_argument('--tcl', help='edits as eco_* calls')
    parser.add_argument('--netlist', help='edited netlist')
    parser.add_argument('--check', metavar='EDITED', help='only compare an edited netlist with --new')
    arguments = parser.parse_args()
    script = 'scripts/eco_change.py'
    start = time.time()
    try:
        library = Library()
        for path in arguments.liberty:
            library.read(path)
        holds = parse_holds(arguments.hold)
        if arguments.check:
            new = VerilogReader(arguments.new, library).read()
            problems, compared, methods = self_check(arguments.check, library, expand_holds(holds, new), new)
            for problem in problems[:50]:
                print(f'eco_change: {problem}', file=sys.stderr)
            print(f'eco_change: {compared} compare points, {methods["structure"]} equal by correspondence, '
                  f'{methods["SAT"]} by SAT, {len(problems)} mismatches', file=sys.stderr)
            return 1 if problems else 0
        for option in ('old', 'old_def', 'report', 'tcl', 'netlist'):
            if not getattr(arguments, option):
                parser.error(f'--{option.replace("_", "-")} is required')
        old = VerilogReader(arguments.old, library).read()
        new = VerilogReader(arguments.new, library).read()
        print(f'eco_change: read netlists in {time.time() - start:.1f} s', file=sys.stderr)
        places, ports = read_def(arguments.old_def)
        placement = Placement(places, ports, read_lef(arguments.lef))
        engine = Engine(old, new, library, expand_holds(holds, new), placement, arguments.prefix,
                        arguments.tie_high, arguments.tie_low, arguments.buffer)
        engine.run()
        print(f'eco_change: {len(engine.differences)} of {engine.compared} points differ, '
              f'{engine.methods["structure"]} equal by correspondence, {engine.methods["SAT"]} by SAT, '
              f'{len(engine.new_cells)} cells added, {len(engine.removed)} removed '
              f'({time.time() - start:.1f} s)', file=sys.stderr)
        write_verilog(engine.old, arguments.netlist, f'Written by {script}: {arguments.old} with the edits for {arguments.new}')
        check = self_check(arguments.netlist, library, expand_holds(holds, new), new)
        problems, compared = check[:2]
        write_tcl(engine, arguments.tcl, script)
        write_report(engine, arguments.report, script, arguments, check)
    except (EcoError, OSError) as error:
        print(f'eco_change: error: {error}', file=sys.stderr)
        return 2
    for problem in problems[:50]:
        print(f'eco_change: self-check: {problem}', file=sys.stderr)
    print(f'eco_change: self-check {"passed" if not problems else "FAILED"} on {compared} points, '
          f'{time.time() - start:.1f} s in all', file=sys.stderr)
    return 1 if problems else 0


if __name__ == '__main__':
    sys.setrecursionlimit(20000)
    sys.exit(main())

#!/usr/bin/env python3
"""Fail where a register reaches the asynchronous clear or preset of a
flip-flop of its own clock domain through logic."""

import argparse
import fnmatch
import itertools
import re
import sys


class CheckError(Exception):
    pass


# liberty reader

LIBERTY_TOKEN = re.compile(
    r'(\s+|\\\n|/\*.*?\*/)'
    r'|("(?:[^"\\]|\\.)*")'
    r'|([(){}:;,])'
    r'|([^\s(){}:;,"]+)',
    re.S,
)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CheckError(f'{path}:{line}: unreadable text')
        token = match.group(0)
        if match.group(1) is None:
            value = token[1:-1] if match.group(2) else token
            yield value, line
        line += token.count('\n')
        position = match.end()


def read_liberty(path):
    with open(path) as stream:
        tokens = list(liberty_tokens(stream.read(), path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f'{path}: unexpected end of file')
        value, line = tokens[index]
        if expected is not None and value != expected:
            raise CheckError(f'{path}:{line}: expected {expected!r}, found {value!r}')
        index += 1
        return value

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def body(group):
        while peek() != '}':
            name = take()
            if peek() == ':':
                take(':')
                group.attributes[name] = take()
                if peek() == ';':
                    take(';')
                continue
            take('(')
            args = []
            while peek() != ')':
                value = take()
                if value != ',':
                    args.append(value)
            take(')')
            if peek() == '{':
                take('{')
                child = Group(name, args)
                body(child)
                take('}')
                group.groups.append(child)
            elif peek() == ';':
                take(';')

    top = Group('file', [])
    while index < len(tokens):
        name = take()
        take('(')
        args = []
        while peek() != ')':
            value = take()
            if value != ',':
                args.append(value)
        take(')')
        take('{')
        library = Group(name, args)
        body(library)
        take('}')
        top.groups.append(library)
    return top


# boolean functions of the library

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'&*|+^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f'function {text!r} not understood')
        tokens.append(match.group(0).strip())
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def primary():
        nonlocal index
        token = peek()
        if token is None:
            raise CheckError(f'function {text!r} ends early')
        index += 1
        if token == '(':
            node = either()
            if peek() != ')':
                raise CheckError(f'function {text!r} has an open bracket')
            index += 1
        elif token == '!':
            node = ('not', primary())
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif re.match(r'[A-Za-z_]', token):
            node = ('pin', token)
        else:
            raise CheckError(f'function {text!r} not understood at {token!r}')
        while peek() == "'":
            index += 1
            node = ('not', node)
        return node

    def product():
        nonlocal index
        node = primary()
        while peek() is not None and peek() not in ('|', '+', '^', ')'):
            if peek() in ('&', '*'):
                index += 1
            node = ('and', node, primary())
        return node

    def exclusive():
        nonlocal index
        node = product()
        while peek() == '^':
            index += 1
            node = ('xor', node, product())
        return node

    def either():
        nonlocal index
        node = exclusive()
        while peek() in ('|', '+'):
            index += 1
            node = ('or', node, exclusive())
        return node

    node = either()
    if index != len(tokens):
        raise CheckError(f'function {text!r} has text left over')
    return node


def function_pins(node):
    if node[0] == 'pin':
        return {node[1]}
    if node[0] == 'const':
        return set()
    return set().union(*(function_pins(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == 'pin':
        return values[node[1]]
    if kind == 'const':
        return node[1]
    if kind == 'not':
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def sensitivity(node, known):
    """Pins that the function still depends on with the known pins fixed, and
    its constant value when it depends on none."""
    free = sorted(function_pins(node) - set(known))
    results = {}
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = dict(known)
        values.update(zip(free, bits))
        results[bits] = evaluate(node, values)
    depends = []
    for position, pin in enumerate(free):
        for bits, value in results.items():
            if bits[position] == 0:
                flipped = bits[:position] + (1,) + bits[position + 1:]
                if results[flipped] != value:
                    depends.append(pin)
                    break
    if depends:
        return depends, None
    return [], next(iter(results.values()))


# cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.problem = None
        self.inputs = set()
        self.outputs = {}
        self.buses = {}
        self.clock_pins = []
        self.clear = None
        self.preset = None
        self.next_state = None
        self.state = None


def bus_bits(group, types):
    name = group.args[0]
    for pin in group.children('pin'):
        match = re.fullmatch(r'(.+)\[(\d+):(\d+)\]', pin.args[0])
        if match and match.group(1) == name:
            high, low = int(match.group(2)), int(match.group(3))
            step = 1 if high < low else -1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
    bus_type = types.get(group.attributes.get('bus_type'))
    if bus_type is None:
        raise CheckError(f'bus {name} has no width')
    first = int(bus_type.attributes['bit_from'])
    last = int(bus_type.attributes['bit_to'])
    step = 1 if last >= first else -1
    return [f'{name}[{bit}]' for bit in range(last, first - step, -step)]


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in read_liberty(path).groups:
            types = {group.args[0]: group for group in library.children('type')}
            for group in library.children('cell'):
                cell = Cell(group.args[0])
                try:
                    describe(cell, group, types, path)
                except (CheckError, KeyError) as error:
                    cell.kind = None
                    cell.problem = str(error)
                cells[cell.name] = cell
    return cells


def describe(cell, group, types, path):
    types = dict(types)
    types.update({child.args[0]: child for child in group.children('type')})
    pins = [(pin.args[0], pin) for pin in group.children('pin')]
    for bus in group.children('bus'):
        bits = bus_bits(bus, types)
        cell.buses[bus.args[0]] = bits
        pins += [(bit, bus) for bit in bits]
    clocks = set()
    unexplained = []
    for name, pin in pins:
        direction = pin.attributes.get('direction')
        if pin.attributes.get('clock') == 'true' or pin.attributes.get('clock_gate_clock_pin') == 'true':
            clocks.add(name)
        if direction == 'input':
            cell.inputs.add(name)
        elif direction == 'output':
            function = pin.attributes.get('function')
            cell.outputs[name] = parse_function(function) if function else None
            if function is None:
                unexplained.append(name)
        elif direction != 'internal':
            raise CheckError(f'{path}: pin {name} of {cell.name} has direction {direction}')
    flops = group.children('ff')
    latches = group.children('latch')
    if flops or latches:
        state = (flops or latches)[0]
        if len(flops) + len(latches) != 1 or unexplained:
            raise CheckError(f'{path}: cell {cell.name} is not a single flip-flop or latch')
        cell.state = state.args[0]
        if flops:
            cell.kind = 'flop'
            cell.clock_pins = sorted(function_pins(parse_function(state.attributes['clocked_on'])))
            cell.next_state = parse_function(state.attributes['next_state'])
            cell.clear = parse_function(state.attributes['clear']) if 'clear' in state.attributes else None
            cell.preset = parse_function(state.attributes['preset']) if 'preset' in state.attributes else None
        else:
            cell.kind = 'latch'
            cell.clock_pins = sorted(function_pins(parse_function(state.attributes['enable'])))
    elif 'clock_gating_integrated_cell' in group.attributes:
        cell.kind = 'gate'
        cell.clock_pins = sorted(clocks)
        if len(cell.clock_pins) != 1 or len(cell.outputs) != 1:
            raise CheckError(f'{path}: clock gate {cell.name} not understood')
    elif unexplained and clocks:
        cell.kind = 'macro'
        cell.clock_pins = sorted(clocks)
    elif not unexplained and not group.children('statetable'):
        cell.kind = 'logic'
    else:
        raise CheckError(f'{path}: cell {cell.name} not understood')


# netlist reader

VERILOG_TOKEN = re.compile(
    r"(\s+|//[^\n]*|/\*.*?\*/)"
    r"|\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-F_]+)"
    r"|(\d+)"
    r"|([()\[\]{}:;,.=#])",
    re.S,
)
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign'}


def verilog_tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise CheckError(f'{path}:{line}: not read: {text[position:position + 40]!r}')
        if match.group(1) is None:
            if match.group(2) is not None:
                yield 'name', match.group(2), line
            elif match.group(3) is not None:
                kind = 'keyword' if match.group(3) in KEYWORDS else 'name'
                yield kind, match.group(3), line
            elif match.group(4) is not None:
                yield 'constant', match.group(4), line
            elif match.group(5) is not None:
                yield 'number', match.group(5), line
            else:
                yield 'symbol', match.group(6), line
        line += match.group(0).count('\n')
        position = match.end()


def constant_bits(text):
    size, value = text.lower().split("'")
    value = value.lstrip('s')
    base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[value[0]]
    number = int(value[1:].replace('_', ''), base)
    width = int(size) if size else 32
    return [('const', (number >> bit) & 1) for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.declared = set()
        self.instances = []
        self.assigns = []
        with open(path) as stream:
            self.tokens = list(verilog_tokens(stream.read(), path))
        self.index = 0
        self.parse()

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        raise CheckError(f'{self.path}:{line}: {message}')

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None, kind=None):
        if self.index >= len(self.tokens):
            self.fail('unexpected end of file')
        token_kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f'expected {expected!r}, found {value!r}')
        if kind is not None and token_kind != kind:
            self.fail(f'expected a {kind}, found {value!r}')
        self.index += 1
        return value

    def parse(self):
        self.take('module')
        self.module = self.take(kind='name')
        self.take('(')
        while self.peek() != ')':
            self.take(kind='name')
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        while self.peek() != 'endmodule':
            kind, value, _ = self.tokens[self.index]
            if value in ('input', 'output', 'inout', 'wire') and kind == 'keyword':
                self.declaration()
            elif value == 'assign' and kind == 'keyword':
                self.take('assign')
                line = self.tokens[self.index][2]
                target = self.expression()
                self.take('=')
                source = self.expression()
                self.take(';')
                self.assigns.append((target, source, line))
            elif kind == 'name':
                self.instance()
            else:
                self.fail(f'statement {value!r} not read')
        self.take('endmodule')
        if self.index != len(self.tokens):
            self.fail('text after the first module; only flat netlists are read')

    def declaration(self):
        direction = self.take()
        if direction == 'inout':
            self.fail('inout ports are not read')
        bits = None
        if self.peek() == '[':
            self.take('[')
            high = int(self.take(kind='number'))
            self.take(':')
            low = int(self.take(kind='number'))
            self.take(']')
            bits = (high, low)
        while True:
            name = self.take(kind='name')
            self.declared.add(name)
            if bits is not None:
                if self.ranges.get(name, bits) != bits:
                    self.fail(f'{name} declared with two ranges')
                self.ranges[name] = bits
            if direction != 'wire':
                self.ports[name] = direction
            if self.peek() == ',':
                self.take(',')
                continue
            self.take(';')
            break

    def expression(self):
        token_kind, value, line = self.tokens[self.index]
        if value == '{':
            self.take('{')
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == ',':
                    self.take(',')
                    continue
                self.take('}')
                return bits
        if token_kind == 'constant':
            self.take()
            return constant_bits(value)
        name = self.take(kind='name')
        if self.peek() == '[':
            self.take('[')
            high = int(self.take(kind='number'))
            low = high
            if self.peek() == ':':
                self.take(':')
                low = int(self.take(kind='number'))
            self.take(']')
            step = 1 if low >= high else -1
            return [('bit', name, bit) for bit in range(high, low + step, step)]
        return [('name', name, line)]

    def instance(self):
        cell = self.take(kind='name')
        if self.peek() == '#':
            self.fail(f'parameters of {cell} not read')
        name = self.take(kind='name')
        line = self.tokens[self.index][2]
        self.take('(')
        pins = {}
        while self.peek() != ')':
            self.take('.')
            pin = self.take(kind='name')
            self.take('(')
            pins[pin] = self.expression() if self.peek() != ')' else []
            self.take(')')
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        self.instances.append((cell, name, pins, line))

    def bits(self, expression_bits):
        result = []
        for bit in expression_bits:
            if bit[0] == 'const':
                result.append(bit)
            elif bit[0] == 'bit':
                if bit[1] not in self.ranges:
                    raise CheckError(f'{self.path}: {bit[1]}[{bit[2]}] selects from a net without a range')
                high, low = self.ranges[bit[1]]
                if not min(high, low) <= bit[2] <= max(high, low):
                    raise CheckError(f'{self.path}: {bit[1]}[{bit[2]}] is out of range')
                result.append(f'{bit[1]}[{bit[2]}]')
            elif bit[1] not in self.declared:
                raise CheckError(f'{self.path}:{bit[2]}: {bit[1]} is not declared')
            elif bit[1] in self.ranges:
                high, low = self.ranges[bit[1]]
                step = 1 if low >= high else -1
                result += [f'{bit[1]}[{index}]' for index in range(high, low + step, step)]
            else:
                result.append(bit[1])
        return result


# design graph

class Design:
    def __init__(self, netlist, cells, physical, cases):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.instances = {}
        self.loads = {}
        self.cases = cases
        for port, direction in netlist.ports.items():
            if direction == 'input':
                for net in netlist.bits([('name', port, 0)]):
                    self.drive(net, ('port', port))
        for target, source, line in netlist.assigns:
            targets = netlist.bits(target)
            sources = netlist.bits(source)
            if len(targets) != len(sources):
                raise CheckError(f'{netlist.path}:{line}: assignment of {len(sources)} bits to {len(targets)}')
            for target_net, source_net in zip(targets, sources):
                if isinstance(target_net, tuple):
                    raise CheckError(f'{netlist.path}:{line}: assignment to a constant')
                self.drive(target_net, ('alias', source_net))
        for cell_name, name, pins, line in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                if any(fnmatch.fnmatchcase(cell_name, pattern) for pattern in physical) and not pins:
                    continue
                raise CheckError(f'{netlist.path}:{line}: cell {cell_name} of {name} is not in the libraries')
            if cell.kind is None:
                raise CheckError(f'{netlist.path}:{line}: cell {cell_name} of {name} not understood: {cell.problem}')
            if name in self.instances:
                raise CheckError(f'{netlist.path}:{line}: instance {name} appears twice')
            connections = {}
            for pin, expression in pins.items():
                nets = netlist.bits(expression)
                bus = cell.buses.get(pin)
                if pin in cell.inputs or pin in cell.outputs:
                    if len(nets) > 1:
                        raise CheckError(f'{netlist.path}:{line}: {len(nets)} bits on pin {pin} of {name}')
                    if nets:
                        connections[pin] = nets[0]
                elif bus:
                    if len(nets) != len(bus):
                        raise CheckError(f'{netlist.path}:{line}: {len(nets)} bits on bus {pin} of {name}')
                    connections.update(zip(bus, nets))
                else:
                    raise CheckError(f'{netlist.path}:{line}: {cell_name} has no pin {pin} ({name})')
            self.instances[name] = (cell, connections)
            for pin, net in connections.items():
                if pin in cell.outputs:
                    if isinstance(net, tuple):
                        raise CheckError(f'{netlist.path}:{line}: output {pin} of {name} drives a constant')
                    self.drive(net, ('pin', name, pin))
                else:
                    self.loads.setdefault(net, []).append(name)
        self.propagate_constants()

    def drive(self, net, driver):
        if net in self.drivers:
            raise CheckError(f'{self.netlist.path}: net {net} has two drivers')
        self.drivers[net] = driver

    def propagate_constants(self):
        self.values = {}
        pending = []
        for port, value in self.cases.items():
            if self.netlist.ports.get(port) != 'input':
                raise CheckError(f'case value for {port}, which is no input port')
            for net in self.netlist.bits([('name', port, 0)]):
                self.values[net] = value
                pending.append(net)
        for name, (cell, connections) in self.instances.items():
            if cell.kind == 'logic':
                pending.append(name)
        for net, driver in self.drivers.items():
            if driver[0] == 'alias':
                pending.append(net)
        fanout_aliases = {}
        for net, driver in self.drivers.items():
            if driver[0] == 'alias' and not isinstance(driver[1], tuple):
                fanout_aliases.setdefault(driver[1], []).append(net)
        while pending:
            item = pending.pop()
            changed = []
            if item in self.instances:
                cell, connections = self.instances[item]
                known = self.known_inputs(cell, connections)
                for pin, function in cell.outputs.items():
                    net = connections.get(pin)
                    if net is None or net in self.values:
                        continue
                    _, value = sensitivity(function, known)
                    if value is not None:
                        self.values[net] = value
                        changed.append(net)
            elif item in self.values:
                changed.append(item)
            else:
                driver = self.drivers.get(item)
                if driver and driver[0] == 'alias':
                    value = self.value(driver[1])
                    if value is not None:
                        self.values[item] = value
                        changed.append(item)
            for net in changed:
                pending += [name for name in self.loads.get(net, []) if self.instances[name][0].kind == 'logic']
                pending += [alias for alias in fanout_aliases.get(net, []) if alias not in self.values]

    def value(self, net):
        if isinstance(net, tuple):
            return net[1]
        return self.values.get(net)

    def known_inputs(self, cell, connections):
        known = {}
        for pin in cell.inputs:
            net = connections.get(pin)
            if net is not None and self.value(net) is not None:
                known[pin] = self.value(net)
        return known

    def source(self, net):
        """The driving output or port of a net, past assignments."""
        seen = set()
        while True:
            if isinstance(net, tuple):
                return ('const', net[1]), net
            if net in seen:
                raise CheckError(f'assignments of {net} form a loop')
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise CheckError(f'net {net} has no driver')
            if driver[0] != 'alias':
                return driver, net
            net = driver[1]

    def depends(self, name, pin):
        cell, connections = self.instances[name]
        pins, _ = sensitivity(cell.outputs[pin], self.known_inputs(cell, connections))
        for input_pin in pins:
            if input_pin not in connections:
                raise CheckError(f'input {input_pin} of {name} is not connected')
        return [connections[input_pin] for input_pin in pins]

    # clock domains

    def clock_domain(self, name, pin):
        cell, connections = self.instances[name]
        if pin not in connections:
            raise CheckError(f'clock pin {pin} of {name} is not connected')
        net = connections[pin]
        path = [f'{name}/{pin}']
        for _ in range(10000):
            if self.value(net) is not None:
                raise CheckError(f'clock of {name} is held at a constant ({" <- ".join(path)})')
            driver, net = self.source(net)
            if driver[0] == 'port':
                return driver[1]
            _, driving, driving_pin = driver
            driving_cell, driving_connections = self.instances[driving]
            path.append(f'{driving}/{driving_pin}')
            if driving_cell.kind == 'gate':
                net = driving_connections[driving_cell.clock_pins[0]]
            elif driving_cell.kind == 'logic':
                inputs = self.depends(driving, driving_pin)
                if len(inputs) != 1:
                    raise CheckError(f'clock of {name} passes through logic ({" <- ".join(path)})')
                net = inputs[0]
            else:
                raise CheckError(f'clock of {name} comes from a register ({" <- ".join(path)})')
        raise CheckError(f'clock of {name} not traced to a port')

    def domains(self, name):
        cell, _ = self.instances[name]
        return {self.clock_domain(name, pin) for pin in cell.clock_pins}

    # combinational cones

    def cone(self, net, memo):
        """Ports and register outputs that reach a net through logic."""
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if isinstance(current, tuple) or current in memo:
                continue
            if self.value(current) is not None:
                memo[current] = frozenset()
                continue
            driver, driven = self.source(current)
            if driver[0] == 'port':
                memo[current] = frozenset([('port', driver[1])])
                continue
            if driver[0] == 'const':
                memo[current] = frozenset()
                continue
            _, name, pin = driver
            cell, _ = self.instances[name]
            if cell.kind != 'logic':
                memo[current] = frozenset([('register', name, pin)])
                continue
            inputs = self.depends(name, pin)
            if not expanded:
                if current in active:
                    raise CheckError(f'combinational loop through {name}')
                active.add(current)
                stack.append((current, True))
                stack += [(input_net, False) for input_net in inputs]
            else:
                active.discard(current)
                reached = set()
                for input_net in inputs:
                    if not isinstance(input_net, tuple):
                        reached |= memo[input_net]
                memo[current] = frozenset(reached)
        return memo.get(net, frozenset())


def asynchronous_pins(cell, connections, design):
    """Pins of the clear and preset that are not held inactive."""
    pins = []
    for function in (cell.clear, cell.preset):
        if function is None:
            continue
        known = design.known_inputs(cell, connections)
        depends, value = sensitivity(function, known)
        if value is not None:
            continue
        for pin in depends:
            if pin not in connections:
                raise CheckError(f'asynchronous pin {pin} of a {cell.name} is not connected')
            pins.append(pin)
    return pins


def check(design):
    memo = {}
    registers = {name: entry for name, entry in design.instances.items()
                 if entry[0].kind in ('flop', 'latch', 'macro', 'gate')}
    domains = {name: design.domains(name) for name in registers}

    # flip-flops with a live clear or preset, and what reaches it
    targets = {}
    for name, (cell, connections) in registers.items():
        if cell.kind != 'flop':
            continue
        pins = asynchronous_pins(cell, connections, design)
        if pins:
            targets[name] = {pin: design.cone(connections[pin], memo) for pin in pins}

    # Reset synchroniser stages are the expected sources of a domain's reset:
    # flip-flops cleared from ports alone whose data is a constant or an
    # earlier stage of the same domain.
    stages = set()
    changed = True
    while changed:
        changed = False
        for name, reached in targets.items():
            if name in stages:
                continue
            if any(source[0] != 'port' for sources in reached.values() for source in sources):
                continue
            cell, connections = registers[name]
            depends, value = sensitivity(cell.next_state, design.known_inputs(cell, connections))
            if value is not None:
                stages.add(name)
                changed = True
                continue
            if len(depends) != 1 or depends[0] not in connections:
                continue
            earlier = follow_buffers(design, connections[depends[0]])
            if earlier is None or earlier[0] not in stages or domains[earlier[0]] != domains[name]:
                continue
            earlier_cell = registers[earlier[0]][0]
            if earlier_cell.outputs[earlier[1]] == ('pin', earlier_cell.state):
                stages.add(name)
                changed = True

    violations = []
    for name, reached in sorted(targets.items()):
        for pin, sources in sorted(reached.items()):
            for source in sorted(sources):
                if source[0] != 'register' or source[1] in stages:
                    continue
                shared = domains[source[1]] & domains[name]
                if shared:
                    violations.append((source[1], source[2], name, pin, sorted(shared)))
    return registers, domains, targets, stages, violations


def follow_buffers(design, net):
    """The register output that drives a net through buffers, if any."""
    for _ in range(1000):
        driver, net = design.source(net)
        if driver[0] != 'pin':
            return None
        _, name, pin = driver
        cell, connections = design.instances[name]
        if cell.kind in ('flop', 'latch'):
            return name, pin
        if cell.kind != 'logic':
            return None
        function = cell.outputs[pin]
        inputs, _ = sensitivity(function, design.known_inputs(cell, connections))
        if len(inputs) != 1:
            return None
        known = design.known_inputs(cell, connections)
        if evaluate(function, {**known, inputs[0]: 1}) != 1 or evaluate(function, {**known, inputs[0]: 0}) != 0:
            return None
        net = connections[inputs[0]]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--case', action='append', default=[], metavar='PORT=VALUE')
    parser.add_argument('--clocks', nargs='+', required=True)
    parser.add_argument('--physical', nargs='*', default=[], metavar='PATTERN',
                        help='cells without pins that the libraries do not hold (fill, taps)')
    arguments = parser.parse_args()

    try:
        cases = {}
        for case in arguments.case:
            port, value = case.split('=')
            cases[port] = int(value)
        cells = read_cells(arguments.liberty)
        design = Design(Netlist(arguments.netlist), cells, arguments.physical, cases)
        registers, domains, targets, stages, violations = check(design)
        for name, found in sorted(domains.items()):
            outside = found - set(arguments.clocks)
            if outside:
                raise CheckError(f'{name} is clocked from {", ".join(sorted(outside))}, which is no clock port')
    except (CheckError, KeyError, ValueError) as error:
        print(f'FAIL {arguments.netlist}: {error}')
        return 1

    print(f'netlist {arguments.netlist}')
    print(f'registers {len(registers)}, with a live clear or preset {len(targets)}, synchroniser stages {len(stages)}')
    for domain in sorted(set(arguments.clocks)):
        count = sum(1 for found in domains.values() if domain in found)
        stage_names = sorted(name for name in stages if domain in domains[name])
        print(f'domain {domain}: {count} registers, stages {" ".join(stage_names) if stage_names else "none"}')
    for source, source_pin, target, pin, shared in violations:
        print(f'VIOLATION {source}/{source_pin} -> {target}/{pin} ({" ".join(shared)})')
    if violations:
        print(f'FAIL {len(violations)} paths from a register into a clear or preset of its own domain')
        return 1
    print('PASS no register reaches a clear or preset of its own domain')
    return 0


if __name__ == '__main__':
    sys.exit(main())

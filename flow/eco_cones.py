#!/usr/bin/env python3
"""Finds the registers whose logic a patched netlist changes, and writes the
cells that the layout needs to take it on.

Both netlists are simulated with the same random values on every register
output, input port and memory output, so a register whose next-state logic is
the same in both gets the same signature at each of its inputs. The cones of
the registers that differ are taken from the patched netlist, down to nets
that the released netlist already has (by signature) or to register, port and
memory pins, and are written as a list of edits for the layout script.
"""

import argparse
import fnmatch
import hashlib
import random
import re
import sys
from collections import defaultdict

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


# liberty
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            opening = text.find('{', index)
            closing = text.find('}', index)
            if opening != -1 and opening < closing:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = closing + 1
        body = text[start:index]
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{', body):
            pin_start = pin.end()
            depth = 1
            position = pin_start
            while depth:
                opening = body.find('{', position)
                closing = body.find('}', position)
                if opening != -1 and opening < closing:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = closing + 1
            pin_body = body[pin_start:position]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
            clock = re.search(r'clock\s*:\s*"?true"?', pin_body)
            pins[pin.group(1)] = {
                'direction': direction.group(1) if direction else 'input',
                'function': function.group(1) if function else None,
                'clock': bool(clock),
            }
        sequential = bool(re.search(r'\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body))
        gating = 'clock_gating_integrated_cell' in body
        cells[name] = {'pins': pins, 'sequential': sequential or gating, 'gating': gating}
    return cells


def python_function(function):
    expression = function.replace('!', ' ~').replace('+', '|').replace('*', '&')
    expression = re.sub(r'\b1\b', 'MASK', expression)
    expression = re.sub(r'\b0\b', '0', expression)
    # adjacent operands are an AND
    expression = re.sub(r'([A-Za-z0-9_\)])\s+(?=[A-Za-z~\(])', r'\1 & ', expression)
    return compile(expression, function, 'eval')


# netlist
def split_top(text):
    items = []
    depth = 0
    current = ''
    for character in text:
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
        if character == ',' and depth == 0:
            items.append(current)
            current = ''
        else:
            current += character
    if current.strip():
        items.append(current)
    return items


def net_list(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{'):
        bits = []
        for item in split_top(expression[1:-1]):
            bits.extend(net_list(item))
        return bits
    if re.fullmatch(r"1'b[01]", expression):
        return [expression]
    return [expression.rstrip()]


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
        self.cells = cells
        module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule', text, re.S)
        body = module.group(3)
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r'(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)$', statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for name in declaration.group(5).split(','):
                    name = clean(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        step = 1 if high >= low else -1
                        names = ['%s[%d]' % (name, bit) for bit in range(low, high + step, step)]
                    else:
                        names = [name]
                    if kind == 'input':
                        self.inputs.update(names)
                    elif kind == 'output':
                        self.outputs.update(names)
                continue
            if statement.startswith('assign'):
                alias = re.match(r'assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$', statement)
                if not alias:
                    raise SystemExit('eco_cones: assign statement not read: ' + statement[:80])
                self.aliases[clean(alias.group(1))] = clean(alias.group(2))
                continue
            instance = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not instance:
                raise SystemExit('eco_cones: statement not read: ' + statement[:120])
            master, name, connections = instance.group(1), clean(instance.group(2)), instance.group(3)
            pins = {}
            for connection in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', connections):
                bits = [clean(bit) for bit in net_list(connection.group(2))]
                if len(bits) == 1:
                    pins[connection.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins['%s[%d]' % (connection.group(1), len(bits) - 1 - index)] = bit
            self.instances[name] = (master, pins)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ('port', port)

    def take_names(self, other):
        """Gives a register the other netlist's name where only the tag after
        the '$' differs, since the layout knows it by that name."""
        def base(name):
            return name.split('$')[0]
        others = defaultdict(list)
        for name, (master, pins) in other.instances.items():
            if other.is_leaf_driver(name):
                others[base(name)].append(name)
        renamed = {}
        for name in list(self.instances):
            if name in other.instances or not self.is_leaf_driver(name):
                continue
            candidates = others.get(base(name), [])
            if len(candidates) == 1 and candidates[0] not in self.instances:
                renamed[name] = candidates[0]
        for old, new in renamed.items():
            self.instances[new] = self.instances.pop(old)
        for net, (instance, pin) in list(self.driver.items()):
            if instance in renamed:
                self.driver[net] = (renamed[instance], pin)
        for net, loads in self.loads.items():
            self.loads[net] = [(renamed.get(instance, instance), pin) for instance, pin in loads]
        return renamed

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            # memories: outputs are the read data
            return 'output' if re.match(r'dout\d', pin) else 'input'
        base = pin.split('[')[0]
        entry = cell['pins'].get(pin) or cell['pins'].get(base)
        if entry is None:
            raise SystemExit('eco_cones: %s has no pin %s' % (master, pin))
        return entry['direction']

    def is_leaf_driver(self, instance):
        master = self.instances[instance][0]
        cell = self.cells.get(master)
        return cell is None or cell['sequential']


def leaf_value(key):
    digest = hashlib.sha256(key.encode()).digest()
    generator = random.Random(digest)
    # a share of the patterns is biased, so that wide terms also switch
    value = generator.getrandbits(PATTERNS // 2)
    sparse = generator.getrandbits(PATTERNS // 4) & generator.getrandbits(PATTERNS // 4)
    dense = generator.getrandbits(PATTERNS // 4) | generator.getrandbits(PATTERNS // 4)
    return value | (sparse << (PATTERNS // 2)) | (dense << (3 * PATTERNS // 4))


def simulate(netlist, forced=None):
    """Signature of every net, and the leaf key of nets that are leaves.
    Nets in 'forced' read the value of another leaf."""
    values = {}
    leaves = {}
    functions = {}
    forced = forced or {}

    def leaf(net):
        if net in forced:
            return leaf_value(forced[net]), forced[net]
        if net == "1'b0":
            return 0, None
        if net == "1'b1":
            return MASK, None
        driver = netlist.driver.get(net)
        if driver is None:
            key = 'undriven:' + net
            return leaf_value(key), key
        instance, pin = driver
        if instance == 'port':
            key = 'port:' + net
            return leaf_value(key), key
        if netlist.is_leaf_driver(instance):
            key = '%s/%s' % (instance, pin)
            return leaf_value(key), key
        return None, None

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            value, key = leaf(current)
            if value is not None or key is not None:
                values[current] = value
                if key:
                    leaves[current] = key
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.instances[instance]
            cell = netlist.cells[master]
            inputs = [(name, net_name) for name, net_name in pins.items()
                      if cell['pins'][name.split('[')[0]]['direction'] != 'output']
            missing = [net_name for _, net_name in inputs if net_name not in values]
            if missing:
                stack.extend(missing)
                continue
            function = cell['pins'][pin]['function']
            if function is None:
                raise SystemExit('eco_cones: %s/%s has no function' % (master, pin))
            if function not in functions:
                functions[function] = python_function(function)
            scope = {name: values[net_name] & MASK for name, net_name in inputs}
            scope['MASK'] = MASK
            values[current] = eval(functions[function], {}, scope) & MASK
            stack.pop()
        return values[net]

    return evaluate, values, leaves


def endpoints(netlist):
    """Input pins of registers, clock gates and memories, and output ports,
    with the net at each."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell is not None and not cell['sequential']:
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) == 'output':
                continue
            if cell is None and re.match(r'clk\d', pin):
                continue
            if cell is not None and cell['pins'][pin.split('[')[0]]['clock'] and not cell['gating']:
                continue
            if cell is not None and cell['gating'] and pin == 'CLK':
                continue
            points['%s/%s' % (name, pin)] = net
    for port in netlist.outputs:
        points['port:' + port] = netlist.aliases.get(port, port)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--released', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--layout', required=True, help='netlist of the layout, for the nets it has')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--inserted', action='append', default=[], help='output ports that the layout adds, such as scan_out*')
    arguments = parser.parse_args()

    # The patched netlist is compared with the layout's own netlist, not
    # with the released synthesis: the layout's repairs rebuilt some logic,
    # so a net of the synthesized netlist can carry another function there.
    cells = read_liberty(arguments.liberty)
    released_synthesis = Netlist(arguments.released, cells)
    released = Netlist(arguments.layout, cells)
    patched = Netlist(arguments.patched, cells)
    renamed = patched.take_names(released)
    layout_nets = set(released.driver)

    evaluate_released, values_released, _ = simulate(released)
    evaluate_patched, values_patched, _ = simulate(patched)
    for net in list(released.driver) + list(released.loads):
        evaluate_released(net)
    for net in list(patched.driver) + list(patched.loads):
        evaluate_patched(net)

    # Ports that scan insertion drives are the layout's own, and not compared.
    points_released = endpoints(released)
    points_patched = {point: net for point, net in endpoints(patched).items()
                      if not any(fnmatch.fnmatch(point, 'port:' + pattern) for pattern in arguments.inserted)}

    changed = []
    for point, net in sorted(points_patched.items()):
        if point not in points_released:
            changed.append((point, 'new'))
        elif values_patched[net] != values_released[points_released[point]]:
            changed.append((point, 'changed'))
    # A new register that only delays an existing signal takes over that
    # signal's loads where the patched logic reads the new register in its
    # place, so that none of the logic behind it needs to be copied.
    def compare(values_left):
        differing = set()
        for point, net in points_patched.items():
            if point in points_released and values_patched[net] != values_left[points_released[point]]:
                differing.add(point)
        return differing

    differing = {point for point, kind in changed if kind == 'changed'}
    leaf_nets = {}
    for net, (instance, pin) in released.driver.items():
        if instance != 'port' and released.is_leaf_driver(instance):
            leaf_nets.setdefault(values_released[net], net)
    candidates = []
    new_names = {point.split('/')[0] for point, kind in changed if kind == 'new'} - {point.split('/')[0] for point in points_released}
    for register in sorted(new_names):
        master, pins = patched.instances[register]
        if 'D' not in pins or 'Q' not in pins:
            continue
        value = values_patched.get(pins['D'])
        if value in leaf_nets:
            candidates.append((leaf_nets[value], '%s/Q' % register, register))

    def trial_values(chosen):
        evaluate_trial, values_trial, _ = simulate(released, {net: key for net, key, _ in chosen})
        for net in list(released.driver) + list(released.loads):
            evaluate_trial(net)
        return values_trial

    # all candidates together, then without each one that adds a mismatch
    substitutions = []
    values_trial = values_released
    chosen = list(candidates)
    while chosen:
        values_trial = trial_values(chosen)
        remaining = compare(values_trial)
        if remaining <= differing and remaining != differing:
            substitutions = chosen
            differing = remaining
            break
        chosen = chosen[:-1]
    substituted = set()
    if substitutions:
        changed = [(point, kind) for point, kind in changed if kind == 'new' or point in differing]
        values_released = values_trial if len(substitutions) else values_released

    # An input whose patched logic reads a new register (other than one that
    # took over a signal) has changed, even where the patterns did not show
    # it: a decode of a new register address, for example, is rarely hit.
    taken = {register for _, _, register in substitutions}
    reached = set()
    work = [pins['Q'] for name, (master, pins) in patched.instances.items()
            if name in new_names and name not in taken and 'Q' in pins]
    while work:
        net = work.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, pin in patched.loads.get(net, []):
            if patched.is_leaf_driver(instance):
                continue
            master, pins = patched.instances[instance]
            for output_pin, output_net in pins.items():
                if patched.direction(master, output_pin) == 'output':
                    work.append(output_net)
    kinds = dict(changed)
    for point, net in points_patched.items():
        if net in reached and point not in kinds:
            changed.append((point, 'changed'))
            kinds[point] = 'changed'
    changed.sort()

    registers_new = sorted({point.split('/')[0] for point, kind in changed if kind == 'new'}
                           - {point.split('/')[0] for point in points_released})
    # registers of the released synthesis that the patched one no longer has
    registers_removed = sorted(name for name in released_synthesis.instances
                               if released_synthesis.is_leaf_driver(name)
                               and name not in patched.instances
                               and released_synthesis.instances[name][0] in cells)

    # nets of the released netlist that the layout still has, by signature
    # A signature that is all zeros or all ones is not taken, because a wide
    # term can look constant over the patterns.
    # Every net of the layout with the signature is listed, so that the
    # layout script can take the one nearest each new load: a buffer tree's
    # root would otherwise take them all.
    by_signature = {}
    for net, value in values_released.items():
        if net in layout_nets and value not in (0, MASK) and not net.startswith("1'b"):
            by_signature.setdefault(value, []).append(net)

    edits = []
    copied = {}
    counter = [0]

    def reference(net):
        """A net of the layout that carries the patched net, copying gates
        where it has none."""
        if net in copied:
            return copied[net]
        if net == "1'b0" or net == "1'b1":
            copied[net] = 'tie:' + net[-1]
            return copied[net]
        driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit('eco_cones: patched net %s has no driver' % net)
        instance, pin = driver
        if instance == 'port':
            copied[net] = 'port:' + net
            return copied[net]
        if patched.is_leaf_driver(instance):
            copied[net] = 'pin:%s/%s' % (instance, pin)
            return copied[net]
        value = values_patched[net]
        if value in by_signature and net not in reached:
            copied[net] = 'net:' + '|'.join(sorted(by_signature[value])[:200])
            return copied[net]
        master, pins = patched.instances[instance]
        counter[0] += 1
        new_instance = 'eco_cell_%d' % counter[0]
        new_net = 'eco_net_%d' % counter[0]
        copied[net] = 'new:' + new_net
        connections = []
        for input_pin, input_net in sorted(pins.items()):
            if patched.direction(master, input_pin) == 'output':
                continue
            connections.append((input_pin, input_net))
        outputs = [(output_pin, output_net) for output_pin, output_net in pins.items()
                   if patched.direction(master, output_pin) == 'output']
        edits.append(('cell', new_instance, master))
        for output_pin, output_net in outputs:
            if output_net == net:
                edits.append(('net', new_net))
                edits.append(('connect', new_instance, output_pin, 'new:' + new_net))
            else:
                other = 'eco_net_%d_%s' % (counter[0], output_pin)
                edits.append(('net', other))
                edits.append(('connect', new_instance, output_pin, 'new:' + other))
                copied[output_net] = 'new:' + other
        for input_pin, input_net in connections:
            edits.append(('connect', new_instance, input_pin, reference(input_net)))
        return copied[net]

    sys.setrecursionlimit(100000)
    for register in registers_new:
        master, pins = patched.instances[register]
        edits.append(('register', register, master))
    for register in sorted(set(patched.instances) & set(released.instances)):
        if not patched.is_leaf_driver(register) or register not in released.instances:
            continue
        # a register of another drive strength is left as the layout sized it,
        # and the layout's scan flip-flops stand for the plain ones
        def kind(master):
            return master.rsplit('_', 1)[0].replace('__sdf', '__df')
        if kind(patched.instances[register][0]) != kind(released.instances[register][0]):
            edits.append(('master', register, patched.instances[register][0]))
    for register in registers_removed:
        edits.append(('remove', register))
    for source, key, register in substitutions:
        instance, pin = released.driver[source]
        edits.append(('substitute', '%s/%s' % (instance, pin), register))
    for point, kind in changed:
        if point.startswith('port:'):
            raise SystemExit('eco_cones: output port %s changed, which the layout script does not take' % point)
        instance, pin = point.split('/', 1)
        net = points_patched[point]
        edits.append(('endpoint', instance, pin, reference(net)))
    with open(arguments.out, 'w') as out:
        out.write('# generated by flow/eco_cones.py from %s and %s\n' % (arguments.released, arguments.patched))
        for edit in edits:
            out.write(' '.join('{%s}' % word for word in edit) + '\n')
    with open(arguments.report, 'w') as report:
        report.write('registers in the released netlist: %d, in the patched netlist: %d\n' % (
            len({p.split('/')[0] for p in points_released if not p.startswith('port:')}),
            len({p.split('/')[0] for p in points_patched if not p.startswith('port:')})))
        report.write('changed inputs: %d\n' % sum(1 for _, kind in changed if kind == 'changed'))
        report.write('new registers: %d\n' % len(registers_new))
        report.write('removed registers: %d\n' % len(registers_removed))
        report.write('cells copied: %d\n' % sum(1 for edit in edits if edit[0] == 'cell'))
        report.write('signals taken over by a new register: %d\n' % len(substitutions))
        for source, key, register in substitutions:
            report.write('substituted %s by %s\n' % (source, register))
        report.write('registers renamed to the layout\'s names: %d\n' % len(renamed))
        for old, new in sorted(renamed.items()):
            report.write('renamed %s %s\n' % (old, new))
        for point, kind in changed:
            report.write('%s %s\n' % (kind, point))
        for register in registers_removed:
            report.write('removed %s\n' % register)
    print(open(arguments.report).read().split('\n', 5)[:5])


if __name__ == '__main__':
    main()

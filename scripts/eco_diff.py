#!/usr/bin/env python3
import argparse
import gzip
import os
import itertools
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},.;:]")
DRIVE = re.compile(r'x(\d+|p\d+)(p\d+)?f?(DC)?_ASAP7_75t_\w+$')


def fail(message):
    print(f'ERROR eco_diff: {message}', file=sys.stderr)
    sys.exit(2)


def function_of(master):
    return DRIVE.sub('', master)


def is_register(master):
    return re.match(r'(DFF|SDF)', master) is not None


def is_buffer(master):
    return re.match(r'(BUF|HB\d)', master) is not None


def braced(*items):
    return ' '.join('{' + str(item) + '}' for item in items)


def db_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def read_lefs(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == 'CLASS' and words[1] == 'BLOCK' and pin is None:
                    blocks.add(macro)
                elif macro and words[0] == 'PIN':
                    pin = words[1]
                elif macro and pin and words[0] == 'DIRECTION':
                    directions[macro][pin] = words[1]
                elif macro and words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


def read_functions(paths):
    """Output functions of every cell, by the cell's function name."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = function_of(match.group(1))
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


class Symmetry:
    """Inputs that a cell's outputs do not tell apart: single pins that may
    trade places, and groups of pins that may trade as wholes."""

    def __init__(self, functions):
        self.functions = functions
        self.cache = {}

    def table(self, outputs, inputs, order):
        code = {}
        for pin, function in outputs.items():
            text = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
            code[pin] = compile(re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', text).strip(), pin, 'eval')
        rows = []
        for values in itertools.product((0, 1), repeat=len(inputs)):
            v = dict(zip(order, values))
            rows.append(tuple(eval(code[pin], {'v': v}) & 1 for pin in sorted(outputs)))
        return tuple(rows)

    def classes(self, cell, inputs):
        key = (cell, tuple(inputs))
        if key in self.cache:
            return self.cache[key]
        outputs = self.functions.get(cell)
        used = sorted({name for function in (outputs or {}).values()
                       for name in re.findall(r'\b[A-Za-z_]\w*\b', function)})
        if not outputs or used != sorted(inputs) or len(inputs) > 10:
            result = [[[pin]] for pin in inputs]
            self.cache[key] = result
            return result
        base = self.table(outputs, inputs, inputs)
        parent = list(range(len(inputs)))

        def find(i):
            while parent[i] != i:
                i = parent[i]
            return i
        for i, j in itertools.combinations(range(len(inputs)), 2):
            if find(i) == find(j):
                continue
            order = list(inputs)
            order[i], order[j] = order[j], order[i]
            if self.table(outputs, inputs, order) == base:
                parent[find(j)] = find(i)
        groups = defaultdict(list)
        for i, pin in enumerate(inputs):
            groups[find(i)].append(pin)
        pins = sorted(groups.values())
        swaps = list(range(len(pins)))
        for a, b in itertools.combinations(range(len(pins)), 2):
            if len(pins[a]) != len(pins[b]) or swaps[b] != b:
                continue
            mapping = dict(zip(pins[a] + pins[b], pins[b] + pins[a]))
            order = [mapping.get(pin, pin) for pin in inputs]
            if self.table(outputs, inputs, order) == base:
                swaps[b] = swaps[a]
        result = defaultdict(list)
        for index, group in enumerate(pins):
            result[swaps[index]].append(group)
        result = [result[index] for index in sorted(result)]
        self.cache[key] = result
        return result


def parse_function(text):
    """A Liberty function as a tree: ('pin', name), ('const', value) or (operator, operands)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            node = ('not', [primary()])
        elif token == '(':
            node = disjunction()
            take()
        elif token in ('0', '1'):
            node = ('const', token)
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', [node])
        return node

    def conjunction():
        operands = [primary()]
        while peek() == '*' or (peek() is not None and peek() not in ('+', '^', ')')):
            if peek() == '*':
                take()
            operands.append(primary())
        return operands[0] if len(operands) == 1 else ('and', operands)

    def exclusive():
        operands = [conjunction()]
        while peek() == '^':
            take()
            operands.append(conjunction())
        return operands[0] if len(operands) == 1 else ('xor', operands)

    def disjunction():
        operands = [exclusive()]
        while peek() == '+':
            take()
            operands.append(exclusive())
        return operands[0] if len(operands) == 1 else ('or', operands)

    return disjunction()


def smt(node, names):
    kind, operands = node
    if kind == 'pin':
        return names[operands]
    if kind == 'const':
        return 'true' if operands == '1' else 'false'
    return '(' + kind + ' ' + ' '.join(smt(operand, names) for operand in operands) + ')'


def evaluate(node, values, mask):
    kind, operands = node
    if kind == 'pin':
        return values[operands]
    if kind == 'const':
        return mask if operands == '1' else 0
    results = [evaluate(operand, values, mask) for operand in operands]
    if kind == 'not':
        return ~results[0] & mask
    value = results[0]
    for other in results[1:]:
        if kind == 'and':
            value &= other
        elif kind == 'or':
            value |= other
        else:
            value ^= other
    return value


class Simulation:
    """Values of nets under the same random leaf values in both netlists."""

    def __init__(self, functions, width, seed):
        import random
        self.random = random.Random(seed)
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.leaves = {}
        self.trees = {}

    def leaf_value(self, leaf):
        if leaf[0] == 'constant':
            return self.mask if leaf[1] == '1' else 0
        key = leaf[:2]
        if key not in self.leaves:
            self.leaves[key] = self.random.getrandbits(self.width)
        return self.leaves[key]

    def values(self, cones, nets):
        memo = {}
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                leaf = cones.leaf(net)
                if leaf is not None:
                    memo[net] = self.leaf_value(leaf)
                    stack.pop()
                    continue
                instance, pin = cones.netlist.driver[net]
                inputs = list(cones.netlist.input_pins(instance))
                missing = [source for _, source in inputs if source not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                master = cones.netlist.cells[instance][0]
                function = self.functions.get(function_of(master), {}).get(pin)
                if function is None:
                    memo[net] = None
                else:
                    if (master, pin) not in self.trees:
                        self.trees[(master, pin)] = parse_function(function)
                    values = {name: memo[source] for name, source in inputs}
                    memo[net] = None if None in values.values() else evaluate(self.trees[(master, pin)], values, self.mask)
                stack.pop()
        return memo


def prove_equal(pairs, old_cones, new_cones, functions, timeout_ms, jobs):
    """Points whose old and new cones compute the same function of the same
    leaves, proved by a SAT solver, each point on its own cones and the
    points shared out over several solver processes. A point that the solver
    can't settle counts as changed."""
    trees = {}

    def key(cones, prefix, net):
        net = cones.through_buffers(net)
        leaf = cones.leaf(net)
        return ('leaf',) + tuple(leaf[:2]) if leaf is not None else (prefix, net)

    def cone(cones, prefix, net, symbols, lines):
        stack = [net]
        while stack:
            net = cones.through_buffers(stack.pop())
            name = key(cones, prefix, net)
            if name in symbols:
                continue
            if name[:2] == ('leaf', 'constant'):
                symbols[name] = 'true' if name[2] == '1' else 'false'
                continue
            symbols[name] = 's%d' % len(symbols)
            lines.append('(declare-const %s Bool)' % symbols[name])
            if name[0] != 'leaf':
                stack.extend(source for _, source in cones.netlist.input_pins(cones.netlist.driver[net][0]))

    def definitions(cones, prefix, symbols, lines):
        for name_key, name in list(symbols.items()):
            if name_key[0] != prefix:
                continue
            net = name_key[1]
            instance, pin = cones.netlist.driver[net]
            master = cones.netlist.cells[instance][0]
            function = functions.get(function_of(master), {}).get(pin)
            if function is None:
                return False
            if (master, pin) not in trees:
                trees[(master, pin)] = parse_function(function)
            names = {name_: symbols[key(cones, prefix, source)] for name_, source in cones.netlist.input_pins(instance)}
            lines.append('(assert (= %s %s))' % (name, smt(trees[(master, pin)], names)))
        return True

    queries = []
    for point, old_net, new_net in pairs:
        symbols = {}
        lines = ['(push 1)']
        cone(old_cones, 'o', old_net, symbols, lines)
        cone(new_cones, 'n', new_net, symbols, lines)
        if not (definitions(old_cones, 'o', symbols, lines) and definitions(new_cones, 'n', symbols, lines)):
            continue
        old_symbol = symbols[key(old_cones, 'o', old_net)]
        new_symbol = symbols[key(new_cones, 'n', new_net)]
        lines += ['(assert (xor %s %s))' % (old_symbol, new_symbol), '(check-sat)', '(pop 1)']
        queries.append((point, '\n'.join(lines)))

    folder = tempfile.mkdtemp()
    processes = []
    for job in range(jobs):
        share = queries[job::jobs]
        path = f'{folder}/share{job}.smt2'
        with open(path, 'w') as problem:
            problem.write('(set-option :timeout %d)\n' % timeout_ms)
            problem.write('\n'.join(text for _, text in share) + '\n')
        processes.append((share, path, subprocess.Popen(['z3', path], stdout=subprocess.PIPE, text=True)))
    proved = set()
    for share, path, process in processes:
        answers = process.communicate()[0].split()
        if len(answers) != len(share):
            fail(f'the SAT solver answered {len(answers)} of {len(share)} checks in {path}')
        proved |= {point for (point, _), answer in zip(share, answers) if answer == 'unsat'}
        os.remove(path)
    os.rmdir(folder)
    return proved


def read_registers(path):
    registers = {}
    with open(path) as table:
        for line in table:
            if line.startswith('#'):
                continue
            source, fate, instance, pin, polarity = line.rstrip('\n').split('\t')[:5]
            if fate == 'kept':
                registers[db_name(instance)] = (source, pin, polarity)
    return registers


class Netlist:
    def __init__(self, path, directions, blocks):
        self.path = path
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.directions = directions
        self.blocks = blocks
        with open(path) as netlist:
            text = re.sub(r'/\*.*?\*/', '', netlist.read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        if self.next() != token:
            fail(f'{self.path}: expected {token} near token {self.position}')

    # escaped names as the layout database spells them
    def name(self, token):
        return db_name(token[1:]) if token.startswith('\\') else token

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]

    def expression(self):
        token = self.next()
        if token == '{':
            bits = []
            while True:
                bits += self.expression()
                token = self.next()
                if token == '}':
                    return bits
        if "'" in token:
            size, value = token.split("'")
            value = int(value[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[value[0].lower()])
            return [f"1'b{(value >> i) & 1}" for i in reversed(range(int(size)))]
        name = self.name(token)
        if self.peek() == '[':
            self.next()
            high = int(self.next())
            if self.peek() == ':':
                self.next()
                low = int(self.next())
                self.expect(']')
                step = -1 if high >= low else 1
                return [f'{name}[{i}]' for i in range(high, low + step, step)]
            self.expect(']')
            return [f'{name}[{high}]']
        return self.bits(name)

    def parse(self):
        while self.next() != 'module':
            pass
        while self.next() != ';':
            pass
        while True:
            token = self.next()
            if token == 'endmodule':
                break
            if token in ('input', 'output', 'wire', 'inout'):
                width = None
                if self.peek() == '[':
                    self.next()
                    msb = int(self.next())
                    self.expect(':')
                    lsb = int(self.next())
                    self.expect(']')
                    width = (msb, lsb)
                while True:
                    name = self.name(self.next())
                    if width:
                        self.widths[name] = width
                    if token == 'input':
                        self.inputs += self.bits(name)
                    elif token == 'output':
                        self.outputs += self.bits(name)
                    if self.next() == ';':
                        break
                continue
            if token == 'assign':
                fail(f'{self.path}: assign statements are not expected in a mapped netlist')
            master = token
            instance = self.name(self.next())
            self.expect('(')
            pins = {}
            while self.peek() != ')':
                self.expect('.')
                pin = self.next()
                self.expect('(')
                bits = [] if self.peek() == ')' else self.expression()
                self.expect(')')
                pins[pin] = bits
                if self.peek() == ',':
                    self.next()
            self.expect(')')
            self.expect(';')
            if master not in self.directions:
                fail(f'{self.path}: no LEF view of {master}')
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and pin in self.directions[master]:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f'{pin}[{index}]'] = bit
            for pin, net in connections.items():
                direction = self.directions[master].get(pin, self.directions[master].get(re.sub(r'\[\d+\]$', '', pin)))
                if direction is None:
                    fail(f'{self.path}: {master} has no pin {pin}')
                if direction == 'OUTPUT':
                    if net in self.driver:
                        fail(f'{self.path}: net {net} has two drivers')
                    self.driver[net] = (instance, pin)
            self.cells[instance] = (master, connections)

    def input_pins(self, instance):
        master, connections = self.cells[instance]
        for pin, net in sorted(connections.items()):
            direction = self.directions[master].get(pin, self.directions[master].get(re.sub(r'\[\d+\]$', '', pin)))
            if direction == 'INPUT':
                yield pin, net


class Cones:
    """Structure of the fan-in cone of every net, as an interned number."""

    def __init__(self, netlist, registers, symmetry):
        self.netlist = netlist
        self.registers = registers
        self.symmetry = symmetry
        self.inputs = set(netlist.inputs)
        self.table = {}
        self.keys = []
        self.memo = {}

    def kind(self, instance):
        master = self.netlist.cells[instance][0]
        if master in self.netlist.blocks:
            return 'macro'
        if is_register(master):
            return 'register'
        if master.startswith('TIEHI'):
            return 'one'
        if master.startswith('TIELO'):
            return 'zero'
        if is_buffer(master):
            return 'buffer'
        return 'gate'

    # leaf description, or None for a gate or buffer
    def leaf(self, net):
        if net.startswith("1'b"):
            return ('constant', net[-1])
        if net in self.inputs:
            return ('port', net)
        if net not in self.netlist.driver:
            return ('undriven', net)
        instance, pin = self.netlist.driver[net]
        kind = self.kind(instance)
        if kind == 'register':
            if instance not in self.registers:
                fail(f'{self.netlist.path}: register {instance} is not in its register table')
            source, table_pin, polarity = self.registers[instance]
            if table_pin != pin:
                fail(f'{self.netlist.path}: {instance} drives from {pin}, its register table says {table_pin}')
            return ('register', source, pin, polarity)
        if kind == 'macro':
            return ('macro', instance, pin)
        if kind in ('one', 'zero'):
            return ('constant', '1' if kind == 'one' else '0')
        return None

    def through_buffers(self, net):
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or self.kind(driver[0]) != 'buffer':
                return net
            net = dict(self.netlist.input_pins(driver[0]))['A']

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]

    def signature(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = self.intern(leaf)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[top]
            if self.kind(instance) == 'buffer':
                source = dict(self.netlist.input_pins(instance))['A']
                if source in self.memo:
                    self.memo[top] = self.memo[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            inputs = list(self.netlist.input_pins(instance))
            master = self.netlist.cells[instance][0]
            if re.match(r'(CK)?INV', master):
                source = inputs[0][1]
                if source not in self.memo:
                    stack.append(source)
                    continue
                # inverter pairs cancel
                child = self.keys[self.memo[source]]
                self.memo[top] = child[1] if child[0] == 'not' else self.intern(('not', self.memo[source]))
                stack.pop()
                continue
            missing = [source for _, source in inputs if source not in self.memo]
            if missing:
                if len(stack) > 200000:
                    fail(f'{self.netlist.path}: combinational loop through {instance}')
                stack.extend(missing)
                continue
            signatures = {name: self.memo[source] for name, source in inputs}
            canonical = []
            for groups in self.symmetry.classes(function_of(master), [name for name, _ in inputs]):
                canonical.append(tuple(sorted(tuple(sorted(signatures[name] for name in group)) for group in groups)))
            key = ('gate', function_of(master), pin, tuple(canonical))
            self.memo[top] = self.intern(key)
            stack.pop()
        return self.memo[net]


def points_of(netlist, registers):
    """Every point with its net: register inputs, output ports and macro inputs."""
    points = {}
    for instance, (master, connections) in netlist.cells.items():
        if is_register(master):
            source = registers[instance][0]
            for pin, net in netlist.input_pins(instance):
                points[('register', source, pin)] = net
        elif master in netlist.blocks:
            for pin, net in netlist.input_pins(instance):
                points[('macro', instance, pin)] = net
    for port in netlist.outputs:
        points[('port', port)] = port
    return points


def describe(point):
    return ' '.join(point)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old-netlist', required=True)
    parser.add_argument('--old-registers', required=True)
    parser.add_argument('--new-netlist', required=True)
    parser.add_argument('--new-registers', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--timeout-ms', type=int, default=20000)
    parser.add_argument('--jobs', type=int, default=8)
    parser.add_argument('--layout-netlist')
    parser.add_argument('--report', required=True)
    parser.add_argument('--patch', required=True)
    arguments = parser.parse_args()

    directions, blocks = read_lefs(arguments.lef)
    old = Netlist(arguments.old_netlist, directions, blocks)
    new = Netlist(arguments.new_netlist, directions, blocks)
    old_registers = read_registers(arguments.old_registers)
    new_registers = read_registers(arguments.new_registers)

    # shared numbering, so that equal structures get equal numbers in both
    functions = read_functions(arguments.liberty)
    symmetry = Symmetry(functions)
    old_cones = Cones(old, old_registers, symmetry)
    new_cones = Cones(new, new_registers, symmetry)
    new_cones.table = old_cones.table
    new_cones.keys = old_cones.keys

    old_points = points_of(old, old_registers)
    new_points = points_of(new, new_registers)
    old_instance = {source: instance for instance, (source, _, _) in old_registers.items()}
    new_instance = {source: instance for instance, (source, _, _) in new_registers.items()}
    added = sorted(set(new_instance) - set(old_instance))
    removed = sorted(set(old_instance) - set(new_instance))
    for source in set(new_instance) & set(old_instance):
        if old_registers[old_instance[source]][1:] != new_registers[new_instance[source]][1:]:
            fail(f'register {source} changes its output pin or polarity')

    changed = []
    for point, net in sorted(new_points.items()):
        if point[0] == 'register' and point[1] in added:
            changed.append(point)
        elif point not in old_points:
            fail(f'{describe(point)} has no counterpart in the release netlist')
        elif old_cones.signature(old_points[point]) != new_cones.signature(net):
            changed.append(point)
    for point in old_points:
        if point not in new_points and not (point[0] == 'register' and point[1] in removed):
            fail(f'{describe(point)} of the release netlist is gone from the new one')
    # cones that synthesis built anew for the same function are not changed
    pairs = [(point, old_points[point], new_points[point]) for point in changed
             if not (point[0] == 'register' and point[1] in added)]
    simulation = Simulation(functions, 4096, 1)
    old_values = simulation.values(old_cones, [old for _, old, _ in pairs])
    new_values = simulation.values(new_cones, [new for _, _, new in pairs])
    pairs = [(point, old, new) for point, old, new in pairs
             if old_values[old] is None or old_values[old] == new_values[new]]
    restructured = prove_equal(pairs, old_cones, new_cones, functions, arguments.timeout_ms, arguments.jobs)
    changed = [point for point in changed if point not in restructured]

    clocks = [point for point in changed if point[0] == 'register' and point[2] != 'D' and point[1] not in added]
    if clocks:
        fail(f'the clock or another non-data input changed at {len(clocks)} registers, such as {describe(clocks[0])}')

    # Nets of the layout by the structure of their cones. A new cone stops
    # where the layout already has a net of the same structure, and reads it.
    existing = {}
    if arguments.layout_netlist:
        layout = Netlist(arguments.layout_netlist, directions, blocks)
        layout_cones = Cones(layout, old_registers, symmetry)
        layout_cones.table = old_cones.table
        layout_cones.keys = old_cones.keys
        for net, (instance, _) in sorted(layout.driver.items()):
            if layout_cones.kind(instance) == 'gate':
                existing.setdefault(layout_cones.signature(net), net)

    # the new cones, copied cell by cell down to their leaves
    cells = []
    copied = {}
    leaves = {}
    order = []

    def leaf_name(leaf):
        if leaf[0] == 'register':
            instance = old_instance.get(leaf[1], new_instance.get(leaf[1]))
            return ['register', instance, leaf[2], leaf[3]]
        if leaf[0] == 'macro':
            return ['macro', leaf[1], leaf[2]]
        if leaf[0] == 'undriven':
            fail(f'net {leaf[1]} of the new netlist has no driver')
        return list(leaf)

    # Buffers of the new netlist are copied with their cones, since they
    # carry its fanout trees; a net whose cone ends at a leaf or at a net
    # of the layout, past buffers, reads that net.
    def stop(net):
        root = new_cones.through_buffers(net)
        leaf = new_cones.leaf(root)
        if leaf is not None:
            leaves.setdefault(net, leaf_name(leaf))
            return True
        if new_cones.signature(root) in existing:
            leaves.setdefault(net, ['net', existing[new_cones.signature(root)]])
            return True
        return False

    def visit(net):
        if stop(net):
            return net
        stack = [net]
        while stack:
            top = stack[-1]
            instance = new.driver[top][0]
            if instance in copied:
                stack.pop()
                continue
            pending = [source for _, source in new.input_pins(instance)
                       if not stop(source) and new.driver[source][0] not in copied]
            if pending:
                stack.extend(pending)
                continue
            copied[instance] = len(cells)
            cells.append(instance)
            stack.pop()
        return net

    targets = []
    for point in changed:
        if point[0] == 'register' and point[2] != 'D':
            continue
        targets.append((point, visit(new_points[point])))
    for source in added:
        instance = new_instance[source]
        clock = new_cones.through_buffers(dict(new.input_pins(instance))['CLK'])
        root = new.driver.get(clock)
        if root is None:
            fail(f'the clock of the new register {source} comes from no cell')
        order.append((source, instance, root[0]))

    with open(arguments.patch, 'w') as patch:
        for net, leaf in sorted(leaves.items()):
            print(braced('leaf', net, *leaf), file=patch)
        for instance in cells:
            master, connections = new.cells[instance]
            pins = []
            for pin, net in sorted(connections.items()):
                if pin not in ('VDD', 'VSS'):
                    pins += [pin, net]
            print(braced('cell', instance, master), '{' + braced(*pins) + '}', file=patch)
        for source, instance, clock in order:
            master = new.cells[instance][0]
            output = new_registers[instance][1]
            print(braced('add', instance, master, output, clock), file=patch)
        for source in removed:
            print(braced('remove', old_instance[source]), file=patch)
        for point, net in targets:
            if point[0] == 'register':
                instance = old_instance.get(point[1], new_instance.get(point[1]))
                print(braced('point', 'register', instance, point[2], net), file=patch)
            elif point[0] == 'macro':
                print(braced('point', 'macro', point[1], point[2], net), file=patch)
            else:
                print(braced('point', 'port', point[1], net), file=patch)

    kinds = defaultdict(int)
    for point in changed:
        kinds[point[0]] += 1
    with open(arguments.report, 'w') as report:
        print(f'release netlist  {arguments.old_netlist}', file=report)
        print(f'new netlist      {arguments.new_netlist}', file=report)
        print(f'changed points   {len(changed)} (registers {kinds["register"]}, ports {kinds["port"]}, '
              f'macro pins {kinds["macro"]})', file=report)
        print(f'restructured     {len(restructured)} points whose cones synthesis built anew, '
              f'proved to compute the same function', file=report)
        print(f'added registers  {len(added)}', file=report)
        print(f'removed registers {len(removed)}', file=report)
        reused = sum(1 for leaf in leaves.values() if leaf[0] == 'net')
        print(f'new cone cells   {len(cells)}, on {len(leaves)} leaf nets, {reused} of them nets of the layout '
              f'with the same cone', file=report)
        print('', file=report)
        print('changed point\tkind\tpin\tstate', file=report)
        for point in changed:
            state = 'added' if point[0] == 'register' and point[1] in added else 'changed'
            pin = point[2] if len(point) > 2 else '-'
            print(f'{point[1]}\t{point[0]}\t{pin}\t{state}', file=report)
        print('', file=report)
        print('added register\tinstance\tclock root', file=report)
        for source, instance, clock in order:
            print(f'{source}\t{instance}\t{clock}', file=report)
        print('', file=report)
        print('removed register\tinstance', file=report)
        for source in removed:
            print(f'{source}\t{old_instance[source]}', file=report)

    print(f'eco_diff: {len(changed)} changed points ({len(restructured)} more only restructured), '
          f'{len(added)} registers added, {len(removed)} removed, '
          f'{len(cells)} cells in the new cones')


if __name__ == '__main__':
    main()

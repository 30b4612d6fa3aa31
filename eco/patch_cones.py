#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one."""

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|fakeram)')
SCAN_PINS = {'SI', 'SE'}
CLOCK_PINS = {'CLK'}


def say(text):
    print(f'patch_cones: {text}', flush=True)


def fail(text):
    print(f'patch_cones: ERROR: {text}', flush=True)
    sys.exit(1)


# cell functions from Liberty
def group_body(text, start):
    depth = 1
    position = start
    while depth:
        brace = text.find('{', position)
        close = text.find('}', position)
        if close == -1:
            fail('unbalanced Liberty group')
        if brace != -1 and brace < close:
            depth += 1
            position = brace + 1
        else:
            depth -= 1
            position = close + 1
    return text[start:position - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            body = group_body(text, match.end())
            sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]', body))
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end())
                own = re.sub(r'\{[^{}]*\}', '', pin_body)
                while re.search(r'\{[^{}]*\}', own):
                    own = re.sub(r'\{[^{}]*\}', '', own)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', own)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', own)
                pins[pin.group(1)] = (direction.group(1) if direction else '', function.group(1) if function else None)
            cells[match.group(1)] = (sequential, pins)
    return cells


def compile_function(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b(\w+)\b', lambda m: m.group(1) if m.group(1) in ('0', '1') else f'v["{m.group(1)}"]',
                        expression)
    expression = expression.replace('1', '-1') if expression.strip() == '1' else expression
    return compile(expression, function, 'eval')


# structural netlists
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not module:
        fail(f'{path}: no module')
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r'\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = kind
            else:
                ports[name] = kind
    instances = {}
    statements = re.split(r';', body)
    identifier = r'(\\\S+|[A-Za-z_][\w$]*)'
    for statement in statements:
        statement = statement.strip()
        if not statement or re.match(r'(input|output|wire|assign|reg)\b', statement):
            if statement.startswith('assign'):
                fail(f'{path}: assign statements are not handled: {statement[:80]}')
            continue
        match = re.match(identifier + r'\s+' + identifier + r'\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            fail(f'{path}: unparsed statement: {statement[:120]}')
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)', connections):
            net = net.strip()
            if not net:
                continue
            if net.startswith('{'):
                bits = [bit.strip() for bit in net.strip('{} \n').split(',')]
                for index, bit in enumerate(bits):
                    pins[f'{pin}[{len(bits) - 1 - index}]'] = constant(bit)
                continue
            pins[pin] = constant(net)
        instances[clean(name)] = (cell, pins)
    return ports, instances


ESCAPED = set()


def constant(net):
    if net in ("1'b0", "1'h0"):
        return '$const0'
    if net in ("1'b1", "1'h1"):
        return '$const1'
    if "'" in net:
        fail(f'constant {net} is not handled')
    return clean(net)


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].strip()
        ESCAPED.add(name)
    return name


def db_name(name, escaped):
    """The layout database's name: brackets inside an escaped identifier carry a backslash."""
    if escaped:
        return name.replace('[', '\\[').replace(']', '\\]')
    return name


class Design:
    def __init__(self, label, path, library, boxes):
        self.label = label
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.boxes = boxes
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in library and cell not in boxes:
                if re.match(r'^(FILLER|TAPCELL|DECAP)', cell):
                    continue
                fail(f'{label}: cell {cell} of {name} has no Liberty')
            for pin, net in pins.items():
                direction = self.direction(cell, pin)
                if direction == 'output':
                    if net in self.driver:
                        fail(f'{label}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == 'input':
                self.driver[port] = ('port', port)
        say(f'{label}: {len(self.instances)} instances, {len(self.driver)} driven nets, {len(self.ports)} port bits')

    def direction(self, cell, pin):
        if cell in self.boxes:
            if pin not in self.boxes[cell]:
                fail(f'{self.label}: {cell} has no port {pin}')
            return self.boxes[cell][pin]
        if cell.startswith('fakeram'):
            return 'output' if pin.startswith('rd_out') else 'input'
        lib_pins = self.library[cell][1]
        if pin not in lib_pins:
            fail(f'{self.label}: {cell} has no pin {pin}')
        return lib_pins[pin][0]

    def is_cut(self, instance):
        cell = self.instances[instance][0]
        if cell in self.boxes:
            return True
        return self.library[cell][0] or bool(SEQUENTIAL.match(cell))

    def escaped(self, name):
        return name in ESCAPED


def simulate(design, keys, patterns, mask):
    values = {}
    functions = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in design.driver:
                values[current] = mask if current == '$const1' else 0
                stack.pop()
                continue
            instance, pin = design.driver[current]
            if instance == 'port':
                values[current] = keys(('port', pin))
                stack.pop()
                continue
            if design.is_cut(instance):
                values[current] = keys((instance, pin))
                stack.pop()
                continue
            cell, pins = design.instances[instance]
            lib_pins = design.library[cell][1]
            inputs = [p for p, (direction, _) in lib_pins.items() if direction == 'input']
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            function = lib_pins[pin][1]
            if function is None:
                if cell.startswith('TIELO'):
                    result = 0
                elif cell.startswith('TIEHI'):
                    result = mask
                else:
                    fail(f'{design.label}: {cell} pin {pin} has no function')
            else:
                code = functions.get((cell, pin))
                if code is None:
                    code = functions[(cell, pin)] = compile_function(function)
                variables = {p: values[pins[p]] if p in pins else 0 for p in inputs}
                result = eval(code, {}, {'v': variables}) & mask
            values[current] = result
            stack.pop()
        return values[net]

    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--old', required=True, help='routed netlist')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--boxes', nargs='*', default=[], help='netlists of hardened blocks, for their port directions')
    parser.add_argument('--rectify', action='store_true', help='try one gate on the old next state first')
    parser.add_argument('--hold', nargs='*', default=['scan_en=0'], help='input ports held at a value')
    parser.add_argument('--ignore-outputs', nargs='*', default=['scan_out'])
    parser.add_argument('--patterns', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    paths = []
    for pattern in args.liberty:
        paths += sorted(glob.glob(pattern))
    if not paths:
        fail('no Liberty file')
    library = read_liberty(paths)
    say(f'{len(library)} cells from {len(paths)} Liberty files')

    boxes = {}
    for path in args.boxes:
        text = open(path).read()
        module = re.search(r'\bmodule\s+(\S+)\s*\(', text).group(1)
        ports, _ = read_netlist(path)
        boxes[module] = {port: kind for port, kind in ports.items()}
        for port, kind in ports.items():
            boxes[module][port.split('[')[0]] = kind
    old = Design('routed', args.old, library, boxes)
    new = Design('changed', args.new, library, boxes)

    # random values of every cut point, equal in both netlists for equal names
    mask = (1 << args.patterns) - 1
    held = {}
    for item in args.hold:
        port, level = item.split('=')
        held[port] = mask if level == '1' else 0
    # Draw biased values in groups of patterns. Most inputs of a group share its weight, and the
    # rest take their own, so that rare conditions (such as sixteen members all down) occur too.
    generator = random.Random(args.seed)
    groups = 64
    width = args.patterns // groups
    if width * groups != args.patterns:
        fail(f'--patterns must be a multiple of {groups}')
    levels = [0, 0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 7, -7]
    group_levels = [0] * 8 + [generator.choice(levels) for _ in range(groups - 8)]
    drawn = {}

    def biased():
        value = 0
        for group in range(groups):
            level = group_levels[group] if generator.random() < 0.75 else generator.choice(levels)
            word = generator.getrandbits(width)
            for _ in range(abs(level)):
                if level > 0:
                    word &= generator.getrandbits(width)
                else:
                    word |= generator.getrandbits(width)
            value |= word << (group * width)
        return value

    def keys(key):
        if key[0] == 'port' and key[1] in held:
            return held[key[1]]
        if key not in drawn:
            drawn[key] = biased()
        return drawn[key]

    old_value = simulate(old, keys, args.patterns, mask)
    new_value = simulate(new, keys, args.patterns, mask)

    # points to compare: data inputs of registers, gates and macros, and the outputs
    def points(design):
        found = {}
        for name, (cell, pins) in design.instances.items():
            if (cell not in library and cell not in design.boxes) or not design.is_cut(name):
                continue
            for pin, net in pins.items():
                if design.direction(cell, pin) == 'input' and pin not in SCAN_PINS | CLOCK_PINS:
                    found[(name, pin)] = net
        for port, kind in design.ports.items():
            if kind == 'output' and not any(port.startswith(prefix + '[') or port == prefix
                                            for prefix in args.ignore_outputs):
                found[('port', port)] = port
        return found

    old_points = points(old)
    new_points = points(new)
    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    if removed:
        fail(f'{len(removed)} compare points of the routed netlist are gone, such as {removed[:4]}')
    new_registers = sorted({point[0] for point in added})

    # A point whose cone reads a new register is changed too, however rarely random values tell.
    reaches = set()
    frontier = [net for register in new_registers for pin, net in new.instances[register][1].items()
                if new.direction(new.instances[register][0], pin) == 'output']
    while frontier:
        net = frontier.pop()
        if net in reaches:
            continue
        reaches.add(net)
        for instance, pin in new.loads.get(net, []):
            if new.is_cut(instance):
                continue
            cell, pins = new.instances[instance]
            frontier += [output for p, output in pins.items() if new.direction(cell, p) == 'output']
    changed = [point for point in sorted(new_points)
               if point in old_points and (new_points[point] in reaches
                                           or old_value(old_points[point]) != new_value(new_points[point]))]
    say(f'{len(new_points)} compare points: {len(changed)} changed, {len(added)} new on {len(new_registers)} new cells')
    for point in changed:
        say(f'changed: {point[0]} {point[1]}')
    for register in new_registers:
        say(f'new: {register} ({new.instances[register][0]})')
    for register in new_registers:
        if not re.match(r'^DFFHQN', new.instances[register][0]):
            fail(f'new cell {register} is a {new.instances[register][0]}, which the patch does not add')

    # routed nets by value, the nets nearest their source first
    buffers = re.compile(r'^(BUF|HB)')

    def depth(net, seen=0):
        driver = old.driver.get(net)
        if driver is None or driver[0] == 'port' or seen > 20:
            return seen + (100 if driver and driver[0] == 'port' else 0)
        cell = old.instances[driver[0]][0]
        if buffers.match(cell):
            return depth(old.instances[driver[0]][1]['A'], seen + 1)
        return seen

    clock_nets = set()
    for name, (cell, pins) in old.instances.items():
        if 'CLK' in pins:
            clock_nets.add(pins['CLK'])
        if 'GCLK' in pins:
            clock_nets.add(pins['GCLK'])
    by_value = {}
    for net in old.driver:
        if net in clock_nets or (net in old.ports and old.ports[net] == 'input' and net in held):
            continue
        by_value.setdefault(old_value(net), []).append(net)
    for value in by_value:
        by_value[value].sort(key=lambda net: (depth(net), net))

    # copy each changed cone, stopping at nets that the routed netlist has
    cells = []
    nets = {}
    reused = {}
    inverted = []
    counter = [0]

    def new_net():
        counter[0] += 1
        return f'{args.prefix}net_{counter[0]}'

    def resolve(net):
        if net in nets:
            return nets[net]
        value = new_value(net)
        driver = new.driver.get(net)
        if driver and driver[0] != 'port' and driver[0] in new_registers:
            nets[net] = ('new', new_net())
            return nets[net]
        if value in by_value:
            nets[net] = ('old', by_value[value][0])
            reused[by_value[value][0]] = net
            return nets[net]
        if value in (0, mask):
            fail(f'net {net} is constant {int(value == mask)} in every pattern and matches no routed net')
        if driver is None or driver[0] == 'port':
            fail(f'net {net} of the changed netlist has no match and no gate to copy')
        instance, pin = driver
        if new.is_cut(instance):
            fail(f'net {net} comes from {instance}, which the routed netlist has with another function')
        complement = value ^ mask
        if complement in by_value:
            target = ('new', new_net())
            nets[net] = target
            cells.append((f'{args.prefix}inv_{len(inverted) + 1}', 'INVx1_ASAP7_75t_R',
                          {'A': ('old', by_value[complement][0]), 'Y': target}))
            inverted.append(net)
            return target
        target = ('new', new_net())
        nets[net] = target
        cell, pins = new.instances[instance]
        connections = {}
        for cell_pin, cell_net in pins.items():
            if cell_pin == pin:
                connections[cell_pin] = target
            else:
                connections[cell_pin] = resolve(cell_net)
        cells.append((f'{args.prefix}{len(cells) + 1}', cell, connections))
        return target

    # With --rectify, a changed point whose new value is its old one combined with one existing net
    # by a single gate takes that gate, in place of its copied cone.
    gates = [('AND2x2_ASAP7_75t_R', lambda a, b: a & b), ('OR2x2_ASAP7_75t_R', lambda a, b: a | b),
             ('XOR2x2_ASAP7_75t_R', lambda a, b: a ^ b)]

    def rectify(point):
        before = old_value(old_points[point])
        after = new_value(new_points[point])
        for negated in (False, True):
            for value, candidates in by_value.items():
                for cell, function in gates:
                    if function(before, value ^ mask if negated else value) != after:
                        continue

                    # Patterns where the operand decides the output must be many, or a net that
                    # only agrees by chance on a rare condition would be taken.
                    deciding = mask if 'XOR' in cell else before if 'AND' in cell else before ^ mask
                    if bin(deciding).count('1') < args.patterns // 16:
                        continue
                    # Invert the old next state, beside its register, rather than the other net,
                    # which can come from far away: old | ~s is NAND(~old, s), old & ~s is
                    # NOR(~old, s), and old ^ ~s is XNOR(old, s).
                    first = ('old', old_points[point])
                    if negated and 'XOR' in cell:
                        cell = 'XNOR2x2_ASAP7_75t_R'
                    elif negated:
                        cell = 'NAND2x1_ASAP7_75t_R' if 'OR' in cell else 'NOR2x1_ASAP7_75t_R'
                        first = ('new', new_net())
                        cells.append((f'{args.prefix}{len(cells) + 1}', 'INVx1_ASAP7_75t_R',
                                      {'A': ('old', old_points[point]), 'Y': first}))
                    target = ('new', new_net())
                    cells.append((f'{args.prefix}{len(cells) + 1}', cell,
                                  {'A': first, 'B': ('old', candidates[0]), 'Y': target}))
                    say(f'rectified: {point[0]} {point[1]} by {cell} with {"inverted " if negated else ""}'
                        f'{candidates[0]}')
                    return target
        return None

    repoints = []
    for instance, pin in changed:
        target = rectify((instance, pin)) if args.rectify and instance != 'port' else None
        if target is None:
            target = resolve(new_points[(instance, pin)])
        repoints.append((instance, pin, target))
    flops = []
    for register in new_registers:
        cell, pins = new.instances[register]
        connections = {}
        for pin, net in pins.items():
            if pin == 'CLK':
                continue
            connections[pin] = nets[net] if pin == 'QN' and net in nets else resolve(net) if pin != 'QN' else ('new', new_net())
            if pin == 'QN':
                nets[net] = connections[pin]
        clock = pins['CLK']
        siblings = sorted(name for name, (_, other) in new.instances.items()
                          if other.get('CLK') == clock and name in old.instances and name != register)
        if not siblings:
            fail(f'{register}: no routed register shares its clock {clock}')
        flops.append((register, cell, connections, siblings))

    # Check the patched routed netlist against the changed one at every compare point.
    loads = defaultdict(int)
    for net, pins in old.loads.items():
        loads[net] = len(pins)
    for instance, pin, target in repoints:
        if instance != 'port':
            loads[old.instances[instance][1][pin]] -= 1
    for _, _, connections in cells:
        for pin, (kind, net) in connections.items():
            if kind == 'old':
                loads[net] += 1
    for _, _, connections, _ in flops:
        for pin, (kind, net) in connections.items():
            if kind == 'old' and pin != 'QN':
                loads[net] += 1

    # Sweep the routed gates that drive nothing now.
    dead = []
    queue = [old.instances[instance][1][pin] for instance, pin, _ in repoints if instance != 'port']
    while queue:
        net = queue.pop()
        if loads[net] > 0 or net in old.ports:
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == 'port' or driver[0] in dead or old.is_cut(driver[0]):
            continue
        cell, pins = old.instances[driver[0]]
        outputs = [p for p in pins if library[cell][1][p][0] == 'output']
        if any(loads[pins[p]] > 0 or pins[p] in old.ports for p in outputs):
            continue
        dead.append(driver[0])
        for pin, input_net in pins.items():
            if library[cell][1][pin][0] == 'input':
                loads[input_net] -= 1
                queue.append(input_net)

    say(f'patch: {len(cells)} cells copied ({len(inverted)} inverters for complements), {len(flops)} new registers, '
        f'{len(repoints)} pins moved, {len(reused)} routed nets reused, {len(dead)} routed cells left without load')

    def ref(target):
        kind, net = target
        return f'{{{kind} {{{db_name(net, kind == "old" and old.escaped(net))}}}}}'

    with open(args.out, 'w') as out:
        out.write('# generated by eco/patch_cones.py from the routed and the changed netlists; not edited by hand\n')
        out.write(f'# {args.old}\n# {args.new}\n')
        for name, cell, connections in cells:
            pins = ' '.join(f'{pin} {ref(target)}' for pin, target in sorted(connections.items()))
            out.write(f'eco_cell {{{name}}} {cell} {{{pins}}}\n')
        for register, cell, connections, siblings in flops:
            pins = ' '.join(f'{pin} {ref(target)}' for pin, target in sorted(connections.items()))
            sibling_names = ' '.join('{' + db_name(s, old.escaped(s)) + '}' for s in siblings)
            out.write(f'eco_flop {{{db_name(register, True)}}} {cell} {{{pins}}} {{{sibling_names}}}\n')
        for instance, pin, target in repoints:
            if instance == 'port':
                out.write(f'eco_port {{{pin}}} {ref(target)}\n')
            else:
                out.write(f'eco_repoint {{{db_name(instance, old.escaped(instance))}}} {pin} {ref(target)}\n')
        for instance in dead:
            out.write(f'eco_remove {{{db_name(instance, old.escaped(instance))}}}\n')
        out.write(f'eco_summary {len(cells)} {len(flops)} {len(repoints)} {len(dead)}\n')
    say(f'written {args.out}')


if __name__ == '__main__':
    main()

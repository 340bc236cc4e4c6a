#!/usr/bin/env python3
"""Logic change of a functional ECO, found by comparing the start layout with the reference netlist"""

import argparse
import hashlib
import collections
import fnmatch
import itertools
import gzip
import random
import re
import sys
import time


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name in cells:
                continue
            body = block_at(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError('unbalanced Liberty group')


def parse_cell(body):
    cell = {'inputs': [], 'outputs': {}, 'sequential': False, 'clock_pins': set()}
    if re.search(r'\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body) or 'clock_gating_integrated_cell' in body:
        cell['sequential'] = True
    for match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        pin_body = block_at(body, match.end() - 1)
        inner = re.sub(r'\n\s*(timing|internal_power|receiver_capacitance)\s*\([^)]*\)\s*\{', '\n', pin_body)
        direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
        direction = direction.group(1) if direction else 'input'
        pin = match.group(1)
        if direction == 'output':
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
            cell['outputs'][pin] = function.group(1) if function else None
        elif direction == 'input':
            cell['inputs'].append(pin)
            if re.search(r'\n\s*clock\s*:\s*true', inner) or re.search(r'clock_gate_clock_pin\s*:\s*true', inner):
                cell['clock_pins'].add(pin)
    return cell




def read_bus_types(paths):
    widths = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
            width = re.search(r'bit_width\s*:\s*(\d+)', match.group(2))
            if width:
                widths[match.group(1)] = int(width.group(1))
    return widths


# Boolean functions of Liberty, compiled to Python over integers used as bit vectors

def compile_function(text, mask):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*+^&|']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        left = parse_xor()
        while peek() in ('+', '|'):
            take()
            left = '(%s | %s)' % (left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == '^':
            take()
            left = '(%s ^ %s)' % (left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            left = '(%s & %s)' % (left, parse_unary())
        return left

    def parse_unary():
        token = take()
        if token == '!':
            value = '(MASK ^ %s)' % parse_unary()
        elif token == '(':
            value = parse_or()
            if take() != ')':
                raise ValueError('bad function ' + text)
        elif token == '0':
            value = '0'
        elif token == '1':
            value = 'MASK'
        else:
            value = 'v[%r]' % token
        while peek() == "'":
            take()
            value = '(MASK ^ %s)' % value
        return value

    expression = parse_or()
    if position[0] != len(tokens):
        raise ValueError('bad function ' + text)
    return eval('lambda v: ' + expression, {'MASK': mask})


# Netlists

class Netlist:
    def __init__(self):
        self.cells = {}          # name -> master
        self.pins = {}           # name -> {pin: net}
        self.ports_in = []
        self.ports_out = []
        self.assigns = []
        self.port_nets = {}

    def drivers(self, library):
        driver = {}
        for name, master in self.cells.items():
            cell = library.get(master)
            if cell is None:
                continue
            for pin, net in self.pins[name].items():
                if pin in cell['outputs']:
                    driver[net] = (name, pin)
        return driver

    def loads(self, library):
        loads = collections.defaultdict(list)
        for name, master in self.cells.items():
            cell = library.get(master)
            if cell is None:
                continue
            for pin, net in self.pins[name].items():
                if pin not in cell['outputs']:
                    loads[net].append((name, pin))
        return loads


def unescape_def(name):
    return name.replace('\\', '')


def read_def(path):
    netlist = Netlist()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                for keyword in ('COMPONENTS', 'PINS', 'NETS'):
                    if stripped.startswith(keyword + ' '):
                        section = keyword
                continue
            if stripped.startswith('END ' + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(';'):
                continue
            text = ' '.join(statement)
            statement = []
            if section == 'COMPONENTS':
                fields = text.split()
                name = unescape_def(fields[1])
                netlist.cells[name] = fields[2]
                netlist.pins[name] = {}
            elif section == 'PINS':
                match = re.match(r'-\s+(\S+)\s+\+\s+NET\s+(\S+).*DIRECTION\s+(\w+)', text)
                if match:
                    port = unescape_def(match.group(1))
                    (netlist.ports_in if match.group(3) == 'INPUT' else netlist.ports_out).append(port)
            elif section == 'NETS':
                net = unescape_def(text.split()[1])
                for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text.split('+')[0]):
                    if inst == 'PIN':
                        netlist.port_nets[unescape_def(pin)] = net
                        continue
                    netlist.pins[unescape_def(inst)][unescape_def(pin)] = net
    # A port's net is named as the port by the writer
    return netlist


def read_verilog(path):
    text = open(path).read()
    netlist = Netlist()
    module = re.search(r'\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    body = module.group(2)
    for kind, width, names in re.findall(r'\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body):
        for name in [item.strip() for item in names.split(',')]:
            if width:
                high, low = [int(value) for value in width[1:-1].split(':')]
                bits = ['%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (netlist.ports_in if kind == 'input' else netlist.ports_out).extend(bits)
    assigns = re.findall(r'\bassign\s+([^=]+?)\s*=\s*([^;]+);', body)
    netlist.assigns = [(verilog_net(left), verilog_net(right)) for left, right in assigns]
    for master, name, connections in re.findall(
            r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.M | re.S):
        if master in ('input', 'output', 'wire', 'assign', 'module'):
            continue
        name = name.lstrip('\\')
        netlist.cells[name] = master
        netlist.pins[name] = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', connections):
            if not net:
                continue
            if net.startswith('{'):
                bits = [item for item in net.strip('{} ').split(',')]
                for index, bit in enumerate(reversed(bits)):
                    netlist.pins[name]['%s[%d]' % (pin, index)] = verilog_net(bit)
            else:
                netlist.pins[name][pin] = verilog_net(net)
    return netlist


def verilog_net(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip()
    if re.fullmatch(r"1'b[01]", text):
        return 'CONST' + text[-1]
    return text.replace(' ', '')


# Simulation

def register_key(name):
    return name.split('$')[0]


class Simulation:
    """Values of every net on one set of random words"""

    def __init__(self, netlist, library, width, source_value):
        self.mask = (1 << width) - 1
        self.netlist = netlist
        self.library = library
        self.values = {'CONST0': 0, 'CONST1': self.mask}
        self.source_value = source_value
        self.driver = netlist.drivers(library)
        self.aliases = dict(getattr(netlist, 'assigns', []))
        self.compiled = {}

    def run(self):
        netlist = self.netlist
        library = self.library
        for port in netlist.ports_in:
            self.values[port_net(netlist, port)] = self.source_value(('port', port))
        for name, master in netlist.cells.items():
            cell = library.get(master)
            if cell is None or not (cell['sequential'] or is_macro(cell)):
                continue
            for pin, net in netlist.pins[name].items():
                if pin not in cell['outputs']:
                    continue
                if is_macro(cell):
                    self.values[net] = self.source_value(('macro', name, pin))
                elif 'ICG' in master:
                    self.values[net] = self.source_value(('clock', name, pin))
                else:
                    state = self.source_value(('register', register_key(name)))
                    function = (cell['outputs'][pin] or '').strip().upper()
                    self.values[net] = state ^ self.mask if function in ('IQN', '!IQ') else state
        functions = {}
        for name in topological(netlist, library, self.driver):
            master = netlist.cells[name]
            cell = library[master]
            pins = netlist.pins[name]
            inputs = {pin: self.get(pins[pin]) if pin in pins else 0 for pin in cell['inputs']}
            for pin, function in cell['outputs'].items():
                if pin not in pins:
                    continue
                key = (master, pin)
                if key not in functions:
                    if function is None:
                        raise ValueError('no function for %s/%s' % key)
                    functions[key] = compile_function(function, self.mask)
                self.values[pins[pin]] = functions[key](inputs)

    def functions_of(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.library[master]['outputs'][pin], self.mask)
        return self.compiled[key]

    def get(self, net):
        seen = 0
        while net not in self.values and net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return self.values.get(net, 0)

    def value(self, net):
        return self.get(net)


def is_macro(cell):
    return not cell['sequential'] and any(function is None for function in cell['outputs'].values())


def cell_kind(master):
    match = re.match(r'^([A-Z]+\d*[A-Z]*?\d*)x', master)
    base = match.group(1) if match else master
    return base


def points(netlist, library, skipped_ports=()):
    """Pins whose function is compared: data of state, clock-gate enables, macro inputs, output ports"""
    found = {}
    for name, master in netlist.cells.items():
        cell = library.get(master)
        if cell is None:
            continue
        if cell['sequential']:
            for pin in cell['inputs']:
                if pin in cell['clock_pins'] or pin not in netlist.pins[name]:
                    continue
                if master.startswith('SDF') and pin in ('SI', 'SE'):
                    continue
                key = name if 'ICG' in master else register_key(name)
                found[('register', key, pin)] = (name, pin)
        elif is_macro(cell):
            for pin in cell['inputs']:
                if pin in cell['clock_pins'] or pin not in netlist.pins[name]:
                    continue
                found[('macro', name, pin)] = (name, pin)
    for port in netlist.ports_out:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in skipped_ports):
            continue
        found[('port', port)] = ('PORT', port)
    return found


def point_net(netlist, where):
    name, pin = where
    if name == 'PORT':
        return port_net(netlist, pin)
    return netlist.pins[name][pin]


def port_net(netlist, port):
    return netlist.port_nets.get(port, port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='DEF of the start layout')
    parser.add_argument('--reference', required=True, help='netlist of the patched RTL')
    parser.add_argument('--lib', action='append', default=[])
    parser.add_argument('--idle', required=True, help='new registers and their idle values')
    parser.add_argument('--words', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--points', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--verbose', action='store_true')
    parser.add_argument('--attempts', type=int, default=4)
    parser.add_argument('--break-edit', type=int, default=0, help='leave out this pin move (a bad case)')
    parser.add_argument('--hold', action='append', default=[], help='input port held at 0')
    parser.add_argument('--skip-port', action='append', default=[], help='output ports left out')
    args = parser.parse_args()

    # Words on which a check found a difference join the next attempt, so
    # that a net that agreed with the reference only by chance is told apart
    seeds = [args.seed]
    for attempt in range(args.attempts):
        if run(args, seeds):
            return
        seeds.append(seeds[-1] + 1)
    sys.exit('eco_patch: FAIL the patched start still differs from the reference after %d attempts' % args.attempts)


def read_idle(path):
    values = []
    excluded = []
    for line in open(path):
        line = line.split('#')[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == 'exclude':
            excluded.append((fields[1:-1], fields[-1]))
        elif fields[0] == 'any':
            excluded.append(('any', fields[1], fields[2:]))
        else:
            values.append((fields[0], int(fields[1])))
    return values, excluded


def seeded_word(key, seed, width):
    digest = hashlib.shake_256(repr((seed, key)).encode()).digest(width // 8)
    return int.from_bytes(digest, 'little')


def source_word(key, seed, width):
    # A register bus holds a small number (0 to 15) in half of the words, so
    # that decodes of addresses, opcodes and states are met often enough
    word = seeded_word(key, seed, width)
    match = re.fullmatch(r'(.*)\[(\d+)\]', key[1]) if key[0] == 'register' else None
    if match is None:
        return word
    bus, bit = match.group(1), int(match.group(2))
    small = seeded_word(('small', bus, bit), seed, width) if bit < 4 else 0
    mode = seeded_word(('mode', bus), seed, width)
    return (mode & small) | (~mode & word & ((1 << width) - 1))


LOADED = {}


def run(args, seeds):
    clock = time.time()

    def note(text):
        print('[%5.1f s] %s' % (time.time() - clock, text), flush=True)

    if not LOADED:
        LOADED['library'] = read_liberty(args.lib)
        fix_buses(LOADED['library'], args.lib, read_bus_types(args.lib))
        LOADED['start'] = read_def(args.start)
        LOADED['reference'] = read_verilog(args.reference)
        resolve_reference_ports(LOADED['reference'])
    library = LOADED['library']
    start = LOADED['start']
    reference = LOADED['reference']
    idle, excluded = read_idle(args.idle)
    note('read %d start cells, %d reference cells' % (len(start.cells), len(reference.cells)))

    unknown = sorted({master for master in list(start.cells.values()) + list(reference.cells.values())
                      if master not in library and not is_physical(master)})
    if unknown:
        sys.exit('eco_patch: no Liberty view of ' + ', '.join(unknown[:10]))

    start_registers = {register_key(name): name for name, master in start.cells.items()
                       if master in library and library[master]['sequential']}
    reference_registers = {register_key(name): name for name, master in reference.cells.items()
                           if master in library and library[master]['sequential']}
    new_registers = sorted(set(reference_registers) - set(start_registers))
    lost_registers = sorted(set(start_registers) - set(reference_registers))

    # Sources: ports, register states and macro outputs, on two sets of words
    generator = random.Random(args.seed)
    words = args.words * len(seeds)
    mask = (1 << words) - 1
    held = {('port', port): 0 for port in args.hold}
    full_words = {}
    idle_words = {}
    idle_values = {}
    for key in new_registers:
        matched = [value for pattern, value in idle if fnmatch.fnmatchcase(key, pattern)]
        if not matched:
            sys.exit('eco_patch: no idle value for the new register ' + key)
        idle_values[('register', key)] = mask if matched[0] else 0

    def full_source(key):
        if key in held:
            return held[key]
        if key not in full_words:
            combined = 0
            for seed in seeds:
                combined = (combined << args.words) | source_word(key, seed, args.words)
            full_words[key] = combined
        return full_words[key]

    def idle_source(key):
        if key in held:
            return held[key]
        if key in idle_values:
            return idle_values[key]
        if key not in idle_words:
            combined = 0
            for seed in seeds:
                combined = (combined << args.words) | source_word(key, ('idle', seed), args.words)
            idle_words[key] = combined
        return idle_words[key]

    # Codes that only the patch gives a meaning are left out of the idle words
    for entry in excluded:
        if entry[0] == 'any':
            # a register that the design keeps high exactly when one of these is high
            members = [key for key in sorted(reference_registers)
                       if any(fnmatch.fnmatchcase(key, pattern) for pattern in entry[2])]
            if not members:
                sys.exit('eco_patch: no register matches ' + ' '.join(entry[2]))
            combined = 0
            for key in members:
                combined |= idle_source(('register', key))
            idle_words[('register', entry[1])] = combined
            continue
        registers, code = entry
        states = [idle_source(('register', name)) for name in registers]
        hit = mask
        for bit, state in enumerate(states):
            hit &= state if (int(code) >> bit) & 1 else state ^ mask
        idle_words[('register', registers[0])] = states[0] ^ hit

    full_start = Simulation(start, library, words, full_source)
    full_reference = Simulation(reference, library, words, full_source)
    idle_start = Simulation(start, library, words, idle_source)
    idle_reference = Simulation(reference, library, words, idle_source)
    for simulation in (full_start, full_reference, idle_start, idle_reference):
        simulation.run()
    note('simulated both netlists on %d words, twice' % words)

    # Changed points
    start_points = points(start, library, args.skip_port)
    reference_points = points(reference, library, args.skip_port)
    changed = []
    for key, where in sorted(reference_points.items()):
        if key not in start_points:
            changed.append(key)
        elif full_start.value(point_net(start, start_points[key])) != \
                full_reference.value(point_net(reference, where)):
            changed.append(key)
    gone = sorted(set(start_points) - set(reference_points))
    note('%d changed points, %d new registers' % (len(changed), len(new_registers)))

    # Targets: a start net takes the function of the reference nets that pair
    # with it on the idle words, where they all agree
    reference_driver = reference.drivers(library)
    reference_by_idle = collections.defaultdict(set)
    for net in list(reference_driver) + [port_net(reference, port) for port in reference.ports_in]:
        reference_by_idle[idle_reference.value(net)].add(full_reference.value(net))
    start_driver = start.drivers(library)
    start_loads = start.loads(library)

    def patch(forbid):
        added = collections.OrderedDict()
        new_nets = []
        rewired = {}
        value = {}            # start net -> its function after the patch
        index = {}            # function -> a start or new net that has it
        redirect = {}         # start net -> net that its loads now read

        def new_net():
            name = 'feco_net_%d' % (len(new_nets) + 1)
            new_nets.append(name)
            return name

        # A word of all zeros or all ones can also be a wide gate by chance, so
        # only tie cells stand for constants
        def remember(net, function, tie=False):
            value[net] = function
            if tie or function not in (0, mask):
                index.setdefault(function, net)

        # Sources keep their words, and the new registers' outputs are new nets
        for port in start.ports_in:
            net = port_net(start, port)
            remember(net, full_start.value(net))
        for name, master in start.cells.items():
            cell = library.get(master)
            if cell is None or not (cell['sequential'] or is_macro(cell)):
                continue
            for pin, net in start.pins[name].items():
                if pin in cell['outputs']:
                    remember(net, full_start.value(net))
        value['CONST0'] = 0
        value['CONST1'] = mask
        reference_nets = {}
        for key in new_registers:
            name = reference_registers[key]
            connections = {}
            for pin, net in reference.pins[name].items():
                if pin in library[reference.cells[name]]['outputs']:
                    connections[pin] = new_net()
                    reference_nets[net] = connections[pin]
                    remember(connections[pin], full_reference.value(net))
            added[name] = (scan_master(reference.cells[name]), name, connections)

        def implement(net):
            """A net with the function of a reference net, reused where one exists"""
            stack = [net]
            while stack:
                current = stack[-1]
                if current in reference_nets:
                    stack.pop()
                    continue
                function = full_reference.value(current)
                if function in index:
                    reference_nets[current] = index[function]
                    stack.pop()
                    continue
                source = reference_driver.get(current)
                if source is None:
                    sys.exit('eco_patch: reference net %s has no driver' % current)
                cell_name = source[0]
                cell = library[reference.cells[cell_name]]
                if cell['sequential'] or is_macro(cell):
                    sys.exit('eco_patch: no start net has the function of %s (%s)' % (current, cell_name))
                inputs = {pin: reference.pins[cell_name].get(pin, 'CONST0') for pin in cell['inputs']}
                waiting = [item for item in inputs.values() if item not in reference_nets
                           and full_reference.value(item) not in index and item not in ('CONST0', 'CONST1')]
                if waiting:
                    stack.extend(waiting)
                    continue
                stack.pop()
                connections = {pin: item if item in ('CONST0', 'CONST1') else
                               reference_nets.get(item) or index[full_reference.value(item)]
                               for pin, item in inputs.items()}
                for pin, item in reference.pins[cell_name].items():
                    if pin in cell['outputs']:
                        connections[pin] = new_net()
                        reference_nets[item] = connections[pin]
                        remember(connections[pin], full_reference.value(item), reference.cells[cell_name].startswith('TIE'))
                added[new_cell_name(cell_name)] = (reference.cells[cell_name], cell_name, connections)
            return reference_nets[net]

        def reads(net):
            return redirect.get(net, net)

        # Only the fan-in of the changed points may change
        reference_net_of = {}
        for net in list(reference_driver) + [port_net(reference, port) for port in reference.ports_in]:
            reference_net_of.setdefault((idle_reference.value(net), full_reference.value(net)), net)
        cone = set()
        stack = [point_net(start, start_points[key]) for key in changed if key in start_points]
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            source = start_driver.get(net)
            if source is None:
                continue
            cell = library[start.cells[source[0]]]
            if cell['sequential'] or is_macro(cell):
                continue
            stack.extend(item for pin, item in start.pins[source[0]].items() if pin in cell['inputs'])

        # Walk the start logic in order with the patched inputs. Where a net of
        # that fan-in misses its target, first try to move one input pin of its
        # cell to a net that pairs with the old one on the idle words (an inserted
        # gate in the reference), else give its loads a net that has the target.
        order = topological(start, library, start_driver)
        fixes = 0
        moves = 0
        for name in order:
            master = start.cells[name]
            cell = library[master]
            pins = start.pins[name]
            inputs = {pin: value[pins[pin]] if pin in pins else 0 for pin in cell['inputs']}
            outputs = [item for item in cell['outputs'] if item in pins]
            targets_here = [reference_by_idle.get(idle_start.value(pins[item])) if pins[item] in cone else None
                            for item in outputs]
            unique = len(outputs) == 1 and targets_here[0] is not None and len(targets_here[0]) == 1
            redirected = {pin: value[redirect[pins[pin]]] for pin in cell['inputs']
                          if pin in pins and pins[pin] in redirect}
            if redirected and name not in forbid:
                # a load of a net with a new function reads it only where that serves its own target
                newer = dict(inputs)
                newer.update(redirected)
                take = True
                if unique:
                    function_of = full_start.functions_of(master, outputs[0])
                    target = next(iter(targets_here[0]))
                    if function_of(inputs) == target and function_of(newer) != target:
                        take = False
                if take:
                    for input_pin in redirected:
                        rewired[(name, input_pin)] = redirect[pins[input_pin]]
                    inputs = newer
            for pin in cell['outputs']:
                if pin not in pins:
                    continue
                net = pins[pin]
                function_of = full_start.functions_of(master, pin)
                function = function_of(inputs)
                targets = reference_by_idle.get(idle_start.value(net)) if net in cone else None
                if targets is not None and len(targets) == 1 and next(iter(targets)) != function:
                    target = next(iter(targets))
                    moved = False
                    if len([item for item in cell['outputs'] if item in pins]) == 1:
                        choices = []
                        for input_pin in cell['inputs']:
                            options = [inputs[input_pin]]
                            if input_pin in pins:
                                idle_value = idle_start.value(pins[input_pin])
                                others = reference_by_idle.get(idle_value, ())
                                if len(others) <= 12:
                                    options += sorted(option for option in others if option != inputs[input_pin])
                            choices.append((input_pin, options))
                        best = None
                        combinations = 1
                        for _, options in choices:
                            combinations *= len(options)
                        if 1 < combinations <= 65536:
                            for picks in itertools.product(*[range(len(options)) for _, options in choices]):
                                count = sum(1 for pick in picks if pick)
                                if best is not None and count >= best[0]:
                                    continue
                                trial = {input_pin: options[pick] for (input_pin, options), pick in zip(choices, picks)}
                                if function_of(trial) == target:
                                    best = (count, trial)
                        if best is not None:
                            for input_pin, option in best[1].items():
                                if option == inputs[input_pin]:
                                    continue
                                rewired[(name, input_pin)] = index[option] if option in index else \
                                    implement(reference_net_of[(idle_start.value(pins[input_pin]), option)])
                            inputs = best[1]
                            moved = True
                    if moved:
                        moves += 1
                        function = target
                        if args.verbose:
                            print('move', net, name, master, [(item, reads(pins[item])) for item in cell['inputs'] if item in pins],
                                  'targets', len(reference_by_idle.get(idle_start.value(net))))
                    else:
                        redirect[net] = index[target] if target in index else \
                            implement(reference_net_of[(idle_start.value(net), target)])
                        fixes += 1
                        if args.verbose:
                            print('fix', net, name, master, [(item, reads(pins[item])) for item in cell['inputs'] if item in pins])
                remember(net, function, master.startswith('TIE'))
        note('%d start nets take a new function, %d by a moved input pin' % (fixes + moves, moves))

        def move_origins(net):
            found = set()
            seen = set()
            stack = [net]
            while stack:
                item = stack.pop()
                if item in seen:
                    continue
                seen.add(item)
                source = start_driver.get(item)
                if source is None:
                    continue
                source_cell = library[start.cells[source[0]]]
                if source_cell['sequential'] or is_macro(source_cell):
                    continue
                source_pins = start.pins[source[0]]
                ins = [source_pins[pin] for pin in source_cell['inputs'] if pin in source_pins]
                if value.get(item) != full_start.value(item):
                    if any((source[0], pin) in rewired for pin in source_cell['inputs']):
                        found.add(source[0])
                    stack.extend(ins)
            return found

        # Every changed point must now read its reference function
        missed = 0
        origins = set()
        for key, where in reference_points.items():
            reference_net = point_net(reference, where)
            function = full_reference.value(reference_net)
            if key in start_points:
                start_where = start_points[key]
                original = point_net(start, start_where)
                current = rewired.get(start_where, original)
                if value.get(current) == function:
                    continue
                if original in redirect and value[redirect[original]] == function:
                    rewired[start_where] = redirect[original]
                    continue
                rewired[start_where] = implement(reference_net)
                missed += 1
                origins |= move_origins(original)
                if args.verbose:
                    print('direct', key, start_where, original)
            else:
                name = reference_registers[key[1]]
                added[name][2][key[2]] = implement(reference_net)
        note('%d points connected directly' % missed)
        note('%d cells to add, %d pins to move' % (len(added), len(rewired)))
        return added, new_nets, rewired, origins

    forbid = set()
    for attempt in range(6):
        added, new_nets, rewired, origins = patch(forbid)
        if not origins - forbid:
            break
        note('%d cells whose pins moved in place feed points that need the old function, so they are copied instead' % len(origins - forbid))
        forbid |= origins


    # Cells left without loads go, with their fan-in that nothing else reads
    removed = sweep(start, library, start.drivers(library), rewired, args.skip_port, added)
    note('%d cells to remove' % len(removed))

    failed = verify(args, start, reference, library, added, rewired, removed, reference_points, start_points,
                    reference_registers, seeds[-1] + 1)
    if failed:
        note('the patched start differs from the reference at %d points on new words, first %s' %
             (len(failed), ' '.join(str(item) for item in failed[0])))
        return False
    note('the patched start equals the reference at all %d points on new words' % len(reference_points))

    write_outputs(args, start, reference, library, added, rewired, removed, new_nets, new_registers,
                  reference_registers, start_registers, changed, gone, lost_registers)
    return True




def verify(args, start, reference, library, added, rewired, removed, reference_points, start_points,
           reference_registers, seed):
    patched = Netlist()
    patched.ports_in = list(start.ports_in)
    patched.ports_out = list(start.ports_out)
    patched.port_nets = dict(start.port_nets)
    gone = set(removed)
    for name, master in start.cells.items():
        if name not in gone:
            patched.cells[name] = master
            patched.pins[name] = dict(start.pins[name])
    for name, (master, source, connections) in added.items():
        patched.cells[name] = master
        patched.pins[name] = dict(connections)
    for (name, pin), net in rewired.items():
        if name == 'PORT':
            patched.port_nets[pin] = net
        elif name in patched.pins:
            patched.pins[name][pin] = net
    if args.break_edit:
        key = sorted(rewired)[args.break_edit - 1]
        patched.pins[key[0]][key[1]] = start.pins[key[0]][key[1]]
        print('eco_patch: edit %s/%s left out on purpose' % key)
    def source(key):
        if key == ('port', 'scan_en') or key[0] == 'port' and key[1] in args.hold:
            return 0
        return source_word(key, seed, args.words)

    check = Simulation(patched, library, args.words, source)
    check.run()
    golden = Simulation(reference, library, args.words, source)
    golden.run()
    failed = []
    for key, where in sorted(reference_points.items()):
        want = golden.value(point_net(reference, where))
        if key in start_points:
            have = check.value(point_net(patched, start_points[key]))
        else:
            have = check.value(patched.pins[reference_registers[key[1]]][key[2]])
        if have != want:
            failed.append(key)
            if args.verbose:
                print('verify', key, 'differs on', bin(have ^ want).count('1'), 'of', args.words, 'words')
    return failed






def scan_master(master):
    match = re.match(r'DFFHQNx(\d)_ASAP7_75t_(\w+)', master)
    if not match:
        sys.exit('eco_patch: no scan flop for ' + master)
    return 'SDFHx%s_ASAP7_75t_%s' % (min(int(match.group(1)), 4), match.group(2))


def sweep(start, library, driver, rewired, skip, added):
    loads = collections.Counter()
    for master, source, connections in added.values():
        cell = library[master]
        for pin, net in connections.items():
            if pin not in cell['outputs']:
                loads[net] += 1
    for net in rewired.values():
        loads[net] += 1
    for name, master in start.cells.items():
        cell = library.get(master)
        if cell is None:
            continue
        for pin, net in start.pins[name].items():
            if pin not in cell['outputs'] and (name, pin) not in rewired:
                loads[net] += 1
    for port in start.ports_out:
        if ('PORT', port) not in rewired:
            loads[port_net(start, port)] += 1
    removed = []
    queue = []
    for name, master in start.cells.items():
        cell = library.get(master)
        if cell is None or cell['sequential'] or is_macro(cell) or not cell['outputs']:
            continue
        queue.append(name)
    dead = set()
    while queue:
        name = queue.pop()
        if name in dead:
            continue
        cell = library[start.cells[name]]
        outputs = [net for pin, net in start.pins[name].items() if pin in cell['outputs']]
        if any(loads[net] for net in outputs):
            continue
        dead.add(name)
        removed.append(name)
        for pin, net in start.pins[name].items():
            if pin in cell['inputs'] and (name, pin) not in rewired:
                loads[net] -= 1
                if loads[net] == 0 and net in driver:
                    source = driver[net][0]
                    source_cell = library[start.cells[source]]
                    if not source_cell['sequential'] and not is_macro(source_cell):
                        queue.append(source)
    return removed


def def_name(name):
    # the layout's own spelling, braced so that Tcl leaves it alone
    return '{%s}' % name.replace('[', '\\[').replace(']', '\\]')


def write_outputs(args, start, reference, library, added, rewired, removed, new_nets, new_registers,
                  reference_registers, start_registers, changed, gone, lost_registers):
    lines = ['# Functional ECO: generated by scripts/eco_patch.py from the start layout and the reference netlist',
             '# %d cells added (%d registers), %d removed, %d pins moved, %d changed points' %
             (len(added), len(new_registers), len(removed), len(rewired), len(changed)), '']
    for net in new_nets:
        lines.append('eco_add_net %s' % net)
    lines.append('')
    for name, (master, source, connections) in added.items():
        lines.append('eco_add_inst %s %s' % (def_name(name), master))
        for pin, net in sorted(connections.items()):
            lines.append('eco_connect %s %s %s' % (def_name(name), pin, def_name(net)))
    lines.append('')
    for (name, pin), net in sorted(rewired.items()):
        if name == 'PORT':
            lines.append('eco_connect_port %s %s' % (def_name(pin), def_name(net)))
        else:
            lines.append('eco_connect %s %s %s' % (def_name(name), pin, def_name(net)))
    lines.append('')
    for name in removed:
        lines.append('eco_remove_inst %s' % def_name(name))
    lines.append('')
    for key in new_registers:
        name = reference_registers[key]
        lines.append('eco_register %s %s' % (def_name(name), def_name(clock_reference(reference, name, start_registers))))
    with open(args.edits, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    with open(args.points, 'w') as handle:
        handle.write('# Points whose function the patch changes: generated by scripts/eco_patch.py\n')
        for key in changed:
            handle.write(' '.join(str(item) for item in key) + '\n')
    units = collections.Counter(name.split('.')[0] if '.' in name else 'top' for name in added)
    with open(args.report, 'w') as handle:
        handle.write('changed points %d\nnew registers %d\nlost registers %d\nadded %d\nremoved %d\n'
                     'moved pins %d\nnew nets %d\n' % (len(changed), len(new_registers), len(lost_registers),
                                                     len(added), len(removed), len(rewired), len(new_nets)))
        handle.write('added by unit %s\n' % dict(units))
        handle.write('points gone %s\n' % gone)
    print(open(args.report).read())


def clock_reference(reference, name, start_registers):
    # an existing register of the same clock net and unit
    clock = reference.pins[name].get('CLK')
    unit = name.split('.')[0]
    same = [other for other, master in reference.cells.items()
            if other != name and reference.pins[other].get('CLK') == clock and register_key(other) in start_registers]
    if not same:
        sys.exit('eco_patch: no register shares the clock of ' + name)
    same.sort(key=lambda other: (other.split('.')[0] != unit, other))
    return start_registers[register_key(same[0])]


def is_physical(master):
    return bool(re.match(r'(TAPCELL|FILLER|DECAP|FILLERxp5)', master))




def new_cell_name(reference_cell):
    unit, _, leaf = reference_cell.rpartition('.')
    leaf = 'feco' + leaf if leaf.startswith('_') else 'feco_' + leaf
    return unit + '.' + leaf if unit else leaf




def resolve_alias(netlist, net):
    aliases = dict(netlist.assigns)
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net




def topological(netlist, library, driver):
    order = []
    state = {}
    for name in netlist.cells:
        if name in state:
            continue
        stack = [(name, False)]
        while stack:
            current, done = stack.pop()
            if done:
                state[current] = 2
                cell = library.get(netlist.cells[current])
                if cell and not cell['sequential'] and not is_macro(cell):
                    order.append(current)
                continue
            if state.get(current) == 2:
                continue
            if state.get(current) == 1:
                continue
            state[current] = 1
            stack.append((current, True))
            cell = library.get(netlist.cells[current])
            if cell is None or cell['sequential'] or is_macro(cell):
                continue
            for pin, net in netlist.pins[current].items():
                if pin in cell['outputs']:
                    continue
                source = driver.get(net)
                if source and source[0] != '=' and state.get(source[0]) != 2:
                    stack.append((source[0], False))
    return order


def fix_buses(library, paths, widths):
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            cell = library.get(match.group(1))
            body = block_at(text, match.end() - 1)
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = block_at(body, bus.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', bus_body).group(1)
                type_name = re.search(r'bus_type\s*:\s*"?(\w+)', bus_body).group(1)
                for bit in range(widths.get(type_name, 0)):
                    pin = '%s[%d]' % (bus.group(1), bit)
                    if direction == 'output':
                        cell['outputs'][pin] = None
                    elif pin not in cell['inputs']:
                        cell['inputs'].append(pin)


def resolve_reference_ports(reference):
    reference.port_nets = {port: resolve_alias(reference, port) for port in reference.ports_out + reference.ports_in}




if __name__ == '__main__':
    main()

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
    parser.add_argument('--permute', help='registers whose bits the changed logic reads in another order')
    parser.add_argument('--small-bits', type=int, default=0,
                        help='also give register buses numbers below 2^N in a quarter of the words')
    parser.add_argument('--force-point', action='append', default=[],
                        help='register whose input counts as changed although the words may not show it')
    args = parser.parse_args()
    global WIDE_BITS
    WIDE_BITS = args.small_bits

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


def read_permutation(path, start_registers):
    """Lines 'TARGET SOURCE [whole]': logic that read register TARGET now reads SOURCE; * stands for the same
    text in both. Lines marked whole may also be applied to a point's whole fan-in at once."""
    pairs = {}
    whole = set()
    for number, line in enumerate(open(path), start=1):
        line = line.split('#')[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) not in (2, 3) or fields[2:] not in ([], ['whole']):
            sys.exit('eco_patch: %s:%d: line not understood: %s' % (path, number, line))
        target, source = fields[:2]
        pattern = re.compile(re.escape(target).replace(r'\*', '(.+?)') + '$')
        found = 0
        for key in sorted(start_registers):
            match = pattern.match(key)
            if not match:
                continue
            other = source
            for group in match.groups():
                other = other.replace('*', group, 1)
            if other not in start_registers:
                sys.exit('eco_patch: %s:%d: no register %s for %s' % (path, number, other, key))
            pairs[('register', key)] = ('register', other)
            if fields[2:]:
                whole.add(('register', key))
            found += 1
        if not found:
            sys.exit('eco_patch: %s:%d: no register matches %s' % (path, number, target))
    return pairs, whole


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
    value = (mode & small) | (~mode & word & ((1 << width) - 1))
    if not WIDE_BITS:
        return value
    # With --small-bits, half of the other words hold a number below 2^N,
    # so that compares of lengths against small limits meet their edges
    wide_mode = seeded_word(('wide', bus), seed, width) & ~mode
    wide = seeded_word(('wide', bus, bit), seed, width) if bit < WIDE_BITS else 0
    return (value & ~wide_mode) | (wide_mode & wide)


WIDE_BITS = 0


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

    # The start with the permuted registers read in place of the listed ones
    permuted_start = None
    whole_start = None
    pairs = {}
    if args.permute:
        pairs, whole = read_permutation(args.permute, start_registers)
        permuted_start = Simulation(start, library, words, lambda key: full_source(pairs.get(key, key)))
        permuted_start.run()
        whole_start = Simulation(start, library, words,
                                 lambda key: full_source(pairs[key] if key in whole else key))
        whole_start.run()
        note('simulated the start with %d registers permuted, %d of them also alone' % (len(pairs), len(whole)))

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
        elif key[0] == 'register' and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.force_point):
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

    start_nets = {net for pins in start.pins.values() for net in pins.values()}
    start_nets.update(port_net(start, port) for port in start.ports_in + start.ports_out)

    def patch(forbid):
        added = collections.OrderedDict()
        new_nets = []
        skipped = [0]
        rewired = {}
        value = {}            # start net -> its function after the patch
        index = {}            # function -> a start or new net that has it
        redirect = {}         # start net -> net that its loads now read

        # Names of a start that an earlier ECO made are skipped
        def new_net():
            number = len(new_nets) + 1 + skipped[0]
            while 'feco_net_%d' % number in start_nets:
                number += 1
                skipped[0] += 1
            name = 'feco_net_%d' % number
            new_nets.append(name)
            return name

        def new_cell(name):
            while name in start.cells or name in added:
                name += '_r'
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
                added[new_cell(new_cell_name(cell_name))] = (reference.cells[cell_name], cell_name, connections)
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

        settled = set()
        if permuted_start is not None:
            forced = {key for key in changed if key[0] == 'register' and
                      any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.force_point)}
            settled = permute_pass(start, library, start_driver, start_loads, full_start, permuted_start, whole_start, pairs, whole,
                                   forced,
                                   full_reference, reference, reference_points, start_points, changed,
                                   added, rewired, remember, new_net, note)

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
            inputs = {pin: value[rewired.get((name, pin), pins[pin])] if pin in pins else 0 for pin in cell['inputs']}
            outputs = [item for item in cell['outputs'] if item in pins]
            targets_here = [reference_by_idle.get(idle_start.value(pins[item]))
                            if pins[item] in cone and pins[item] not in settled else None for item in outputs]
            unique = len(outputs) == 1 and targets_here[0] is not None and len(targets_here[0]) == 1
            redirected = {pin: value[redirect[pins[pin]]] for pin in cell['inputs']
                          if pin in pins and pins[pin] in redirect and (name, pin) not in rewired}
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
                targets = reference_by_idle.get(idle_start.value(net)) if net in cone and net not in settled else None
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




def permute_pass(start, library, driver, loads, full, permuted_all, permuted, permuted_registers, whole, forced,
                 full_reference, reference,
                 reference_points, start_points, changed, added, rewired, remember, new_net, note):
    """Changed points whose new function is the start's own logic reading other register bits.

    A point equal to the start with the registers marked whole permuted (or named by --force-point) has
    its fan-in take the permuted bits: logic that only such points read takes them where it stands, and
    where other loads share a net, the points' loads move to a net of the permuted function, found or
    copied. Any other changed point takes the permuted bits pin by pin, at pins that read a net of the
    permuted registers alone, while that brings it to the reference on the words. Returns the nets of
    the points' fan-in, which the walk then leaves alone."""
    def combinational(name):
        cell = library.get(start.cells[name])
        return cell is not None and not cell['sequential'] and not is_macro(cell)

    explained = []
    for key in changed:
        if key not in start_points:
            continue
        where = start_points[key]
        net = point_net(start, where)
        want = full_reference.value(point_net(reference, reference_points[key]))
        if permuted.value(net) == want and (full.value(net) != want or key in forced):
            explained.append(where)

    settled = set()
    cone_cells = set()
    stack = [point_net(start, where) for where in explained]
    while stack:
        net = stack.pop()
        if net in settled:
            continue
        settled.add(net)
        source = driver.get(net)
        if source is None or not combinational(source[0]):
            continue
        cone_cells.add(source[0])
        cell = library[start.cells[source[0]]]
        stack.extend(item for pin, item in start.pins[source[0]].items() if pin in cell['inputs'])

    port_loads = collections.defaultdict(list)
    for port in start.ports_out:
        port_loads[port_net(start, port)].append(('PORT', port))

    def loads_of(net):
        return loads.get(net, []) + port_loads.get(net, [])

    by_function = collections.defaultdict(list)
    for net in sorted(driver):
        by_function[full.value(net)].append(net)
    for port in start.ports_in:
        by_function[full.value(port_net(start, port))].append(port_net(start, port))

    sigma_pins = set(explained)
    converted = set()
    frozen = set()
    pinned = set()
    copies = {}
    copy_values = {}
    moved_cells = set()

    def fan_in(net, limit=400):
        cells = set()
        stack = [net]
        while stack:
            item = stack.pop()
            source = driver.get(item)
            if source is None or not combinational(source[0]) or source[0] in cells:
                continue
            cells.add(source[0])
            if len(cells) > limit:
                return None
            cell = library[start.cells[source[0]]]
            stack.extend(value for pin, value in start.pins[source[0]].items() if pin in cell['inputs'])
        return cells

    domain = {key[1] for key in permuted_registers}
    mapped_all = {key[1]: value[1] for key, value in permuted_registers.items()}
    mapped_whole = {key[1]: value[1] for key, value in permuted_registers.items() if key in whole}
    whole_domain = set(mapped_whole)
    support = {}

    def support_of(net):
        if net in support:
            return support[net]
        stack = [(net, False)]
        while stack:
            item, done = stack.pop()
            if item in support and not done:
                continue
            source = driver.get(item)
            if source is None:
                support[item] = frozenset()
                continue
            name = source[0]
            if not combinational(name):
                cell = library.get(start.cells[name])
                support[item] = frozenset([register_key(name)]) if cell and cell['sequential'] else frozenset([name])
                continue
            cell = library[start.cells[name]]
            inputs = [value for pin, value in start.pins[name].items() if pin in cell['inputs']]
            if done:
                found = set()
                for value in inputs:
                    found |= support[value]
                support[item] = frozenset(found)
            else:
                stack.append((item, True))
                stack.extend((value, False) for value in inputs if value not in support)
        return support[net]

    def permuted_net(net, reader, sim=None):
        sim = sim or permuted
        mapped = mapped_all if sim is permuted_all else mapped_whole
        target = sim.value(net)
        # a net that reads no permuted register keeps its function, which for
        # the whole-fan-in pass is told from the structure, since its words
        # seldom show the change
        if (sim is permuted and not support_of(net) & whole_domain) or (sim is permuted_all and target == full.value(net)):
            return net
        if (id(sim), net) in copies:
            return copies[(id(sim), net)]
        # a net of the same function on these words must also read the mapped registers
        wanted = frozenset(mapped.get(item, item) for item in support_of(net))
        # Only a net of a few sources is told apart from others on these words
        # for certain; a wider one is copied
        for candidate in by_function.get(target, []) if len(wanted) <= 6 else []:
            if support_of(candidate) != wanted:
                continue
            cells = fan_in(candidate)
            if cells is None or reader in cells or cells & converted or cells & moved_cells:
                continue
            frozen.update(cells)
            pinned.add(candidate)
            remember(candidate, full.value(candidate))
            copies[(id(sim), net)] = candidate
            return candidate
        source = driver.get(net)
        if source is None or not combinational(source[0]):
            sys.exit('eco_patch: no net has the permuted function of %s' % net)
        name, out_pin = source
        master = start.cells[name]
        cell = library[master]
        connections = {}
        for pin, item in start.pins[name].items():
            if pin in cell['inputs']:
                connections[pin] = permuted_net(item, name, sim)
        outputs = {}
        for pin in cell['outputs']:
            if pin in start.pins[name]:
                connections[pin] = new_net()
                outputs[pin] = connections[pin]
        unit = name.rpartition('.')[0]
        copy = (unit + '.' if unit else '') + 'feco_permuted_%d' % (len(copies) + 1)
        while copy in start.cells or copy in added:
            copy += '_r'
        added[copy] = (master, name, connections)
        for pin, item in outputs.items():
            remember(item, sim.value(start.pins[name][pin]))
            copy_values[item] = sim.value(start.pins[name][pin])
        copies[(id(sim), net)] = outputs[out_pin]
        return outputs[out_pin]

    order = [name for name in topological(start, library, driver) if name in cone_cells]
    for name in reversed(order):
        cell = library[start.cells[name]]
        pins = start.pins[name]
        affected = [pins[pin] for pin in cell['outputs'] if pin in pins and support_of(pins[pin]) & whole_domain]
        wanting = {net: [load for load in loads_of(net) if load in sigma_pins] for net in affected}
        if not any(wanting.values()):
            continue
        whole = name not in frozen and all(len(wanting[net]) == len(loads_of(net)) and net not in pinned for net in affected)
        if whole:
            converted.add(name)
            sigma_pins.update((name, pin) for pin in cell['inputs'] if pin in pins)
            continue
        for net in affected:
            for load in wanting[net]:
                rewired[load] = permuted_net(net, load[0])
                moved_cells.add(load[0])

    # Permuted loads of register, macro and port nets
    for load in sorted(sigma_pins):
        if load in rewired:
            continue
        net = port_net(start, load[1]) if load[0] == 'PORT' else start.pins[load[0]][load[1]]
        source = driver.get(net)
        if source is not None and combinational(source[0]):
            continue
        if support_of(net) & whole_domain:
            rewired[load] = permuted_net(net, load[0])
            moved_cells.add(load[0])

    moved = len([load for load in rewired if load in sigma_pins])
    note('%d changed points are the start with the registers permuted: %d cells take the permuted inputs, '
         '%d pins move' % (len(explained), len(converted), moved))

    # Points that read both orders, such as the FCS, whose start value follows
    # the length while its step reads the data, and every register loaded
    # under an enable that the data can stall. Of the pins in such a point's
    # fan-in that read a net of the permuted registers alone from logic that
    # reads other sources too, those that bring the point nearer to the
    # reference take the permuted function, one pin at a time or else two,
    # and the point must then equal the reference.
    def evaluate(net, overrides, memo):
        stack = [net]
        while stack:
            item = stack[-1]
            if item in memo:
                stack.pop()
                continue
            source = driver.get(item)
            if source is None or not combinational(source[0]):
                memo[item] = full.value(item)
                stack.pop()
                continue
            name, pin = source
            cell = library[start.cells[name]]
            pins = start.pins[name]
            waiting = [pins[other] for other in cell['inputs'] if other in pins and (name, other) not in overrides
                       and pins[other] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            inputs = {other: overrides[(name, other)] if (name, other) in overrides else
                      memo[pins[other]] if other in pins else 0 for other in cell['inputs']}
            memo[item] = full.functions_of(start.cells[name], pin)(inputs)
        return memo[net]

    def pure(net):
        found = support_of(net)
        return bool(found) and found <= domain and permuted_all.value(net) != full.value(net)

    def final(load):
        target = rewired[load]
        return copy_values.get(target, full.value(target))

    changed_pins = {start_points[key] for key in changed if key in start_points}
    point_pins = set(start_points.values())
    reach = {}

    def reaches_unchanged(net):
        if net in reach:
            return reach[net]
        seen = set()
        stack = [net]
        found = False
        while stack and not found:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            if reach.get(item):
                found = True
                break
            for load in loads_of(item):
                if load in point_pins or load[0] == 'PORT':
                    if load not in changed_pins:
                        found = True
                        break
                    continue
                name = load[0]
                if not combinational(name):
                    continue
                cell = library[start.cells[name]]
                stack.extend(value for pin, value in start.pins[name].items() if pin in cell['outputs'])
        reach[net] = found
        return found

    mixed = 0
    left = []
    overrides = {load: final(load) for load in rewired}
    solved = []
    pending = []
    for key in changed:
        if key not in start_points or start_points[key] in explained:
            continue
        where = start_points[key]
        cells = fan_in(point_net(start, where), limit=5000)
        if cells is None:
            left.append(key)
            continue
        pending.append((len(cells), key, where, cells))
    # narrow points first, so that a wide one cannot settle shared logic for them
    for _, key, where, cells in sorted(pending):
        point = point_net(start, where)
        want = full_reference.value(point_net(reference, reference_points[key]))
        candidates = []
        for name in sorted(cells):
            cell = library[start.cells[name]]
            pins = start.pins[name]
            if name in frozen or any(pure(pins[pin]) for pin in cell['outputs'] if pin in pins):
                continue
            candidates.extend((name, pin) for pin in cell['inputs'] if pin in pins and pure(pins[pin]))
        if pure(point):
            candidates.append(where)
        candidates = [load for load in candidates if load not in overrides]

        def miss(trial, point=point, where=where, want=want):
            have = trial[where] if where in trial else evaluate(point, trial, {})
            return bin(have ^ want).count('1')

        def with_pins(trial, loads):
            trial = dict(trial)
            for load in loads:
                net = port_net(start, load[1]) if load[0] == 'PORT' else start.pins[load[0]][load[1]]
                trial[load] = permuted_all.value(net)
            return trial

        def keeps_solved(trial, loads):
            touched = {load[0] for load in loads}
            for other_point, other_where, other_want, other_cells in solved:
                if touched & other_cells or other_where in loads:
                    have = trial[other_where] if other_where in trial else evaluate(other_point, trial, {})
                    if have != other_want:
                        return False
            return True

        # First every such pin of a cell that reaches changed points alone,
        # since a pin whose effect these words do not show is then still taken
        chosen = dict(overrides)
        best = miss(chosen)
        def reader_safe(load):
            if load == where or load[0] == 'PORT':
                return True
            cell = library[start.cells[load[0]]]
            return not any(reaches_unchanged(net) for pin, net in start.pins[load[0]].items() if pin in cell['outputs'])

        whole_set = [load for load in candidates if reader_safe(load)]
        if best and whole_set:
            trial = with_pins(chosen, whole_set)
            if miss(trial) == 0 and keeps_solved(trial, whole_set):
                chosen, best = trial, 0
        while best:
            trials = [(load,) for load in candidates if load not in chosen]
            step = None
            for picks in trials:
                trial = with_pins(chosen, picks)
                count = miss(trial)
                if count < best and (step is None or count < step[0]) and keeps_solved(trial, picks):
                    step = (count, picks)
            if step is None and len(trials) <= 60:
                for first, second in itertools.combinations([load for (load,) in trials], 2):
                    trial = with_pins(chosen, (first, second))
                    count = miss(trial)
                    if count < best and (step is None or count < step[0]) and keeps_solved(trial, (first, second)):
                        step = (count, (first, second))
            if step is None:
                break
            best = step[0]
            chosen = with_pins(chosen, step[1])
        # A pin of a cell that reaches changed points alone, which these words
        # leave without effect (the small numbers can mask it), still takes the
        # permuted function where that keeps the point equal
        if not best:
            for load in whole_set:
                if load in chosen:
                    continue
                trial = with_pins(chosen, (load,))
                if miss(trial) == 0 and keeps_solved(trial, (load,)):
                    chosen = trial
        if best:
            left.append(key)
            continue
        for load in chosen:
            if load not in overrides:
                rewired[load] = permuted_net(point_net(start, load) if load[0] != 'PORT' else port_net(start, load[1]),
                                             load[0], permuted_all)
                moved_cells.add(load[0])
                overrides[load] = chosen[load]
        solved.append((point, where, want, cells))
        for name in cells:
            cell = library[start.cells[name]]
            settled.update(value for pin, value in start.pins[name].items() if pin in cell['outputs'])
        mixed += 1
    note('%d further changed points take the permuted function at some of their pins, %d are left; '
         '%d cells copied in all' % (mixed, len(left), len(copies) - len(pinned)))
    return settled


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

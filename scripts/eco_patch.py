#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist onto a routed one.

Both netlists are simulated with the same random words on every register,
input port and macro output, matched by name. An endpoint (a register's D,
a clock gate's enables, a macro input, an output port) whose word differs
marks a change. Nets of the new netlist whose word the old netlist lacks are
then built in the old one, as copies of their new driving cells, down to
nets that both netlists already share. Where such a net, with the new
registers at their reset value, equals an old net that feeds only changed
endpoints, the copy takes over that old net's driver, so its buffers and
loads stay. Old cells left without loads are removed. The result is a Tcl
file of database edits and a report.
"""

import argparse
import copy
import random
import re
import sys
from collections import defaultdict, deque

# LIBERTY

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as handle:
            for raw in handle:
                line = raw.strip()
                header = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
                if header:
                    kind, name = header.groups()
                    if kind == 'cell' and depth == 1:
                        cell = cells.setdefault(name, {'pins': {}, 'kind': 'comb'})
                        cell_depth = depth
                    elif kind in ('pin', 'bus') and cell is not None and depth == cell_depth + 1:
                        pin = cell['pins'].setdefault(name, {'dir': None, 'function': None, 'bus': kind == 'bus'})
                        pin_depth = depth
                    elif kind in ('ff', 'latch', 'statetable') and cell is not None and depth == cell_depth + 1:
                        cell['kind'] = 'seq'
                elif cell is not None and line.startswith('clock_gating_integrated_cell'):
                    cell['kind'] = 'icg'
                elif pin is not None:
                    attr = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
                    if attr:
                        pin['dir' if attr.group(1) == 'direction' else 'function'] = attr.group(2).strip()
                depth += line.count('{') - line.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text, inputs):
    """Liberty Boolean function to a Python expression over words."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'&|^*+]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(M ^ {primary()})'
        if token == '(':
            value = expr()
            take()
        elif token == '0':
            value = '0'
        elif token == '1':
            value = 'M'
        else:
            if token not in inputs:
                raise ValueError(f'unknown pin {token} in {text}')
            value = f'v[{inputs.index(token)}]'
        while peek() == "'":
            take()
            value = f'(M ^ {value})'
        return value

    def term():
        value = primary()
        while peek() is not None and (peek() in '&*' or re.match(r"[A-Za-z_(!01]", peek())):
            if peek() in '&*':
                take()
            value = f'({value} & {primary()})'
        return value

    def xor():
        value = term()
        while peek() == '^':
            take()
            value = f'({value} ^ {term()})'
        return value

    def expr():
        value = xor()
        while peek() in ('|', '+'):
            take()
            value = f'({value} | {xor()})'
        return value

    result = expr()
    if position != len(tokens):
        raise ValueError(f'cannot parse {text}')
    return result

# NETLIST

class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.insts = {}           # name -> (master, {pin: net})
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.top = re.search(r'module\s+(\w+)', text).group(1)
        body = text[text.index(');', text.index('module')) + 2:text.rindex('endmodule')]
        for statement in self._statements(body):
            self._statement(statement)

    @staticmethod
    def _statements(body):
        current = []
        index = 0
        length = len(body)
        while index < length:
            char = body[index]
            if char == '\\':
                end = index
                while end < length and not body[end].isspace():
                    end += 1
                current.append(body[index:end + 1])
                index = end + 1
                continue
            if char == ';':
                yield ''.join(current).strip()
                current = []
            else:
                current.append(char)
            index += 1

    @staticmethod
    def _name(token):
        token = token.strip()
        if token.startswith('\\'):
            return token[1:].strip()
        return token

    def _statement(self, statement):
        if not statement:
            return
        words = statement.split(None, 1)
        if words[0] in ('input', 'output', 'wire', 'inout'):
            rest = words[1]
            width = re.match(r'\[(\d+):(\d+)\]\s*', rest)
            names = rest[width.end():] if width else rest
            for name in names.split(','):
                name = self._name(name)
                bits = [name] if not width else [f'{name}[{i}]' for i in range(int(width.group(2)), int(width.group(1)) + 1)] \
                    if int(width.group(1)) >= int(width.group(2)) else [f'{name}[{i}]' for i in range(int(width.group(1)), int(width.group(2)) + 1)]
                if words[0] == 'input':
                    self.inputs.extend(bits)
                elif words[0] == 'output':
                    self.outputs.extend(bits)
            return
        if words[0] == 'assign':
            raise ValueError(f'assign not handled: {statement[:80]}')
        match = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise ValueError(f'cannot parse: {statement[:120]}')
        master, name, pins = match.groups()
        name = self._name(name)
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)', pins):
            net = net.strip()
            if not net:
                continue
            if net.startswith('{'):
                parts = [self._name(p) for p in self._split_concat(net[1:-1])]
                for bit, part in enumerate(reversed(parts)):
                    connections[f'{pin}[{bit}]'] = part
            else:
                connections[pin] = self._name(net)
        self.insts[name] = (master, connections)

    @staticmethod
    def _split_concat(text):
        parts, current, index = [], '', 0
        while index < len(text):
            char = text[index]
            if char == '\\':
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current += text[index:end + 1]
                index = end + 1
                continue
            if char == ',':
                parts.append(current.strip())
                current = ''
            else:
                current += char
            index += 1
        if current.strip():
            parts.append(current.strip())
        return parts


def pin_direction(library, master, pin):
    cell = library.get(master)
    if cell is None:
        raise KeyError(f'no Liberty cell {master}')
    base = pin.split('[')[0]
    info = cell['pins'].get(base)
    if info is None:
        raise KeyError(f'no pin {base} on {master}')
    return info['dir']


class Graph:
    """Connectivity and simulation of one netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for port in netlist.inputs:
            self.driver[port] = ('port', port)
        for port in netlist.outputs:
            self.loads[port].append(('port', port))
        for name, (master, pins) in netlist.insts.items():
            for pin, net in pins.items():
                direction = pin_direction(library, master, pin)
                if direction == 'output':
                    if net in self.driver:
                        raise ValueError(f'net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, inst):
        master = self.netlist.insts[inst][0]
        return self.library[master]['kind']

    def is_macro(self, inst):
        master = self.netlist.insts[inst][0]
        return any(info['bus'] for info in self.library[master]['pins'].values())

    def simulate(self, source_words, mask):
        """Words of every net; source_words maps ('port', name) or (inst, pin) to a word."""
        words = {}
        pending = []
        for net, (inst, pin) in self.driver.items():
            if inst == 'port' or self.kind(inst) != 'comb' or self.is_macro(inst):
                key = (inst, pin)
                if key not in source_words:
                    raise KeyError(f'no word for {key}')
                words[net] = source_words[key]
        functions = {}
        order = self.topological()
        for inst in order:
            master, pins = self.netlist.insts[inst]
            cell = self.library[master]
            inputs = sorted(p for p, info in cell['pins'].items() if info['dir'] == 'input')
            values = [words.get(pins.get(p), 0) for p in inputs]
            for pin, info in cell['pins'].items():
                if info['dir'] != 'output' or pin not in pins:
                    continue
                key = (master, pin)
                if key not in functions:
                    functions[key] = eval('lambda v, M: ' + compile_function(info['function'], inputs))
                words[pins[pin]] = functions[key](values, mask)
        return words

    def topological(self):
        if hasattr(self, '_order'):
            return self._order
        pending = {}
        ready = deque()
        for inst, (master, pins) in self.netlist.insts.items():
            if self.kind(inst) != 'comb' or self.is_macro(inst):
                continue
            count = 0
            for pin, net in pins.items():
                if pin_direction(self.library, master, pin) == 'input':
                    source = self.driver.get(net)
                    if source and source[0] != 'port' and self.kind(source[0]) == 'comb' \
                            and not self.is_macro(source[0]):
                        count += 1
            pending[inst] = count
            if count == 0:
                ready.append(inst)
        order = []
        while ready:
            inst = ready.popleft()
            order.append(inst)
            master, pins = self.netlist.insts[inst]
            for pin, net in pins.items():
                if pin_direction(self.library, master, pin) != 'output':
                    continue
                for load, load_pin in self.loads.get(net, []):
                    if load in pending and pending[load] > 0:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(pending):
            raise ValueError('combinational loop')
        self._order = order
        return order

# ENDPOINTS AND SOURCES

# A clock gate's SE and a scan flop's SE and SI belong to scan, which layout adds.
SEQ_DATA_PINS = {'D', 'ENA', 'SETN', 'RESETN'}


def endpoints(graph, skip_ports):
    """(inst, pin) or ('port', name) keys of every compared endpoint, with the net on it."""
    result = {}
    for inst, (master, pins) in graph.netlist.insts.items():
        kind = graph.kind(inst)
        if kind == 'seq' and master.startswith('SDFH'):
            data_pins = {'D'}
        elif kind in ('seq', 'icg'):
            data_pins = SEQ_DATA_PINS
        elif graph.is_macro(inst):
            data_pins = None
        else:
            continue
        for pin, net in pins.items():
            if pin_direction(graph.library, master, pin) != 'input':
                continue
            base = pin.split('[')[0]
            if data_pins is not None and base not in data_pins:
                continue
            if data_pins is None and base.lower().startswith('clk'):
                continue
            result[(inst, pin)] = net
    for port in graph.netlist.outputs:
        if any(re.fullmatch(p, port) for p in skip_ports):
            continue
        result[('port', port)] = port
    return result


def bus_groups(keys):
    groups = defaultdict(list)
    for key in sorted(keys):
        inst, pin = key
        name = pin if inst == 'port' else inst
        match = re.match(r'(.*)\[(\d+)\](.*)$', name)
        if match:
            groups[('bus', match.group(1), match.group(3), inst == 'port')].append((int(match.group(2)), key))
    return groups


def source_words(keys, patterns, seed, resets):
    """Random words for sources. The first patterns step every bus of up to 12 bits through all its values,
    and some others give each bus a structured value (a small number, a run of ones from bit 0, one bit,
    all equal), so that decoders and priority chains also switch."""
    generator = random.Random(seed)
    mask = (1 << patterns) - 1
    words = {key: generator.getrandbits(patterns) for key in sorted(keys)}
    groups = [sorted(group) for _, group in sorted(bus_groups(keys).items())]
    sweep = patterns // 2
    kinds = ['sweep'] * sweep + [generator.choice(('random', 'random', 'small', 'narrow', 'run', 'onehot', 'equal'))
                                 for _ in range(patterns - sweep)]
    bus_bits = {key: [] for group in groups for _, key in group}
    for group in groups:
        width = max(bit for bit, _ in group) + 1
        values = []
        offset = generator.randrange(1 << width)
        for index, kind in enumerate(kinds):
            if kind == 'sweep':
                values.append((index + offset) % (1 << width) if width <= 12 else None)
            elif kind == 'small':
                values.append(generator.randrange(1 << generator.randint(1, min(width, 16))))
            elif kind == 'narrow':
                values.append(generator.randrange(128))
            elif kind == 'run':
                ones = (1 << generator.randint(0, width)) - 1
                values.append(ones if generator.random() < 0.5 else ~ones & ((1 << width) - 1))
            elif kind == 'onehot':
                values.append(1 << generator.randrange(width) if generator.random() < 0.8 else 0)
            elif kind == 'equal':
                values.append((1 << width) - 1 if generator.random() < 0.5 else 0)
            else:
                values.append(None)
        structured = int(''.join('0' if value is None else '1' for value in reversed(values)), 2)
        for bit, key in group:
            word = int(''.join('1' if value is not None and (value >> bit) & 1 else '0'
                               for value in reversed(values)), 2)
            words[key] = (words[key] & ~structured & mask) | word
    for key, value in resets.items():
        words[key] = mask if value else 0
    return words


def register_state_key(graph, inst):
    """The key under which a register's or clock gate's output word is given."""
    master, pins = graph.netlist.insts[inst]
    return inst

# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='routed netlist of the start database')
    parser.add_argument('--new', required=True, help='resynthesized netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--reset', action='append', default=[],
                        help='NEWREG=0|1: value of a new register at reset, for the takeover match')
    parser.add_argument('--skip-port', action='append', default=[], help='output ports not compared (regex)')
    parser.add_argument('--patterns', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--force', action='append', default=[],
                        help='registers (regex) whose D cone is copied even where the patterns show no change')
    parser.add_argument('--verilog', help='patched netlist, for the equivalence check ahead of layout')
    parser.add_argument('--rare', type=int, default=64,
                        help='a word with fewer ones or zeros than this is never matched')
    parser.add_argument('--takeover-cells', type=int, default=8,
                        help='a takeover that needs more new cells than this is not made')
    parser.add_argument('--delta-nets', type=int, default=120,
                        help='nets of the new cone searched for the term of a combined patch')
    parser.add_argument('--delta-evidence', type=int, default=8,
                        help='patterns on which old and new must differ before a combined patch is tried')
    parser.add_argument('--debug', action='store_true')
    parser.add_argument('--rounds', type=int, default=20)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Graph(Netlist(args.old), library)
    new = Graph(Netlist(args.new), library)
    mask = (1 << args.patterns) - 1

    # Sources: registers and clock gates by instance, macro outputs and input ports by name.
    def sources(graph):
        keys = {}
        for net, (inst, pin) in graph.driver.items():
            if inst == 'port':
                keys[('port', pin)] = ('port', pin)
            elif graph.kind(inst) in ('seq', 'icg'):
                keys[(inst, pin)] = (inst, 'Q')
            elif graph.is_macro(inst):
                keys[(inst, pin)] = (inst, pin)
        return keys

    old_sources = sources(old)
    new_sources = sources(new)
    state_keys = set(old_sources.values()) | set(new_sources.values())
    words = source_words(state_keys, args.patterns, args.seed, {})

    def driven_words(graph, source_keys, base):
        result = {}
        for key, state in source_keys.items():
            inst, pin = key
            word = base[state]
            if inst != 'port' and pin.startswith('QN'):
                word ^= mask
            result[key] = word
        return result

    new_regs = sorted({state[0] for state in new_sources.values()
                       if state[0] != 'port' and state[0] not in old.netlist.insts})
    resets = {}
    for item in args.reset:
        pattern, value = item.rsplit('=', 1)
        for inst in new_regs:
            if re.fullmatch(pattern, inst):
                resets[(inst, 'Q')] = int(value)
    unset = [inst for inst in new_regs if (inst, 'Q') not in resets and new.kind(inst) == 'seq']
    reset_words = dict(words)
    for key, value in resets.items():
        reset_words[key] = mask if value else 0

    new_words = new.simulate(driven_words(new, new_sources, words), mask)
    new_reset_words = new.simulate(driven_words(new, new_sources, reset_words), mask)

    old_ends = endpoints(old, args.skip_port)
    new_ends = endpoints(new, args.skip_port)
    if args.debug:
        constant = [net for net, word in new_words.items() if word in (0, mask)]
        print(f'debug: {len(constant)} new nets constant over the patterns', file=sys.stderr)
        for net in constant[:40]:
            print('debug constant', net, new.driver.get(net), file=sys.stderr)
    missing = [key for key in new_ends if key not in old_ends and key[0] not in new_regs]
    if missing:
        raise SystemExit(f'eco_patch: endpoints of the new netlist missing in the old one: {missing[:10]}')

    # Edits on the old netlist, kept as a working copy.
    added = {}                 # new cell name -> (master, {pin: net})
    driver_swap = {}           # old net -> (new cell, pin): the old driver is cut
    pin_moves = {}             # (old inst, pin) -> net
    copy_of = {}               # new net -> net of the patched old netlist
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f'{args.prefix}{kind}{counter[0]}'

    def patched_graph():
        insts = {}
        for name, (master, pins) in old.netlist.insts.items():
            pins = dict(pins)
            for pin, net in list(pins.items()):
                if (name, pin) in pin_moves:
                    pins[pin] = pin_moves[(name, pin)]
                elif pin_direction(library, master, pin) == 'output' and net in driver_swap:
                    pins[pin] = f'{net}__cut'
            insts[name] = (master, pins)
        for name, (master, pins) in added.items():
            insts[name] = (master, dict(pins))
        netlist = Netlist.__new__(Netlist)
        netlist.top = old.netlist.top
        netlist.inputs = old.netlist.inputs
        netlist.outputs = old.netlist.outputs
        netlist.insts = insts
        return Graph(netlist, library)

    new_buffer = {}

    def follow_buffers(net):
        """The net behind any chain of new buffers, which the copy leaves out."""
        while True:
            inst, pin = new.driver.get(net, (None, None))
            if inst is None or inst == 'port':
                return net
            master = new.netlist.insts[inst][0]
            function = library[master]['pins'][pin]['function']
            if new.kind(inst) != 'comb' or function is None or function.strip() != 'A':
                return net
            net = new.netlist.insts[inst][1]['A']
        return net

    def build(net, current_index, copy_top=False):
        """A net of the patched old netlist that carries the new net's word."""
        net = follow_buffers(net)
        if net in copy_of and not copy_top:
            return copy_of[net]
        word = new_words[net]
        hits = [] if rare(word) else preferred(current_index.get(word, []), word)
        if hits and not copy_top:
            copy_of[net] = hits[0]
            return hits[0]
        inst, pin = new.driver[net]
        if inst == 'port':
            raise SystemExit(f'eco_patch: port {pin} has no match')
        master, pins = new.netlist.insts[inst]
        if new.kind(inst) != 'comb' or new.is_macro(inst):
            if inst not in new_regs:
                raise SystemExit(f'eco_patch: register {inst} output {pin} has no match in the old netlist')
            target = net if net not in old.driver else fresh('n')
            copy_of[net] = target
            return target
        name = fresh('u')
        target = fresh('n')
        copy_of[net] = target
        connections = {}
        for cell_pin, cell_net in pins.items():
            if pin_direction(library, master, cell_pin) == 'output':
                connections[cell_pin] = target if cell_pin == pin else fresh('n')
        added[name] = (master, connections)
        for cell_pin, cell_net in pins.items():
            if pin_direction(library, master, cell_pin) == 'input':
                connections[cell_pin] = build(cell_net, current_index)
        return target

    def preferred(hits, word):
        """Hits at the end of the longest buffer chain first, which keeps the hold buffers of 1.0 on the new
        paths; constants only from ties."""
        graph = current_graph[0]
        ranked = []
        for hit in hits:
            driver = graph.driver.get(hit)
            if driver is None:
                continue
            inst, pin = driver
            if inst == 'port':
                rank = 0
            else:
                master = graph.netlist.insts[inst][0]
                function = library[master]['pins'][pin]['function'] or ''
                if word in (0, mask) and not master.startswith('TIE'):
                    continue
                rank = 2 if function.strip() == 'A' else 1 if graph.kind(inst) == 'comb' else 0
            depth = 0
            net = hit
            while True:
                inst, pin = graph.driver.get(net, ('port', None))
                if inst == 'port' or graph.kind(inst) != 'comb' or graph.is_macro(inst):
                    break
                master = graph.netlist.insts[inst][0]
                if (library[master]['pins'][pin]['function'] or '').strip() != 'A':
                    break
                depth += 1
                net = graph.netlist.insts[inst][1]['A']
            ranked.append((-depth, rank, len(graph.loads.get(hit, [])), len(hit), hit))
        return [item[-1] for item in sorted(ranked)]

    current_graph = [old]
    current_words = [None]

    # A word with few ones or few zeros comes from a rarely switching net (a decoder, a priority chain),
    # and two such nets can agree on every pattern without being equal, so it is never taken as a match.
    def rare(word):
        ones = bin(word).count('1')
        return 0 < ones < args.rare or 0 < args.patterns - ones < args.rare

    def index_of(words_by_net):
        index = defaultdict(list)
        for net, word in words_by_net.items():
            if net.endswith('__cut'):
                continue
            index[word].append(net)
        return index

    # New registers and clock gates are copied whole, with their data pins built.
    for inst in new_regs:
        master, pins = new.netlist.insts[inst]
        connections = {}
        for pin, net in pins.items():
            if pin_direction(library, master, pin) == 'output':
                connections[pin] = f'{inst}__{pin}'
                copy_of[net] = connections[pin]
        added[inst] = (master, connections)

    def restore(snapshot):
        added_, copy_, swap_, counter_ = snapshot
        added.clear()
        added.update(added_)
        copy_of.clear()
        copy_of.update(copy_)
        driver_swap.clear()
        driver_swap.update(swap_)
        counter[0] = counter_[0]

    def cone_nets(net, limit):
        """Nets of the new netlist behind net, nearest first."""
        order = []
        seen = {net}
        queue = deque([net])
        while queue and len(order) < limit:
            item = queue.popleft()
            order.append(item)
            inst, pin = new.driver.get(item, ('port', None))
            if inst == 'port' or new.kind(inst) != 'comb' or new.is_macro(inst):
                continue
            master, pins = new.netlist.insts[inst]
            for cell_pin, cell_net in pins.items():
                if pin_direction(library, master, cell_pin) == 'input' and cell_net not in seen:
                    seen.add(cell_net)
                    queue.append(cell_net)
        return order

    def delta_patch(key, old_net, index):
        """The new endpoint as the old net combined with one or two new nets, where that is cheapest."""
        old_word = current_words[0][old_net]
        new_word = new_words[new_ends[key]]
        nets = [n for n in cone_nets(new_ends[key], args.delta_nets) if n != new_ends[key]]
        terms = [(n, False) for n in nets] + [(n, True) for n in nets]
        word_of = lambda term: new_words[term[0]] ^ (mask if term[1] else 0)
        forms = []
        if old_word & ~new_word & mask == 0:
            forms.append(('OR2x2_ASAP7_75t_R', lambda t: (old_word | t) == new_word))
        if new_word & ~old_word & mask == 0:
            forms.append(('AND2x2_ASAP7_75t_R', lambda t: (old_word & t) == new_word))
        found = []
        for gate, test in forms:
            for term in terms:
                if test(word_of(term)):
                    found.append((gate, [term], None))
            for first in range(len(terms)):
                for second in range(first + 1, len(terms)):
                    if terms[first][0] == terms[second][0]:
                        continue
                    pair = word_of(terms[first]), word_of(terms[second])
                    if test(pair[0] & pair[1]):
                        found.append((gate, [terms[first], terms[second]], 'AND2x2_ASAP7_75t_R'))
                    elif test(pair[0] | pair[1]):
                        found.append((gate, [terms[first], terms[second]], 'OR2x2_ASAP7_75t_R'))
        if bin((old_word ^ new_word) & mask).count('1') < args.delta_evidence:
            return None
        best = None
        found.sort(key=lambda item: len(item[1]))
        if found:
            found = [item for item in found if len(item[1]) == len(found[0][1])]
        for gate, term_list, pair_gate in found[:200]:
            snapshot = copy.deepcopy((added, copy_of, driver_swap, counter))
            inputs = []
            for term_net, inverted in term_list:
                built = build(term_net, index)
                if inverted:
                    inverter_net = fresh('n')
                    added[fresh('u')] = ('INVx1_ASAP7_75t_R', {'A': built, 'Y': inverter_net})
                    built = inverter_net
                inputs.append(built)
            if len(inputs) == 2:
                pair_net = fresh('n')
                added[fresh('u')] = (pair_gate, {'A': inputs[0], 'B': inputs[1], 'Y': pair_net})
                inputs = [pair_net]
            out_net = fresh('n')
            added[fresh('u')] = (gate, {'A': old_net, 'B': inputs[0], 'Y': out_net})
            cost = len(added) - len(snapshot[0])
            result = (cost, copy.deepcopy((added, copy_of, driver_swap, counter)), out_net, gate, term_list, pair_gate)
            restore(snapshot)
            if best is None or cost < best[0]:
                best = result
        if best is None:
            return None
        restore(best[1])
        return best

    new_level = {}
    for net, (inst, pin) in new.driver.items():
        if inst == 'port' or new.kind(inst) != 'comb' or new.is_macro(inst):
            new_level[net] = 0
    for inst in new.topological():
        master, pins = new.netlist.insts[inst]
        level = 1 + max([new_level.get(n, 0) for p, n in pins.items()
                         if pin_direction(library, master, p) == 'input'] or [0])
        for p, n in pins.items():
            if pin_direction(library, master, p) == 'output':
                new_level[n] = level

    # Endpoints whose new cone reaches a new register.
    reached = set()
    stack = [net for net, (inst, pin) in new.driver.items() if inst in new_regs]
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for load, load_pin in new.loads.get(net, []):
            if load != 'port' and new.kind(load) == 'comb' and not new.is_macro(load):
                master, pins = new.netlist.insts[load]
                stack.extend(n for p, n in pins.items() if pin_direction(library, master, p) == 'output')
    dependent_ends = {key for key, net in new_ends.items() if net in reached and key[0] not in new_regs}
    rejected = set()
    handled = set()

    class Log(list):
        def append(self, line):
            super().append(line)
            print(line, file=sys.stderr, flush=True)

    log = Log()
    for round_index in range(args.rounds):
        graph = patched_graph()
        current_graph[0] = graph
        old_keys = {key: words_for for key, words_for in sources(graph).items()}
        base = dict(words)
        old_words = graph.simulate(driven_words(graph, old_keys, base), mask)
        current_words[0] = old_words
        index = index_of(old_words)
        ends = endpoints(graph, args.skip_port)
        changed = [key for key, net in new_ends.items()
                   if key[0] not in new_regs and old_words.get(ends.get(key)) != new_words[net]]
        # Inputs of the new registers and clock gates are built from their new nets.
        unbuilt = [(inst, pin) for inst in new_regs for pin, net in new.netlist.insts[inst][1].items()
                   if pin_direction(library, new.netlist.insts[inst][0], pin) == 'input' and pin not in added[inst][1]]
        log.append(f'round {round_index}: {len(changed)} changed endpoints, {len(unbuilt)} new register inputs')
        if round_index == 0 and args.debug:
            for key in sorted(changed, key=str):
                print('changed', key, file=sys.stderr)
        forced = [key for key in new_ends if key[0] != 'port' and key[0] not in new_regs and key not in pin_moves
                  and key not in changed and key not in handled and any(re.fullmatch(p, key[0]) for p in args.force)
                  and key[1] == 'D']
        if not changed and not unbuilt and not forced:
            break
        for inst, pin in unbuilt:
            net = new.netlist.insts[inst][1][pin]
            if pin == 'CLK':
                source, source_pin = new.driver[net]
                added[inst][1][pin] = ('clock', source_pin) if source == 'port' else copy_of[net]
            elif pin == 'SE' and new.kind(inst) == 'icg':
                added[inst][1][pin] = ('scan_enable', '')
            else:
                added[inst][1][pin] = build(net, index)
        if unbuilt:
            continue

        # Takeover: the lowest new nets that differ and, at reset, equal an old net feeding only changed endpoints.
        changed_set = set(changed) | set(forced)
        fanout_ends = {}

        def ends_of(net, seen=None):
            if net in fanout_ends:
                return fanout_ends[net]
            result = set()
            stack = [net]
            visited = set()
            while stack:
                item = stack.pop()
                if item in visited:
                    continue
                visited.add(item)
                for load, load_pin in graph.loads.get(item, []):
                    if load == 'port':
                        result.add(('port', load_pin))
                    elif graph.kind(load) != 'comb' or graph.is_macro(load):
                        result.add((load, load_pin))
                    else:
                        for out_pin, out_net in graph.netlist.insts[load][1].items():
                            if pin_direction(library, graph.netlist.insts[load][0], out_pin) == 'output':
                                stack.append(out_net)
            fanout_ends[net] = result
            return result

        diff_nets = []
        seen = set()
        stack = [new_ends[key] for key in changed + forced]
        while stack:
            net = follow_buffers(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            if new_words[net] in index and not rare(new_words[net]):
                continue
            diff_nets.append(net)
            inst, pin = new.driver[net]
            if inst != 'port' and new.kind(inst) == 'comb' and not new.is_macro(inst):
                master, pins = new.netlist.insts[inst]
                for cell_pin, cell_net in pins.items():
                    if pin_direction(library, master, cell_pin) == 'input':
                        stack.append(cell_net)
        # Every feasible takeover is tried, and the one that leaves the fewest changed endpoints is kept.
        diff_nets.sort(key=lambda item: (new_level[item], item))
        best = None
        for net in diff_nets:
            word = new_reset_words[net]
            if word in (0, mask) or rare(word):
                continue
            candidates = index.get(word, [])
            roots = []
            for candidate in candidates:
                if (net, candidate) in rejected:
                    continue
                driver = graph.driver.get(candidate)
                if driver is None or driver[0] == 'port' or graph.kind(driver[0]) != 'comb' \
                        or graph.is_macro(driver[0]) or driver[0] in added:
                    continue
                reach = ends_of(candidate)
                if not reach or not reach <= (changed_set | dependent_ends):
                    continue
                inputs = [n for p, n in graph.netlist.insts[driver[0]][1].items()
                          if pin_direction(library, graph.netlist.insts[driver[0]][0], p) == 'input']
                if any(n in candidates for n in inputs):
                    continue
                roots.append(candidate)
            if not roots:
                continue
            snapshot = copy.deepcopy((added, copy_of, driver_swap, counter))
            source = build(net, index)
            cells = len(added) - len(snapshot[0])
            if cells > args.takeover_cells:
                restore(snapshot)
                for root in roots:
                    rejected.add((net, root))
                continue
            for name, (master, pins) in added.items():
                for pin, pin_net in pins.items():
                    if pin_net == source and pin_direction(library, master, pin) == 'output':
                        pins[pin] = roots[0]
            copy_of[follow_buffers(net)] = roots[0]
            driver_swap[roots[0]] = roots[0]
            for root in roots[1:]:
                added[fresh('u')] = ('BUFx2_ASAP7_75t_R', {'A': roots[0], 'Y': root})
                driver_swap[root] = root
            trial = patched_graph()
            trial_words = trial.simulate(driven_words(trial, sources(trial), words), mask)
            trial_ends = endpoints(trial, args.skip_port)
            broken = [key for key, end_net in new_ends.items() if key[0] not in new_regs and key not in changed_set
                      and trial_words.get(trial_ends.get(key)) != new_words[end_net]]
            left = sum(1 for key in changed if trial_words.get(trial_ends.get(key)) != new_words[new_ends[key]])
            state = copy.deepcopy((added, copy_of, driver_swap, counter))
            restore(snapshot)
            for root in roots:
                rejected.add((net, root))
            if broken:
                log.append(f'takeover of {" ".join(roots)} by {net}: {len(broken)} endpoints would break')
                continue
            log.append(f'takeover of {" ".join(roots)} by {net}: {left} changed endpoints left, {cells} cells')
            if best is None or (left, cells) < best[0]:
                best = ((left, cells), state, net, roots)
        taken = False
        if best is not None and best[0][0] < len(changed):
            restore(best[1])
            log.append(f'takeover: new net {best[2]} drives old net(s) {" ".join(best[3])}, {best[0][1]} cells')
            for root in best[3]:
                handled.update(ends_of(root) & set(forced))
            taken = True
        if taken:
            continue

        # Otherwise each changed endpoint gets the old net combined with a new term, or its new cone.
        for key in changed + forced:
            before = len(added)
            if key[0] != 'port':
                delta = delta_patch(key, ends[key], index)
                cone_cost = None
                if delta is not None:
                    pin_moves[key] = delta[2]
                    joiner = ' | ' if delta[5] and delta[5].startswith('OR') else ' & '
                    log.append(f'delta: {key[0]}/{key[1]} = {delta[3].split("x")[0]} of the old net and '
                               f'{joiner.join(("~" if inv else "") + n for n, inv in delta[4])}, {delta[0]} cells')
                    continue
            net = build(new_ends[key], index, copy_top=key in forced)
            log.append(f'cone: {key[0]}/{key[1]}, {len(added) - before} cells')
            if key[0] == 'port':
                raise SystemExit(f'eco_patch: output port {key[1]} changes')
            pin_moves[key] = net
            log.append(f'cone: {key[0]}/{key[1]} from {net}')
    else:
        raise SystemExit(f'eco_patch: no convergence in {args.rounds} rounds')

    # SWEEP
    graph = patched_graph()
    removed = []
    alive = set(graph.netlist.insts)
    loads = {net: [l for l in items] for net, items in graph.loads.items()}
    changed_any = True
    while changed_any:
        changed_any = False
        for inst in sorted(alive):
            if inst in added or inst not in old.netlist.insts:
                continue
            if graph.kind(inst) != 'comb' or graph.is_macro(inst):
                continue
            master, pins = graph.netlist.insts[inst]
            outputs = [net for pin, net in pins.items() if pin_direction(library, master, pin) == 'output']
            if any(l[0] in alive or l[0] == 'port' for net in outputs for l in loads.get(net, [])):
                continue
            alive.discard(inst)
            removed.append(inst)
            changed_any = True

    # Final check on the patched netlist.
    graph = patched_graph()
    for inst in removed:
        del graph.netlist.insts[inst]
    graph = Graph(graph.netlist, library)
    final_words = graph.simulate(driven_words(graph, sources(graph), words), mask)
    final_ends = endpoints(graph, args.skip_port)
    bad = [key for key, net in new_ends.items() if final_words.get(final_ends.get(key)) != new_words[net]]
    if bad:
        raise SystemExit(f'eco_patch: {len(bad)} endpoints still differ, first {bad[:5]}')

    write_tcl(args.tcl, added, driver_swap, pin_moves, removed, old, library)
    if args.verilog:
        write_verilog(args.verilog, graph.netlist, old.netlist)
    with open(args.report, 'w') as handle:
        handle.write(f'patterns {args.patterns} seed {args.seed}\n')
        handle.write('\n'.join(log) + '\n')
        handle.write(f'cells added {len(added)}\n')
        for name, (master, pins) in sorted(added.items()):
            handle.write(f'  add {name} {master}\n')
        handle.write(f'cells removed {len(removed)}\n')
        for name in sorted(removed):
            handle.write(f'  remove {name} {old.netlist.insts[name][0]}\n')
        handle.write(f'nets taken over {len(driver_swap)}\n')
        handle.write(f'pins moved {len(pin_moves)}\n')
    print(open(args.report).read().split('cells added')[0], end='')
    print(f'eco_patch: {len(added)} cells added, {len(removed)} removed, {len(driver_swap)} nets taken over, '
          f'{len(pin_moves)} pins moved; every endpoint matches the new netlist on {args.patterns} patterns')


def verilog_name(name, bus_bits=()):
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) or name in bus_bits:
        return name
    return '\\' + name + ' '


def write_verilog(path, netlist, old_netlist):
    """The patched netlist, with the old one's ports and a wire for every other net."""
    ports = sorted({re.sub(r'\[\d+\]$', '', p) for p in netlist.inputs + netlist.outputs})
    widths = defaultdict(list)
    for port in netlist.inputs + netlist.outputs:
        match = re.match(r'(.*)\[(\d+)\]$', port)
        if match:
            widths[match.group(1)].append(int(match.group(2)))
    port_bits = set(netlist.inputs + netlist.outputs)
    def plain(net):
        if isinstance(net, tuple):
            return net[1] if net[0] == 'clock' else 'scan_en'
        return net

    nets = set()
    for name, (master, pins) in netlist.insts.items():
        nets.update(plain(net) for net in pins.values())
    lines = [f'module {old_netlist.top}({", ".join(ports)});']
    for direction, bits in (('input', netlist.inputs), ('output', netlist.outputs)):
        done = set()
        for bit in bits:
            base = re.sub(r'\[\d+\]$', '', bit)
            if base in done:
                continue
            done.add(base)
            if base in widths and base != bit:
                lines.append(f'  {direction} [{max(widths[base])}:{min(widths[base])}] {base};')
            else:
                lines.append(f'  {direction} {base};')
    for net in sorted(nets - port_bits):
        lines.append(f'  wire {verilog_name(net)};')
    for name, (master, pins) in sorted(netlist.insts.items()):
        buses = defaultdict(dict)
        scalars = []
        for pin, net in pins.items():
            net = plain(net)
            match = re.match(r'(\w+)\[(\d+)\]$', pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = net
            else:
                scalars.append(f'.{pin}({verilog_name(net, port_bits)})')
        for bus, bits in buses.items():
            parts = [verilog_name(bits[i], port_bits) for i in range(max(bits), -1, -1)]
            scalars.append(f'.{bus}({{{", ".join(parts)}}})')
        lines.append(f'  {master} {verilog_name(name)} ({", ".join(scalars)});')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def odb_name(name):
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?', name):
        return name
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_quote(text):
    return '{' + text + '}'


def write_tcl(path, added, driver_swap, pin_moves, removed, old, library):
    """Edits in terms of the old database: nets named by a pin that drives them."""
    def old_net_ref(net):
        inst, pin = old.driver.get(net, (None, None))
        if inst is None:
            return f'new {tcl_quote(net)}'
        if inst == 'port':
            return f'port {tcl_quote(odb_name(pin))}'
        return f'pin {tcl_quote(odb_name(inst))} {pin}'

    lines = []
    for name, (master, pins) in sorted(added.items()):
        lines.append(f'eco_add_cell {tcl_quote(odb_name(name))} {master}')
    for name, (master, pins) in sorted(added.items()):
        for pin, net in sorted(pins.items(), key=lambda item: str(item)):
            if isinstance(net, tuple) and net[0] == 'clock':
                lines.append(f'eco_clock_pin {tcl_quote(odb_name(name))} {pin} {net[1]}')
            elif isinstance(net, tuple):
                lines.append(f'eco_scan_enable_pin {tcl_quote(odb_name(name))} {pin}')
            elif net in old.driver or net in old.loads:
                lines.append(f'eco_connect {tcl_quote(odb_name(name))} {pin} {old_net_ref(net)}')
            else:
                lines.append(f'eco_connect {tcl_quote(odb_name(name))} {pin} new {tcl_quote(net)}')
    for root in sorted(driver_swap):
        lines.append(f'eco_cut_driver {old_net_ref(root)}')
    for (inst, pin), net in sorted(pin_moves.items()):
        ref = old_net_ref(net) if (net in old.driver) else f'new {tcl_quote(net)}'
        lines.append(f'eco_move_pin {tcl_quote(odb_name(inst))} {pin} {ref}')
    for name in sorted(removed):
        lines.append(f'eco_remove_cell {tcl_quote(odb_name(name))}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()

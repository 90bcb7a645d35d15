"""Plan of the metal-only change of release 2.2: which spare takes each changed reset bit, and where each
reset polarity comes from."""
import argparse
import glob
import gzip
import json
import re
import sys
from collections import defaultdict

import wires

OUTPUTS = {'Y', 'QN', 'Q', 'GCLK', 'L', 'H', 'CON', 'SN'}
REACH = 20000          # DEF units, the spare plan's reach
REGISTER = 'u_csr.g_register[{word}].g_bit[{bit}].g_stored.field_bit'


# NETLIST

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(');', text.index('module ')) + 2:]
    cells = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$', body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ('wire', 'input', 'output', 'assign', 'module'):
            continue
        cells[name.lstrip('\\')] = (master, dict(re.findall(r'\.(\w+)\(([^()]*)\)', pins)))
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            net = net.strip()
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def read_functions(liberty_dir):
    functions = {}
    for path in glob.glob(f'{liberty_dir}/asap7sc7p5t_*_TT_nldm_2*.lib*'):
        text = (gzip.open if path.endswith('.gz') else open)(path, 'rt').read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find('\n  cell (', cell.end())
            segment = text[cell.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)', segment):
                rest = segment[pin.end():]
                rest = rest[:rest.find('pin (')] if 'pin (' in rest else rest
                function = re.search(r'function\s*:\s*"([^"]*)"', rest)
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[cell.group(1)] = pins
    return functions


def evaluate(function, values):
    expression = function.replace('!', '~ ').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    expression = re.sub(r'\b([A-Z]\w*)\b', lambda m: f'values["{m.group(1)}"]', expression)
    return eval(expression) & 15


def reset_functions(cells, drivers, loads, functions, core, config):
    """Each net that is a function of the two synchronized resets alone, as a truth table over
    (core, config) = 00, 10, 01, 11 in bits 0 to 3."""
    table = {core: 0b1010, config: 0b1100}
    pending = [core, config]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if master not in functions:
                continue
            inputs = {p: n.strip() for p, n in pins.items() if p not in OUTPUTS}
            if not all(n in table for n in inputs.values()):
                continue
            for output, function in functions[master].items():
                if output in pins and pins[output].strip() not in table:
                    table[pins[output].strip()] = evaluate(function, {p: table[n] for p, n in inputs.items()})
                    pending.append(pins[output].strip())
    return table


# GEOMETRY

def net_points(net, widths, vias):
    """Centres of a net's routing shapes on M1 to M4, with their layers."""
    result = []
    for element in net.elements:
        for layer, box in element.rects(widths, vias):
            if layer in ('M2', 'M3', 'M4'):
                result.append((layer, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
    return result


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--bits', required=True, help='the TIMING extras list of the spare plan')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--liberty-dir', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist)
    layout = wires.Def(args.def_path)
    widths, vias = wires.read_tech(args.tech_lef)
    wires.read_def_vias('\n'.join(layout.lines), vias)
    places = layout.components()

    def centre(name):
        master, x, y, orient = places[name]
        return (x, y)

    # CHANGED BITS
    bits = []
    for field, word, bit, change in re.findall(r'\{(\w+) (\d+) (\d+) (set|clear)\}', open(args.bits).read()):
        prefix = REGISTER.format(word=word, bit=bit)
        flops = [name for name in cells if name == prefix or name.startswith(prefix + '$')]
        if len(flops) != 1:
            sys.exit(f'plan: register {prefix} found {len(flops)} times')
        spare = f'spare_{field}_{"or2" if change == "set" else "and2"}_{bit}'
        if spare not in cells:
            sys.exit(f'plan: no spare {spare}')
        old_d = cells[flops[0]][1]['D'].strip()
        if len(loads[old_d]) != 1:
            sys.exit(f'plan: D net {old_d} of {flops[0]} has {len(loads[old_d])} loads')
        bits.append({'field': field, 'word': int(word), 'bit': int(bit), 'change': change, 'flop': flops[0],
                     'spare': spare, 'tie': cells[spare][1]['A'].strip(), 'old_d': old_d, 'new_d': f'{spare}_y'})

    # RESET POLARITIES
    core = cells['u_core_reset.u_bypass'][1]['Y'].strip()
    config = cells['u_config_reset.u_bypass'][1]['Y'].strip()
    table = reset_functions(cells, drivers, loads, read_functions(args.liberty_dir), core, config)
    both_reset = [net for net, value in table.items() if value == 0b0001]
    not_both_reset = [net for net, value in table.items() if value == 0b1110]
    registers = [centre(bit['flop']) for bit in bits]
    area = (min(x for x, y in registers), min(y for x, y in registers),
            max(x for x, y in registers), max(y for x, y in registers))

    def runs_in_area(name):
        return [p for p in net_points(layout.nets[name], widths, vias)
                if area[0] <= p[1] <= area[2] and area[1] <= p[2] <= area[3]]
    sources = {}
    made = []
    for polarity, candidates, change in (('both_reset', both_reset, 'set'), ('not_both_reset', not_both_reset, 'clear')):
        users = [bit for bit in bits if bit['change'] == change]
        inside = [(len(runs_in_area(name)), name) for name in candidates if runs_in_area(name)]
        if inside:
            sources[polarity] = max(inside)[1]
            continue
        # made from the two synchronized resets by one lattice gate: NOR2 gives both_reset, OR2 its complement
        kind = 'nor2' if polarity == 'both_reset' else 'or2'
        gates = sorted(name for name in cells if re.fullmatch(rf'spare_l\d+_{kind}', name))
        spares_used = [centre(bit['spare']) for bit in users]
        middle = (sum(x for x, y in spares_used) // len(spares_used), sum(y for x, y in spares_used) // len(spares_used))
        near = [gate for gate in gates if distance(centre(gate), middle) <= REACH]
        if not near:
            near = [min(gates, key=lambda gate: distance(centre(gate), middle))]
        best = None
        for gate in near:
            others = [distance(centre(gate), centre(other)) for other in gates if other != gate]
            second = min(others) <= REACH
            wire = max(distance(centre(gate), point) for point in spares_used)
            score = (not second, wire)
            if best is None or score < best[0]:
                best = (score, gate)
        gate = best[1]
        tie = cells[gate][1]['A'].strip()
        inputs = {}
        for pin, net_set in (('A', config), ('B', core)):
            value = table[net_set]
            same = [name for name, truth in table.items() if truth == value and name in layout.nets
                    and net_points(layout.nets[name], widths, vias)]
            inputs[pin] = min(same, key=lambda name: min(distance(centre(gate), p[1:])
                                                         for p in net_points(layout.nets[name], widths, vias)))
        net = f'{gate}_y'
        sources[polarity] = net
        made.append({'gate': gate, 'kind': kind, 'tie': tie, 'output': net, 'inputs': inputs,
                     'second_in_reach': not best[0][0], 'longest_load_um': best[0][1] / 1000})
    for bit in bits:
        bit['reset'] = sources['both_reset' if bit['change'] == 'set' else 'not_both_reset']

    plan = {'bits': bits, 'sources': sources, 'made': made,
            'both_reset_nets': sorted(both_reset), 'not_both_reset_nets': sorted(not_both_reset),
            'register_area_um': [value / 1000 for value in area]}
    json.dump(plan, open(args.out, 'w'), indent=1)
    with open(args.out.replace('.json', '.tcl'), 'w') as out:
        out.write(f'# Generated by eco/metal/plan.py from {args.netlist} and {args.def_path}.\n')
        out.write(f'set metal_plan {wires.tcl(plan)}\n')
    print(f'plan: {len(bits)} bits, both_reset from {sources["both_reset"]}, '
          f'not_both_reset from {sources["not_both_reset"]}, {len(made)} gates made')
    for gate in made:
        print(f'plan: {gate["gate"]} makes {gate["output"]} from {gate["inputs"]}, '
              f'second {gate["kind"]} in reach: {gate["second_in_reach"]}, longest load {gate["longest_load_um"]:.1f} um')


if __name__ == '__main__':
    main()

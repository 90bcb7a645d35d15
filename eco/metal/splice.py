"""Wiring of the metal-only change: prune the branches of removed connections, plan the new branches for
the router's scratch session, and splice what it routed back into the DEF of the layout."""
import argparse
import json
import re
import sys
from collections import defaultdict

import wires

TAP_VIAS = {   # wire layer: (via, layer of the branch's pin)
    'M2': ('VIA23', 'M3'),
    'M3': ('VIA34', 'M4'),
    'M4': ('VIA34', 'M3'),
}
CLEARANCE = {'M2': 36, 'M3': 36, 'M4': 48, 'V2': 54, 'V3': 54}   # DEF units, a track's pitch and more


def load(def_path, tech_lef, cell_lefs):
    layout = wires.Def(def_path)
    widths, vias = wires.read_tech(tech_lef)
    wires.read_def_vias('\n'.join(layout.lines), vias)
    macros = wires.read_macro_pins(cell_lefs)
    return layout, widths, vias, macros


def write(layout, nets, path):
    """The DEF with the given nets written afresh in place of their old text."""
    lines = layout.lines
    spans = sorted((layout.nets[name].first, layout.nets[name].last, name) for name in nets)
    out = []
    position = 0
    for first, last, name in spans:
        out.extend(lines[position:first])
        out.extend(wires.format_net(layout.nets[name]))
        position = last + 1
    out.extend(lines[position:])
    open(path, 'w').write('\n'.join(out))


def special_shapes(layout, layers, window, widths, vias):
    """Supply shapes on the given layers inside a window, read from SPECIALNETS."""
    text = '\n'.join(layout.lines)
    start = text.index('\nSPECIALNETS ')
    end = text.index('\nEND SPECIALNETS', start)
    shapes = []
    for match in re.finditer(r'(?:ROUTED|NEW) (\S+) (\d+)((?: \+ SHAPE \S+)?) ((?:\( [^)]* \) ?)+)(\w*)', text[start:end]):
        layer, width, shape, points, via = match.groups()
        coords = []
        for x, y, ext in wires.POINT.findall(points):
            x = coords[-1][0] if x == '*' else int(x)
            y = coords[-1][1] if y == '*' else int(y)
            coords.append((x, y))
        if via:
            x, y = coords[0]
            for via_layer, (a, b, c, d) in vias[via]:
                if via_layer in layers:
                    shapes.append((via_layer, (x + a, y + b, x + c, y + d)))
            continue
        if layer not in layers or len(coords) < 2:
            continue
        half = int(width) // 2
        (x0, y0), (x1, y1) = coords[0], coords[-1]
        box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        shapes.append((layer, box))
    return [(layer, box) for layer, box in shapes if wires.touching(box, window)]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def prepare(args):
    base = wires.Def(args.base)
    layout, widths, vias, macros = load(args.edited, args.tech_lef, args.cell_lef)
    components = layout.components()
    plan = json.load(open(args.plan))

    # PRUNING
    # A net that lost a connection keeps only the routing that still joins its pins.
    lost = []
    gained = {}
    for name, net in layout.nets.items():
        old = set(base.nets[name].connections) if name in base.nets else set()
        new = set(net.connections)
        if old - new:
            lost.append(name)
        if new - old:
            gained[name] = sorted(new - old)
    report = open(args.report, 'w')
    removed_total = defaultdict(int)
    for name in lost:
        removed = wires.prune(layout.nets[name], components, macros, widths, vias)
        for element in removed:
            removed_total[element.via or element.layer] += 1
        print(f'pruned {name}: {len(removed)} paths removed, {len(layout.nets[name].elements)} kept', file=report)
    write(layout, lost, args.pruned)

    # BRANCHES
    # A net with routing left gets its new pins by a branch to a tap on its own wire on M2 to M4; a net
    # with none is routed whole.
    whole = []
    taps = []
    everything = shapes_near(layout, None, (-10 ** 9, -10 ** 9, 10 ** 9, 10 ** 9),
                             ('M2', 'M3', 'M4', 'V2', 'V3'), widths, vias) if gained else None
    for name, pins in sorted(gained.items()):
        net = layout.nets[name]
        if not net.elements:
            whole.append(name)
            continue
        places = []
        for inst, pin in pins:
            master, x, y, orient = components[inst.replace('\\', '')]
            places.append((x, y))
        middle = (sum(x for x, y in places) // len(places), sum(y for x, y in places) // len(places))
        window = (middle[0] - 40000, middle[1] - 40000, middle[0] + 40000, middle[1] + 40000)
        candidates = []
        for element in net.elements:
            if element.via or element.patch or len(element.points) != 2 or element.layer not in TAP_VIAS:
                continue
            (x0, y0, e0), (x1, y1, e1) = element.points
            via, pin_layer = TAP_VIAS[element.layer]
            enclosure = dict((layer, box) for layer, box in vias[via])
            along = enclosure[element.layer]
            if y0 == y1:
                reach = max(-along[0], along[2])
                lo, hi = min(x0, x1) + reach, max(x0, x1) - reach
                steps = track_points(layout, pin_layer, 'X', lo, hi)
                candidates += [(element.layer, x, y0) for x in steps]
            else:
                reach = max(-along[1], along[3])
                lo, hi = min(y0, y1) + reach, max(y0, y1) - reach
                steps = track_points(layout, pin_layer, 'Y', lo, hi)
                candidates += [(element.layer, x0, y) for y in steps]
        candidates.sort(key=lambda c: abs(c[1] - middle[0]) + abs(c[2] - middle[1]))
        obstacles = None
        chosen = None
        for layer, x, y in candidates[:400]:
            via, pin_layer = TAP_VIAS[layer]
            cut = 'V' + str(min(int(layer[1]), int(pin_layer[1])))
            if obstacles is None:
                own = [(l, b) for element in net.elements for l, b in element.rects(widths, vias)]
                owned = set(own)
                obstacles = {'own': own,
                             'other': [(l, b) for l, b in everything['other'] if wires.touching(b, window)
                                       and (l, b) not in owned]}
            rects = {l: (x + a, y + b, x + c, y + d) for l, (a, b, c, d) in vias[via]}
            if any(l == pin_layer and wires.touching(grow(rects[pin_layer], CLEARANCE[pin_layer]), box)
                   for l, box in obstacles['other']):
                continue
            if any(l == cut and wires.touching(grow(rects[cut], CLEARANCE[cut]), box)
                   for l, box in obstacles['other'] + obstacles['own']):
                continue
            chosen = (layer, x, y, via, pin_layer, rects[pin_layer])
            break
        if chosen is None:
            sys.exit(f'splice: no free tap on {name}')
        layer, x, y, via, pin_layer, box = chosen
        taps.append({'net': name, 'branch': f'{name}_branch', 'pins': [list(p) for p in pins], 'wire_layer': layer,
                     'at': [x, y], 'via': via, 'layer': pin_layer, 'box': list(box)})
        print(f'tap {name}: {len(pins)} new pins, via {via} on {layer} at ({x / 1000:.3f}, {y / 1000:.3f})', file=report)
    for name in whole:
        print(f'whole {name}: {len(layout.nets[name].connections)} pins', file=report)
    for kind, count in sorted(removed_total.items()):
        print(f'removed {kind}: {count}', file=report)
    jobs = {'route': whole + [tap['branch'] for tap in taps], 'taps': taps}
    json.dump(jobs, open(args.jobs, 'w'), indent=1)
    with open(args.jobs.replace('.json', '.tcl'), 'w') as out:
        out.write(f'# Generated by eco/metal/splice.py from {args.edited}.\n')
        out.write(f'set jobs {wires.tcl(jobs)}\n')
    report.close()
    print(open(args.report).read(), end='')


def track_points(layout, layer, axis, lo, hi):
    """Track coordinates of a layer between lo and hi: X tracks give x values."""
    points = []
    for line in layout.lines[:layout.nets_start]:
        match = re.match(rf'TRACKS {axis} (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;', line)
        if match:
            start, count, step = (int(v) for v in match.groups())
            first = max(0, -(-(lo - start) // step))
            last = min(count - 1, (hi - start) // step)
            points += [start + k * step for k in range(first, last + 1)]
    return sorted(set(points))


def shapes_near(layout, own, window, layers, widths, vias):
    result = {'own': [], 'other': []}
    for name, net in layout.nets.items():
        if not net.routing:
            continue
        for element in net.elements:
            for layer, box in element.rects(widths, vias):
                if layer in layers and wires.touching(box, window):
                    result['own' if name == own else 'other'].append((layer, box))
    result['other'] = list(dict.fromkeys(result['other']))
    result['other'] += special_shapes(layout, layers, window, widths, vias)
    return result


def splice(args):
    layout = wires.Def(args.pruned)
    routed = wires.Def(args.branches)
    jobs = json.load(open(args.jobs))
    changed = []
    added = defaultdict(int)
    for name in jobs['route']:
        if name.endswith('_branch') and name[:-len('_branch')] in layout.nets and name not in layout.nets:
            continue
        paths = routed.nets[name].routing
        if not paths:
            sys.exit(f'splice: {name} was not routed')
        layout.nets[name].routing = list(paths)
        layout.nets[name].parsed = None
        changed.append(name)
        for path in paths:
            added[wires.Element(path).via or wires.Element(path).layer] += 1
    for tap in jobs['taps']:
        net = layout.nets[tap['net']]
        paths = routed.nets[tap['branch']].routing
        if not paths:
            sys.exit(f'splice: the branch of {tap["net"]} was not routed')
        x, y = tap['at']
        bottom = tap['wire_layer'] if tap['via'] == TAP_VIAS[tap['wire_layer']][0] and tap['wire_layer'] != 'M4' \
            else tap['layer']
        net.routing = list(net.routing) + list(paths) + [f'{bottom} ( {x} {y} ) {tap["via"]}']
        net.parsed = None
        changed.append(tap['net'])
        for path in paths:
            added[wires.Element(path).via or wires.Element(path).layer] += 1
        added[tap['via']] += 1
    # the elements are written from their text, so that nothing kept is redrawn
    for name in changed:
        net = layout.nets[name]
        net.elements = [wires.Element(path) for path in net.routing]
    write(layout, changed, args.out)
    with open(args.report, 'w') as report:
        print(f'spliced {len(changed)} nets', file=report)
        for kind, count in sorted(added.items()):
            print(f'added {kind}: {count}', file=report)
    print(open(args.report).read(), end='')


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='step', required=True)
    first = sub.add_parser('prepare')
    first.add_argument('--base', required=True)
    first.add_argument('--edited', required=True)
    first.add_argument('--plan', required=True)
    first.add_argument('--tech-lef', required=True)
    first.add_argument('--cell-lef', nargs='+', required=True)
    first.add_argument('--pruned', required=True)
    first.add_argument('--jobs', required=True)
    first.add_argument('--report', required=True)
    second = sub.add_parser('splice')
    second.add_argument('--pruned', required=True)
    second.add_argument('--branches', required=True)
    second.add_argument('--jobs', required=True)
    second.add_argument('--out', required=True)
    second.add_argument('--report', required=True)
    args = parser.parse_args()
    prepare(args) if args.step == 'prepare' else splice(args)


if __name__ == '__main__':
    main()

"""Routed nets of a DEF as shapes, for the metal-only change of release 2.2."""
import re
from collections import defaultdict

# LEF AND VIAS

def read_tech(path):
    """Layer widths and the rectangles of the technology's fixed vias, in DEF units (1000 a micron)."""
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for raw in open(path):
        line = raw.split('#')[0].strip()
        words = line.split()
        if not words:
            continue
        if words[0] == 'LAYER' and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == 'WIDTH' and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == 'END' and len(words) > 1 and words[1] == layer:
            layer = None
        elif words[0] == 'VIA' and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[0] == 'LAYER':
            via_layer = words[1].rstrip(';').strip()
        elif via and words[0] == 'RECT':
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
            vias[via].append((via_layer, (x0, y0, x1, y1)))
        elif via and words[0] == 'END' and len(words) > 1 and words[1] == via:
            via = None
    return widths, vias


def read_def_vias(text, vias):
    """The DEF's own vias, given as rectangles or by a via rule."""
    start = text.find('\nVIAS ')
    if start < 0:
        return
    end = text.index('\nEND VIAS', start)
    for entry in text[start:end].split(';')[1:]:
        name = re.search(r'-\s+(\S+)', entry)
        if not name:
            continue
        name = name.group(1)
        rects = re.findall(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
        if rects:
            vias[name] = [(layer, tuple(int(v) for v in box)) for layer, *box in rects]
            continue
        rule = re.search(r'CUTSIZE (\d+) (\d+).*LAYERS (\S+) (\S+) (\S+).*CUTSPACING (\d+) (\d+).*ENCLOSURE (\d+) (\d+) (\d+) (\d+)'
                         r'.*ROWCOL (\d+) (\d+)', entry)
        if not rule:
            raise ValueError(f'wires: via {name} not understood')
        cut_x, cut_y, bottom, cut, top, space_x, space_y, bot_x, bot_y, top_x, top_y, rows, cols = rule.groups()
        cut_x, cut_y, space_x, space_y = int(cut_x), int(cut_y), int(space_x), int(space_y)
        rows, cols = int(rows), int(cols)
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        half_w, half_h = width // 2, height // 2
        vias[name] = [
            (bottom, (-half_w - int(bot_x), -half_h - int(bot_y), half_w + int(bot_x), half_h + int(bot_y))),
            (top, (-half_w - int(top_x), -half_h - int(top_y), half_w + int(top_x), half_h + int(top_y))),
            (cut, (-half_w, -half_h, half_w, half_h)),
        ]


def read_macro_pins(paths):
    """Pin rectangles of each macro, in its own frame, and the macro's size."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for raw in open(path):
            words = raw.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                macros[macro] = {'size': (0, 0), 'pins': defaultdict(list)}
            elif macro and words[0] == 'SIZE':
                macros[macro]['size'] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif macro and words[0] == 'PIN':
                pin = words[1]
            elif pin and words[0] == 'LAYER':
                layer = words[1]
            elif pin and words[0] == 'RECT':
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                macros[macro]['pins'][pin].append((layer, box))
            elif pin and words[0] == 'POLYGON':
                values = [round(float(value) * 1000) for value in words[1:] if value != ';']
                xs, ys = values[0::2], values[1::2]
                macros[macro]['pins'][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def place_box(box, origin, orient, size):
    """A macro-frame rectangle placed at a DEF origin and orientation."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient == 'N':
        pts = [(x0, y0), (x1, y1)]
    elif orient == 'FS':
        pts = [(x0, height - y0), (x1, height - y1)]
    elif orient == 'FN':
        pts = [(width - x0, y0), (width - x1, y1)]
    elif orient == 'S':
        pts = [(width - x0, height - y0), (width - x1, height - y1)]
    else:
        raise ValueError(f'wires: orientation {orient} not handled')
    xs = [origin[0] + p[0] for p in pts]
    ys = [origin[1] + p[1] for p in pts]
    return (min(xs), min(ys), max(xs), max(ys))


# DEF NETS

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)')


class Element:
    """One path of a net's routing: a segment, a via or a patch, with the text that gives it."""

    def __init__(self, text):
        self.text = text.strip()
        tokens = self.text.replace(' TAPER ', ' ').split()
        self.layer = tokens[0]
        points = POINT.findall(self.text)
        rest = [word for word in POINT.sub(' ', self.text).split()[1:] if word != 'TAPER']
        self.via = None
        self.patch = None
        self.points = []
        last = None
        for x, y, ext in points:
            x = last[0] if x == '*' else int(x)
            y = last[1] if y == '*' else int(y)
            self.points.append((x, y, int(ext) if ext else None))
            last = (x, y)
        if 'RECT' in rest:
            index = rest.index('RECT')
            patch = re.search(r'RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', self.text)
            self.patch = tuple(int(v) for v in patch.groups())
            rest = rest[:index] + rest[index + 1:]
            rest = [word for word in rest if not re.fullmatch(r'-?\d+|\(|\)', word)]
        words = [word for word in rest if word not in ('(', ')')]
        if words:
            if len(words) != 1 or len(self.points) != 1:
                raise ValueError(f'wires: path not understood: {self.text}')
            self.via = words[0]
        if len(self.points) > 2 or (len(self.points) == 2 and (self.via or self.patch)):
            raise ValueError(f'wires: path not elementary: {self.text}')

    def rects(self, widths, vias):
        """(layer, box) of every metal and cut rectangle of the path."""
        x, y, ext = self.points[0]
        if self.via:
            return [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in vias[self.via]]
        if self.patch:
            a, b, c, d = self.patch
            return [(self.layer, (x + a, y + b, x + c, y + d))]
        half = widths[self.layer] // 2
        if len(self.points) == 1:
            return [(self.layer, (x - half, y - half, x + half, y + half))]
        (x0, y0, e0), (x1, y1, e1) = self.points
        e0 = half if e0 is None else e0
        e1 = half if e1 is None else e1
        if (x0, y0) > (x1, y1):
            (x0, y0, e0), (x1, y1, e1) = (x1, y1, e1), (x0, y0, e0)
        if y0 == y1:
            return [(self.layer, (x0 - e0, y0 - half, x1 + e1, y1 + half))]
        return [(self.layer, (x0 - half, y0 - e0, x1 + half, y1 + e1))]


class Net:
    def __init__(self, name, head, connections, properties, routing, first, last):
        self.name = name
        self.head = head                # the text before the routing
        self.connections = connections  # (instance, pin) pairs, PIN for a port
        self.properties = properties
        self.routing = routing          # elementary path texts, read into elements when asked
        self.parsed = None
        self.first = first              # line span in the DEF
        self.last = last

    @property
    def elements(self):
        if self.parsed is None:
            self.parsed = [Element(path) for path in self.routing]
        return self.parsed

    @elements.setter
    def elements(self, value):
        self.parsed = list(value)


def split_routing(body):
    """The routing of one net as elementary path texts."""
    match = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD) ', body)
    if not match:
        return body, []
    head = body[:match.start()]
    paths = re.split(r'\s+NEW\s+', body[match.end():])
    tail = paths[-1]
    plus = re.search(r'\s\+ ', tail)
    if plus:
        raise ValueError('wires: properties after the routing are not handled')
    return head, [path for path in paths if path.strip()]


class Def:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split('\n')
        self.nets = {}
        self.order = []
        start = next(i for i, line in enumerate(self.lines) if line.startswith('NETS '))
        end = next(i for i, line in enumerate(self.lines) if line.startswith('END NETS'))
        self.nets_start, self.nets_end = start, end
        index = start + 1
        while index < end:
            first = index
            body = [self.lines[index]]
            while not self.lines[index].rstrip().endswith(';'):
                index += 1
                body.append(self.lines[index])
            text = ' '.join(line.strip() for line in body)[:-1].strip()
            name = text.split()[1]
            head, routing = split_routing(text)
            connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head.split(' + ')[0][len(name) + 2:])
            properties = ' + '.join(head.split(' + ')[1:])
            self.nets[name] = Net(name, head.strip(), connections, properties, routing, first, index)
            self.order.append(name)
            index += 1

    def components(self):
        """Instance name: (master, x, y, orient)."""
        text = '\n'.join(self.lines)
        start = text.index('\nCOMPONENTS ')
        end = text.index('\nEND COMPONENTS', start)
        result = {}
        for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+(?:\+ SOURCE \S+\s+)?\+ (?:PLACED|FIXED|FIRM|COVER)\s+'
                                 r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', text[start:end]):
            result[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        return result


def format_net(net):
    """The DEF text of a net: connections, properties and routing, one path a line."""
    lines = [f'    - {net.name}' + ''.join(f' ( {inst} {pin} )' for inst, pin in net.connections)
             + (f' + {net.properties}' if net.properties else '')]
    for index, element in enumerate(net.elements):
        lines.append(('      + ROUTED ' if index == 0 else '      NEW ') + element.text)
    lines[-1] += ' ;'
    return lines


# TCL

def tcl(value):
    """A Python value as a Tcl word: dicts and lists as lists, everything else braced."""
    if isinstance(value, dict):
        return '{' + ' '.join(f'{tcl(str(k))} {tcl(v)}' for k, v in value.items()) + '}'
    if isinstance(value, (list, tuple)):
        return '{' + ' '.join(tcl(v) for v in value) + '}'
    if isinstance(value, bool):
        return '1' if value else '0'
    text = str(value)
    if text and all(c.isalnum() or c in '_.-' for c in text):
        return text
    if text.count('{') != text.count('}') or text.endswith('\\'):
        raise ValueError(f'wires: {text} cannot be braced')
    return '{' + text + '}'


# CONNECTIVITY

def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def pin_rects(connections, components, macros):
    result = []
    for inst, pin in connections:
        if inst == 'PIN':
            continue
        master, x, y, orient = components[inst.replace('\\', '')]
        macro = macros[master]
        for layer, box in macro['pins'][pin]:
            result.append(((inst, pin), layer, place_box(box, (x, y), orient, macro['size'])))
    return result


def prune(net, components, macros, widths, vias):
    """Drops the branches that no longer lead to a pin of the net. The routing is read as a graph of
    points joined by segments and vias, and a point that ends a single segment or via and lies on no pin
    is taken away with it until none is left. A net left with fewer than two pins joined loses all its
    routing. Returns the text of what was removed."""
    pins = pin_rects(net.connections, components, macros)
    elements = net.elements
    bottom_of = {}
    for element in elements:
        if element.via and element.via not in bottom_of:
            layers = [layer for layer, box in vias[element.via] if not layer.startswith('V')]
            bottom_of[element.via] = sorted(layers, key=lambda name: int(name[1:]))
    # points of each layer, so that a segment is split wherever another path ends on it
    points = defaultdict(set)
    for element in elements:
        if element.via:
            x, y, ext = element.points[0]
            low, high = bottom_of[element.via]
            points[low].add((x, y))
            points[high].add((x, y))
        else:
            for x, y, ext in element.points:
                points[element.layer].add((x, y))
    edges = []          # (node a, node b, element index)
    attached = defaultdict(list)
    for index, element in enumerate(elements):
        if element.via:
            x, y, ext = element.points[0]
            low, high = bottom_of[element.via]
            edges.append(((low, x, y), (high, x, y), index))
        elif element.patch or len(element.points) == 1:
            x, y, ext = element.points[0]
            attached[(element.layer, x, y)].append(index)
        else:
            (x0, y0, e0), (x1, y1, e1) = element.points
            inside = sorted(p for p in points[element.layer]
                            if min(x0, x1) <= p[0] <= max(x0, x1) and min(y0, y1) <= p[1] <= max(y0, y1)
                            and (p[0] == x0 == x1 or p[1] == y0 == y1))
            for a, b in zip(inside, inside[1:]):
                edges.append(((element.layer, *a), (element.layer, *b), index))
    nodes = defaultdict(set)
    for number, (a, b, index) in enumerate(edges):
        nodes[a].add(number)
        nodes[b].add(number)
    for node in attached:
        nodes.setdefault(node, set())

    def node_pins(node):
        layer, x, y = node
        return {pin for pin, pin_layer, box in pins
                if pin_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]}
    on_pin = {node: node_pins(node) for node in nodes}
    alive_edges = set(range(len(edges)))
    changed = True
    while changed:
        changed = False
        for node, incident in nodes.items():
            live = incident & alive_edges
            if len(live) == 1 and not on_pin[node]:
                alive_edges -= live
                changed = True
    # pins joined by what is left, piece by piece
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            node = parent[node]
        return node
    for number in alive_edges:
        a, b, index = edges[number]
        parent[find(a)] = find(b)
    pieces = defaultdict(set)
    for node in nodes:
        if on_pin[node] and (nodes[node] & alive_edges or not nodes[node]):
            pieces[find(node)] |= on_pin[node]
    if max((len(found) for found in pieces.values()), default=0) < 2:
        alive_edges = set()
    live_nodes = {node for number in alive_edges for node in edges[number][:2]}
    kept = []
    removed = []
    for index, element in enumerate(elements):
        parts = [number for number, edge in enumerate(edges) if edge[2] == index]
        if not parts:
            x, y, ext = element.points[0]
            (kept if (element.layer, x, y) in live_nodes else removed).append(element)
            continue
        alive = [number for number in parts if number in alive_edges]
        if len(alive) == len(parts):
            kept.append(element)
        elif not alive:
            removed.append(element)
        else:
            # a segment cut short: what is left runs between the ends of its live parts
            ends = sorted({edges[n][0][1:] for n in alive} | {edges[n][1][1:] for n in alive})
            (x0, y0, e0), (x1, y1, e1) = element.points
            ext = {(x0, y0): e0, (x1, y1): e1}
            first, last = ends[0], ends[-1]
            text = f'{element.layer} ( {first[0]} {first[1]}' + (f' {ext[first]}' if ext.get(first) is not None else '') \
                + f' ) ( {last[0]} {last[1]}' + (f' {ext[last]}' if ext.get(last) is not None else '') + ' )'
            kept.append(Element(text))
            removed.append(element)
    net.elements = kept
    return removed

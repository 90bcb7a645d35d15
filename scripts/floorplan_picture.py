#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# UNITS
# Registers keep their module path after synthesis, and the gates between them
# do not, so each gate takes the unit of the registers it is wired to.
UNITS = [
    ("u_cmd_queue.", "queue", 0x7fb3e0),
    ("u_select.", "select", 0xf4a460),
    ("u_bank_tracker.", "bank tracker", 0x9acd32),
    ("u_port_arb.", "arbiter", 0xe0a0e0),
    ("g_ingress", "ingress", 0xf0d860),
    ("u_csr.", "registers", 0xb0b0b0),
    ("u_cmd_gen.", "command", 0xff8080),
    ("u_refresh.", "command", 0xff8080),
    ("u_ram_", "command", 0xff8080),
]
UNIT_COLORS = {name: color for _, name, color in UNITS}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|PHY_EDGE)")
PIN_GROUPS = [
    (re.compile(r"^noc_"), 0x1f5fbf),
    (re.compile(r"^dp_"), 0x0f8f4f),
    (re.compile(r"^dfi_"), 0xbf3f1f),
    (re.compile(r"^axil_"), 0x6f3faf),
    (re.compile(r".*"), 0x303030),
]
BIN_UM = 2.7
LARGEST_NET = 16
SPARE_GROUPS = [
    (re.compile(r"^spare_l\d+_"), "lattice cluster", 0x000000),
    (re.compile(r"^spare_c\d+_"), "cfg_clk flop", 0x8000c0),
    (re.compile(r"^spare_s\d+_"), "SLVT site", 0xd00000),
    (re.compile(r"^spare_"), "TIMING extra", 0x0040ff),
]
SPARE_MARK_UM = 0.9


# DEF
def read_def(path):
    components = {}
    pins = []
    nets = []
    section = None
    scale = 1000.0
    die = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [float(value) / scale for value in re.findall(r"-?\d+", text)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif re.match(r"^(COMPONENTS|PINS|NETS) ", text):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            # wiring is skipped, only its closing semicolon counts
            if section == "NETS" and re.match(r"^(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW )", text):
                if not text.endswith(";"):
                    continue
                text = ";"
            statement.extend(text.split())
            if not text.endswith(";"):
                continue
            words, statement = statement, []
            if section == "COMPONENTS":
                place = words.index("(") if "(" in words else -1
                if place < 0:
                    continue
                components[words[1].replace("\\", "")] = (
                    words[2], float(words[place + 1]) / scale, float(words[place + 2]) / scale)
            elif section == "PINS":
                name = words[1]
                if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                    continue
                if "PLACED" in words or "FIXED" in words:
                    key = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    pins.append((name, float(words[key + 2]) / scale, float(words[key + 3]) / scale))
            elif section == "NETS":
                members = []
                for index, word in enumerate(words):
                    if word == "(" and index + 2 < len(words) and words[index + 1] != "PIN":
                        members.append(words[index + 1].replace("\\", ""))
                nets.append(members)
    if die is None or not components:
        raise ValueError(f"{path}: no DIEAREA or no COMPONENTS")
    return die, components, pins, nets


def read_macro_sizes(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# LABELS
def unit_of(name):
    for prefix, unit, _ in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def propagate(components, nets):
    labels = {name: unit_of(name) for name in components}
    neighbours = defaultdict(list)
    for members in nets:
        if 2 <= len(members) <= LARGEST_NET:
            for member in members:
                neighbours[member].extend(other for other in members if other != member)
    for _ in range(30):
        changes = {}
        for name, label in labels.items():
            if label is not None or PHYSICAL.match(name):
                continue
            votes = Counter(labels[other] for other in neighbours[name] if labels.get(other))
            if votes:
                changes[name] = votes.most_common(1)[0][0]
        if not changes:
            break
        labels.update(changes)
    return labels


# DRAWING
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram-master", default="fakeregfile_64x64")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--spares", action="store_true", help="mark the spare cells over the units")
    args = parser.parse_args()

    die, components, pins, nets = read_def(args.def_file)
    macro_size = read_macro_sizes(args.sram_lef)[args.sram_master]
    labels = propagate(components, nets)

    bins = defaultdict(Counter)
    macros = []
    spares = []
    for name, (master, x, y) in components.items():
        if master == args.sram_master:
            macros.append((name, x, y))
            continue
        if args.spares and name.startswith("spare_"):
            spares.append((name, x, y))
            continue
        if labels.get(name):
            bins[(int(x / BIN_UM), int(y / BIN_UM))][labels[name]] += 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("FLOORPLAN")
    layers = {}
    properties = []

    def layer(key, fill, frame, dither=0):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
            properties.append((layers[key], fill, frame, dither))
        return layers[key]

    region_of = defaultdict(db.Region)
    for (column, row), votes in bins.items():
        unit = votes.most_common(1)[0][0]
        box = db.DBox(column * BIN_UM, row * BIN_UM, (column + 1) * BIN_UM, (row + 1) * BIN_UM)
        region_of[unit].insert(db.Box.from_dbox(box.transformed(db.DCplxTrans(1.0 / layout.dbu))))
    for unit, region in sorted(region_of.items()):
        top.shapes(layer(unit, UNIT_COLORS[unit], UNIT_COLORS[unit])).insert(region.merged())

    outline = layer("die", 0xffffff, 0x000000, 1)
    top.shapes(outline).insert(db.DBox(*die))

    # spares as marks, one a cell, drawn over the units
    spare_counts = Counter()
    for name, x, y in spares:
        group, color = next((group, color) for pattern, group, color in SPARE_GROUPS if pattern.match(name))
        spare_counts[group] += 1
        half = SPARE_MARK_UM / 2
        top.shapes(layer(f"spare {group}", color, color)).insert(db.DBox(x - half, y - half, x + half, y + half))

    macro_layer = layer("macro", 0xd8d8d8, 0x202020)
    generator = db.TextGenerator.default_generator()
    text_layer = layer("text", 0x000000, 0x000000)

    def label(text, x, y, height, centre=True):
        shapes = generator.text(text, layout.dbu, height / generator.dheight())
        box = shapes.bbox()
        dx = x / layout.dbu - (box.center().x if centre else box.left)
        dy = y / layout.dbu - box.center().y
        top.shapes(text_layer).insert(shapes.moved(db.Point(int(dx), int(dy))))

    width, height = macro_size
    for name, x, y in macros:
        top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
    for name, x, y in macros:
        port = re.search(r"g_ingress\[(\d)\]", name)
        text = f"P{port.group(1)}" if port else ("RAM A" if "u_ram_a" in name else "RAM B")
        label(text, x + width / 2, y + height / 2, 3.0)

    # unit names where the label's box holds the most of the unit's own bins, clear of the macros
    def under_macro(column, row):
        x = (column + 0.5) * BIN_UM
        y = (row + 0.5) * BIN_UM
        return any(mx <= x <= mx + width and my <= y <= my + height for _, mx, my in macros)

    owner = {key: votes.most_common(1)[0][0] for key, votes in bins.items()}
    for unit in region_of:
        span = int(len(unit) * 2.7 / BIN_UM / 2) + 1
        best = None
        for (column, row), name in owner.items():
            if name != unit:
                continue
            score = 0
            for dx in range(-span, span + 1):
                for dy in (-1, 0, 1):
                    key = (column + dx, row + dy)
                    if under_macro(*key):
                        score -= 20
                    elif owner.get(key) == unit:
                        score += 1
            if best is None or score > best[0]:
                best = (score, column, row)
        half = len(unit) * 1.6
        x = min(max((best[1] + 0.5) * BIN_UM, die[0] + half + 1.0), die[2] - half - 1.0)
        label(unit, x, (best[2] + 0.5) * BIN_UM, 3.2)

    # pins as ticks outside the edge
    tick = 2.0
    for name, x, y in pins:
        color = next(color for pattern, color in PIN_GROUPS if pattern.match(name))
        pin_layer = layer(f"pin {color}", color, color)
        if abs(y - die[3]) < 1.0:
            box = db.DBox(x - 0.05, die[3], x + 0.05, die[3] + tick)
        elif abs(y - die[1]) < 1.0:
            box = db.DBox(x - 0.05, die[1] - tick, x + 0.05, die[1])
        elif abs(x - die[0]) < 1.0:
            box = db.DBox(die[0] - tick, y - 0.05, die[0], y + 0.05)
        else:
            box = db.DBox(die[2], y - 0.05, die[2] + tick, y + 0.05)
        top.shapes(pin_layer).insert(box)
    label("NoC ports, tags and issue bus", (die[0] + die[2]) / 2, die[3] + 5.0, 3.0)
    label("DFI", (die[0] + die[2]) / 2, die[1] - 5.0, 3.0)
    west = generator.text("AXI4-Lite, clocks, resets, scan", layout.dbu, 3.0 / generator.dheight())
    west = west.transformed(db.Trans(db.Trans.R90))
    box = west.bbox()
    top.shapes(text_layer).insert(west.moved(db.Point(int(die[0] / layout.dbu - 4000 - box.right),
                                                      int((die[1] + die[3]) / 2 / layout.dbu - box.center().y))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, fill, frame, dither in properties:
        info = layout.get_info(index)
        entry = lay.LayerProperties()
        entry.source = f"{info.layer}/{info.datatype}@1"
        entry.fill_color = fill
        entry.frame_color = frame
        entry.dither_pattern = dither
        view.insert_layer(view.end_layers(), entry)
    margin = 9.0
    view.zoom_box(db.DBox(die[0] - margin, die[1] - margin, die[2] + margin / 3, die[3] + margin))
    aspect = (die[3] - die[1] + 2 * margin) / (die[2] - die[0] + margin * 4 / 3)
    view.save_image(args.output, args.width, int(args.width * aspect))

    if spares:
        print("floorplan_picture: spares " + ", ".join(f"{group} {count} cells" for group, count in spare_counts.items()))
    counts = Counter(label for label in labels.values() if label)
    unlabeled = sum(1 for name, label in labels.items()
                    if label is None and not PHYSICAL.match(name) and components[name][0] != args.sram_master)
    print("floorplan_picture: " + ", ".join(f"{unit} {count}" for unit, count in counts.most_common())
          + f", {unlabeled} cells without a unit")
    return 0


if __name__ == "__main__":
    sys.exit(main())

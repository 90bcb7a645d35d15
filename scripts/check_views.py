#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict


# LEF PIN LIST
def lef_pins(path):
    pins = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": "SIGNAL"}
        elif name and words[:1] == ["DIRECTION"]:
            pins[name]["direction"] = words[1].lower()
        elif name and words[:1] == ["USE"]:
            pins[name]["use"] = words[1]
        elif name and words[:2] == ["END", name]:
            name = None
    return pins


def split_bit(pin):
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    if match:
        return match.group(1), int(match.group(2))
    return pin, None


# WRAPPER NETLIST
def write_wrapper(lef, top, block, out):
    ports = defaultdict(lambda: {"direction": None, "bits": []})
    for pin, info in lef_pins(lef).items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        base, bit = split_bit(pin)
        entry = ports[base]
        if entry["direction"] not in (None, info["direction"]):
            sys.exit(f"views: bus {base} mixes directions in the LEF")
        entry["direction"] = info["direction"]
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"module {top} ("]
    declarations = []
    for base in sorted(ports):
        entry = ports[base]
        kind = {"input": "input", "output": "output", "inout": "inout"}[entry["direction"]]
        if entry["bits"]:
            bits = sorted(entry["bits"])
            if bits != list(range(bits[-1] + 1)):
                sys.exit(f"views: bus {base} has gaps in the LEF")
            declarations.append(f"  {kind} [{bits[-1]}:0] {base}")
        else:
            declarations.append(f"  {kind} {base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(ports))
    lines.append(f"  {block} u_block (\n{connections}\n  );")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"views: wrapper {top} with {len(ports)} ports, {sum(max(1, len(p['bits'])) for p in ports.values())} bits")


# INTERFACES
# Edges as the integration notes give them, and the clock of each interface.
def interface_of(port):
    if port.startswith("noc_"):
        return "noc"
    if port.startswith("dp_issue_"):
        return "issue"
    if port.startswith("dfi_"):
        return "dfi"
    if port.startswith("axil_"):
        return "axil"
    if port in ("clk", "cfg_clk"):
        return "clock"
    if port in ("rst_n", "cfg_rst_n"):
        return "reset"
    if port.startswith("scan_") or port == "test_mode":
        return "scan"
    return None


EDGES = {"noc": "north", "issue": "north", "dfi": "south", "axil": "west", "clock": "west", "reset": "west", "scan": "west"}
PERIODS = {"clk": 1250.0, "cfg_clk": 2500.0}
SETUP_UNCERTAINTY = 40.0
HOLD_UNCERTAINTY = 8.0

# The model and the flat layout see the same parasitics and derates, and differ
# only by the model's table interpolation and by the lumped pin load under the
# port driver, which stayed under 1.2 ps on every port. 3 ps leaves room for
# that and is still well under the 8 ps hold uncertainty of the parent's paths.
TOLERANCE_PS = 3.0

# Figures compared per interface: label, ports, direction, column, kind.
FIGURES = [
    ("NoC in", "noc", "input", "slack_max", "setup"),
    ("NoC in", "noc", "input", "slack_min", "hold"),
    ("NoC out", "noc", "output", "arrival_max", "clock to output, late"),
    ("NoC out", "noc", "output", "arrival_min", "clock to output, early"),
    ("issue bus", "issue", "output", "arrival_max", "clock to output, late"),
    ("issue bus", "issue", "output", "arrival_min", "clock to output, early"),
    ("DFI in", "dfi", "input", "slack_max", "setup"),
    ("DFI in", "dfi", "input", "slack_min", "hold"),
    ("DFI out", "dfi", "output", "arrival_max", "clock to output, late"),
    ("DFI out", "dfi", "output", "arrival_min", "clock to output, early"),
    ("AXI4-Lite in", "axil", "input", "slack_max", "setup"),
    ("AXI4-Lite in", "axil", "input", "slack_min", "hold"),
    ("AXI4-Lite out", "axil", "output", "arrival_max", "clock to output, late"),
    ("AXI4-Lite out", "axil", "output", "arrival_min", "clock to output, early"),
]


class Report:
    def __init__(self):
        self.lines = []
        self.misses = 0

    def note(self, text):
        self.lines.append(text)

    def miss(self, text):
        self.misses += 1
        self.lines.append("MISS " + text)


# DEF OF THE FINAL LAYOUT
def def_facts(path):
    units = None
    die = None
    layers = set()
    section = None
    wiring = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)\b")
    shape = re.compile(r"\+\s+(?:RECT|POLYGON|LAYER)\s+(M\d+)\b")
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and "MICRONS" in words:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] in ("NETS", "SPECIALNETS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        if section:
            layers.update(wiring.findall(line))
            layers.update(shape.findall(line))
    if units is None or die is None:
        raise ValueError(f"{path} gives no UNITS or no DIEAREA")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, layers


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# ABSTRACT
def check_lef(report, rows, die_width, die_height, def_layers, bumps_path, ports):
    size = [row for row in rows if row["kind"] == "size"]
    if len(size) != 1:
        report.miss("the LEF as read gives no single macro size")
        return
    width, height = float(size[0]["x1"]), float(size[0]["y1"])
    if abs(width - die_width) > 0.0005 or abs(height - die_height) > 0.0005:
        report.miss(f"LEF size {width} x {height} um differs from the final DEF die {die_width} x {die_height} um")
    else:
        report.note(f"LEF size {width} x {height} um equals the final DEF die")

    pins = defaultdict(list)
    directions = {}
    uses = {}
    for row in rows:
        if row["kind"] == "pin":
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            pins[row["name"]].append((row["layer"], box))
            directions[row["name"]] = row["direction"]
            uses[row["name"]] = row["use"]
    signals = {name for name in pins if uses[name] not in ("POWER", "GROUND")}

    # same ports as the layout
    for name in sorted(ports - signals):
        report.miss(f"port {name} of the layout has no pin in the LEF")
    for name in sorted(signals - ports):
        report.miss(f"LEF pin {name} is no port of the layout")

    # signal pins on their edges
    placement = defaultdict(list)
    for name in sorted(signals):
        group = interface_of(name)
        if group is None:
            report.miss(f"pin {name} belongs to no interface of the integration notes")
            continue
        expected = EDGES[group]
        for layer, box in pins[name]:
            edges = []
            if box[0] <= 0.0005:
                edges.append("west")
            if box[2] >= width - 0.0005:
                edges.append("east")
            if box[1] <= 0.0005:
                edges.append("south")
            if box[3] >= height - 0.0005:
                edges.append("north")
            if edges != [expected]:
                found = " and ".join(edges) if edges else "no"
                report.miss(f"pin {name} lies on {found} edge at ({box[0]:.3f}, {box[1]:.3f}) on {layer}, "
                            f"the integration notes give {expected}")
            if layer in ("M8", "M9"):
                report.miss(f"pin {name} is on {layer}, which carries power only")
            centre = (box[0] + box[2]) / 2 if expected in ("north", "south") else (box[1] + box[3]) / 2
            placement[group].append((centre, layer, name))
    for group, items in sorted(placement.items()):
        items.sort()
        layers = sorted({layer for _, layer, _ in items})
        pitch = (items[-1][0] - items[0][0]) / (len(items) - 1) if len(items) > 1 else 0.0
        gaps = []
        for layer in layers:
            centres = [centre for centre, on, _ in items if on == layer]
            gaps += [second - first for first, second in zip(centres, centres[1:])]
        closest = f"{min(gaps):.3f} um" if gaps else "none"
        report.note(f"pins {group}: {len(items)} on the {EDGES[group]} edge, {' '.join(layers)}, "
                    f"from {items[0][0]:.3f} to {items[-1][0]:.3f} um, mean pitch {pitch:.3f} um, "
                    f"closest on one layer {closest}")

    # supply pins over the bump landings
    landings = list(csv.DictReader(open(bumps_path)))
    if not landings:
        report.miss(f"{bumps_path} lists no bump")
    for net in ("VDD", "VSS"):
        if net not in pins:
            report.miss(f"the LEF has no pin {net}")
            continue
        for layer, box in pins[net]:
            if layer != "M9":
                report.miss(f"{net} pin shape at ({box[0]:.3f}, {box[1]:.3f}) is on {layer}, not M9")
    for bump in landings:
        half = float(bump["landing_um"]) / 2
        x, y = float(bump["x_um"]), float(bump["y_um"])
        square = (x - half, y - half, x + half, y + half)
        own = [box for layer, box in pins.get(bump["net"], []) if layer == bump["layer"] and overlaps(box, square)]
        other_net = "VSS" if bump["net"] == "VDD" else "VDD"
        other = [box for layer, box in pins.get(other_net, []) if overlaps(box, square)]
        clipped = [(max(b[0], square[0]), max(b[1], square[1]), min(b[2], square[2]), min(b[3], square[3])) for b in own]
        share = union_area(clipped) / (4 * half * half) if clipped else 0.0
        spans_height = any(b[1] <= square[1] + 0.0005 and b[3] >= square[3] - 0.0005 for b in clipped)
        if not own or not spans_height:
            report.miss(f"bump {bump['bump']} ({bump['net']} at {x}, {y} um) has no {bump['net']} pin across its landing")
        elif other:
            report.miss(f"bump {bump['bump']} ({bump['net']}) landing holds {len(other)} {other_net} pin shapes")
        else:
            report.note(f"bump {bump['bump']} {bump['net']} at ({x}, {y}) um: {len(own)} pin shapes, "
                        f"{100 * share:.0f}% of the landing")
    for net in ("VDD", "VSS"):
        squares = [
            (float(b["x_um"]) - float(b["landing_um"]) / 2, float(b["y_um"]) - float(b["landing_um"]) / 2,
             float(b["x_um"]) + float(b["landing_um"]) / 2, float(b["y_um"]) + float(b["landing_um"]) / 2)
            for b in landings if b["net"] == net
        ]
        for layer, box in pins.get(net, []):
            if not any(box[0] >= s[0] - 0.0005 and box[2] <= s[2] + 0.0005 and box[1] >= s[1] - 0.0005
                       and box[3] <= s[3] + 0.0005 for s in squares):
                report.miss(f"{net} pin shape ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) "
                            f"lies outside every {net} landing")

    # obstructions over every layer that the layout uses
    obstructions = defaultdict(list)
    for row in rows:
        if row["kind"] == "obs":
            obstructions[row["layer"]].append(tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
    die_area = width * height
    metal_order = lambda name: int(name[1:])
    for layer in sorted(def_layers, key=metal_order):
        share = union_area(obstructions.get(layer, [])) / die_area
        if share < 0.9999:
            report.miss(f"obstructions cover {100 * share:.1f}% of the die on {layer}, which the final DEF uses")
    whole = sorted(layer for layer, boxes in obstructions.items() if union_area(boxes) >= 0.9999 * die_area)
    report.note(f"layers of the final DEF: {' '.join(sorted(def_layers, key=metal_order))}")
    report.note(f"layers obstructed over the whole die: {' '.join(whole)}")


def number(value):
    return None if value in ("untimed", "-", "") else float(value)


# TIMING MODEL
def check_model(report, corner, flat_rows, model_rows, pin_rows):
    flat = {row["port"]: row for row in flat_rows}
    model = {row["port"]: row for row in model_rows}
    for name in sorted(set(flat) ^ set(model)):
        report.miss(f"{corner}: port {name} is timed in only one of the flat layout and the model")

    # clock pins
    clocks = {row["pin"] for row in pin_rows if row["is_clock"] == "1"}
    if clocks != {"clk", "cfg_clk"}:
        report.miss(f"{corner}: the model's clock pins are {' '.join(sorted(clocks)) or 'none'}, not clk and cfg_clk")

    # every timed port has its arc
    untimed = []
    columns = {"input": ("slack_max", "slack_min"), "output": ("arrival_max", "arrival_min")}
    for name in sorted(set(flat) & set(model)):
        direction = flat[name]["direction"]
        flat_timed = [number(flat[name][column]) is not None for column in columns[direction]]
        model_timed = [number(model[name][column]) is not None for column in columns[direction]]
        for column, in_flat, in_model in zip(columns[direction], flat_timed, model_timed):
            if in_flat and not in_model:
                kind = {"slack_max": "setup check or path", "slack_min": "hold check or path",
                        "arrival_max": "late clock-to-output arc", "arrival_min": "early clock-to-output arc"}[column]
                report.miss(f"{corner}: {name} has no {kind} in the model, but a timed path in the layout")
            elif in_model and not in_flat:
                report.miss(f"{corner}: {name} is timed ({column}) in the model but not in the layout")
        if not any(flat_timed) and not any(model_timed):
            untimed.append(name)
    report.note(f"{corner}: untimed in both (unread inputs, or held by case analysis in func): {' '.join(untimed)}")

    # figures of the worst port of each interface
    for label, group, direction, column, kind in FIGURES:
        chosen = [name for name in flat if interface_of(name) == group and flat[name]["direction"] == direction]
        pairs = [(number(flat[name][column]), number(model[name][column]), name)
                 for name in chosen if name in model and number(flat[name][column]) is not None
                 and number(model[name][column]) is not None]
        if not pairs:
            report.miss(f"{corner}: {label} has no timed port for {kind}")
            continue
        pick = min if column in ("slack_max", "slack_min", "arrival_min") else max
        flat_worst = pick(pairs, key=lambda pair: pair[0])
        model_worst = pick(pairs, key=lambda pair: pair[1])
        clock = flat[flat_worst[2]]["clock"]
        if column == "slack_max":
            convert = lambda value: PERIODS[clock] - SETUP_UNCERTAINTY - value
        elif column == "slack_min":
            convert = lambda value: -value - HOLD_UNCERTAINTY
        else:
            convert = lambda value: value
        flat_figure = convert(flat_worst[0])
        model_figure = convert(model_worst[1])
        gap = model_figure - flat_figure
        line = (f"{corner}: {label} {kind}: model {model_figure:.1f} ps ({model_worst[2]}), "
                f"layout {flat_figure:.1f} ps ({flat_worst[2]}), gap {gap:+.1f} ps")
        worst_port_gap, gap_port = max((abs(pair[1] - pair[0]), pair[2]) for pair in pairs)
        line += f", largest port gap {worst_port_gap:.1f} ps ({gap_port})"
        if abs(gap) > TOLERANCE_PS or worst_port_gap > TOLERANCE_PS:
            report.miss(line + f", over {TOLERANCE_PS:.0f} ps")
        else:
            report.note(line)


def judge(args):
    for setting in args.period:
        clock, _, value = setting.partition("=")
        if clock not in PERIODS:
            raise SystemExit(f"check_views: no clock {clock}")
        PERIODS[clock] = float(value)
    report = Report()
    check_dir = args.check_dir
    die_width, die_height, def_layers = def_facts(args.def_file)
    flat_ports = set()
    for corner in args.corners:
        for row in read_table(f"{check_dir}/flat_{corner}.tsv"):
            flat_ports.add(row["port"])
    flat_ports |= {"clk", "cfg_clk"}
    check_lef(report, read_table(f"{check_dir}/lef_read.tsv"), die_width, die_height, def_layers, args.bumps, flat_ports)
    for corner in args.corners:
        pin_rows = read_table(f"{check_dir}/model_pins_{corner}.tsv")
        model_pins = {row["pin"] for row in pin_rows}
        for name in sorted(model_pins ^ flat_ports):
            report.miss(f"{corner}: pin {name} is in only one of the model and the layout")
        check_model(report, corner, read_table(f"{check_dir}/flat_{corner}.tsv"),
                    read_table(f"{check_dir}/model_{corner}.tsv"), pin_rows)
    verdict = "VIEWS PASS" if report.misses == 0 else f"VIEWS FAIL, {report.misses} misses"
    report.note(verdict)
    with open(f"{check_dir}/report.txt", "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    return 0 if report.misses == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("lef")
    wrapper.add_argument("out")
    wrapper.add_argument("--top", default="macrame_msch_top")
    wrapper.add_argument("--block", default="macrame_msch")
    verdict = commands.add_parser("judge")
    verdict.add_argument("--check-dir", required=True)
    verdict.add_argument("--def", dest="def_file", required=True)
    verdict.add_argument("--bumps", required=True)
    verdict.add_argument("--corners", nargs="+", required=True)
    verdict.add_argument("--period", action="append", default=[], metavar="CLOCK=PS",
                         help="a clock period in ps other than release 1.0's")
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args.lef, args.top, args.block, args.out)
    else:
        sys.exit(judge(args))


if __name__ == "__main__":
    main()

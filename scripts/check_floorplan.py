#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

CONFIG_NAMES = [
    "core_utilization", "signal_layers", "clock_layers", "north_pin_layers",
    "south_pin_layers", "west_pin_layers", "port_names", "noc_pin_fields",
    "issue_pin_fields", "dfi_pin_fields", "scan_chain_count", "scan_enable_fanout",
    "hold_buffers_per_input", "hold_buffer_cell", "hold_keepout_density",
    "sram_master", "tech_lef", "cell_lefs", "sram_lef", "scan_flop_map",
    "async_input_ports",
]
# TARGETS
TOP_SIGNAL_LAYER = 7
UTILIZATION_TOLERANCE = 1.0   # points, from the fixed outline
FLUSH_TOLERANCE = 0.054
WEST_PORTS = ("axil_", "clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_", "test_mode")


class InputError(Exception):
    pass


# INPUTS
def read_config(path):
    script = f"source {path}\n" + "".join(
        f'puts "{name}\\t[set {name}]"\n' for name in CONFIG_NAMES)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"{path}: {result.stderr.strip()}")
    config = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        config[name] = value
    missing = [name for name in CONFIG_NAMES if name not in config]
    if missing:
        raise InputError(f"{path}: no setting {', '.join(missing)}")
    return config


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise InputError(f"{path}: no such LEF")
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise InputError("no cell in the LEF files")
    return masters


def statements(text):
    return [part.strip() for part in text.split(";")]


def read_def(path):
    if not os.path.exists(path):
        raise InputError(f"{path}: no such DEF")
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "blockages": []}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if match:
            sections[name] = match.group(1)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise InputError(f"{path}: no {name} section")

    for item in statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {
                "master": master, "status": status, "x": int(x) / scale,
                "y": int(y) / scale, "orient": orient}
        elif item.startswith("-"):
            match = re.match(r"- (\S+) (\S+)", item)
            design["components"][match.group(1)] = {"master": match.group(2), "status": "UNPLACED"}

    for item in statements(sections["PINS"]):
        match = re.match(r"- (\S+) \+ NET (\S+)", item)
        if not match:
            continue
        name = match.group(1)
        shapes = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                                r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item):
            layer, x0, y0, x1, y1, x, y, orient = port.groups()
            if orient not in ("N", "FN", "S", "FS"):
                raise InputError(f"{path}: pin {name} has orientation {orient}")
            sign = -1 if orient in ("S", "FS") else 1
            xs = sorted([int(x) + sign * int(x0), int(x) + sign * int(x1)])
            ys = sorted([int(y) + sign * int(y0), int(y) + sign * int(y1)])
            shapes.append((layer, xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
        use = re.search(r"\+ USE (\S+)", item)
        design["pins"][name] = {"shapes": shapes, "use": use.group(1) if use else "SIGNAL"}

    for item in statements(sections["NETS"]):
        match = re.match(r"- (\S+)(.*)", item, re.S)
        if not match:
            continue
        name, rest = match.groups()
        body = rest.split("+", 1)
        connections = re.findall(r"\( (\S+) (\S+) \)", body[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))
        design["nets"][name] = {"connections": connections, "layers": layers}

    for item in statements(sections.get("SPECIALNETS", "")):
        match = re.match(r"- (\S+)", item)
        if not match:
            continue
        net = match.group(1)
        for wire in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", item):
            layer, width, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            xs = sorted([int(x0), int(x1)])
            ys = sorted([int(y0), int(y1)])
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            design["special"].append((net, layer) + tuple(value / scale for value in box))

    for item in statements(sections.get("BLOCKAGES", "")):
        match = re.match(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
        if match:
            flags, x0, y0, x1, y1 = match.groups()
            design["blockages"].append({"soft": "SOFT" in flags, "box": tuple(int(v) / scale for v in (x0, y0, x1, y1))})

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise InputError(f"{path}: no ROW")
    x0 = min(int(row[0]) for row in rows)
    y0 = min(int(row[1]) for row in rows)
    x1 = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    y1 = max(int(row[1]) for row in rows)
    design["core_rows"] = (x0 / scale, y0 / scale, x1 / scale, y1 / scale)
    return design


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    if not match:
        raise InputError(f"unknown layer {layer}")
    return int(match.group(1))


# CHECKS
class Checks:
    def __init__(self):
        self.failures = []
        self.count = 0

    def expect(self, condition, message):
        self.count += 1
        if not condition:
            self.failures.append(message)
        return condition


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(design, masters):
    # the rows span the core, and the top row's height is that of a site
    x0, y0, x1, y1 = design["core_rows"]
    heights = [master["size"][1] for master in masters.values()
               if master["class"].startswith("CORE") and master["size"]]
    return (x0, y0, x1, y1 + min(heights))


def bus_order(names):
    def index(name):
        match = re.search(r"\[(\d+)\]$", name)
        return int(match.group(1)) if match else 0
    return sorted(names, key=lambda name: -index(name))


def expected_north(pins, config):
    order = []
    ports = config["port_names"].split()
    for number, port in enumerate(ports):
        for field in config["noc_pin_fields"].split():
            order += bus_order([name for name in pins if re.fullmatch(rf"noc_{port}_{field}(\[\d+\])?", name)])
        if number == 3:
            for field in config["issue_pin_fields"].split():
                order += bus_order([name for name in pins if re.fullmatch(rf"dp_issue_{field}(\[\d+\])?", name)])
    return order


def sram_port(name, ports):
    parts = re.split(r"[./]", name)
    ends = [index for index, part in enumerate(parts) if "ingress" in part.lower()]
    if not ends:
        return None
    owner = ".".join(parts[:ends[0] + 1])
    for number, port in enumerate(ports):
        if re.search(rf"(^|[^a-z]){port}([^a-z]|$)", owner):
            return number
    numbers = re.findall(r"\d+", owner)
    return int(numbers[-1]) if numbers else None


def check_utilization(checks, config, floorplan, design, masters, core):
    # The starting utilization is that of the synthesized netlist, so each scan
    # flop counts at the size of the flop that it replaced. Spare cells count at
    # their own size, from the layout, wherever the flow inserted them.
    mapping = config["scan_flop_map"].split()
    unscanned = {scan: plain for plain, scan in zip(mapping[0::2], mapping[1::2])}
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, component in floorplan["components"].items():
        master_name = component["master"]
        master = masters[master_name]
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"] or name.startswith("spare_"):
            continue
        match = re.match(r"(SDFHx\d)(_ASAP7_75t_\w+)$", master_name)
        if match and match.group(1) in unscanned:
            master = masters[unscanned[match.group(1)] + match.group(2)]
        width, height = master["size"]
        area += width * height
    spare_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                     for name, component in design["components"].items() if name.startswith("spare_"))
    without = 100.0 * area / core_area
    utilization = 100.0 * (area + spare_area) / core_area
    target = 100.0 * float(config["core_utilization"])
    checks.expect(abs(float(config["core_utilization"]) - 0.52) < 1e-9,
                  f"flow setting core_utilization is {config['core_utilization']}, the target is 0.52")
    checks.expect(target - UTILIZATION_TOLERANCE <= utilization <= target + UTILIZATION_TOLERANCE,
                  f"starting utilization {utilization:.2f} % lies more than {UTILIZATION_TOLERANCE:.0f} point "
                  f"from {target:.0f} %")
    return utilization, without, spare_area


def check_macros(checks, config, design, masters, core, north_pins):
    sram = config["sram_master"]
    ports = config["port_names"].split()
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    ingress = {}
    payload = []
    for name, component in macros.items():
        box = component_box(component, masters)
        checks.expect(component["status"] in ("FIXED", "FIRM", "PLACED"), f"macro {name} is not placed")
        checks.expect(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and
                      box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6, f"macro {name} leaves the core")
        checks.expect(component["orient"] in ("N", "FN", "S", "FS"),
                      f"macro {name} is turned ({component['orient']}), its M4 pins would run across their layer")
        if component["master"] != sram:
            continue
        port = sram_port(name, ports)
        if port is None:
            payload.append(name)
        else:
            checks.expect(port not in ingress, f"two SRAMs for port {ports[port]}")
            ingress[port] = name
    checks.expect(sorted(ingress) == list(range(len(ports))), f"ingress SRAMs found only for ports {sorted(ingress)}")
    checks.expect(len(payload) == 2, f"{len(payload)} payload SRAMs found, 2 expected")

    # pins on the west edge for N and FS, on the east edge for FN and S
    def pins_west(component):
        return component["orient"] in ("N", "FS")

    previous = None
    for port in sorted(ingress):
        name = ingress[port]
        component = macros[name]
        box = component_box(component, masters)
        checks.expect(core[3] - box[3] <= FLUSH_TOLERANCE, f"ingress SRAM {name} is not flush with the north edge")
        if previous is not None:
            checks.expect(box[0] >= previous - 1e-6, f"ingress SRAM of port {ports[port]} is out of port order")
        previous = box[0]
        slot_pins = [pin for pin in north_pins if pin[0].startswith(f"noc_{ports[port]}_")]
        if not slot_pins:
            checks.expect(False, f"port {ports[port]} has no north pins to give its slot")
            continue
        slot = (min(pin[1] for pin in slot_pins), max(pin[1] for pin in slot_pins))
        checks.expect(box[2] > slot[0] and box[0] < slot[1], f"ingress SRAM {name} is not in the slot of port {ports[port]}")
        slot_center = (slot[0] + slot[1]) / 2
        center = (box[0] + box[2]) / 2
        checks.expect((slot_center < center) == pins_west(component),
                      f"ingress SRAM {name} has its pins away from the logic of its slot")
    core_center = (core[0] + core[2]) / 2
    for name in payload:
        component = macros[name]
        box = component_box(component, masters)
        checks.expect(box[1] - core[1] <= FLUSH_TOLERANCE, f"payload SRAM {name} is not flush with the south edge")
        checks.expect(((box[0] + box[2]) / 2 > core_center) == pins_west(component),
                      f"payload SRAM {name} has its pins away from the command generator")
    return macros


def check_keepouts(checks, config, design, masters, macros):
    per_input = int(config["hold_buffers_per_input"])
    width, height = masters[config["hold_buffer_cell"]]["size"]
    density = float(config["hold_keepout_density"])
    drivers = {}
    for net, data in design["nets"].items():
        for instance, pin in data["connections"]:
            if instance == "PIN":
                drivers.setdefault(net, []).append("port")
                continue
            component = design["components"].get(instance)
            if component is None:
                continue
            info = masters[component["master"]]["pins"].get(pin)
            if info and info["direction"] == "OUTPUT":
                drivers.setdefault(net, []).append(component["master"])
    inputs = defaultdict(int)
    for net, data in design["nets"].items():
        live = any(not driver.startswith("TIE") for driver in drivers.get(net, []))
        for instance, pin in data["connections"]:
            if instance in macros:
                info = masters[macros[instance]["master"]]["pins"].get(pin)
                if info and info["direction"] == "INPUT" and "clk" not in pin.lower() and live:
                    inputs[instance] += 1
    for name, component in macros.items():
        box = component_box(component, masters)
        needed = inputs[name] * per_input * width * height / density / (box[3] - box[1])
        west = component["orient"] in ("N", "FS")
        edge = box[0] if west else box[2]
        found = 0.0
        for blockage in design["blockages"]:
            x0, y0, x1, y1 = blockage["box"]
            if not blockage["soft"] or y0 > box[1] + 1e-6 or y1 < box[3] - 1e-6:
                continue
            if west and abs(x1 - edge) < 1e-6:
                found = max(found, x1 - x0)
            if not west and abs(x0 - edge) < 1e-6:
                found = max(found, x1 - x0)
        checks.expect(found >= needed - 1e-6,
                      f"macro {name} has a {found:.2f} um keep-out on its pin side, {needed:.2f} um needed "
                      f"for {inputs[name]} inputs")


def check_pins(checks, config, design):
    die = design["die"]
    top = TOP_SIGNAL_LAYER
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not checks.expect(len(pin["shapes"]) == 1, f"pin {name} has {len(pin['shapes'])} shapes"):
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        checks.expect(layer_number(layer) <= top, f"pin {name} is on {layer}, above M{top}")
        if abs(y1 - die[3]) < 1e-6:
            sides[name] = ("north", (x0 + x1) / 2, layer)
        elif abs(y0 - die[1]) < 1e-6:
            sides[name] = ("south", (x0 + x1) / 2, layer)
        elif abs(x0 - die[0]) < 1e-6:
            sides[name] = ("west", (y0 + y1) / 2, layer)
        elif abs(x1 - die[2]) < 1e-6:
            sides[name] = ("east", (y0 + y1) / 2, layer)
        else:
            sides[name] = ("inside", 0, layer)
    layers = {side: config[f"{side}_pin_layers"].split() for side in ("north", "south", "west")}
    for name, (side, position, layer) in sides.items():
        if name.startswith(("noc_", "dp_")):
            wanted = "north"
        elif name.startswith("dfi_"):
            wanted = "south"
        elif name.startswith(WEST_PORTS):
            wanted = "west"
        else:
            wanted = "a known edge"
        checks.expect(side == wanted, f"pin {name} is on the {side} edge, not {wanted}")
        if side in layers:
            checks.expect(layer in layers[side], f"pin {name} is on {layer}, not one of {layers[side]}")
    north = sorted(((name, data[1]) for name, data in sides.items() if data[0] == "north"), key=lambda item: item[1])
    expected = expected_north([name for name, _ in north], config)
    placed = [name for name, _ in north]
    if not checks.expect(placed == expected, "north pins are not in the order of the port list"):
        for index, (have, want) in enumerate(zip(placed, expected)):
            if have != want:
                checks.failures.append(f"  first difference at north pin {index}: {have} where {want} belongs")
                break

    # pins on tracks that the straps leave free
    straps = defaultdict(list)
    for net, layer, x0, y0, x1, y1 in design["special"]:
        straps[layer].append((x0, y0, x1, y1))
    for name, (side, position, layer) in sides.items():
        if side not in ("north", "south"):
            continue
        shape = design["pins"][name]["shapes"][0]
        for x0, y0, x1, y1 in straps.get(layer, []):
            if y1 - y0 > 10 and x0 < shape[3] and x1 > shape[1]:
                checks.expect(False, f"pin {name} on {layer} lies on a strap track")
                break
    return north


def check_layers(checks, config, design):
    for setting in ("signal_layers", "clock_layers"):
        low, high = config[setting].split("-")
        checks.expect(layer_number(high) <= TOP_SIGNAL_LAYER, f"flow setting {setting} reaches {high}")
    for name, net in design["nets"].items():
        for layer in net["layers"]:
            checks.expect(layer_number(layer) <= TOP_SIGNAL_LAYER, f"net {name} is routed on {layer}")
    for net, layer, *box in design["special"]:
        if layer_number(layer) > TOP_SIGNAL_LAYER:
            checks.expect(net in ("VDD", "VSS"), f"special net {net} is on {layer}")


def check_scan(checks, config, design, masters):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    loads = defaultdict(list)
    driver = {}
    port_net = {}
    for net, data in nets.items():
        for instance, pin in data["connections"]:
            if instance == "PIN":
                port_net[pin] = net
                continue
            pin_net[(instance, pin)] = net
            component = components.get(instance)
            if component is None:
                continue
            info = masters[component["master"]]["pins"].get(pin, {})
            if info.get("direction") == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    flops = [name for name, component in components.items() if component["master"].startswith("SDFH")]
    plain = [name for name, component in components.items() if re.match(r"DFF|SDFL", component["master"])]
    checks.expect(not plain, f"{len(plain)} flops have no scan, such as {plain[:3]}")
    checks.expect(len(flops) > 0, "no scan flop")

    # The cfg_clk tree has its delay buffers, the clock tree and a clock gate
    # ahead of the flops, 13 stages in release 2.1.
    def clock_source(net, depth=0):
        if net is None or depth > 40:
            return None
        ports = [pin for pin, port_net_name in port_net.items() if port_net_name == net]
        if ports and net not in driver:
            return ports[0]
        if net not in driver:
            return None
        instance = driver[net][0]
        for pin in ("CLK", "A"):
            if (instance, pin) in pin_net:
                return clock_source(pin_net[(instance, pin)], depth + 1)
        return None

    clock_of = {}
    for flop in flops:
        clock_of[flop] = clock_source(pin_net.get((flop, "CLK")))
        checks.expect(clock_of[flop] is not None, f"flop {flop} has no clock port")

    # Repair may put buffers and inverter pairs, clock inverters among them, into a chain or the enable
    # tree, so both are traced through them, counting inversions.
    def through_buffers(net, inverted=False, depth=0):
        reached = []
        if net is None or depth > 40:
            return reached
        for port in net_ports.get(net, []):
            reached.append(("PIN", port, inverted))
        for instance, pin in loads.get(net, []):
            master = components[instance]["master"]
            if pin == "A" and master.startswith(("BUF", "INV", "CKINV")):
                reached += through_buffers(pin_net.get((instance, "Y")), inverted ^ master.startswith(("INV", "CKINV")),
                                           depth + 1)
            else:
                reached.append((instance, pin, inverted))
        return reached

    async_ports = set(config["async_input_ports"].split())

    def samples_async_port(net, depth=0):
        if net is None or depth > 8:
            return False
        if any(port in async_ports for port in net_ports.get(net, [])):
            return True
        source = driver.get(net)
        if source is None or not components[source[0]]["master"].startswith("BUF"):
            return False
        return samples_async_port(pin_net.get((source[0], "A")), depth + 1)

    count = int(config["scan_chain_count"])
    net_ports = defaultdict(list)
    for port, net in port_net.items():
        net_ports[net].append(port)
    seen = set()
    lengths = defaultdict(list)
    for chain in range(count):
        net = port_net.get(f"scan_in[{chain}]")
        order = []
        inversions = 0
        ended = False
        while net is not None:
            targets = through_buffers(net)
            scan_targets = [item for item in targets if item[1] == "SI"]
            if not scan_targets:
                ends = [item for item in targets if item[0] == "PIN" and item[1] == f"scan_out[{chain}]"]
                if ends:
                    inversions += ends[0][2]
                    ended = True
                break
            if len(scan_targets) != 1:
                checks.expect(False, f"chain {chain} forks after {len(order)} flops")
                break
            flop, _, inverted = scan_targets[0]
            if flop in seen:
                checks.expect(False, f"chain {chain} runs into flop {flop} twice")
                break
            seen.add(flop)
            order.append(flop)
            inversions += inverted + 1
            net = pin_net.get((flop, "QN"))
        if not checks.expect(order, f"scan_in[{chain}] reaches no scan flop"):
            continue
        if checks.expect(ended, f"chain {chain} does not end on scan_out[{chain}]"):
            checks.expect(inversions % 2 == 0,
                          f"chain {chain} of {len(order)} flops inverts, so scan_out does not repeat scan_in")
        clocks = {clock_of.get(flop) for flop in order}
        checks.expect(len(clocks) == 1, f"chain {chain} mixes clocks {sorted(map(str, clocks))}")
        last = order[-1]
        checks.expect(not samples_async_port(pin_net.get((last, "D"))),
                      f"chain {chain} ends on the first stage of a synchronizer ({last})")
        lengths[clocks.pop()].append(len(order))
    checks.expect(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flops are on no chain")
    for clock, sizes in lengths.items():
        checks.expect(max(sizes) - min(sizes) <= 1, f"{clock} chains are not balanced: {sorted(sizes)}")

    # scan_en reaches every SE pin uninverted, through a tree within the fanout bound
    bound = int(config["scan_enable_fanout"])
    reached = 0
    stack = [(port_net.get("scan_en"), False)]
    visited = set()
    while stack:
        net, inverted = stack.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        checks.expect(len(loads[net]) <= bound, f"scan enable net {net} drives {len(loads[net])} pins, over {bound}")
        for instance, pin in loads[net]:
            master = components[instance]["master"]
            if pin == "SE":
                reached += master.startswith("SDFH")
                checks.expect(not inverted, f"scan_en reaches {instance}/SE inverted")
            elif master.startswith(("BUF", "INV", "CKINV")) and pin == "A":
                stack.append((pin_net.get((instance, "Y")), inverted ^ master.startswith(("INV", "CKINV"))))
            else:
                checks.expect(False, f"scan_en reaches {instance}/{pin} ({master})")
    checks.expect(reached == len(flops), f"scan_en reaches {reached} of {len(flops)} SE pins")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of a placed DEF")
    parser.add_argument("placed_def")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--config", default="flow/config.tcl")
    args = parser.parse_args()

    checks = Checks()
    try:
        config = read_config(args.config)
        masters = read_lefs([config["tech_lef"], *config["cell_lefs"].split(), config["sram_lef"]])
        floorplan = read_def(args.floorplan)
        design = read_def(args.placed_def)
        for data in (floorplan, design):
            for name, component in data["components"].items():
                if component["master"] not in masters:
                    raise InputError(f"component {name} has the unknown master {component['master']}")
        core = core_box(design, masters)
        utilization, without, spare_area = check_utilization(checks, config, floorplan, design, masters, core)
        north = check_pins(checks, config, design)
        macros = check_macros(checks, config, design, masters, core, north)
        check_keepouts(checks, config, design, masters, macros)
        check_layers(checks, config, design)
        lengths = check_scan(checks, config, design, masters)
    except (InputError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2

    chain_text = ", ".join(f"{clock} {len(sizes)} chains of {min(sizes)} to {max(sizes)}"
                           for clock, sizes in sorted(lengths.items(), key=lambda item: str(item[0])))
    spares = f" ({without:.2f} % without the {spare_area:.1f} um2 of spare cells)" if spare_area else ""
    print(f"check_floorplan: starting utilization {utilization:.2f} %{spares}, {len(north)} north pins, "
          f"{len(macros)} macros, {chain_text}")
    for failure in checks.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {checks.count} checks, {len(checks.failures)} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())

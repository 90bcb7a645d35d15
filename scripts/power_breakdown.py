#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import sys
from collections import defaultdict

ANNOTATED_BAR = 95.0         # the sign-off's share of annotated pins, per unit here
RECONCILE_MW = 0.01
TOP_COUNT = 20
CLOCK_PORTS = ("clk", "cfg_clk")
THRESHOLDS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))
CLOCK_TREE = "clock tree"
TOP_LEVEL = "top level"


class ParseError(Exception):
    pass


def fail_parse(path, number, line):
    raise ParseError(f"{path}:{number}: cannot parse: {line.strip()[:120]}")


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ParseError(f"missing or empty file {path}")
    return path


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"      # logic, flop, latch, gate (ICG) or macro
        self.pins = {}           # pin or bus name: [direction, capacitance in F, is clock, function]

    def pin(self, name):
        if name in self.pins:
            return self.pins[name]
        root = name.split("[", 1)[0]
        return self.pins.get(root)

    def inputs(self):
        return [name for name, info in self.pins.items() if info[0] == "input"]

    def outputs(self):
        return [name for name, info in self.pins.items() if info[0] == "output"]

    def is_buffer_or_inverter(self):
        if self.kind != "logic":
            return False
        ins = self.inputs()
        outs = self.outputs()
        if len(ins) != 1 or len(outs) != 1:
            return False
        function = (self.pins[outs[0]][3] or "").replace(" ", "").strip('"')
        return function in (ins[0], "!" + ins[0], f"({ins[0]})", f"!({ins[0]})", f"({ins[0]})'", ins[0] + "'")


GROUP_RE = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE_RE = re.compile(r'\s*(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;')
UNIT_RE = re.compile(r'capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)')
CAP_SCALE = {"ff": 1e-15, "pf": 1e-12}


def read_liberty(path, cells, voltage):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cap_unit = None
    cell = None
    with opener(need(path), "rt") as handle:
        for number, line in enumerate(handle, 1):
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                match = GROUP_RE.match(line)
                if not match:
                    fail_parse(path, number, line)
                stack.append((match.group(1), match.group(2).strip().strip('"')))
                kind, name = stack[-1]
                depth = len(stack)
                if kind == "cell" and depth == 2:
                    cell = Cell(name)
                    cells[name] = cell
                elif cell and kind in ("pin", "bus") and depth in (3, 4):
                    cell.pins.setdefault(name, [None, 0.0, False, None])
                elif cell and depth == 3 and kind in ("ff", "ff_bank"):
                    cell.kind = "flop"
                elif cell and depth == 3 and kind in ("latch", "latch_bank") and cell.kind == "logic":
                    cell.kind = "latch"
            elif ":" in line and stack:
                match = ATTRIBUTE_RE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip('"')
                    kind, name = stack[-1]
                    depth = len(stack)
                    if depth == 1 and key == "nom_voltage":
                        voltage.append(float(value))
                    elif cell and depth == 2 and key == "clock_gating_integrated_cell":
                        cell.kind = "gate"
                    elif cell and kind in ("pin", "bus") and depth in (3, 4) and name in cell.pins:
                        info = cell.pins[name]
                        if key == "direction":
                            info[0] = value
                        elif key == "capacitance":
                            if cap_unit is None:
                                raise ParseError(f"{path}:{number}: capacitance before capacitive_load_unit")
                            info[1] = float(value) * cap_unit
                        elif key == "clock":
                            info[2] = value == "true"
                        elif key == "function" or key == "state_function":
                            info[3] = value
            elif "capacitive_load_unit" in line:
                match = UNIT_RE.search(line)
                if not match or match.group(2).lower() not in CAP_SCALE:
                    fail_parse(path, number, line)
                cap_unit = float(match.group(1)) * CAP_SCALE[match.group(2).lower()]
            for _ in range(closes):
                if not stack:
                    fail_parse(path, number, line)
                kind, name = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
    if stack:
        raise ParseError(f"{path}: unbalanced braces")


def lib_files(run):
    text = open(need(os.path.join(run, "power", "power.tcl"))).read()
    match = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    if not match:
        raise ParseError(f"{run}/power/power.tcl: no Liberty list")
    files = re.findall(r'"([^"]+)"', match.group(1))
    if not files:
        raise ParseError(f"{run}/power/power.tcl: empty Liberty list")
    return files


def threshold_of(cell_name):
    for suffix, label in THRESHOLDS:
        if cell_name.endswith(suffix):
            return label
    return None


# NETLIST
TOKEN_RE = re.compile(r'\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+\'[bdh][0-9a-fA-FxXzZ_]+|\d+|[(){},;.\[\]:]|\S')


def clean(name):
    return re.sub(r"\s+", "", name.lstrip("\\"))


class Netlist:
    def __init__(self):
        self.cells = {}                      # instance: cell name
        self.pins = defaultdict(dict)        # instance: {pin: net}
        self.ports = {}                      # port bit: direction
        self.drivers = {}                    # net: (instance, pin) or ("", port)
        self.sinks = defaultdict(list)       # net: [(instance, pin)], output ports as ("", port)


def read_netlist(path, library):
    text = open(need(path)).read()
    tokens = TOKEN_RE.findall(text)
    netlist = Netlist()
    position = 0
    count = len(tokens)

    def statement(start):
        end = start
        while end < count and tokens[end] != ";":
            end += 1
        return end

    while position < count:
        word = tokens[position]
        if word == "module":
            position = statement(position) + 1
            continue
        if word == "endmodule":
            position += 1
            continue
        if word in ("input", "output", "inout", "wire"):
            end = statement(position)
            body = tokens[position + 1:end]
            width = None
            if body and body[0] == "[":
                if len(body) < 6 or body[2] != ":" or body[4] != "]":
                    raise ParseError(f"{path}: cannot parse declaration {' '.join(tokens[position:end])[:120]}")
                high, low = int(body[1]), int(body[3])
                width = (high, low)
                body = body[5:]
            if word != "wire":
                for name in body:
                    if name == ",":
                        continue
                    name = clean(name)
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        for bit in range(width[0], width[1] + step, step):
                            netlist.ports[f"{name}[{bit}]"] = word
                    else:
                        netlist.ports[name] = word
            position = end + 1
            continue
        if word == "assign":
            raise ParseError(f"{path}: assign statements are not read")

        # INSTANCE
        end = statement(position)
        if end - position < 4 or tokens[position + 2] != "(":
            raise ParseError(f"{path}: cannot parse statement {' '.join(tokens[position:end])[:120]}")
        cell_name = tokens[position]
        instance = clean(tokens[position + 1])
        if cell_name not in library:
            raise ParseError(f"{path}: cell {cell_name} of {instance} is in no Liberty file")
        cell = library[cell_name]
        netlist.cells[instance] = cell_name
        body = tokens[position + 3:end - 1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
                raise ParseError(f"{path}: cannot parse the connections of {instance}")
            pin = body[index + 1]
            close = index + 3
            depth = 1
            while close < len(body):
                if body[close] == "(":
                    depth += 1
                elif body[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            inner = [token for token in body[index + 3:close] if token not in ("{", "}", ",")]
            if len(inner) > 1:
                high = len(inner) - 1
                nets = [(f"{pin}[{high - offset}]", clean(net)) for offset, net in enumerate(inner)]
            elif len(inner) == 1:
                nets = [(pin, clean(inner[0]))]
            else:
                nets = []
            for pin_name, net in nets:
                if "'" in net:
                    raise ParseError(f"{path}: constant on {instance}.{pin_name} is not read")
                info = cell.pin(pin_name)
                if info is None or info[0] is None:
                    raise ParseError(f"{path}: {cell_name} has no pin {pin_name} ({instance})")
                netlist.pins[instance][pin_name] = net
                if info[0] == "output":
                    netlist.drivers[net] = (instance, pin_name)
                else:
                    netlist.sinks[net].append((instance, pin_name))
            index = close + 1
        position = end + 1

    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[port] = ("", port)
        else:
            netlist.sinks[port].append(("", port))
    return netlist


# SIGN-OFF TABLES
def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail_parse(path, 1, "\t".join(header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
            except ValueError:
                fail_parse(path, number, line)
    return rows


ACTIVITY_RE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def split_pin(name):
    name = name.replace("\\", "")
    if "/" in name:
        instance, pin = name.rsplit("/", 1)
    elif "." in name:
        instance, pin = name.rsplit(".", 1)
    else:
        instance, pin = "", name
    return instance, pin


def read_activity(path):
    activity = {}
    trailer = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if trailer or not line.strip():
                continue
            match = ACTIVITY_RE.match(line.rstrip("\n"))
            if not match:
                if line.startswith("foreach "):
                    trailer = True
                    continue
                fail_parse(path, number, line)
            try:
                activity[split_pin(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail_parse(path, number, line)
    if not activity:
        raise ParseError(f"{path}: no activity")
    return activity


def read_unannotated(path):
    if not os.path.isfile(path):
        raise ParseError(f"missing file {path}")
    pins = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.strip():
                instance, pin = split_pin(line.strip())
                if not instance:
                    fail_parse(path, number, line)
                pins.add((instance, pin))
    return pins


def read_register_split(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if len(header) != 8 or header[0] != "instance" or header[5] != "clock_internal_w":
            fail_parse(path, 1, "\t".join(header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 8:
                    raise ValueError
                rows[fields[0]] = tuple(float(value) for value in fields[2:])
            except ValueError:
                fail_parse(path, number, line)
    return rows


def read_spef_caps(path):
    caps = {}
    names = {}
    scale = None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in ("PF", "FF"):
                    fail_parse(path, number, line)
                scale = float(words[1]) * CAP_SCALE[words[2].lower()]
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or scale is None:
                    fail_parse(path, number, line)
                caps[names.get(words[1], words[1]).replace("\\", "")] = float(words[2]) * scale
            elif line.startswith("*") and line[1:2].isdigit() and not caps:
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if not caps:
        raise ParseError(f"{path}: no *D_NET")
    return caps


# The power session sources ports.sdc with capacitance in pF.
def read_port_loads(path):
    loads = {}
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r'set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]', line)
            if match:
                loads[match.group(2).strip()] = float(match.group(1)) * 1e-12
    return loads


def annotated_pin_figure(report):
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "annotated":
            match = re.search(r"of (\d+) pins", item.get("text", ""))
            if match:
                return int(match.group(1))
    return None


# ONE SIGN-OFF RUN
def unit_of_name(instance):
    if "." not in instance:
        return None
    return re.sub(r"\[\d+\]$", "", instance.split(".", 1)[0])


class Run:
    def __init__(self, label, folder, split_file):
        self.label = label
        self.folder = folder
        self.failures = []
        report_path = need(os.path.join(folder, "report.json"))
        try:
            self.report = json.load(open(report_path))
            figures = self.report["figures"]
            self.power_mw = float(figures["power_mw"])
            self.macro_power_mw = float(figures["macro_power_mw"])
        except (ValueError, KeyError, TypeError):
            raise ParseError(f"{report_path}: no power_mw or macro_power_mw")

        self.library = {}
        voltages = []
        for path in lib_files(folder):
            read_liberty(path, self.library, voltages)
        if not voltages:
            raise ParseError(f"{folder}: no nom_voltage in its Liberty files")
        self.voltage = voltages[0]
        for name, cell in self.library.items():
            if threshold_of(name) is None and cell.kind == "logic":
                cell.kind = "macro"

        self.netlist = read_netlist(os.path.join(folder, "layout", "final.v"), self.library)
        self.instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        self.unannotated = read_unannotated(os.path.join(folder, "power", "unannotated.txt"))
        self.split = read_register_split(split_file)
        self.wire_caps = read_spef_caps(os.path.join(folder, "parasitics", "TT.spef"))
        self.port_loads = read_port_loads(os.path.join(folder, "power", "ports.sdc"))

        # Fill, decap and tap cells are in the database but not in the netlist.
        missing = [name for name in self.netlist.cells if name not in self.instances]
        extra = [name for name, row in self.instances.items() if name not in self.netlist.cells
                 and (row[0] in self.library and (self.library[row[0]].inputs() or self.library[row[0]].outputs()))]
        self.physical = [name for name in self.instances if name not in self.netlist.cells]
        if missing or extra:
            raise ParseError(f"{folder}: netlist and instances.tsv differ ({len(missing)} instances only in "
                             f"the netlist, {len(extra)} only in the table, e.g. {(missing + extra)[0]})")

        self.trace_clocks()
        self.attribute_units()
        self.groups()
        self.annotation()
        self.gating()
        self.nets()

    def unit_label(self, instance):
        if not instance:
            return TOP_LEVEL
        return "+".join(unit for unit, _ in self.share[instance])

    def kind(self, instance):
        return self.library[self.netlist.cells[instance]].kind

    # CLOCK NETWORK
    # Clock nets are followed from the clock ports through buffers, inverters and the clock pins of
    # gates, so tree cells are found by their place and not by their names.
    def trace_clocks(self):
        self.tree_cells = set()
        self.flop_gate = {}            # flop: nearest gate on its clock path, or None
        self.gate_flops = defaultdict(int)
        self.other_clock_sinks = 0
        queue = [(port, None) for port in CLOCK_PORTS if port in self.netlist.sinks]
        if len(queue) != len(CLOCK_PORTS):
            raise ParseError(f"{self.folder}: clock ports {', '.join(CLOCK_PORTS)} not all in the netlist")
        seen = self.clock_nets = set()
        while queue:
            net, gate = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.sinks.get(net, []):
                if not instance:
                    continue
                cell = self.library[self.netlist.cells[instance]]
                info = cell.pin(pin)
                if cell.is_buffer_or_inverter():
                    self.tree_cells.add(instance)
                    out = cell.outputs()[0]
                    queue.append((self.netlist.pins[instance].get(out), gate))
                elif cell.kind == "gate" and info[2]:
                    for out in cell.outputs():
                        queue.append((self.netlist.pins[instance].get(out), instance))
                elif cell.kind in ("flop", "latch") and info[2]:
                    self.flop_gate[instance] = gate
                    if gate:
                        self.gate_flops[gate] += 1
                elif cell.kind == "macro" and info[2]:
                    pass
                else:
                    self.other_clock_sinks += 1
        self.flops = [name for name, cell in self.netlist.cells.items()
                      if self.library[cell].kind in ("flop", "latch")]
        self.unclocked = [name for name in self.flops if name not in self.flop_gate]

    # UNITS
    # A cell without a hierarchical name belongs to the units of the registers, gates, SRAMs and
    # ports that its output reaches through logic, in equal parts where it reaches several.
    def attribute_units(self):
        unit_index = {}
        named = {}
        for instance in self.netlist.cells:
            unit = unit_of_name(instance)
            if instance in self.tree_cells:
                unit = CLOCK_TREE
            elif unit is None and self.kind(instance) != "logic":
                unit = TOP_LEVEL
            if unit is not None:
                named[instance] = unit
                unit_index.setdefault(unit, len(unit_index))
        unit_index.setdefault(TOP_LEVEL, len(unit_index))
        top_bit = 1 << unit_index[TOP_LEVEL]
        masks = {}
        for instance, unit in named.items():
            masks[instance] = 1 << unit_index[unit]

        def reach(start):
            stack = [(start, False)]
            while stack:
                instance, done = stack.pop()
                if instance in masks and not done:
                    continue
                outs = [net for pin, net in self.netlist.pins[instance].items()
                        if self.library[self.netlist.cells[instance]].pin(pin)[0] == "output"]
                sinks = [sink for net in outs for sink in self.netlist.sinks.get(net, [])]
                if not done:
                    masks[instance] = 0     # marks the cell in progress, which also breaks any loop
                    stack.append((instance, True))
                    for sink, _ in sinks:
                        if sink and sink not in masks:
                            stack.append((sink, False))
                    continue
                mask = 0
                for sink, _ in sinks:
                    mask |= masks.get(sink, 0) if sink else top_bit
                masks[instance] = mask

        for instance in self.netlist.cells:
            if instance not in masks:
                reach(instance)

        names = sorted(unit_index, key=unit_index.get)
        self.share = {}
        for instance, mask in masks.items():
            if instance in named:
                self.share[instance] = ((named[instance], 1.0),)
                continue
            units = [names[bit] for bit in range(len(names)) if mask >> bit & 1] or [TOP_LEVEL]
            self.share[instance] = tuple((unit, 1.0 / len(units)) for unit in units)
        self.unit_mw = defaultdict(float)
        self.unit_cells = defaultdict(float)
        self.unit_mw[TOP_LEVEL] += sum(self.instances[name][4] for name in self.physical) * 1e3
        for instance, parts in self.share.items():
            total = self.instances[instance][4] * 1e3
            for unit, part in parts:
                self.unit_mw[unit] += total * part
                if self.kind(instance) != "logic" or self.netlist.pins[instance]:
                    self.unit_cells[unit] += part

    # GROUPS
    def groups(self):
        group = defaultdict(float)
        split_full = 0.0
        split_table = 0.0
        unsplit = []
        for instance, (cell_name, internal, switching, leakage, total) in self.instances.items():
            kind = self.library[cell_name].kind if cell_name in self.library else "physical"
            dynamic = (internal + switching) * 1e3
            if kind == "macro":
                group["sram_liberty"] += total * 1e3
                continue
            threshold = threshold_of(cell_name)
            if threshold is None:
                raise ParseError(f"{self.folder}: cell {cell_name} of {instance} has no threshold suffix")
            group["leakage " + threshold] += leakage * 1e3
            if instance in self.tree_cells:
                group["clock_tree"] += dynamic
            elif kind == "gate":
                group["clock_gates"] += dynamic
            elif kind in ("flop", "latch"):
                if instance not in self.split:
                    unsplit.append(instance)
                    continue
                full_internal, full_switching, _, clock_internal, clock_switching, _ = self.split[instance]
                clock_part = (clock_internal + clock_switching) * 1e3
                group["register_clock"] += clock_part
                group["register_internal"] += dynamic - clock_part
                split_full += (full_internal + full_switching) * 1e3
                split_table += dynamic
            else:
                group["combinational"] += dynamic
        if unsplit:
            self.failures.append(f"{self.label}: {len(unsplit)} flops have no clock-only figure, e.g. {unsplit[0]}")
        extra = set(self.split) - set(self.flops)
        if extra:
            self.failures.append(f"{self.label}: {len(extra)} clock-only rows name no flop of the netlist, "
                                 f"e.g. {sorted(extra)[0]}")
        if abs(split_full - split_table) > RECONCILE_MW:
            self.failures.append(f"{self.label}: the clock-only run gives {split_full:.3f} mW for the flops, the "
                                 f"sign-off {split_table:.3f} mW")
        self.macro_mw_total = self.macro_power_mw - group["sram_liberty"]
        group["sram_counted"] = self.macro_power_mw
        standard = sum(value for key, value in group.items() if not key.startswith("sram"))
        group["logic_and_clock"] = standard
        group["total"] = standard + self.macro_power_mw
        self.group = group
        self.reconcile = [
            ("total", group["total"], self.power_mw),
            ("power_mw - macro_power_mw", standard, self.power_mw - self.macro_power_mw),
        ]
        for name, ours, theirs in self.reconcile:
            if abs(ours - theirs) > RECONCILE_MW:
                self.failures.append(f"{self.label}: {name} is {ours:.3f} mW by instance, {theirs:.3f} mW in "
                                     f"report.json")

    # ANNOTATION
    # Pins are counted as the sign-off counts them: every connected signal pin of a cell with Liberty.
    # A pin is unannotated when the sign-off lists it, or when the activity file has no figure for it.
    def annotation(self):
        self.unit_pins = defaultdict(float)
        self.unit_missing = defaultdict(float)
        self.pin_count = 0
        missing_count = 0
        for instance, pins in self.netlist.pins.items():
            parts = self.share[instance]
            for pin in pins:
                self.pin_count += 1
                lost = (instance, pin) in self.unannotated or (instance, pin) not in self.activity
                missing_count += lost
                for unit, part in parts:
                    self.unit_pins[unit] += part
                    if lost:
                        self.unit_missing[unit] += part
        self.unit_annotated = {unit: 100.0 * (1.0 - self.unit_missing[unit] / count)
                               for unit, count in self.unit_pins.items() if count}
        self.annotated_pct = 100.0 * (1.0 - missing_count / self.pin_count)
        expected = annotated_pin_figure(self.report)
        if expected is None:
            self.failures.append(f"{self.label}: report.json gives no annotated pin count")
        elif expected != self.pin_count:
            self.failures.append(f"{self.label}: {self.pin_count} pins counted, the sign-off counted {expected}")
        for unit, share in sorted(self.unit_annotated.items()):
            if share < ANNOTATED_BAR:
                self.failures.append(f"{self.label}: unit {unit} has {share:.2f} % of its pins annotated "
                                     f"(at least {ANNOTATED_BAR:g})")

    # CLOCK GATING
    def gating(self):
        self.unit_flops = defaultdict(int)
        self.unit_gated = defaultdict(int)
        self.unit_ungated_mw = defaultdict(float)
        for flop in self.flops:
            unit = self.share[flop][0][0]
            self.unit_flops[unit] += 1
            if self.flop_gate.get(flop):
                self.unit_gated[unit] += 1
            elif flop in self.split:
                self.unit_ungated_mw[unit] += (self.split[flop][3] + self.split[flop][4]) * 1e3
        self.gates = []
        for instance, cell_name in self.netlist.cells.items():
            cell = self.library[cell_name]
            if cell.kind != "gate":
                continue
            enable = [pin for pin in cell.inputs() if pin.upper().startswith("ENA")] or \
                     [pin for pin in cell.inputs() if pin.upper() in ("E", "EN", "GATE")]
            if not enable:
                raise ParseError(f"{self.folder}: gate cell {cell_name} has no enable pin")
            duty = self.activity.get((instance, enable[0]))
            if duty is None:
                self.failures.append(f"{self.label}: gate {instance} has no activity on {enable[0]}")
                continue
            pattern = re.sub(r"\[\d+\]", "[*]", instance)
            self.gates.append((instance, pattern, cell_name, duty[1], self.gate_flops.get(instance, 0)))

    # NETS
    # Switching power of a net is half C V^2 per transition at its driver's annotated density, with C
    # the extracted wire capacitance, the Liberty capacitance of its sink pins and the port load.
    def nets(self):
        self.net_mw = {}
        for net, (instance, pin) in self.netlist.drivers.items():
            density = self.activity.get((instance, pin) if instance else ("", pin))
            if density is None:
                continue
            cap = self.wire_caps.get(net, 0.0)
            for sink, sink_pin in self.netlist.sinks.get(net, []):
                if sink:
                    cap += self.library[self.netlist.cells[sink]].pin(sink_pin)[1]
                else:
                    cap += self.port_loads.get(sink_pin, 0.0)
            self.net_mw[net] = 0.5 * cap * self.voltage ** 2 * density[0] * 1e3
        self.cell_net_mw = sum(mw for net, mw in self.net_mw.items() if self.netlist.drivers[net][0])
        self.switching_mw = sum(row[2] for row in self.instances.values()) * 1e3


# REPORT
GROUP_ROWS = [
    ("sram_counted", "SRAMs as counted (macro_power_mw)"),
    ("sram_liberty", "SRAMs by Liberty"),
    ("clock_tree", "clock network, tree buffers and inverters"),
    ("clock_gates", "clock gates"),
    ("register_clock", "register clock pins"),
    ("register_internal", "register internal"),
    ("combinational", "combinational"),
    ("leakage RVT", "leakage RVT (_R)"),
    ("leakage LVT", "leakage LVT (_L)"),
    ("leakage SLVT", "leakage SLVT (_SL)"),
    ("logic_and_clock", "logic and clock"),
    ("total", "total"),
]


def table(header, rows, widths, align=None):
    align = align or "l" + "r" * (len(widths) - 1)
    lines = ["  ".join(str(cell).ljust(width) if side == "l" else str(cell).rjust(width)
                       for cell, width, side in zip(row, widths, align)).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def build_report(runs, failures):
    labels = [run.label for run in runs]
    out = []
    tsv = [("section", "label", "item", "figure", "value")]
    out.append("POWER BREAKDOWN at TT over each run's activity window, mW: " +
               ", ".join(f"{run.label} = {run.folder}" for run in runs))
    out.append("Register clock pins: each flop's power from a second timing session in which every flop pin but "
               "the clock has no transitions. Register internal is the rest of the flops' dynamic power.")
    out.append("Groups other than leakage are dynamic power. Units hold every instance's power at Liberty, SRAMs "
               "included without macro_mw. Cells without a hierarchical name go to the units that their output "
               "reaches through logic, in equal parts.")
    out.append("")

    # GROUPS
    out.append("GROUPS")
    rows = []
    for key, title in GROUP_ROWS:
        rows.append([title] + [f"{run.group[key]:.3f}" for run in runs])
        for run in runs:
            tsv.append(("group", run.label, key, "mW", f"{run.group[key]:.6f}"))
    rows.append(["report.json power_mw"] + [f"{run.power_mw:.3f}" for run in runs])
    rows.append(["report.json power_mw - macro_power_mw"] +
                [f"{run.power_mw - run.macro_power_mw:.3f}" for run in runs])
    rows.append(["macro_mw over all SRAMs"] + [f"{run.macro_mw_total:.3f}" for run in runs])
    out += table(["group"] + labels, rows, [44] + [10] * len(runs))
    out.append("")

    # UNITS
    out.append("UNITS (mW, share of annotated pins in %, cells)")
    units = sorted({unit for run in runs for unit in run.unit_mw},
                   key=lambda unit: -max(run.unit_mw.get(unit, 0.0) for run in runs))
    rows = []
    for unit in units:
        row = [unit]
        for run in runs:
            row += [f"{run.unit_mw.get(unit, 0.0):.3f}",
                    f"{run.unit_annotated[unit]:.2f}" if unit in run.unit_annotated else "-",
                    f"{run.unit_cells.get(unit, 0.0):.0f}"]
            tsv.append(("unit", run.label, unit, "mW", f"{run.unit_mw.get(unit, 0.0):.6f}"))
            tsv.append(("unit", run.label, unit, "annotated_pct", f"{run.unit_annotated.get(unit, 0.0):.4f}"))
            tsv.append(("unit", run.label, unit, "cells", f"{run.unit_cells.get(unit, 0.0):.1f}"))
        rows.append(row)
    header = ["unit"] + [f"{label} {what}" for label in labels for what in ("mW", "annot", "cells")]
    out += table(header, rows, [16] + [11] * (3 * len(runs)))
    for run in runs:
        out.append(f"{run.label}: {run.annotated_pct:.2f} % of {run.pin_count} pins annotated")
    out.append("")

    # CLOCK GATING COVERAGE
    out.append("CLOCK GATING COVERAGE (flops behind a gate / flops, and the clock-pin mW of the flops without one)")
    units = sorted({unit for run in runs for unit in run.unit_flops})
    rows = []
    for unit in units + ["all"]:
        row = [unit]
        for run in runs:
            pick = (lambda table: sum(table.values())) if unit == "all" else (lambda table: table.get(unit, 0))
            flops = pick(run.unit_flops)
            gated = pick(run.unit_gated)
            ungated_mw = pick(run.unit_ungated_mw)
            share = f"{100.0 * gated / flops:.1f} %" if flops else "-"
            row += [f"{gated}/{flops}", share, f"{ungated_mw:.3f}"]
            tsv.append(("coverage", run.label, unit, "flops", str(flops)))
            tsv.append(("coverage", run.label, unit, "gated", str(gated)))
            tsv.append(("coverage", run.label, unit, "ungated_clock_pin_mW", f"{ungated_mw:.6f}"))
        rows.append(row)
    header = ["unit"] + [f"{label} {what}" for label in labels for what in ("gated", "share", "ungated mW")]
    out += table(header, rows, [16] + [11, 8, 13] * len(runs))
    for run in runs:
        if run.unclocked or run.other_clock_sinks:
            out.append(f"{run.label}: {len(run.unclocked)} flops not reached from {', '.join(CLOCK_PORTS)}, "
                       f"{run.other_clock_sinks} clock pins on other cells")
    out.append("")

    out.append("GATE ENABLE DUTY by name pattern (count, mean, min, max, flops behind)")
    patterns = sorted({gate[1] for run in runs for gate in run.gates})
    rows = []
    for pattern in patterns:
        row = [pattern]
        for run in runs:
            duties = [gate[3] for gate in run.gates if gate[1] == pattern]
            flops = sum(gate[4] for gate in run.gates if gate[1] == pattern)
            if duties:
                row.append(f"{len(duties)} {sum(duties) / len(duties):.3f} {min(duties):.3f} {max(duties):.3f} "
                           f"{flops}")
            else:
                row.append("-")
        rows.append(row)
    out += table(["gate"] + labels, rows, [52] + [32] * len(runs))
    for run in runs:
        for instance, pattern, cell_name, duty, flops in run.gates:
            tsv.append(("gate", run.label, instance, "enable_duty", f"{duty:.6f}"))
            tsv.append(("gate", run.label, instance, "flops", str(flops)))
    out.append("")

    # TOP NETS AND INSTANCES
    for run in runs:
        out.append(f"TOP {TOP_COUNT} NETS BY SWITCHING POWER, {run.label} (half C V^2 times the driver's density; "
                   f"nets driven by cells sum to {run.cell_net_mw:.3f} mW, the sign-off's switching power is "
                   f"{run.switching_mw:.3f} mW)")
        rows = []
        for net, mw in sorted(run.net_mw.items(), key=lambda item: -item[1])[:TOP_COUNT]:
            instance, pin = run.netlist.drivers[net]
            driver = f"{instance}.{pin}" if instance else f"port {pin}"
            rows.append([net, f"{mw:.4f}", driver, run.netlist.cells.get(instance, ""), run.unit_label(instance)])
            tsv.append(("net", run.label, net, "switching_mW", f"{mw:.6f}"))
        out += table(["net", "mW", "driver", "cell", "unit"], rows, [32, 8, 48, 22, 20], "lrlll")
        out.append("")
        out.append(f"TOP {TOP_COUNT} NETS OUTSIDE THE CLOCK NETWORK, {run.label}")
        rows = []
        data_nets = [item for item in run.net_mw.items() if item[0] not in run.clock_nets]
        for net, mw in sorted(data_nets, key=lambda item: -item[1])[:TOP_COUNT]:
            instance, pin = run.netlist.drivers[net]
            driver = f"{instance}.{pin}" if instance else f"port {pin}"
            rows.append([net, f"{mw:.4f}", driver, run.netlist.cells.get(instance, ""), run.unit_label(instance)])
            tsv.append(("data_net", run.label, net, "switching_mW", f"{mw:.6f}"))
        out += table(["net", "mW", "driver", "cell", "unit"], rows, [32, 8, 48, 22, 20], "lrlll")
        out.append("")
        out.append(f"TOP {TOP_COUNT} INSTANCES BY TOTAL POWER, {run.label} (SRAMs left out)")
        rows = []
        ranked = sorted(((name, row) for name, row in run.instances.items()
                         if name in run.netlist.cells and run.kind(name) != "macro"), key=lambda item: -item[1][4])
        for name, row in ranked[:TOP_COUNT]:
            rows.append([name, row[0], f"{row[4] * 1e3:.4f}", f"{(row[1] + row[2]) * 1e3:.4f}", run.unit_label(name)])
            tsv.append(("instance", run.label, name, "total_mW", f"{row[4] * 1e3:.6f}"))
        out += table(["instance", "cell", "mW", "dynamic", "unit"], rows, [48, 22, 8, 8, 20], "llrrl")
        out.append("")

    # CHECKS
    out.append("CHECKS")
    for run in runs:
        for name, ours, theirs in run.reconcile:
            out.append(f"{run.label}: {name} {ours:.4f} mW by instance against {theirs:.4f} mW, "
                       f"difference {ours - theirs:+.4f} (at most {RECONCILE_MW})")
        lowest = min(run.unit_annotated.items(), key=lambda item: item[1])
        out.append(f"{run.label}: {run.pin_count} pins, {run.annotated_pct:.2f} % annotated, lowest unit "
                   f"{lowest[0]} at {lowest[1]:.2f} % (at least {ANNOTATED_BAR:g} in each unit)")
    for message in failures:
        out.append("FAIL " + message)
    out.append("POWER BREAKDOWN " + ("FAIL" if failures else "PASS"))
    return out, tsv


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off runs by group, unit and clock gate.")
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER", help="sign-off output folder")
    parser.add_argument("--registers", action="append", default=[], metavar="LABEL=FILE",
                        help="clock-only power of each flop of that run")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    splits = dict(item.split("=", 1) for item in args.registers if "=" in item)
    runs = []
    failures = []
    for item in args.runs:
        if "=" not in item:
            failures.append(f"argument {item} is not LABEL=FOLDER")
            continue
        label, folder = item.split("=", 1)
        try:
            if label not in splits:
                raise ParseError(f"no --registers file for {label}")
            run = Run(label, folder, splits[label])
            runs.append(run)
            failures += run.failures
        except (ParseError, OSError, UnicodeDecodeError, EOFError) as error:
            failures.append(f"{label}: {error}")

    if runs:
        lines, tsv = build_report(runs, failures)
    else:
        lines = [f"FAIL {message}" for message in failures] + ["POWER BREAKDOWN FAIL"]
        tsv = [("section", "label", "item", "figure", "value")]
    for path in (args.report, args.tsv):
        if os.path.dirname(path):
            os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.tsv, "w") as handle:
        handle.write("\n".join("\t".join(row) for row in tsv) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

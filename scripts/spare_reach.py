#!/usr/bin/env python3
import argparse
import importlib.util
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
specification = importlib.util.spec_from_file_location("check_floorplan", os.path.join(ROOT, "scripts", "check_floorplan.py"))
floorplan = importlib.util.module_from_spec(specification)
specification.loader.exec_module(floorplan)
InputError = floorplan.InputError
Checks = floorplan.Checks

PLAN_NAMES = [
    "spare_reach", "spare_slvt_reach", "spare_cluster", "spare_flop", "spare_flop_kinds", "spare_tie",
    "spare_tie_fanout", "spare_two_input_kinds", "spare_slvt_cells", "spare_slvt_regions",
    "spare_timing_bits", "spare_cost",
]
COST_KEYS = ("rvt_gate_ps", "slvt_gate_ps", "wire_ps_per_um", "tap_ps")
PHYSICAL_MASTERS = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_CLASSES = ("WELLTAP", "SPACER", "ENDCAP")
TIE_KIND = "tielo"
PERCENTILE = 95
STEM_LIMIT = 20
FAIL_LINES = 30
BUCKET_UM = 4.0
EPSILON = 1e-6


# INPUTS
def read_plan(path):
    if not os.path.exists(path):
        raise InputError(f"{path}: no such plan")
    script = [f"source {{{os.path.abspath(path)}}}"]
    for name in PLAN_NAMES:
        script.append(f"if {{[info exists {name}]}} {{\n"
                      f"  puts \"variable {name}\"\n"
                      f"  foreach item ${name} {{ puts \"item [join $item \\t]\" }}\n"
                      f"}}")
    # The plan sources its generated TIMING bits by a path from the repository root.
    result = subprocess.run(["tclsh"], input="\n".join(script) + "\n", capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise InputError(f"{path}: {result.stderr.strip()}")
    values = {}
    current = None
    for line in result.stdout.splitlines():
        if line.startswith("variable "):
            current = line.split()[1]
            values[current] = []
        elif line.startswith("item ") and current:
            values[current].append(line[5:].split("\t"))
        else:
            raise InputError(f"{path}: unexpected output '{line}'")
    missing = [name for name in PLAN_NAMES if name not in values]
    if missing:
        raise InputError(f"{path}: no variable {', '.join(missing)}")
    return values


def plan_words(values, name):
    words = []
    for item in values[name]:
        if len(item) != 1:
            raise InputError(f"plan variable {name}: '{' '.join(item)}' is not one word")
        words.append(item[0])
    return words


def plan_number(values, name, kind=float):
    words = plan_words(values, name)
    if len(words) != 1:
        raise InputError(f"plan variable {name} is not one number")
    try:
        return kind(words[0])
    except ValueError:
        raise InputError(f"plan variable {name} is not a number: {words[0]}")


def plan_groups(values, name, size):
    words = plan_words(values, name)
    if len(words) % size:
        raise InputError(f"plan variable {name} has {len(words)} words, not groups of {size}")
    return [words[index:index + size] for index in range(0, len(words), size)]


def parse_plan(values):
    plan = {
        "reach": plan_number(values, "spare_reach"),
        "slvt_reach": plan_number(values, "spare_slvt_reach"),
        "tie_fanout": plan_number(values, "spare_tie_fanout", int),
        "flop": plan_number(values, "spare_flop", str),
        "tie": plan_number(values, "spare_tie", str),
    }
    plan["cluster"] = {}
    for kind, master, count in plan_groups(values, "spare_cluster", 3):
        if not count.isdigit() or int(count) < 1:
            raise InputError(f"plan variable spare_cluster: count '{count}' of {kind}")
        plan["cluster"][kind] = (master, int(count))
    plan["flop_clocks"] = dict(plan_groups(values, "spare_flop_kinds", 2))
    plan["slvt"] = dict(plan_groups(values, "spare_slvt_cells", 2))
    plan["two_input"] = plan_words(values, "spare_two_input_kinds")

    items = values["spare_slvt_regions"]
    if len(items) % 2:
        raise InputError("plan variable spare_slvt_regions is not a list of region and patterns")
    plan["regions"] = []
    for index in range(0, len(items), 2):
        if len(items[index]) != 1 or not items[index + 1] or not all(items[index + 1]):
            raise InputError(f"plan variable spare_slvt_regions: bad entry {items[index]}")
        plan["regions"].append((items[index][0], items[index + 1]))

    plan["timing_bits"] = []
    for item in values["spare_timing_bits"]:
        if len(item) != 4 or not item[1].isdigit() or not item[2].isdigit() or item[3] not in ("set", "clear"):
            raise InputError(f"plan variable spare_timing_bits: bad entry '{' '.join(item)}'")
        plan["timing_bits"].append((item[0], int(item[1]), int(item[2]), item[3]))

    cost = dict(plan_groups(values, "spare_cost", 2))
    try:
        plan["cost"] = {key: float(cost[key]) for key in COST_KEYS}
        plan["cost"]["slvt_wire_ps_per_um"] = float(cost.get("slvt_wire_ps_per_um", cost["wire_ps_per_um"]))
    except (KeyError, ValueError):
        raise InputError(f"plan variable spare_cost needs numbers for {', '.join(COST_KEYS)}")

    # every kind and the master it must be
    kinds = {}
    for kind, (master, _) in plan["cluster"].items():
        kinds[kind] = ("gate", master)
    for kind in plan["flop_clocks"]:
        kinds[kind] = ("flop", plan["flop"])
    for kind, master in plan["slvt"].items():
        kinds[kind] = ("gate", master)
    kinds[TIE_KIND] = ("tie", plan["tie"])
    groups = [list(plan["cluster"]), list(plan["flop_clocks"]), list(plan["slvt"]), [TIE_KIND]]
    if sum(len(group) for group in groups) != len(kinds):
        raise InputError("plan: a kind is named twice")
    unknown = [kind for kind in plan["two_input"] if kind not in kinds or kinds[kind][0] != "gate"]
    if unknown:
        raise InputError(f"plan variable spare_two_input_kinds: unknown gate kinds {unknown}")
    plan["kinds"] = kinds
    return plan


def read_chains(path):
    if not os.path.exists(path):
        raise InputError(f"{path}: no such chain file")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = re.fullmatch(r"chain (\d+) clock (\S+) flops (\d+) end (\S+)", line)
            if header:
                chains.append({"chain": int(header.group(1)), "clock": header.group(2),
                               "count": int(header.group(3)), "flops": []})
            elif re.fullmatch(r"  \S+", line) and chains:
                chains[-1]["flops"].append(line.strip().replace("\\", ""))
            elif line.strip():
                raise InputError(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        raise InputError(f"{path}: no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["count"]:
            raise InputError(f"{path}: chain {chain['chain']} lists {len(chain['flops'])} flops, "
                             f"its header says {chain['count']}")
    return chains


def read_slack(path):
    if not os.path.exists(path):
        raise InputError(f"{path}: no such slack table")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "endpoint\tslack_ps":
            raise InputError(f"{path}: header '{header}' is not 'endpoint<TAB>slack_ps'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or "/" not in fields[0]:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                slack = float(fields[1])
            except ValueError:
                raise InputError(f"{path}:{number}: slack '{fields[1]}' is not a number")
            instance, _, pin = fields[0].rpartition("/")
            rows.append((instance, pin, slack))
    if not rows:
        raise InputError(f"{path}: no endpoint")
    return rows


def read_layout(path, masters):
    design = floorplan.read_def(path)
    with open(path) as handle:
        text = handle.read()
    for section in ("COMPONENTS", "NETS"):
        declared = re.search(rf"^{section} (\d+) ;", text, re.M)
        found = len(design["components" if section == "COMPONENTS" else "nets"])
        if int(declared.group(1)) != found:
            raise InputError(f"{path}: {section} declares {declared.group(1)}, {found} read")
    cells = {}
    for name, component in design["components"].items():
        if component["master"] not in masters:
            raise InputError(f"component {name} has the unknown master {component['master']}")
        if component["status"] == "UNPLACED":
            raise InputError(f"component {name} is not placed")
        x0, y0, x1, y1 = floorplan.component_box(component, masters)
        cells[name] = {"name": name.replace("\\", ""), "master": component["master"],
                       "x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "area": (x1 - x0) * (y1 - y0)}
    return design, cells


# NEAREST SEARCH
# Queries are bucketed, and each bucket keeps only the targets whose nearest possible distance
# beats the best distance that some target guarantees over the whole bucket.
def buckets_of(queries):
    buckets = defaultdict(list)
    for index, (x, y) in enumerate(queries):
        buckets[(math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM))].append(index)
    return buckets


def nearest(queries, points):
    result = [math.inf] * len(queries)
    if not points:
        return result
    for (column, row), members in buckets_of(queries).items():
        x0, y0 = column * BUCKET_UM, row * BUCKET_UM
        x1, y1 = x0 + BUCKET_UM, y0 + BUCKET_UM
        limit = min(max(x - x0, x1 - x) + max(y - y0, y1 - y) for x, y in points)
        candidates = [(x, y) for x, y in points
                      if max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1) <= limit + EPSILON]
        for member in members:
            qx, qy = queries[member]
            result[member] = min(abs(qx - x) + abs(qy - y) for x, y in candidates)
    return result


# A cluster is a list of groups of points, one group per kind, and its distance from a point is
# the largest over the groups of the nearest point in the group.
def cluster_bounds(cluster, x0, y0, x1, y1):
    low = max(min(max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1) for x, y in group) for group in cluster)
    high = max(min(max(x - x0, x1 - x) + max(y - y0, y1 - y) for x, y in group) for group in cluster)
    return low, high


def nearest_cluster(queries, clusters):
    result = [math.inf] * len(queries)
    if not clusters:
        return result
    for (column, row), members in buckets_of(queries).items():
        x0, y0 = column * BUCKET_UM, row * BUCKET_UM
        bounds = [cluster_bounds(cluster, x0, y0, x0 + BUCKET_UM, y0 + BUCKET_UM) for cluster in clusters]
        limit = min(high for _, high in bounds)
        candidates = [cluster for cluster, (low, _) in zip(clusters, bounds) if low <= limit + EPSILON]
        for member in members:
            qx, qy = queries[member]
            result[member] = min(max(min(abs(qx - x) + abs(qy - y) for x, y in group) for group in cluster)
                                 for cluster in candidates)
    return result


def percentile(values):
    if not values:
        return math.nan
    ordered = sorted(values)
    return ordered[max(0, math.ceil(PERCENTILE / 100 * len(ordered)) - 1)]


def pattern_regex(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


# FIGURES
class Figure:
    def __init__(self, what, limit=None, spares=0, cells=0, distances=None, targets=None):
        self.what = what
        self.limit = limit
        self.spares = spares
        self.cells = cells
        self.checks = Checks()
        self.distances = distances or []
        self.targets = targets or []
        self.left = False
        self.worst = max(distances) if distances else math.nan
        self.p95 = percentile(distances or [])
        if distances and math.isinf(self.worst):
            self.checks.expect(False, f"{what}: no spare")
        elif distances:
            self.checks.expect(self.worst <= limit + EPSILON,
                               f"{what}: worst {self.worst:.2f} um over the limit {limit:.1f} um")

    def passed(self):
        return not self.checks.failures


# A target is a spare's name and centre.
def reach_figure(what, limit, queries, targets):
    figure = Figure(what, limit, len(targets), len(queries),
                    nearest(queries, [(x, y) for _, x, y in targets]), targets)
    figure.queries = queries
    return figure


def parse_spares(cells, plan, structure):
    spares = {}
    for name, cell in cells.items():
        if not cell["name"].startswith("spare_"):
            continue
        match = re.fullmatch(r"spare_([a-z0-9]+)_(\S+)", cell["name"])
        kind = None
        if match:
            rest = match.group(2)
            if rest in plan["kinds"]:
                kind = rest
            else:
                numbered = re.fullmatch(r"(\S+)_(\d+)", rest)
                if numbered and numbered.group(1) in plan["kinds"]:
                    kind = numbered.group(1)
        if not structure.expect(kind is not None, f"spare {cell['name']} has no cluster and kind in its name"):
            continue
        role, master = plan["kinds"][kind]
        if not structure.expect(cell["master"] == master,
                                f"spare {cell['name']} is a {cell['master']}, its kind {kind} is a {master}"):
            continue
        spares[name] = dict(cell, cluster=match.group(1), kind=kind, role=role)
    return spares


def cluster_type(cluster, fields):
    if re.fullmatch(r"l\d+", cluster):
        return "lattice"
    if re.fullmatch(r"s\d+", cluster):
        return "SLVT site"
    if re.fullmatch(r"c\d+", cluster):
        return "cfg_clk flop"
    if cluster in fields:
        return "TIMING"
    return None


def gate_figures(plan, design_cells, spares):
    queries = [(cell["x"], cell["y"]) for cell in design_cells]
    figures = []
    for kind in plan["cluster"]:
        targets = [(spare["name"], spare["x"], spare["y"]) for spare in spares.values() if spare["kind"] == kind]
        figures.append(reach_figure(f"gate {kind}", plan["reach"], queries, targets))

    members = defaultdict(lambda: defaultdict(list))
    for spare in spares.values():
        members[spare["cluster"]][spare["kind"]].append((spare["x"], spare["y"]))
    complete = []
    centres = []
    for cluster, kinds in sorted(members.items()):
        if all(len(kinds.get(kind, [])) >= count for kind, (_, count) in plan["cluster"].items()):
            complete.append([kinds[kind] for kind in plan["cluster"]])
            points = [point for kind in plan["cluster"] for point in kinds[kind]]
            centres.append((f"cluster {cluster}", sum(x for x, _ in points) / len(points),
                            sum(y for _, y in points) / len(points)))
    distances = nearest_cluster(queries, complete)
    figure = Figure("complete cluster", plan["reach"], len(complete), len(queries), distances, centres)
    figure.queries = queries
    figures.append(figure)
    return figures, len(complete)


def flop_figures(plan, cells, by_plain, spares, chains):
    chain_of = {}
    for chain in chains:
        for flop in chain["flops"]:
            chain_of[flop] = chain
    clocks = list(dict.fromkeys(list(plan["flop_clocks"].values()) + [chain["clock"] for chain in chains]))
    problems = defaultdict(list)

    registers = defaultdict(list)
    for flop, chain in chain_of.items():
        if flop.startswith("spare_"):
            if flop not in by_plain:
                problems[chain["clock"]].append(f"chain {chain['chain']} lists {flop}, which is not in the DEF")
            continue
        if flop not in by_plain:
            raise InputError(f"chain {chain['chain']} lists {flop}, which is not in the DEF")
        cell = cells[by_plain[flop]]
        registers[chain["clock"]].append((cell["x"], cell["y"]))

    targets = defaultdict(list)
    for spare in spares.values():
        if spare["role"] != "flop":
            continue
        clock = plan["flop_clocks"][spare["kind"]]
        chain = chain_of.get(spare["name"])
        if chain is None:
            problems[clock].append(f"spare flop {spare['name']} is on no chain")
            continue
        if chain["clock"] != clock:
            problems[clock].append(f"spare flop {spare['name']} of kind {spare['kind']} ({clock}) "
                                   f"is on chain {chain['chain']} of {chain['clock']}")
        targets[chain["clock"]].append((spare["name"], spare["x"], spare["y"]))

    figures = []
    for clock in clocks:
        figure = reach_figure(f"flip-flop {clock}", plan["reach"], registers[clock], targets[clock])
        for problem in problems[clock]:
            figure.checks.expect(False, problem)
        figures.append(figure)
    return figures


def slvt_figures(plan, design_cells, spares):
    figures = []
    for region, patterns in plan["regions"]:
        matched = []
        for pattern in patterns:
            regex = pattern_regex(pattern)
            found = [cell for cell in design_cells if regex.fullmatch(cell["name"])]
            if not found:
                raise InputError(f"SLVT region {region}: pattern {pattern} matches no design cell")
            matched += found
        unique = {cell["name"]: (cell["x"], cell["y"]) for cell in matched}
        queries = list(unique.values())
        for kind in plan["slvt"]:
            targets = [(spare["name"], spare["x"], spare["y"]) for spare in spares.values() if spare["kind"] == kind]
            figures.append(reach_figure(f"SLVT {region} {kind}", plan["slvt_reach"], queries, targets))
    return figures


def timing_registers(plan, by_plain):
    bases = defaultdict(list)
    for plain, name in by_plain.items():
        match = re.match(r"(u_csr\.g_register\[\d+\]\.g_bit\[\d+\]\.g_stored\.field_bit)(\$.*)?$", plain)
        if match:
            bases[match.group(1)].append(name)
    registers = []
    for field, register, bit, _ in plan["timing_bits"]:
        base = f"u_csr.g_register[{register}].g_bit[{bit}].g_stored.field_bit"
        if len(bases[base]) != 1:
            raise InputError(f"TIMING bit {field}: {len(bases[base])} instances named {base}")
        registers.append(bases[base][0])
    return registers


def timing_figure(plan, cells, by_plain, spares):
    registers = [cells[name] for name in timing_registers(plan, by_plain)]

    gates = [spare for spare in spares.values() if spare["kind"] in plan["two_input"]]
    options = []
    for register in registers:
        options.append([index for index, gate in enumerate(gates)
                        if abs(gate["x"] - register["x"]) + abs(gate["y"] - register["y"]) <= plan["reach"] + EPSILON])

    # maximum matching by augmenting paths
    owner = {}

    def augment(register, seen):
        for gate in options[register]:
            if gate in seen:
                continue
            seen.add(gate)
            if gate not in owner or augment(owner[gate], seen):
                owner[gate] = register
                return True
        return False

    matched = sum(augment(register, set()) for register in range(len(registers)))
    nearby = len({gate for choice in options for gate in choice})
    figure = Figure("TIMING registers", plan["reach"], nearby, len(registers))
    figure.matched = matched
    figure.checks.expect(matched == len(registers),
                         f"TIMING: {matched} of {len(registers)} registers have their own two-input spare "
                         f"within {plan['reach']:.1f} um")
    unserved = [registers[index]["name"] for index in range(len(registers))
                if index not in set(owner.values())]
    figure.unserved = unserved
    return figure


# On a layout that uses its TIMING extras, a bit is served by its own extra when that extra takes
# no tie, drives the register's D pin and sits within reach of the register.
def served_figure(plan, cells, by_plain, masters, spares, wiring, used):
    pin_net = wiring["pin_net"]
    connections = wiring["connections"]
    figure = Figure("TIMING registers", plan["reach"], 0, len(plan["timing_bits"]))
    figure.matched = 0
    figure.unserved = []
    by_name = {spare["name"]: name for name, spare in spares.items()}
    for (field, _, bit, change), register in zip(plan["timing_bits"], timing_registers(plan, by_plain)):
        extra = f"spare_{field}_{'or2' if change == 'set' else 'and2'}_{bit}"
        name = by_name.get(extra)
        reasons = []
        if name is None:
            reasons.append(f"no extra {extra}")
        elif name not in used:
            reasons.append(f"{extra} is tied")
        else:
            figure.spares += 1
            tie_net = wiring["tie_net"].get(spares[name]["cluster"])
            for pin, net in sorted(used[name].items()):
                if net is None or net == tie_net:
                    reasons.append(f"{extra}/{pin} is on {'no net' if net is None else 'its tie net'}")
            out = pin_net.get((name, output_pin(spares[name], masters)))
            if out is None or (register, "D") not in connections[out]:
                reasons.append(f"{extra} does not drive the register's D pin")
            distance = abs(spares[name]["x"] - cells[register]["x"]) + abs(spares[name]["y"] - cells[register]["y"])
            if distance > plan["reach"] + EPSILON:
                reasons.append(f"{extra} is {distance:.2f} um from the register")
        if reasons:
            figure.unserved.append(cells[register]["name"])
            figure.checks.expect(False, f"TIMING {field} bit {bit} ({cells[register]['name']}) is not served: "
                                        + ", ".join(reasons))
        else:
            figure.matched += 1
    return figure


# Cells that some spare reached within the limit and that no unused spare now reaches. Cells in
# touching buckets form one area, which names the used targets that were nearest to its cells.
def left_areas(remaining, whole):
    kept = {label for label, _, _ in remaining.targets}
    taken = [target for target in whole.targets if target[0] not in kept]
    if not taken:
        return []
    cells = defaultdict(list)
    for index, (x, y) in enumerate(whole.queries):
        if remaining.distances[index] > remaining.limit + EPSILON and whole.distances[index] <= whole.limit + EPSILON:
            cells[(math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM))].append(index)

    parent = {bucket: bucket for bucket in cells}

    def root(bucket):
        while parent[bucket] != bucket:
            parent[bucket] = parent[parent[bucket]]
            bucket = parent[bucket]
        return bucket

    for column, row in cells:
        for step in ((1, -1), (1, 0), (1, 1), (0, 1)):
            neighbour = (column + step[0], row + step[1])
            if neighbour in cells:
                parent[root(neighbour)] = root((column, row))
    groups = defaultdict(list)
    for bucket, members in cells.items():
        groups[root(bucket)] += members

    areas = []
    for members in groups.values():
        points = [whole.queries[index] for index in members]
        labels = defaultdict(int)
        for x, y in points:
            labels[min(taken, key=lambda target: abs(target[1] - x) + abs(target[2] - y))[0]] += 1
        areas.append({"cells": len(members), "worst": max(remaining.distances[index] for index in members),
                      "box": (min(x for x, _ in points), min(y for _, y in points),
                              max(x for x, _ in points), max(y for _, y in points)),
                      "used": sorted(labels, key=lambda label: (-labels[label], label))})
    return sorted(areas, key=lambda area: (-area["worst"], area["box"]))


def cone_list(plan, cells, by_plain, design_names, spares, slack_rows):
    cost = plan["cost"]
    kinds = plan["two_input"]
    endpoints = []
    for instance, pin, slack in slack_rows:
        if instance not in by_plain:
            raise InputError(f"slack endpoint {instance}/{pin} names no instance in the DEF")
        if by_plain[instance] in design_names:
            endpoints.append((instance, slack))
    queries = [(cells[by_plain[instance]]["x"], cells[by_plain[instance]]["y"]) for instance, _ in endpoints]
    cheapest = [math.inf] * len(endpoints)
    for kind in kinds:
        slvt = kind in plan["slvt"]
        gate = cost["slvt_gate_ps"] if slvt else cost["rvt_gate_ps"]
        wire = cost["slvt_wire_ps_per_um"] if slvt else cost["wire_ps_per_um"]
        targets = [(spare["x"], spare["y"]) for spare in spares.values() if spare["kind"] == kind]
        for index, distance in enumerate(nearest(queries, targets)):
            cheapest[index] = min(cheapest[index], gate + wire * distance + cost["tap_ps"])
    stems = {}
    named = 0
    for (instance, slack), price in zip(endpoints, cheapest):
        if slack >= price:
            continue
        named += 1
        stem = re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", instance))
        count, worst, least = stems.get(stem, (0, math.inf, math.inf))
        stems[stem] = (count + 1, min(worst, slack), min(least, price))
    return len(endpoints), named, stems


# NETS OF THE SPARES
def spare_wiring(design, masters, spares):
    pin_net = {}
    connections = {}
    for net, data in design["nets"].items():
        if any(instance in spares for instance, _ in data["connections"]):
            connections[net] = data["connections"]
            for instance, pin in data["connections"]:
                if instance in spares:
                    pin_net[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        component = design["components"].get(instance)
        if component is None:
            return None
        return masters[component["master"]]["pins"].get(pin, {}).get("direction")

    tie_of = {}
    for name, spare in spares.items():
        if spare["kind"] == TIE_KIND:
            outputs = [pin for pin, info in masters[spare["master"]]["pins"].items() if info["direction"] == "OUTPUT"]
            if len(outputs) != 1:
                raise InputError(f"tie master {spare['master']} has {len(outputs)} outputs")
            tie_of[spare["cluster"]] = (name, outputs[0])
    return {"pin_net": pin_net, "connections": connections, "direction": direction, "tie_of": tie_of,
            "tie_net": {cluster: pin_net.get(pin) for cluster, pin in tie_of.items()}}


# The pins that the base ties low: every input of a gate and the D input of a flop.
def tied_pins(spare, masters):
    pins = masters[spare["master"]]["pins"]
    if spare["role"] == "flop":
        return ["D"]
    if spare["role"] == "gate":
        return [pin for pin, info in pins.items()
                if info["use"] not in ("POWER", "GROUND") and info["direction"] == "INPUT"]
    return []


def output_pin(spare, masters):
    outputs = [pin for pin, info in masters[spare["master"]]["pins"].items()
               if info["use"] not in ("POWER", "GROUND") and info["direction"] == "OUTPUT"]
    if len(outputs) != 1:
        raise InputError(f"spare master {spare['master']} has {len(outputs)} outputs")
    return outputs[0]


# A spare is used when one of its tied pins is on a net other than its cluster's tie net.
def find_used(masters, spares, wiring):
    used = {}
    for name, spare in spares.items():
        tie_net = wiring["tie_net"].get(spare["cluster"])
        nets = {pin: wiring["pin_net"].get((name, pin)) for pin in tied_pins(spare, masters)}
        if any(net is not None and net != tie_net for net in nets.values()):
            used[name] = nets
    return used


def structure_check(plan, masters, spares, wiring, used, structure):
    by_cluster = defaultdict(list)
    for name, spare in spares.items():
        by_cluster[spare["cluster"]].append(name)
    fields = {field for field, _, _, _ in plan["timing_bits"]}
    for cluster, names in sorted(by_cluster.items()):
        structure.expect(cluster_type(cluster, fields) is not None,
                         f"cluster {cluster} is not a lattice (l<n>), SLVT (s<n>), cfg_clk flop (c<n>) or TIMING field cluster")
        ties = [name for name in names if spares[name]["kind"] == TIE_KIND]
        structure.expect(len(ties) == 1, f"cluster {cluster} has {len(ties)} tie-low cells")

    pin_net = wiring["pin_net"]
    connections = wiring["connections"]
    direction = wiring["direction"]
    tie_of = wiring["tie_of"]

    def check_tied(name, pin):
        net = pin_net.get((name, pin))
        if not structure.expect(net is not None, f"{name}/{pin} is on no net"):
            return
        drivers = [(instance, other) for instance, other in connections[net]
                   if direction(instance, other) in ("OUTPUT", "PORT")]
        want = tie_of.get(spares[name]["cluster"])
        structure.expect(want is not None and drivers == [want],
                         f"{name}/{pin} is on net {net}, driven by "
                         f"{', '.join('/'.join(driver) for driver in drivers) or 'nothing'}, not by its cluster's tie-low cell")

    # A used spare keeps no input open, and a used gate drives a load.
    def check_used(name):
        for pin, net in used[name].items():
            structure.expect(net is not None, f"{name}/{pin} of a used spare is on no net")
        if spares[name]["role"] == "gate":
            out = output_pin(spares[name], masters)
            net = pin_net.get((name, out))
            structure.expect(net is not None and len(connections[net]) > 1,
                             f"output {name}/{out} of a used spare drives nothing")

    tie_nets = {}
    tie_loads = []
    gate_pins = 0
    flops = 0
    for name, spare in sorted(spares.items()):
        pins = masters[spare["master"]]["pins"]
        if spare["role"] == "tie":
            out = tie_of[spare["cluster"]][1]
            net = pin_net.get((name, out))
            if net is not None:
                tie_nets[net] = name
                loads = len(connections[net]) - 1
                tie_loads.append(loads)
                structure.expect(loads <= plan["tie_fanout"],
                                 f"tie net {net} has {loads} loads, over {plan['tie_fanout']}")
        elif name in used:
            check_used(name)
        elif spare["role"] == "gate":
            for pin, info in pins.items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                if info["direction"] == "INPUT":
                    check_tied(name, pin)
                    gate_pins += 1
                elif info["direction"] == "OUTPUT":
                    net = pin_net.get((name, pin))
                    structure.expect(net is None or connections[net] == [(name, pin)],
                                     f"output {name}/{pin} drives net {net}")
        else:
            flops += 1
            for pin in ("D", "SE", "SI"):
                if pin not in pins:
                    raise InputError(f"spare flop master {spare['master']} has no pin {pin}")
            check_tied(name, "D")
        if spare["role"] == "flop":
            clock_pins = [pin for pin, info in pins.items() if info["use"] == "CLOCK"]
            for pin in clock_pins + ["SE", "SI"]:
                net = pin_net.get((name, pin))
                live = net is not None and len(connections[net]) > 1
                structure.expect(live, f"{name}/{pin} is not connected")
    for name, spare in spares.items():
        if spare["role"] != "flop":
            continue
        for pin in ("SE", "SI"):
            net = pin_net.get((name, pin))
            structure.expect(net not in tie_nets, f"{name}/{pin} is on the tie net {net}")
    return {"tie_nets": len(tie_nets), "largest": max(tie_loads, default=0), "gate_pins": gate_pins,
            "flops": flops, "clusters": len(by_cluster)}


# REPORT
def number(value):
    if math.isnan(value):
        return "-"
    if math.isinf(value):
        return "none"
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Reach of the spare cells in a placed or final DEF")
    parser.add_argument("def_file")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the same layout")
    parser.add_argument("--slack", required=True, help="endpoint setup slack table (ps)")
    parser.add_argument("--plan", required=True, help="spare plan")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--report")
    parser.add_argument("--max-cones", type=int, help="fail when more endpoints than this lie beyond one insertion")
    args = parser.parse_args()

    structure = Checks()
    try:
        plan = parse_plan(read_plan(args.plan))
        config = floorplan.read_config(args.config)
        masters = floorplan.read_lefs([config["tech_lef"], *config["cell_lefs"].split(), config["sram_lef"]])
        for kind, (_, master) in plan["kinds"].items():
            if master not in masters:
                raise InputError(f"plan kind {kind}: unknown master {master}")
        chains = read_chains(args.chains)
        slack_rows = read_slack(args.slack)
        design, cells = read_layout(args.def_file, masters)

        by_plain = {cell["name"]: name for name, cell in cells.items()}
        spares = parse_spares(cells, plan, structure)
        design_cells = []
        for name, cell in cells.items():
            master = masters[cell["master"]]
            if cell["name"].startswith("spare_") or master["class"].startswith("BLOCK"):
                continue
            if cell["master"].startswith(PHYSICAL_MASTERS) or any(word in master["class"] for word in PHYSICAL_CLASSES):
                continue
            design_cells.append(cell)
        design_names = {by_plain[cell["name"]] for cell in design_cells}

        wiring = spare_wiring(design, masters, spares)
        used = find_used(masters, spares, wiring)
        remaining = {name: spare for name, spare in spares.items() if name not in used}
        fields = {field for field, _, _, _ in plan["timing_bits"]}
        extras_used = any(cluster_type(spares[name]["cluster"], fields) == "TIMING" for name in used)

        # Reach is judged on the unused spares. On a layout that uses spares the figures over every
        # spare tell an area that a used spare left from one that never had a spare in reach.
        gates, complete = gate_figures(plan, design_cells, remaining)
        flops = flop_figures(plan, cells, by_plain, remaining, chains)
        slvt = slvt_figures(plan, design_cells, remaining)
        areas = []
        if used:
            whole = gate_figures(plan, design_cells, spares)[0] + flop_figures(plan, cells, by_plain, spares, chains) \
                + slvt_figures(plan, design_cells, spares)
            for figure, before in zip(gates + flops + slvt, whole):
                found = left_areas(figure, before)
                areas += [(figure.what, area) for area in found]
                if found and not figure.passed() and before.passed():
                    figure.left = True
                    figure.checks = Checks()
        if extras_used:
            timing = served_figure(plan, cells, by_plain, masters, spares, wiring, used)
        else:
            timing = timing_figure(plan, cells, by_plain, remaining)
        judged_endpoints, named, stems = cone_list(plan, cells, by_plain, design_names, remaining, slack_rows)
        summary = structure_check(plan, masters, spares, wiring, used, structure)
    except (InputError, OSError, KeyError, ValueError, IndexError) as error:
        message = f"spare_reach: cannot read the inputs: {error}"
        print(message)
        if args.report:
            with open(args.report, "w") as out:
                out.write(message + "\n")
        return 2

    # TABLE
    lines = [f"Spare reach of {args.def_file}", ""]
    table = gates + flops + slvt
    lines.append(f"{'figure':30s} {'spares':>6s} {'cells':>6s} {'worst um':>9s} {'p95 um':>7s} {'limit':>6s}  result")
    for figure in table:
        result = "left" if figure.left else ("pass" if figure.passed() else "FAIL")
        lines.append(f"{figure.what:30s} {figure.spares:6d} {figure.cells:6d} {number(figure.worst):>9s} "
                     f"{number(figure.p95):>7s} {figure.limit:6.1f}  {result}")
    lines.append("Distances are Manhattan between cell centres. An SLVT region is its registers (the cells that its "
                 "patterns match), because the flat netlist's gates carry no unit name.")
    if used:
        lines.append("Only unused spares count. A figure marked left is over its limit only where used spares were "
                     "the nearest, and those areas are listed below.")
    lines.append("")

    if not plan["timing_bits"]:
        lines.append("TIMING: the plan has no TIMING extras")
    elif extras_used:
        lines.append(f"TIMING: {timing.matched} of {timing.cells} bits served ({timing.spares} extras used, "
                     f"connected within {plan['reach']:.1f} um), {'pass' if timing.passed() else 'FAIL'}")
    else:
        lines.append(f"TIMING: {timing.matched} of {timing.cells} registers have their own two-input spare within "
                     f"{plan['reach']:.1f} um ({timing.spares} two-input spares in reach), "
                     f"{'pass' if timing.passed() else 'FAIL'}")
    if timing.unserved:
        more = f" and {len(timing.unserved) - 3} more" if len(timing.unserved) > 3 else ""
        lines.append(f"  {'not served' if extras_used else 'without a spare'}: {', '.join(timing.unserved[:3])}{more}")
    lines.append(f"Structure: {summary['gate_pins']} gate inputs and {summary['flops']} flop D pins tied in "
                 f"{summary['clusters']} clusters, {summary['tie_nets']} tie nets of at most {summary['largest']} "
                 f"loads (limit {plan['tie_fanout']}), " + (f"{len(used)} spares used, " if used else "")
                 + f"{'pass' if not structure.failures else 'FAIL'}")
    lines.append("")

    # USED SPARES
    if used:
        kinds = defaultdict(list)
        for name in sorted(used):
            kinds[cluster_type(spares[name]["cluster"], fields) or "unknown"].append(spares[name]["name"])
        lines.append(f"Used spares: {len(used)}, " + ", ".join(f"{kind} {len(names)}" for kind, names in sorted(kinds.items())))
        for kind, names in sorted(kinds.items()):
            if kind != "TIMING":
                lines.append(f"  {kind}: {', '.join(names)}")
        lines.append(f"Areas that used spares leave without a spare of the kind within the limit: {len(areas) or 'none'}")
        if areas:
            lines.append(f"  {'figure':24s} {'cells':>6s} {'x0, y0 - x1, y1 um':>26s} {'worst um':>9s}  used spares")
            for what, area in areas:
                box = "{:.1f}, {:.1f} - {:.1f}, {:.1f}".format(*area["box"])
                more = f" and {len(area['used']) - 3} more" if len(area["used"]) > 3 else ""
                lines.append(f"  {what:24s} {area['cells']:6d} {box:>26s} {area['worst']:9.2f}  "
                             f"{', '.join(area['used'][:3])}{more}")
            lines.append("  The worst distance is that of the nearest unused spare, which a next fix in the area "
                         "would take. Used spares are listed by the number of the area's cells that they were "
                         "nearest to.")
        lines.append("")

    # CONES
    cones_failed = args.max_cones is not None and named > args.max_cones
    if args.max_cones is None:
        lines.append(f"Cones that a one-gate insertion would not fit: {named} of {judged_endpoints} endpoints")
    else:
        lines.append(f"Cones that a one-gate insertion would not fit: {named} of {judged_endpoints} endpoints "
                     f"(at most {args.max_cones}), {'FAIL' if cones_failed else 'pass'}")
    if stems:
        ordered = sorted(stems.items(), key=lambda item: (item[1][1], item[0]))
        width = max(len(stem) for stem, _ in ordered[:STEM_LIMIT])
        lines.append(f"  {'register':{width}s} {'cones':>5s} {'worst slack ps':>14s} {'cheapest ps':>11s}")
        for stem, (count, worst, least) in ordered[:STEM_LIMIT]:
            lines.append(f"  {stem:{width}s} {count:5d} {worst:14.1f} {least:11.1f}")
        if len(ordered) > STEM_LIMIT:
            lines.append(f"  and {len(ordered) - STEM_LIMIT} more registers")
    lines.append("")

    # COUNTS
    by_kind = defaultdict(int)
    clusters = defaultdict(set)
    spare_area = defaultdict(float)
    for spare in spares.values():
        by_kind[spare["kind"]] += 1
        kind = cluster_type(spare["cluster"], fields) or "unknown"
        clusters[kind].add(spare["cluster"])
        spare_area[kind] += spare["area"]
    lines.append("Spares by kind: " + ", ".join(f"{kind} {by_kind[kind]}" for kind in plan["kinds"]))
    lines.append("Clusters: " + "".join(f"{kind} {len(names)}, " for kind, names in sorted(clusters.items()))
                 + f"{complete} complete")
    lines.append(f"Spare area: {sum(spare_area.values()):.2f} um2 in {len(spares)} cells"
                 + "".join(f", {kind} {area:.2f}" for kind, area in sorted(spare_area.items())))
    lines.append("")

    judged = table + [timing]
    failures = [message for figure in judged for message in figure.checks.failures]
    failed = sum(not figure.passed() for figure in judged) + bool(structure.failures) + cones_failed
    total = len(judged) + 1 + (args.max_cones is not None)
    if cones_failed:
        failures.append(f"cones: {named} endpoints beyond one insertion, more than {args.max_cones}")
    failures += structure.failures[:FAIL_LINES]
    if len(structure.failures) > FAIL_LINES:
        failures.append(f"structure: {len(structure.failures) - FAIL_LINES} more misses")
    left = sum(figure.left for figure in table)
    left_note = f", {left} left by used spares" if left else ""
    if failed:
        lines.append(f"spare_reach: FAIL, {failed} of {total} figures{left_note}")
        lines += [f"FAIL {message}" for message in failures]
    else:
        lines.append(f"spare_reach: PASS, {total} figures{left_note}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

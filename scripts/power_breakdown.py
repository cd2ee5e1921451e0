#!/usr/bin/env python3
# Power by group and unit
import argparse
import csv
import io
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.005
QUIET_SHARE = 0.01
GATED_SHARE = 0.99
SPARE = re.compile(r"spare_g\d")

TILE_UNITS = [
    ("ingress", r"u_ingress"),
    ("histogram", r"u_hist\d+"),
    ("cluster extractor", r"u_extract\d+"),
    ("merge", r"u_tmerge"),
    ("control", r"u_ctrl"),
]
TOP_UNITS = [
    ("frame decoder", r"u_dec"),
    ("broadcast", r"u_bcast"),
    ("list FIFOs", r"u_fifo\d+"),
    ("top merge", r"u_merge"),
    ("peak picker", r"u_peak"),
    ("frame buffer", r"u_fb"),
    ("readout", r"u_rd"),
    ("clock structure", r"u_clk"),
    ("tiles", r"u_tile\d+(_\d+)?"),
]
LEVELS = {
    "hmg_tile": {"units": TILE_UNITS, "tree": "clock tree"},
    "hmg_top": {"units": TOP_UNITS, "tree": "clock structure"},
}
SPARE_UNIT = "spare cells"
OTHER_UNIT = "other"
PHYSICAL_UNIT = "fill, decap and antenna cells"

GROUPS = ["clock network", "registers", "combinational logic", "memories", "hardened tiles", "spare cells"]


class PowerError(Exception):
    pass


def progress(text):
    print(text, file=sys.stderr, flush=True)


# Liberty reading

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def strip_quotes(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PowerError(f"cannot read Liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            word = tokens[index]
            if word == "}":
                stack.pop()
                index += 1
                continue
            if word == ";":
                index += 1
                continue
            following = tokens[index + 1]
            if following == ":":
                # Take one value, since some views end a simple attribute at the line without ';'
                stack[-1].attributes[word] = strip_quotes(tokens[index + 2])
                index += 3
                continue
            if following != "(":
                raise PowerError(f"{path}: unexpected '{word} {following}'")
            end = tokens.index(")", index + 2)
            arguments = [strip_quotes(item) for item in tokens[index + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].complex[word].append(arguments)
                index = end + 1
    except (IndexError, ValueError):
        raise PowerError(f"{path}: Liberty cannot be parsed near token {index}")
    if len(stack) != 1 or len(root.groups) != 1 or root.groups[0].kind != "library":
        raise PowerError(f"{path}: Liberty does not hold exactly one library group")
    return root.groups[0]


def energy_unit(library, path):
    voltage = library.attributes.get("voltage_unit", "1V")
    if voltage != "1V":
        raise PowerError(f"{path}: voltage_unit {voltage} is not handled")
    load = library.complex.get("capacitive_load_unit")
    if not load:
        return 1e-12
    value, unit = float(load[0][0]), load[0][1].lower()
    scale = {"ff": 1e-15, "pf": 1e-12}
    if unit not in scale:
        raise PowerError(f"{path}: capacitive_load_unit {unit} is not handled")
    return value * scale[unit]


def table_value(table, slew):
    values = [float(item) for row in table.complex.get("values", []) for text in row for item in text.split(",")]
    if not values:
        return 0.0
    index = table.complex.get("index_1")
    if not index or len(values) == 1:
        return values[0]
    points = [float(item) for item in index[0][0].split(",")]
    if len(points) != len(values):
        raise PowerError(f"a power table has {len(points)} indices and {len(values)} values")
    if slew <= points[0]:
        return values[0]
    for position in range(1, len(points)):
        if slew <= points[position]:
            share = (slew - points[position - 1]) / (points[position] - points[position - 1])
            return values[position - 1] + share * (values[position] - values[position - 1])
    return values[-1]


def clock_pin_energy(pin, slew, unit):
    energies = []
    for power in pin.children("internal_power"):
        edges = [table_value(table, slew) for kind in ("rise_power", "fall_power") for table in power.children(kind)]
        if edges:
            energies.append(sum(edges) / len(edges))
    return unit * sum(energies) / len(energies) if energies else 0.0


def read_cells(paths, slew):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        unit = energy_unit(library, path)
        for cell in library.children("cell"):
            pins = {}
            for pin in cell.children("pin"):
                for name in pin.arguments:
                    pins[name] = pin
            sequential = bool(cell.children("ff") or cell.children("latch"))
            info = {
                "inputs": [name for name, pin in pins.items() if pin.attributes.get("direction") == "input"],
                "outputs": [name for name, pin in pins.items() if pin.attributes.get("direction") == "output"],
                "functions": {name: pin.attributes.get("function", "") for name, pin in pins.items()},
                "gate": "clock_gating_integrated_cell" in cell.attributes,
                "gate_clock": [name for name, pin in pins.items()
                               if pin.attributes.get("clock_gate_clock_pin") == "true"],
                "sequential": sequential,
                "memory": bool(cell.children("memory")),
                "macro": cell.attributes.get("is_macro_cell") == "true" or bool(cell.children("memory")),
                "clock_pins": {},
            }
            if sequential:
                for name, pin in pins.items():
                    if pin.attributes.get("clock") == "true":
                        info["clock_pins"][name] = clock_pin_energy(pin, slew, unit)
            for name in cell.arguments:
                cells.setdefault(name, info)
    return cells


def is_repeater(info):
    if len(info["inputs"]) != 1 or len(info["outputs"]) != 1:
        return False
    source = info["inputs"][0]
    function = info["functions"][info["outputs"][0]].replace(" ", "").replace("(", "").replace(")", "")
    return function in (source, "!" + source, source + "'")


# Run folder reading

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        power_mw = float(report["figures"]["power_mw"])
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error}")
    except (ValueError, KeyError, TypeError) as error:
        raise PowerError(f"{path}: no readable figures.power_mw ({error})")
    if not math.isfinite(power_mw):
        raise PowerError(f"{path}: power_mw is {power_mw}")
    return report


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        raise PowerError(f"{path}: the header is not {' '.join(INSTANCE_HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(INSTANCE_HEADER) or not fields[0] or not fields[1]:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise ValueError
        except ValueError:
            raise PowerError(f"{path}:{number}: row cannot be parsed: {line!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise PowerError(f"{path}:{number}: total is not the sum of its parts: {line!r}")
        if fields[0] in rows:
            raise PowerError(f"{path}:{number}: instance {fields[0]} is listed twice")
        rows[fields[0]] = {"cell": fields[1], "total": total, "leakage": leakage}
    if not rows:
        raise PowerError(f"{path}: no instance rows")
    return rows


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error}")
    activity = {}
    for number, line in enumerate(lines, start=1):
        # The table ends where the code that applies it begins
        if line.startswith("foreach "):
            break
        match = ACTIVITY_LINE.fullmatch(line)
        try:
            if not match:
                raise ValueError
            rate, duty = float(match.group(2)), float(match.group(3))
            if not (math.isfinite(rate) and 0.0 <= duty <= 1.0):
                raise ValueError
        except ValueError:
            raise PowerError(f"{path}:{number}: line cannot be parsed: {line!r}")
        activity[match.group(1).replace("\\", "")] = rate
    if not activity:
        raise PowerError(f"{path}: no activity entries")
    return activity


def def_statements(path):
    section = None
    statement = []
    for line in path.open():
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section and not statement:
            section = None
            continue
        statement += words
        if words[-1] == ";":
            yield section, statement
            statement = []


def read_def(folder):
    path = folder / "layout" / "final.def"
    if not path.is_file():
        raise PowerError(f"cannot read {path}: no such file")
    components, ports, nets = {}, {}, {}
    for section, words in def_statements(path):
        if words[0] != "-" or len(words) < 3:
            raise PowerError(f"{path}: {section} statement '{' '.join(words[:6])}' cannot be parsed")
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            components[name] = words[2]
        elif section == "PINS":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
            net = words[words.index("NET") + 1].replace("\\", "") if "NET" in words else name
            ports[name] = {"direction": direction, "net": net}
        else:
            terminals = []
            index = 2
            while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
                terminals.append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
                index += 4
            clock = any(words[position] == "USE" and words[position + 1] == "CLOCK"
                        for position in range(len(words) - 1))
            nets[name] = {"terminals": terminals, "clock": clock}
    if not components or not nets:
        raise PowerError(f"{path}: no COMPONENTS or NETS section")
    return components, ports, nets


# Connectivity

class Netlist:
    def __init__(self, components, ports, nets, cells):
        self.cells = cells
        self.components = components
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.clock_nets = {name for name, net in nets.items() if net["clock"]}
        self.clock_cells = None
        self.sinks = {}
        for name, net in nets.items():
            for instance, pin in net["terminals"]:
                if instance == "PIN":
                    port = ports.get(pin)
                    if port and port["direction"] == "INPUT":
                        self.driver[name] = ("PIN", pin)
                    continue
                self.net_of[(instance, pin)] = name
                info = cells.get(components.get(instance))
                if info and pin in info["outputs"]:
                    self.driver[name] = (instance, pin)
                else:
                    self.loads[name].append((instance, pin))

    def output_nets(self, instance):
        info = self.cells[self.components[instance]]
        return [self.net_of[(instance, pin)] for pin in info["outputs"] if (instance, pin) in self.net_of]

    def input_nets(self, instance):
        info = self.cells[self.components[instance]]
        return [self.net_of[(instance, pin)] for pin in info["inputs"] if (instance, pin) in self.net_of]

    def in_clock_network(self, instance):
        if self.clock_cells is None:
            self.clock_cells = self.find_clock_cells()
        return instance in self.clock_cells

    def passes_clock(self, instance):
        info = self.cells[self.components[instance]]
        return not info["sequential"] and not info["macro"] and bool(self.output_nets(instance))

    def find_clock_cells(self):
        found = set()
        for instance, master in self.components.items():
            info = self.cells[master]
            outputs = self.output_nets(instance)
            if info["gate"] or (self.passes_clock(instance) and all(net in self.clock_nets for net in outputs)):
                found.add(instance)

        # Follow the clock through gates whose output net is not marked as a clock, such as a glitch-free mux's
        pending = list(self.clock_nets) + [net for instance in found for net in self.output_nets(instance)]
        while pending:
            net = pending.pop()
            for load, _ in self.loads.get(net, []):
                if load not in found and load in self.components and self.passes_clock(load):
                    found.add(load)
                    pending += self.output_nets(load)
        return found


    def clock_sinks(self, instance):
        """Whether the sinks below a clock cell are spare cells, other cells or both."""
        if instance not in self.sinks:
            self.sinks[instance] = set()
            found = set()
            for net in self.output_nets(instance):
                for load, _ in self.loads.get(net, []):
                    if self.in_clock_network(load):
                        found |= self.clock_sinks(load)
                    else:
                        found.add("spare" if SPARE.match(load) else "other")
            self.sinks[instance] = found
        return self.sinks[instance]


def activity_key(instance, pin):
    return instance.replace("/", ".") + "." + pin


def clock_root(netlist, activity, instance, pin):
    """Walk from a register's clock pin back through repeaters and clock gates to the clock's source."""
    for _ in range(200):
        net = netlist.net_of.get((instance, pin))
        driver = netlist.driver.get(net)
        if driver is None:
            raise PowerError(f"the clock pin {instance} {pin} has no driver in the DEF")
        source, source_pin = driver
        if source == "PIN":
            key = source_pin
            break
        info = netlist.cells[netlist.components[source]]
        if info["gate"] and info["gate_clock"]:
            instance, pin = source, info["gate_clock"][0]
        elif is_repeater(info):
            instance, pin = source, info["inputs"][0]
        else:
            key = activity_key(source, source_pin)
            break
    else:
        raise PowerError(f"the clock of {instance} does not end within 200 cells")
    if key not in activity:
        raise PowerError(f"no activity for the clock source {key}")
    return activity[key]


def connected_units(netlist, start, named, anchors, forward, memo):
    """Units of the anchors reached from an unnamed cell through other unnamed cells, toward loads or drivers."""
    stack = [(start, False)]
    while stack:
        instance, expanded = stack.pop()
        if instance in memo and not expanded:
            continue
        neighbours = []
        for net in (netlist.output_nets(instance) if forward else netlist.input_nets(instance)):
            if forward:
                neighbours += [load for load, _ in netlist.loads.get(net, [])]
            else:
                driver = netlist.driver.get(net)
                if driver and driver[0] != "PIN":
                    neighbours.append(driver[0])
        if not expanded:
            # Mark the cell first, so that a loop through unnamed cells ends here
            memo[instance] = None
            stack.append((instance, True))
            stack += [(other, False) for other in neighbours if other not in named and other not in memo]
            continue
        reached = set()
        for other in neighbours:
            if other in anchors:
                reached.add(anchors[other])
            elif other not in named and memo.get(other):
                reached |= memo[other]
        memo[instance] = frozenset(reached)
    return memo[start] or frozenset()


# Breakdown of one run

def unit_patterns(level):
    return [(name, re.compile(pattern)) for name, pattern in LEVELS[level]["units"]]


def leading_name(instance):
    return re.split(r"[./]", instance, maxsplit=1)[0]


def breakdown(folder, label, liberty, slew):
    progress(f"{label}: reading {folder}")
    report = read_report(folder)
    level = report.get("top")
    if level not in LEVELS:
        raise PowerError(f"{folder / 'report.json'}: top '{level}' is neither hmg_tile nor hmg_top")
    power_mw = float(report["figures"]["power_mw"])
    rows = read_instances(folder)
    activity = read_activity(folder)
    components, ports, nets = read_def(folder)
    progress(f"{label}: {len(rows)} instances, {len(activity)} activity entries, {len(nets)} nets, "
             f"{sum(net['clock'] for net in nets.values())} of them clock nets")

    # Read the standard cells and the run's own macro views
    macro_views = sorted((folder / "power").glob("macro*.lib"))
    cells = read_cells([liberty, *macro_views], slew)
    missing = sorted({row["cell"] for row in rows.values()} - cells.keys())
    if missing:
        raise PowerError(f"{label}: no Liberty for {', '.join(missing)}")
    if rows.keys() != components.keys():
        extra = sorted(rows.keys() - components.keys())[:3] or sorted(components.keys() - rows.keys())[:3]
        raise PowerError(f"{label}: instances.tsv and the DEF list different instances ({', '.join(extra)})")
    netlist = Netlist(components, ports, nets, cells)

    # Check the table against the report
    instance_mw = 1e3 * sum(row["total"] for row in rows.values())
    hardened = Counter(row["cell"] for row in rows.values()
                       if cells[row["cell"]]["macro"] and not cells[row["cell"]]["memory"])
    hardened_mw = 0.0
    if hardened:
        notes = " ".join(report.get("checks", {}).get("power", {}).get("notes", []))
        expected = 0.0
        for cell, count in hardened.items():
            match = re.search(r"each " + re.escape(cell) + r" counts with the ([0-9.eE+-]+) mW", notes)
            if not match:
                raise PowerError(f"{label}: report.json gives no power for the hardened {cell}")
            expected += count * float(match.group(1))
        hardened_mw = power_mw - instance_mw
        progress(f"{label}: {sum(hardened.values())} hardened blocks, {hardened_mw:.3f} mW by difference, "
                 f"{expected:.3f} mW by the report's own figure")
        if abs(hardened_mw - expected) > TOLERANCE * power_mw:
            raise PowerError(f"{label}: instances give {instance_mw:.3f} mW and the hardened blocks {expected:.3f} mW, "
                             f"but power_mw is {power_mw:.3f} mW")
    elif abs(instance_mw - power_mw) > TOLERANCE * power_mw:
        raise PowerError(f"{label}: instances give {instance_mw:.3f} mW, but power_mw is {power_mw:.3f} mW")
    per_block = hardened_mw / sum(hardened.values()) if hardened else 0.0

    # Name units
    patterns = unit_patterns(level)
    tree_unit = LEVELS[level]["tree"]
    named, unknown = {}, Counter()
    for instance, row in rows.items():
        head = leading_name(instance)
        if SPARE.match(instance):
            named[instance] = SPARE_UNIT
        elif "." in instance or "/" in instance or any(pattern.fullmatch(head) for _, pattern in patterns):
            unit = next((name for name, pattern in patterns if pattern.fullmatch(head)), None)
            if unit is None:
                unknown[head] += 1
            named[instance] = unit or OTHER_UNIT
        elif not cells[row["cell"]]["outputs"] and not cells[row["cell"]]["macro"]:
            named[instance] = PHYSICAL_UNIT
        elif netlist.in_clock_network(instance):
            named[instance] = tree_unit
    for head, count in sorted(unknown.items()):
        progress(f"{label}: {head} is no unit, so its cells ({count}) go to {OTHER_UNIT}")

    # Give the remaining cells the unit that their loads, or else their drivers, belong to
    # Port repeaters of a hardened tile stay in other, since the tile's own power is given by its run
    anchors = {instance: unit for instance, unit in named.items()
               if unit != PHYSICAL_UNIT and rows[instance]["cell"] not in hardened}
    units = dict(named)
    by_connection = 0
    loads_memo, drivers_memo = {}, {}
    for instance in rows:
        if instance in named:
            continue
        reached = connected_units(netlist, instance, named, anchors, True, loads_memo) \
            or connected_units(netlist, instance, named, anchors, False, drivers_memo)
        if len(reached) == 1:
            units[instance] = next(iter(reached))
            by_connection += 1
        else:
            units[instance] = OTHER_UNIT
    progress(f"{label}: {by_connection} unnamed cells took their unit from their connections")

    # Sum groups, units and registers
    group_mw = Counter()
    unit_mw, unit_cells = Counter(), Counter()
    registers = defaultdict(Counter)
    clock_pins_mw = spare_clock_mw = leakage_mw = 0.0
    for instance, row in rows.items():
        info = cells[row["cell"]]
        power = 1e3 * row["total"]
        leakage_mw += 1e3 * row["leakage"]
        if SPARE.match(instance):
            group = "spare cells"
        elif info["macro"] and not info["memory"]:
            group = "hardened tiles"
            power = per_block
        elif info["memory"]:
            group = "memories"
        elif netlist.in_clock_network(instance):
            group = "clock network"
            if netlist.clock_sinks(instance) == {"spare"}:
                spare_clock_mw += power
        elif info["sequential"]:
            group = "registers"
        else:
            group = "combinational logic"
        group_mw[group] += power
        unit = units[instance]
        unit_mw[unit] += power
        unit_cells[unit] += 1
        if not info["sequential"] or info["gate"]:
            continue
        if not info["clock_pins"]:
            raise PowerError(f"{label}: the Liberty of {row['cell']} marks no clock pin")

        # Count quiet and gated registers against their clock's source, which makes two transitions a cycle
        for pin, energy in info["clock_pins"].items():
            key = activity_key(instance, pin)
            if key not in activity:
                raise PowerError(f"{label}: no activity for the register clock pin {key}")
            rate = activity[key]
            if group == "registers":
                clock_pins_mw += 1e3 * energy * rate
            source_rate = clock_root(netlist, activity, instance, pin)
            outputs = [activity[activity_key(instance, name)] for name in info["outputs"]
                       if activity_key(instance, name) in activity]
            if not outputs:
                raise PowerError(f"{label}: no activity for any output of the register {instance}")
            registers[unit]["all"] += 1
            registers[unit]["quiet"] += max(outputs) < QUIET_SHARE * source_rate / 2
            registers[unit]["gated"] += rate < GATED_SHARE * source_rate
            break
    total_mw = sum(group_mw.values())
    progress(f"{label}: {total_mw:.3f} mW in groups against power_mw {power_mw:.3f} mW")
    clock_figure = report["figures"].get("clock_power_mw")
    if clock_figure is not None:
        progress(f"{label}: clock network {group_mw['clock network']:.3f} mW, the report's clock_power_mw "
                 f"{float(clock_figure):.3f} mW")

    return {
        "level": level, "power_mw": power_mw, "groups": group_mw, "clock_pins_mw": clock_pins_mw,
        "spare_clock_mw": spare_clock_mw,
        "leakage_mw": leakage_mw, "total_mw": total_mw, "units": unit_mw, "unit_cells": unit_cells,
        "registers": registers, "by_connection": by_connection,
    }


# Table

def unit_order(level):
    names = [name for name, _ in LEVELS[level]["units"]]
    if LEVELS[level]["tree"] not in names:
        names.append(LEVELS[level]["tree"])
    return names + [SPARE_UNIT, OTHER_UNIT, PHYSICAL_UNIT]


def build_table(results):
    level = results[0]["level"]
    table = []

    def add(section, label, values):
        table.append((section, label, values))

    def mw(value):
        return f"{round(value, 3) + 0.0:.3f}"

    section = "Groups (mW)"
    for group in GROUPS:
        if group == "hardened tiles" and level != "hmg_top":
            continue
        add(section, group, [mw(result["groups"][group]) for result in results])
        if group == "clock network":
            add(section, "clock network, to spare cells alone", [mw(result["spare_clock_mw"]) for result in results])
        if group == "registers":
            add(section, "registers, clock pins (estimate)", [mw(result["clock_pins_mw"]) for result in results])
    add(section, "total", [mw(result["total_mw"]) for result in results])
    add(section, "leakage, in the rows above", [mw(result["leakage_mw"]) for result in results])
    add(section, "sign-off power_mw", [mw(result["power_mw"]) for result in results])

    section = "Units (mW, cells)"
    for unit in unit_order(level):
        add(section, unit, [f"{mw(result['units'][unit])} ({result['unit_cells'][unit]:,})" for result in results])
    add(section, "cells given a unit by connection", [f"{result['by_connection']:,}" for result in results])

    section = "Registers (all / quiet / behind a clock gate)"
    for unit in unit_order(level):
        if not any(result["registers"][unit]["all"] for result in results):
            continue
        add(section, unit, [" / ".join(f"{result['registers'][unit][kind]:,}" for kind in ("all", "quiet", "gated"))
                            for result in results])
    return table


def write_text(table, labels, stream):
    width = max(max(len(label) + 2, len(section)) for section, label, _ in table) + 2
    columns = [max(len(label), *(len(values[index]) for _, _, values in table)) + 2
               for index, label in enumerate(labels)]
    current = None
    for section, label, values in table:
        if section != current:
            if current is not None:
                stream.write("\n")
            stream.write(section.ljust(width) + "".join(name.rjust(size) for name, size in zip(labels, columns)) + "\n")
            current = section
        stream.write(("  " + label).ljust(width) + "".join(value.rjust(size) for value, size in zip(values, columns))
                     + "\n")


def write_csv(table, labels, stream):
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(["section", "row", *labels])
    for section, label, values in table:
        writer.writerow([section, label, *values])


def write_rst(table, labels, stream):
    sections = []
    for section, label, values in table:
        if not sections or sections[-1][0] != section:
            sections.append((section, []))
        sections[-1][1].append([label, *values])
    for number, (section, rows) in enumerate(sections):
        header = [section, *labels]
        sizes = [max(len(row[index]) for row in [header, *rows]) for index in range(len(header))]
        rule = " ".join("=" * size for size in sizes)
        lines = [rule, " ".join(cell.ljust(size) for cell, size in zip(header, sizes)).rstrip(), rule]
        for row in rows:
            cells = [row[0].ljust(sizes[0])] + [cell.rjust(size) for cell, size in zip(row[1:], sizes[1:])]
            lines.append(" ".join(cells).rstrip())
        lines.append(rule)
        stream.write(("\n" if number else "") + "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off runs by group and unit.")
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folders (build/signoff/NAME)")
    parser.add_argument("--label", action="append", default=[], help="column label, once per run in order")
    parser.add_argument("--liberty", type=Path, help="typical standard-cell Liberty "
                        "(default: the kit's sg13g2_stdcell_typ_1p20V_25C.lib under FLOW_HOME)")
    parser.add_argument("--clock-slew", type=float, default=0.05,
                        help="input slew in ns at which clock-pin energy is looked up (default 0.05)")
    parser.add_argument("--csv", type=Path, help="also write the table as CSV")
    parser.add_argument("--rst", type=Path, help="also write the table as reStructuredText")
    arguments = parser.parse_args()

    labels = arguments.label or [folder.name for folder in arguments.runs]
    try:
        if len(labels) != len(arguments.runs):
            raise PowerError(f"{len(labels)} labels for {len(arguments.runs)} runs")
        liberty = arguments.liberty
        if liberty is None:
            if "FLOW_HOME" not in os.environ:
                raise PowerError("FLOW_HOME is not set, so give --liberty")
            liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
        results = [breakdown(folder, label, liberty, arguments.clock_slew)
                   for folder, label in zip(arguments.runs, labels)]
        levels = sorted({result["level"] for result in results})
        if len(levels) > 1:
            raise PowerError(f"the runs are of {' and '.join(levels)}, and one table takes one level")
    except PowerError as error:
        print(f"power-breakdown: FAIL {error}", file=sys.stderr)
        return 1

    table = build_table(results)
    write_text(table, labels, sys.stdout)
    for path, writer in ((arguments.csv, write_csv), (arguments.rst, write_rst)):
        if path:
            text = io.StringIO()
            writer(table, labels, text)
            path.write_text(text.getvalue())
            progress(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

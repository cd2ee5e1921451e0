#!/usr/bin/env python3
"""Functional ECO plan: copy the changed registers' fan-in cones of a new netlist into a routed layout."""

import argparse
import math
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbpq?_|dl[lh]|s?lgcp)")
MACRO = re.compile(r"^(RM_|hmg_tile)")
BUFFER = re.compile(r"^sg13g2_buf_")
CLOCK_STAGE = re.compile(r"^sg13g2_(buf|inv)_")
TIE = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
CORE_ROOT = "u_clk.u_mux_core_test.u_or"
MAX_FANOUT = 8


class Netlist:
    """Cells, pins and ports of one dump."""

    def __init__(self, path):
        self.cells = {}
        self.pins = defaultdict(dict)
        self.direction = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "B":
                    name, net, io = fields[1:4]
                    self.ports[name] = (net, io)
                    if net != "-":
                        if io == "INPUT":
                            self.driver[net] = ("port", name)
                        else:
                            self.loads[net].append(("port", name))
                elif fields[0] == "I":
                    name, master, x, y, orient, status, width, height, dont_touch = fields[1:10]
                    self.cells[name] = {"master": master, "x": int(x), "y": int(y), "orient": orient,
                                        "status": status, "width": int(width), "height": int(height),
                                        "dont_touch": dont_touch == "1"}
                elif fields[0] == "P":
                    inst, pin, net, io = fields[1:5]
                    self.pins[inst][pin] = net
                    self.direction[(inst, pin)] = io
                    if io == "OUTPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))

    def is_boundary(self, inst):
        master = self.cells[inst]["master"]
        return bool(SEQUENTIAL.match(master) or MACRO.match(master))

    def inputs(self, inst):
        return [pin for pin in self.pins[inst] if self.direction[(inst, pin)] != "OUTPUT"]

    def outputs(self, inst):
        return [pin for pin in self.pins[inst] if self.direction[(inst, pin)] == "OUTPUT"]


def progress(message):
    print(f"plan: {message}", flush=True)


def tcl(name):
    """Brace-quote a name for Tcl, which keeps its backslashes and dollar signs."""
    return "{" + name + "}"


REGISTER_NAME = re.compile(r"^(?P<base>.*)\$_(?P<kind>DFFE?)_(?P<clock>[PN])(?P<reset>[PN])(?P<value>[01])(?P<enable>[PN]?)_$")


def find_swaps(new, old):
    """Registers whose reset value changed: the new name, by the layout's name of the same register."""
    old_by_base = {}
    for inst in old.cells:
        match = REGISTER_NAME.match(inst)
        if match and old.is_boundary(inst) and inst not in new.cells:
            old_by_base[match["base"]] = (inst, match)
    swaps = {}
    for inst in new.cells:
        match = REGISTER_NAME.match(inst)
        if not match or not new.is_boundary(inst) or inst in old.cells or match["base"] not in old_by_base:
            continue
        old_inst, old_match = old_by_base[match["base"]]
        same = all(match[field] == old_match[field] for field in ("kind", "clock", "reset", "enable"))
        if same and match["value"] != old_match["value"]:
            swaps[inst] = old_inst
    return swaps


def find_changes(new, old, swaps):
    """New registers, and every register or macro pin whose cone reads one."""
    added = sorted(inst for inst in new.cells if new.is_boundary(inst) and inst not in old.cells and inst not in swaps)
    for inst in added:
        if MACRO.match(new.cells[inst]["master"]):
            sys.exit(f"plan: FAIL (new macro {inst} cannot be added by an ECO)")
    endpoints = set()
    seen = set()
    frontier = [new.pins[inst][pin] for inst in added for pin in new.outputs(inst)]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in new.loads[net]:
            if inst == "port":
                endpoints.add(("port", pin))
            elif new.is_boundary(inst):
                endpoints.add((inst, pin))
            else:
                frontier.extend(new.pins[inst][out] for out in new.outputs(inst))
    for inst in added:
        for pin in new.inputs(inst):
            endpoints.add((inst, pin))
    return added, sorted(endpoints)


IDENTITY = re.compile(r"^sg13g2_(buf_|dlygate)")


def signatures(netlist, register_key, table):
    """A number for each net that names its logic function by structure, through buffers and cell sizes."""
    memo = {}
    for start in list(netlist.driver):
        if start in memo:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            inst, pin = netlist.driver.get(net, ("none", net))
            if inst in ("port", "none"):
                key = (inst, pin)
            elif netlist.is_boundary(inst):
                key = ("reg",) + register_key(inst, pin)
            elif netlist.cells[inst]["master"] in TIE:
                key = ("tie", netlist.cells[inst]["master"])
            else:
                inputs = sorted(netlist.inputs(inst))
                waiting = [netlist.pins[inst][input_pin] for input_pin in inputs
                           if netlist.pins[inst][input_pin] not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                if IDENTITY.match(netlist.cells[inst]["master"]) and len(inputs) == 1:
                    memo[net] = memo[netlist.pins[inst][inputs[0]]]
                    stack.pop()
                    continue
                # Take an inverter pair as a buffer
                if netlist.cells[inst]["master"].startswith("sg13g2_inv_"):
                    inner = netlist.driver.get(netlist.pins[inst]["A"], ("none",))[0]
                    if inner not in ("port", "none") and netlist.cells[inner]["master"].startswith("sg13g2_inv_"):
                        before = netlist.pins[inner]["A"]
                        if before not in memo:
                            stack.append(before)
                            continue
                        memo[net] = memo[before]
                        stack.pop()
                        continue
                master = re.sub(r"_\d+$", "", netlist.cells[inst]["master"])
                key = (master, pin) + tuple((input_pin, memo[netlist.pins[inst][input_pin]]) for input_pin in inputs)
            memo[net] = table.setdefault(key, len(table))
            stack.pop()
    return memo


def collect_cone(new, endpoints, known=frozenset()):
    """Combinational cells behind the endpoints, and the nets where the cones start or meet the layout's logic."""
    cone = set()
    sources = set()
    stack = [new.pins[inst][pin] if inst != "port" else new.ports[pin][0] for inst, pin in endpoints
             if not (inst != "port" and pin == "CLK")]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in known:
            sources.add(net)
            continue
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"plan: FAIL (net {net} of the new netlist has no driver)")
        inst, pin = driver
        if inst == "port" or new.is_boundary(inst) or new.cells[inst]["master"] in TIE:
            sources.add(net)
            continue
        cone.add(inst)
        stack.extend(new.pins[inst][input_pin] for input_pin in new.inputs(inst))
    return sorted(cone), sources


def buffer_tree(old, net):
    """Nets that carry the same value as net through buffers, from the root of its buffer tree."""
    for _ in range(64):
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port" or not BUFFER.match(old.cells[driver[0]]["master"]):
            break
        net = old.pins[driver[0]]["A"]
    tree = [net]
    index = 0
    while index < len(tree):
        for inst, pin in old.loads[tree[index]]:
            if inst != "port" and BUFFER.match(old.cells[inst]["master"]):
                for out in old.outputs(inst):
                    tree.append(old.pins[inst][out])
        index += 1
    return tree


def net_place(old, net):
    """Mean place of the cells on an old net."""
    points = [(old.cells[inst]["x"], old.cells[inst]["y"]) for inst, _ in old.loads[net] if inst != "port"]
    driver = old.driver.get(net)
    if driver and driver[0] != "port":
        points.append((old.cells[driver[0]]["x"], old.cells[driver[0]]["y"]))
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def clock_root(old, net):
    """Trace a clock net through buffers and inverters to its mux; gated branches give None."""
    for _ in range(32):
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        inst = driver[0]
        if inst == CORE_ROOT:
            return "core"
        if not CLOCK_STAGE.match(old.cells[inst]["master"]):
            return None
        net = old.pins[inst].get("A")
        if net is None:
            return None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="dump of the synthesized new netlist")
    parser.add_argument("--old", required=True, help="dump of the routed layout")
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--report", required=True, help="plan report to write")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets (eco1)")
    parser.add_argument("--release", required=True, help="release that the edits make (1.1)")
    args = parser.parse_args()

    progress(f"reading {args.new} and {args.old}")
    new = Netlist(args.new)
    old = Netlist(args.old)

    # Find what changed
    swaps = find_swaps(new, old)
    progress(f"{len(swaps)} registers change their reset value")
    added, endpoints = find_changes(new, old, swaps)
    progress(f"{len(added)} new registers, {len(endpoints)} changed endpoints")
    for inst, pin in endpoints:
        if inst == "port":
            sys.exit(f"plan: FAIL (output port {pin} changed; the plan handles register and macro inputs only)")
        if inst in swaps:
            sys.exit(f"plan: FAIL ({inst} changes its reset value and reads changed logic, which the plan does not join)")
        if inst not in added and swaps.get(inst, inst) not in old.cells:
            sys.exit(f"plan: FAIL (endpoint {inst} is in neither the layout nor the new registers)")

    # Reuse the layout's logic wherever a new net has the same structure as an old one
    table = {}
    old_signature = signatures(old, lambda inst, pin: (inst, pin), table)
    by_signature = defaultdict(list)
    for net, number in old_signature.items():
        by_signature[number].append(net)
    added_set = set(added)
    new_signature = signatures(new, lambda inst, pin: (("new",) if inst in added_set else ()) + (inst, pin), table)
    known = {net for net, number in new_signature.items() if number in by_signature
             and new.driver.get(net, ("none",))[0] not in ("port", "none")
             and not new.is_boundary(new.driver[net][0])}
    progress(f"{len(known)} nets of the new netlist match the layout's logic")
    cone, sources = collect_cone(new, endpoints, known)
    progress(f"{len(cone)} cells in the cones, {len(sources)} source nets")

    # Name the new cells and nets
    cell_name = {inst: inst for inst in added}
    for index, inst in enumerate(cone):
        cell_name[inst] = f"{args.prefix}_cell{index}"
    net_name = {}
    for inst in added + cone:
        for pin in new.outputs(inst):
            net = new.pins[inst][pin]
            net_name[net] = f"{args.prefix}_net{len(net_name)}"

    # Map every source net to the layout: registers and macros by name, ports by name, ties by value
    source_tree = {}
    ties = {}
    for net in sorted(sources):
        inst, pin = new.driver[net]
        if net in known:
            trees = []
            for old_net in by_signature[new_signature[net]]:
                trees.extend(tree_net for tree_net in buffer_tree(old, old_net) if tree_net not in trees)
            source_tree[net] = trees
            continue
        if inst == "port":
            old_net = old.ports[pin][0]
        elif inst in added:
            continue
        elif new.cells[inst]["master"] in TIE:
            ties[net] = new.cells[inst]["master"]
            continue
        else:
            inst = swaps.get(inst, inst)
            if inst not in old.cells or pin not in old.pins[inst]:
                sys.exit(f"plan: FAIL (source {inst}/{pin} has no match in the layout)")
            old_net = old.pins[inst][pin]
        source_tree[net] = buffer_tree(old, old_net)

    # Start each new cell at the mean place of its layout neighbours, then relax among the new cells
    neighbours = defaultdict(list)
    anchors = defaultdict(list)
    new_cells = added + cone
    for inst in new_cells:
        for pin, net in new.pins[inst].items():
            if net in net_name or net in ties:
                continue
            if net in source_tree:
                place = net_place(old, source_tree[net][0])
                if place:
                    anchors[inst].append(place)
    for inst in new_cells:
        for pin, net in new.pins[inst].items():
            if new.direction[(inst, pin)] == "OUTPUT":
                for load, load_pin in new.loads[net]:
                    if load in cell_name and load != inst:
                        neighbours[inst].append(load)
                        neighbours[load].append(inst)
        for endpoint, pin in endpoints:
            if endpoint in old.cells and endpoint not in added:
                if new.pins[endpoint].get(pin) in [new.pins[inst][out] for out in new.outputs(inst)]:
                    anchors[inst].append((old.cells[endpoint]["x"], old.cells[endpoint]["y"]))
    every_anchor = [place for places in anchors.values() for place in places] or [(0, 0)]
    centre = (sum(x for x, _ in every_anchor) / len(every_anchor), sum(y for _, y in every_anchor) / len(every_anchor))
    place = {inst: (sum(x for x, _ in anchors[inst]) / len(anchors[inst]), sum(y for _, y in anchors[inst]) / len(anchors[inst]))
             if anchors[inst] else centre for inst in new_cells}
    for _ in range(50):
        for inst in new_cells:
            points = list(anchors[inst]) + [place[other] for other in neighbours[inst]]
            if points:
                place[inst] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Move a cell planned over a macro to the nearest side of it, where rows are
    halo = 6000
    boxes = []
    for inst, cell in old.cells.items():
        if MACRO.match(cell["master"]):
            x, y = cell["x"], cell["y"]
            width, height = cell["width"], cell["height"]
            if cell["orient"] in ("R90", "R270", "MX90", "MY90"):
                width, height = height, width
            boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
    for inst in new_cells:
        x, y = place[inst]
        for left, bottom, right, top in boxes:
            if left < x < right and bottom < y < top:
                x, y = min(((left, y), (right, y), (x, bottom), (x, top)), key=lambda point: math.dist(point, (x, y)))
                place[inst] = (x, y)
                break

    # Pick, for each source, the buffer-tree net nearest to each new load, sparing full nets
    fanout = {net: len(old.loads[net]) for net in old.loads}
    def nearest_net(tree, point):
        ranked = []
        for net in tree:
            if any(inst == "port" for inst, _ in old.loads[net]) or old.driver.get(net, ("", ""))[0] == "port":
                if len(tree) > 1:
                    continue
            centre_of_net = net_place(old, net)
            if centre_of_net is None:
                continue
            distance = math.dist(centre_of_net, point)
            ranked.append((fanout.get(net, 0) >= MAX_FANOUT, distance, net))
        ranked.sort()
        chosen = ranked[0][2] if ranked else tree[0]
        fanout[chosen] = fanout.get(chosen, 0) + 1
        return chosen

    # Clock leaf nets of the core tree beside each new register
    core_leaves = {}
    for inst, cell in old.cells.items():
        if SEQUENTIAL.match(cell["master"]) and "CLK" in old.pins[inst]:
            net = old.pins[inst]["CLK"]
            if net not in core_leaves:
                core_leaves[net] = clock_root(old, net) == "core"
    core_leaves = [net for net, core in core_leaves.items() if core]
    progress(f"{len(core_leaves)} leaf nets on the core tree")

    # Scan chain successors in the layout: the flop whose SCD a flop's Q reaches through buffers and delay cells
    scan_next = {}
    for inst, cell in old.cells.items():
        if cell["master"].startswith("sg13g2_sdfrbpq") and "SCD" in old.pins[inst]:
            net = old.pins[inst]["SCD"]
            for _ in range(8):
                driver = old.driver.get(net)
                if driver is None or driver[0] == "port":
                    break
                if old.cells[driver[0]]["master"].startswith("sg13g2_sdfrbpq"):
                    scan_next[driver[0]] = inst
                    break
                inputs = old.inputs(driver[0])
                if len(inputs) != 1:
                    break
                net = old.pins[driver[0]][inputs[0]]

    lines = [f"# Generated by flow/eco/plan_eco.py: edits of the release {args.release} ECO", "",
             "set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    report = []
    created_nets = set()

    def net_ref(name):
        if name not in created_nets:
            lines.append(f"set eco_net({name}) [odb::dbNet_create $block {tcl(name)}]")
            created_nets.add(name)
        return f"$eco_net({name})"

    def old_net_ref(name):
        return f"[$block findNet {tcl(name)}]"

    # New loads on each old net, with the reference and place of each pin
    new_loads = defaultdict(list)

    # Swap each register whose reset value changed: invert its data in and out, and give it the new name once its
    # nets are routed. Synthesis builds a register that resets to 1 from the reset flop between two inverters, so
    # the cell, its place, clock leaf and chain stay, and the scan path (SCD to Q) keeps the stored bit as it is.
    lines.append("# Swap the registers whose reset value changed")
    swap_count = 0
    for new_inst, old_inst in sorted(swaps.items()):
        cell = old.cells[old_inst]
        x, y = cell["x"], cell["y"]
        if not SEQUENTIAL.match(cell["master"]) or "D" not in old.pins[old_inst] or "Q" not in old.pins[old_inst]:
            sys.exit(f"plan: FAIL ({old_inst} is no flop with D and Q, so its reset value cannot be swapped)")
        data_net = old.pins[old_inst]["D"]
        state_net = old.pins[old_inst]["Q"]
        moved = [(inst, pin) for inst, pin in old.loads[state_net] if pin != "SCD"]
        if any(inst == "port" for inst, _ in moved):
            sys.exit(f"plan: FAIL ({old_inst} drives a port, which the plan does not invert)")
        swap = f"$eco_swap({swap_count})"
        lines.append(f"set eco_swap({swap_count}) [$block findInst {tcl(old_inst)}]")
        lines.append(f"lappend ::eco_renames [list {tcl(old_inst)} {tcl(new_inst)}]")
        for side in ("d", "q"):
            inverter = f"{args.prefix}_swap{swap_count}_{side}"
            lines.append(f"set eco_cell({inverter}) [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] {tcl(inverter)}]")
            lines.append(f"$eco_cell({inverter}) setLocation {x} {y}")
            lines.append(f"$eco_cell({inverter}) setPlacementStatus PLACED")
            report.append(f"add\t{inverter}\tsg13g2_inv_1\t{side.upper()} of {new_inst}\t{x}\t{y}")
        data_inverted = f"{args.prefix}_swapnet{swap_count}_d"
        state_inverted = f"{args.prefix}_swapnet{swap_count}_q"
        lines.append(f"[$eco_cell({args.prefix}_swap{swap_count}_d) findITerm A] connect {old_net_ref(data_net)}")
        lines.append(f"[{swap} findITerm D] disconnect")
        lines.append(f"[{swap} findITerm D] connect {net_ref(data_inverted)}")
        lines.append(f"[$eco_cell({args.prefix}_swap{swap_count}_d) findITerm Y] connect {net_ref(data_inverted)}")
        lines.append(f"[$eco_cell({args.prefix}_swap{swap_count}_q) findITerm A] connect {old_net_ref(state_net)}")
        lines.append(f"[$eco_cell({args.prefix}_swap{swap_count}_q) findITerm Y] connect {net_ref(state_inverted)}")
        for inst, pin in moved:
            lines.append(f"[[$block findInst {tcl(inst)}] findITerm {pin}] disconnect")
            lines.append(f"[[$block findInst {tcl(inst)}] findITerm {pin}] connect {net_ref(state_inverted)}")
        report.append(f"swap\t{old_inst}\t{new_inst}\tclock {old.pins[old_inst].get('CLK')}\t"
                      f"chain {old.pins[old_inst].get('SCD')} kept\t{len(moved)} loads behind the inverter")
        swap_count += 1
    lines.append("")

    # Create the new cells at their planned places
    lines.append("# Create the new registers and cone cells")
    scan_added = []
    key = {inst: f"c{index}" for index, inst in enumerate(new_cells)}
    for inst in new_cells:
        master = new.cells[inst]["master"]
        if inst in added and master in SCAN_TWIN:
            master = SCAN_TWIN[master]
            scan_added.append(inst)
        x, y = place[inst]
        lines.append(f"set eco_cell({key[inst]}) [odb::dbInst_create $block [$db findMaster {master}] {tcl(cell_name[inst])}]")
        lines.append(f"$eco_cell({key[inst]}) setLocation {int(x)} {int(y)}")
        lines.append(f"$eco_cell({key[inst]}) setPlacementStatus PLACED")
        report.append(f"add\t{cell_name[inst]}\t{master}\t{inst}\t{int(x)}\t{int(y)}")

    # Connect every pin of the new cells
    lines.append("")
    lines.append("# Connect the new cells")
    tie_count = 0
    for inst in new_cells:
        point = place[inst]
        for pin, net in sorted(new.pins[inst].items()):
            if pin == "CLK" and inst in added:
                chosen = nearest_net(core_leaves, point)
                lines.append(f"[$eco_cell({key[inst]}) findITerm CLK] connect {old_net_ref(chosen)}")
                new_loads[chosen].append((f"$eco_cell({key[inst]})", "CLK", point))
                report.append(f"clock\t{cell_name[inst]}\t{chosen}")
            elif net in net_name:
                lines.append(f"[$eco_cell({key[inst]}) findITerm {pin}] connect {net_ref(net_name[net])}")
            elif net in ties:
                tie_master = ties[net]
                tie = f"{args.prefix}_tie{tie_count}"
                tie_count += 1
                tie_net = f"{args.prefix}_tienet{tie_count}"
                lines.append(f"set eco_cell({tie}) [odb::dbInst_create $block [$db findMaster {tie_master}] {tcl(tie)}]")
                lines.append(f"$eco_cell({tie}) setLocation {int(point[0])} {int(point[1])}")
                lines.append(f"$eco_cell({tie}) setPlacementStatus PLACED")
                lines.append(f"[$eco_cell({tie}) findITerm {TIE[tie_master]}] connect {net_ref(tie_net)}")
                lines.append(f"[$eco_cell({key[inst]}) findITerm {pin}] connect {net_ref(tie_net)}")
                report.append(f"add\t{tie}\t{tie_master}\ttie of {cell_name[inst]}/{pin}\t{int(point[0])}\t{int(point[1])}")
            elif net in source_tree:
                chosen = nearest_net(source_tree[net], point)
                lines.append(f"[$eco_cell({key[inst]}) findITerm {pin}] connect {old_net_ref(chosen)}")
                new_loads[chosen].append((f"$eco_cell({key[inst]})", pin, point))
            else:
                sys.exit(f"plan: FAIL (pin {inst}/{pin} on net {net} has no source)")

    # Move the changed endpoints of old registers and macros onto the new cones
    lines.append("")
    lines.append("# Move changed endpoints of the layout onto the new cones")
    lost = set()
    for inst, pin in endpoints:
        if inst in added:
            continue
        net = new.pins[inst][pin]
        old_net = old.pins[inst].get(pin)
        lines.append(f"[[$block findInst {tcl(inst)}] findITerm {pin}] disconnect")
        if net in net_name:
            lines.append(f"[[$block findInst {tcl(inst)}] findITerm {pin}] connect {net_ref(net_name[net])}")
        elif net in source_tree:
            chosen = nearest_net(source_tree[net], (old.cells[inst]["x"], old.cells[inst]["y"]))
            lines.append(f"[[$block findInst {tcl(inst)}] findITerm {pin}] connect {old_net_ref(chosen)}")
        else:
            sys.exit(f"plan: FAIL (endpoint {inst}/{pin} on net {net} has no source)")
        report.append(f"rewire\t{inst}/{pin}\t{old_net}")
        if old_net:
            old.loads[old_net] = [load for load in old.loads[old_net] if load != (inst, pin)]
            lost.add(old_net)

    # Put each new scan register on the core chain after its nearest core-chain flop
    lines.append("")
    lines.append("# Stitch the new registers into the core chain")
    chained = set()
    for inst in scan_added:
        point = place[inst]
        clock_net = None
        candidates = []
        for other, cell in old.cells.items():
            if other in scan_next and other not in chained and old.pins[other].get("CLK") in core_leaves:
                candidates.append((math.dist((cell["x"], cell["y"]), point), other))
        if not candidates:
            sys.exit(f"plan: FAIL (no core-chain flop for {inst})")
        candidates.sort()
        previous = candidates[0][1]
        following = scan_next[previous]
        scan_net = old.pins[following]["SCD"]
        enable_net = old.pins[previous]["SCE"]
        lines.append(f"[[$block findInst {tcl(following)}] findITerm SCD] disconnect")
        lines.append(f"[$eco_cell({key[inst]}) findITerm SCD] connect {old_net_ref(scan_net)}")
        q_net = new.pins[inst]["Q"]
        lines.append(f"[[$block findInst {tcl(following)}] findITerm SCD] connect {net_ref(net_name[q_net])}")
        enable = nearest_net(buffer_tree(old, enable_net), point)
        lines.append(f"[$eco_cell({key[inst]}) findITerm SCE] connect {old_net_ref(enable)}")
        new_loads[enable].append((f"$eco_cell({key[inst]})", "SCE", point))
        chained.add(previous)
        report.append(f"chain\t{inst}\tafter {previous}\tbefore {following}")

    # Split every old net that the new loads take over the fanout limit: a buffer takes every new load, so the old
    # paths see one load more, and the old loads nearest them only where the net would still be over
    lines.append("")
    lines.append("# Buffer the old nets that the new loads take over the fanout limit")
    buffers = 0
    for net, loads in sorted(new_loads.items()):
        old_loads = [load for load in old.loads[net] if load[0] != "port"]
        total = len(old_loads) + len(loads)
        if total <= MAX_FANOUT:
            continue
        moved = max(total - MAX_FANOUT + 1, len(loads))
        centre_x = sum(point[0] for _, _, point in loads) / len(loads)
        centre_y = sum(point[1] for _, _, point in loads) / len(loads)
        taken = [(ref, pin) for ref, pin, _ in loads][:moved]
        nearest = sorted(old_loads, key=lambda load: math.dist((old.cells[load[0]]["x"], old.cells[load[0]]["y"]),
                                                               (centre_x, centre_y)))
        taken += [(f"[$block findInst {tcl(inst)}]", pin) for inst, pin in nearest[:moved - len(taken)]]
        buffer = f"{args.prefix}_buffer{buffers}"
        buffer_net = f"{args.prefix}_buffernet{buffers}"
        buffers += 1
        lines.append(f"set eco_cell({buffer}) [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] {tcl(buffer)}]")
        lines.append(f"$eco_cell({buffer}) setLocation {int(centre_x)} {int(centre_y)}")
        lines.append(f"$eco_cell({buffer}) setPlacementStatus PLACED")
        for ref, pin in taken:
            lines.append(f"[{ref} findITerm {pin}] disconnect")
            lines.append(f"[{ref} findITerm {pin}] connect {net_ref(buffer_net)}")
        lines.append(f"[$eco_cell({buffer}) findITerm A] connect {old_net_ref(net)}")
        lines.append(f"[$eco_cell({buffer}) findITerm X] connect {net_ref(buffer_net)}")
        report.append(f"add\t{buffer}\tsg13g2_buf_2\tbuffer of {net}, {len(taken)} loads\t{int(centre_x)}\t{int(centre_y)}")

    # Remove the old cells that now drive nothing
    removed = []
    while lost:
        net = min(lost)
        lost.remove(net)
        if old.loads[net] or any(net == old.ports[port][0] for port in ()):
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        inst = driver[0]
        cell = old.cells.get(inst)
        if cell is None or old.is_boundary(inst) or cell["dont_touch"]:
            continue
        if any(old.loads[old.pins[inst][out]] for out in old.outputs(inst)):
            continue
        removed.append(inst)
        for pin in old.inputs(inst):
            input_net = old.pins[inst][pin]
            old.loads[input_net] = [load for load in old.loads[input_net] if load != (inst, pin)]
            lost.add(input_net)
        for out in old.outputs(inst):
            del old.driver[old.pins[inst][out]]
        del old.cells[inst]
    lines.append("")
    lines.append("# Remove the cells that no longer drive anything")
    for inst in removed:
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl(inst)}]")
        report.append(f"remove\t{inst}")
    for inst in removed:
        for pin, net in old.pins[inst].items():
            if old.direction[(inst, pin)] == "OUTPUT" and not old.loads[net] and net not in old.driver:
                lines.append(f"odb::dbNet_destroy [$block findNet {tcl(net)}]")

    # Count the nets whose pins change: every new net and every old net named in a connect or disconnect
    touched = set(created_nets)
    for line in lines:
        touched.update(re.findall(r"findNet \{([^}]*)\}", line))
    touched.update(old.pins[inst].get(pin) for inst, pin in endpoints if inst not in added and old.pins[inst].get(pin))
    for inst in removed:
        touched.update(net for net in old.pins.get(inst, {}).values())

    lines.append("")
    lines.append(f"puts \"ECO edits: {len(new_cells) + tie_count + buffers + 2 * swap_count} cells added, "
                 f"{swap_count} registers swapped, {len(removed)} removed, "
                 f"{sum(1 for inst, _ in endpoints if inst not in added)} endpoints moved, {len(scan_added)} registers stitched\"")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.report, "w") as out:
        out.write(f"# new registers {len(added)}, swapped registers {swap_count}, cone cells {len(cone)}, "
                  f"swap inverters {2 * swap_count}, ties {tie_count}, buffers {buffers}, "
                  f"removed {len(removed)}, nets touched {len(touched)}\n")
        out.write("\n".join(report) + "\n")
    progress(f"wrote {args.tcl}: {len(new_cells) + tie_count + buffers + 2 * swap_count} cells to add "
             f"({len(added)} registers, {len(cone)} cone cells, {2 * swap_count} swap inverters, {tie_count} ties, "
             f"{buffers} buffers), {swap_count} registers to swap, {len(removed)} to remove, "
             f"{len(scan_added)} to stitch, {len(touched)} nets touched")


if __name__ == "__main__":
    main()

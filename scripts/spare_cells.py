#!/usr/bin/env python3
# Spare cell groups
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import Def, Lef, LayoutError  # noqa: E402
from utilization import utilization  # noqa: E402

SPARE = re.compile(r"spare_g(\d+)_(.+)")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
TIE_LOW = "sg13g2_tielo"
PLACED = ("PLACED", "FIXED", "FIRM")

# The kit marks its fill and decap cells CORE SPACER and its diode CORE ANTENNACELL, and has no welltap
PHYSICAL = ("SPACER", "WELLTAP", "ANTENNACELL")

# Repeaters and hold delay cells, which the spare stage never counts as an ECO's target
REPEATER = re.compile(r"^sg13g2_(buf|dlygate)")


class CellLibrary(Lef):
    def read(self, path):
        super().read(path)

        # Keep the subclass after CLASS CORE, which the base reader drops
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS[ \t]+(\w+)[ \t]*(\w*)", match.group(2), re.M)
            self.macros[match.group(1)]["subclass"] = kind.group(2) if kind else ""


class Layout(Def):
    def __init__(self, path, lef):
        self.sections = set()
        super().__init__(path, lef)

    def take(self, section, words):
        self.sections.add(section)
        try:
            super().take(section, words)
        except (ValueError, IndexError):
            raise LayoutError(f"{self.path}: statement '{' '.join(words[:8])}' cannot be parsed")


def parse_mix(text):
    mix = {}
    for item in text.split(","):
        match = re.fullmatch(r"\s*(\S+?)\s*:\s*(\d+)\s*", item)
        if not match or int(match.group(2)) == 0:
            raise argparse.ArgumentTypeError(f"'{item}' is not master:count")
        mix[match.group(1)] = mix.get(match.group(1), 0) + int(match.group(2))
    return mix


def is_standard_cell(macro):
    return macro["class"] == "CORE" and macro.get("subclass", "") not in PHYSICAL


def centre(layout, name):
    x0, y0, x1, y1 = layout.box(name)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def find_spares(layout, clock_gate=None):
    """Return {group: {"mix": [names], "ties": [names], "gates": [names]}} and the names that start like a spare
    but do not fit."""
    groups = {}
    misnamed = []
    for name, component in layout.components.items():
        match = SPARE.fullmatch(name)
        if not match:
            if name.startswith("spare_g"):
                misnamed.append(name)
            continue
        group = groups.setdefault(int(match.group(1)), {"mix": [], "ties": [], "gates": []})
        if component["master"] in TIES:
            group["ties"].append(name)
        elif component["master"] == clock_gate:
            group["gates"].append(name)
        else:
            group["mix"].append(name)
    return groups, sorted(misnamed)


def used_spares(layout, names):
    """Mix cells with an output pin on a net that has any other terminal."""
    outputs = set()
    for name in names:
        directions = layout.lef.macros[layout.components[name]["master"]].get("directions", {})
        outputs.update((name, pin) for pin, direction in directions.items() if direction == "OUTPUT")
    used = set()
    for terminals in layout.nets.values():
        for terminal in terminals:
            if terminal in outputs and any(other != terminal for other in terminals):
                used.add(terminal[0])
    return used


def clock_drivers(path, layout):
    """Cells that drive a net marked USE CLOCK: the trees, which an ECO never edits."""
    drivers = set()
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise LayoutError(f"{path}: no NETS section")
    for statement in text[start:end].split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            component = layout.components.get(inst)
            if component is None:
                continue
            directions = layout.lef.macros[component["master"]].get("directions", {})
            if directions.get(pin) == "OUTPUT":
                drivers.add(inst)
    return drivers


def gate_pins(macro):
    """Enable, test enable, clock input and output pin of a clock gate master, or None for a pin it lacks."""
    directions = macro.get("directions", {})
    outputs = [pin for pin, direction in directions.items() if direction == "OUTPUT"]
    return {"enable": "GATE" if "GATE" in directions else None, "test": "SCE" if "SCE" in directions else None,
            "clock": "CLK" if "CLK" in directions else None, "output": outputs[0] if len(outputs) == 1 else None}


def terminal_nets(layout):
    nets = {}
    for net, terminals in layout.nets.items():
        for terminal in terminals:
            nets[terminal] = net
    return nets


def tie_low_nets(layout):
    return {net for net, terminals in layout.nets.items()
            if any(layout.components.get(inst, {}).get("master") == TIE_LOW for inst, _ in terminals)}


def gated_clocks(layout, gate, members, pins, nets, tree_cells):
    """Follow a gate's output through clock-tree cells to its sinks.

    The clock tree can buffer a gate's output where its flops stand apart, and an ECO leaves those cells alone, so
    the trace passes through them. Returns the members whose CLK pin it reaches, the terminals it reaches outside
    its own group's CLK pins, and the tree cells on the way."""
    clocked, foreign, passed = set(), [], set()
    start = (gate, pins["output"])
    pending = [(nets[start], start)] if start in nets else []
    seen = {net for net, _ in pending}
    while pending:
        net, driver = pending.pop()
        for inst, pin in layout.nets[net]:
            if (inst, pin) == driver:
                continue
            if inst in members and pin == "CLK":
                clocked.add(inst)
                continue
            directions = layout.lef.macros[layout.components[inst]["master"]].get("directions", {}) \
                if inst in layout.components else {}
            if inst in tree_cells and directions.get(pin) == "INPUT":
                passed.add(inst)
                for out_pin, direction in directions.items():
                    out_net = nets.get((inst, out_pin))
                    if direction == "OUTPUT" and out_net and out_net not in seen:
                        seen.add(out_net)
                        pending.append((out_net, (inst, out_pin)))
                continue
            foreign.append((inst, pin))
    return clocked, foreign, passed


def group_faults(layout, members, used, mix):
    """Reasons why a group is not whole, empty when it is."""
    faults = []
    unplaced = [name for name in members if layout.components[name]["status"] not in PLACED]
    if unplaced:
        faults.append(f"{len(unplaced)} not placed ({unplaced[0]})")
    taken = sorted(name for name in members if name in used)
    if taken:
        faults.append(f"{len(taken)} used ({', '.join(taken)})")
    count = Counter(layout.components[name]["master"] for name in members)
    for master, wanted in sorted(mix.items()):
        if count[master] < wanted:
            faults.append(f"{count[master]} of {wanted} {master}")
    return faults


def reach(cells, groups):
    """Distance from every cell to its nearest group, a group being as far as its farthest member.

    The farthest Manhattan distance from a point to a set is the largest of four differences against the set's
    extremes of x + y and x - y, so every cell and group pair costs one max. Returns {name: (distance, group)}."""
    extremes = []
    for group, points in groups.items():
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        extremes.append((group, min(sums), max(sums), min(differences), max(differences)))

    found = {}
    for name, (x, y) in cells.items():
        total, difference = x + y, x - y
        best, nearest = math.inf, None
        for group, low_sum, high_sum, low_difference, high_difference in extremes:
            distance = max(total - low_sum, high_sum - total, difference - low_difference,
                           high_difference - difference)
            if distance < best:
                best, nearest = distance, group
        found[name] = (best, nearest)
    return found


def percentile(values, share):
    """Nearest-rank percentile of a sorted list."""
    return values[max(0, math.ceil(share / 100.0 * len(values)) - 1)]


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--label", required=True)
    parser.add_argument("--mix", required=True, type=parse_mix, help="master:count,... of one group")
    parser.add_argument("--min-groups", required=True, type=int)
    parser.add_argument("--max-reach", type=float, help="um; without it the reach is reported and not judged")
    parser.add_argument("--max-area-pct", type=float, help="percent of the standard-cell area")
    parser.add_argument("--clock-gate", metavar="MASTER", help="master of the gate in front of each group's flops")
    parser.add_argument("--logic-only", action="store_true",
                        help="measure the reach from logic cells alone, without repeaters and delay cells")
    arguments = parser.parse_args(argv)
    prefix = f"spare-cells {arguments.label}:"

    # Read the layout
    try:
        lef = CellLibrary()
        for path in arguments.lef_files:
            print(f"{prefix} reading LEF {path}")
            lef.read(path)
        print(f"{prefix} reading DEF {arguments.def_file}")
        layout = Layout(arguments.def_file, lef)
        missing = [section for section in ("COMPONENTS", "NETS") if section not in layout.sections]
        if missing:
            raise LayoutError(f"{arguments.def_file}: no {' or '.join(missing)} read")
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"{prefix} cannot read the layout: {error}")
        return 2
    unknown = sorted(master for master in arguments.mix if master not in lef.macros or master in TIES)
    if unknown:
        print(f"{prefix} mix master {unknown[0]} is not a mix cell of the LEF")
        return 2
    gate_master = arguments.clock_gate
    if gate_master is not None:
        if gate_master not in lef.macros or gate_master in TIES or gate_master in arguments.mix:
            print(f"{prefix} clock gate master {gate_master} is not a cell of the LEF outside the mix and ties")
            return 2
        pins = gate_pins(lef.macros[gate_master])
        if None in (pins["enable"], pins["clock"], pins["output"]):
            print(f"{prefix} clock gate master {gate_master} lacks a GATE pin, a CLK pin or a single output")
            return 2
    print(f"{prefix} {len(layout.components)} components, {len(layout.nets)} nets, "
          f"{layout.scale:g} DEF units per um")
    checks = []

    # Count spares by group and master
    groups, misnamed = find_spares(layout, gate_master)
    mix_names = [name for group in groups.values() for name in group["mix"]]
    tie_names = [name for group in groups.values() for name in group["ties"]]
    gate_names = [name for group in groups.values() for name in group["gates"]]
    used = used_spares(layout, mix_names)
    masters = Counter(layout.components[name]["master"] for name in mix_names)
    used_masters = Counter(layout.components[name]["master"] for name in used)
    ties = Counter(layout.components[name]["master"] for name in tie_names)
    print(f"{prefix} {len(groups)} groups, {len(mix_names)} mix cells, {len(tie_names)} ties, {len(used)} used")
    for master in sorted(masters):
        print(f"{prefix}   mix {master}: {masters[master]} cells, {used_masters[master]} used")

    # Trace each gate's output to the flops of its group
    clock_cells = clock_drivers(arguments.def_file, layout)
    gate_used = set()
    gate_faults = {}
    if gate_master is not None:
        nets = terminal_nets(layout)
        low = tie_low_nets(layout)
        tree_cells = clock_cells - set(mix_names + tie_names + gate_names)
        tied_off = 0
        buffered = 0
        passed_cells = set()
        for group, cells in groups.items():
            members = set(cells["mix"] + cells["gates"])
            faults = [] if cells["gates"] else ["no clock gate"]
            clocked = set()
            for gate in sorted(cells["gates"]):
                enabled = nets.get((gate, pins["enable"])) not in low
                test_low = pins["test"] is None or nets.get((gate, pins["test"])) in low
                reached, foreign, passed = gated_clocks(layout, gate, members, pins, nets, tree_cells)
                clocked |= reached
                if enabled or foreign:
                    gate_used.add(gate)
                if not enabled and test_low:
                    tied_off += 1
                if not test_low:
                    faults.append(f"gate {gate} has {pins['test']} off the tie-low")
                if passed:
                    buffered += 1
                    passed_cells |= passed
            for name in sorted(cells["mix"]):
                if "CLK" in lef.macros[layout.components[name]["master"]].get("directions", {}) \
                        and name not in clocked:
                    faults.append(f"flop {name} is clocked outside its gate")
            gate_faults[group] = faults
        print(f"{prefix}   clock gate {gate_master}: {len(gate_names)} cells, {tied_off} tied off, "
              f"{len(gate_used)} used")
        if buffered:
            print(f"{prefix}   {buffered} clock gates reach their flops through {len(passed_cells)} clock-tree cells")
    for master in sorted(ties):
        print(f"{prefix}   tie {master}: {ties[master]} cells")
    spare_count = len(mix_names) + len(tie_names) + len(gate_names)
    checks.append(("spare cells", spare_count > 0, f"{spare_count}", "at least 1"))
    example = f", such as {misnamed[0]}" if misnamed else ""
    checks.append(("spare names", not misnamed, f"{len(misnamed)} off the pattern spare_g<N>_<name>{example}", "none"))

    # Judge every group against the mix
    whole = {}
    for group in sorted(groups):
        faults = group_faults(layout, groups[group]["mix"] + groups[group]["gates"], used | gate_used, arguments.mix)
        faults += gate_faults.get(group, [])
        if faults:
            print(f"{prefix}   group {group} is not whole: {', '.join(faults)}")
        else:
            whole[group] = [centre(layout, name) for name in groups[group]["mix"]]
    checks.append(("whole groups", len(whole) >= arguments.min_groups, f"{len(whole)} of {len(groups)}",
                   f"at least {arguments.min_groups}"))

    # Sum the areas
    spare_names = set(mix_names + tie_names + gate_names)
    cell_area = spare_area = 0.0
    left_out = 0
    for name, component in layout.components.items():
        macro = lef.macros[component["master"]]
        area = macro["size"][0] * macro["size"][1]
        if name in spare_names:
            spare_area += area
        if is_standard_cell(macro):
            cell_area += area
        elif macro["class"] == "CORE":
            left_out += 1
    cell_share = 100.0 * spare_area / cell_area if cell_area else None
    if cell_share is None:
        print(f"{prefix} no standard cells ({left_out} fill, spacer, tap and antenna cells left out)")
    else:
        print(f"{prefix} spare area {spare_area:.1f} um2, {cell_share:.2f}% of {cell_area:.1f} um2 of standard cells "
              f"({left_out} fill, spacer, tap and antenna cells left out)")
    try:
        core = utilization(layout)
        print(f"{prefix} spare area {100.0 * spare_area / core['core']:.2f}% of the core, "
              f"{core['width']:.2f} x {core['height']:.2f} um spanned by the rows")
    except (LayoutError, KeyError) as error:
        print(f"{prefix} spare share of the core not computed: {error}")
    if arguments.max_area_pct is not None:
        limit = f"at most {arguments.max_area_pct:g}%"
        if cell_share is None:
            checks.append(("area", False, "no standard cells", limit))
        else:
            checks.append(("area", cell_share <= arguments.max_area_pct, f"{cell_share:.2f}% of the standard-cell area",
                           limit))

    # Measure the reach of the whole groups
    logic = {}
    unplaced = 0
    repeaters = 0
    for name, component in layout.components.items():
        if name in spare_names or name in clock_cells or not is_standard_cell(lef.macros[component["master"]]):
            continue
        if arguments.logic_only and REPEATER.match(component["master"]):
            repeaters += 1
            continue
        if component["status"] in PLACED:
            logic[name] = centre(layout, name)
        else:
            unplaced += 1
    print(f"{prefix} {len(clock_cells)} clock-tree cells left out of the reach")
    if arguments.logic_only:
        print(f"{prefix} {repeaters} repeaters and delay cells left out of the reach")
    print(f"{prefix} reach of {len(logic)} placed logic cells to {len(whole)} whole groups"
          + (f", {unplaced} unplaced cells left out" if unplaced else ""))
    limit = f"at most {arguments.max_reach:.2f} um" if arguments.max_reach is not None else "no limit"
    if not logic:
        checks.append(("reach", False, "no placed logic cells", limit))
    elif not whole:
        checks.append(("reach", False, "no whole group", limit))
    else:
        distances = reach(logic, whole)
        farthest = max(distances, key=lambda name: distances[name][0])
        worst, group = distances[farthest]
        values = sorted(distance for distance, _ in distances.values())
        print(f"{prefix} reach 50th percentile {percentile(values, 50):.2f} um, "
              f"99th {percentile(values, 99):.2f} um, largest {worst:.2f} um")
        if arguments.max_reach is None:
            print(f"{prefix} reach reported and not judged ({worst:.2f} um from {farthest} to group {group})")
        else:
            checks.append(("reach", worst <= arguments.max_reach,
                           f"{worst:.2f} um from {farthest} to group {group}", limit))

    # Report the checks
    failures = 0
    for check, passed, figure, limit in checks:
        print(f"{prefix} {check} {'PASS' if passed else 'FAIL'} ({figure} against {limit})")
        failures += 0 if passed else 1
    print(f"{prefix} FAIL ({failures} checks)" if failures else f"{prefix} PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

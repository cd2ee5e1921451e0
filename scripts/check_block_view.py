#!/usr/bin/env python3
# Timing view against the netlist
import argparse
import re
import sys

CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
          "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
          "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall")}
CLOCK_EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
SLEW_AXES = ("related_pin_transition", "constrained_pin_transition", "input_net_transition")
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
INDEX = re.compile(r'^\s*(index_\d)\s*\(\s*"([^"]*)"')
NUMBER = re.compile(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def first_number(text):
    match = NUMBER.search(text or "")
    return float(match.group(0)) if match else None


def read_view(path, cell, failures):
    """First table entry of every check and clock-to-output arc, keyed by (kind, pin, clock, edge, transition)."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        failures.append(f"cannot read view {path}: {error}")
        return {}
    templates = {}
    arcs = {}
    stack = []
    timing = {}
    found = False
    for number, line in enumerate(lines, 1):
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            found = found or (kind, name) == ("cell", cell)
            if kind == "lu_table_template":
                templates[name] = {}
            elif kind == "timing":
                timing = {"tables": {}}
            elif kind in TABLES and len(stack) > 1 and stack[-2][0] == "timing":
                timing["tables"][kind] = (name, number)
            continue
        if line.strip() == "}":
            if not stack:
                failures.append(f"view line {number} closes a group that was never opened")
                return arcs
            kind, _ = stack.pop()
            if kind == "timing" and ("cell", cell) in stack:
                pin = next(name for group_kind, name in reversed(stack) if group_kind == "pin")
                add_arc(arcs, templates, pin, timing, lines, failures)
            continue
        if not stack:
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and stack[-1][0] == "timing":
            timing[attribute.group(1)] = attribute.group(2).strip()
        if attribute and stack[-1][0] == "lu_table_template":
            templates[stack[-1][1]][attribute.group(1)] = attribute.group(2).strip()
        index = INDEX.match(line)
        if index and stack[-1][0] == "lu_table_template":
            templates[stack[-1][1]][index.group(1)] = index.group(2)
    if stack:
        failures.append(f"view {path} ends inside a {stack[-1][0]} group")
    if not found:
        failures.append(f"no cell {cell} in {path}")
    return arcs


def add_arc(arcs, templates, pin, timing, lines, failures):
    kind = timing.get("timing_type", "combinational")
    if kind in CHECKS:
        name, edge = CHECKS[kind]
    elif kind in CLOCK_EDGES:
        # The view writer puts the early output times in the groups that carry an sdf_cond
        name, edge = ("output_min" if "sdf_cond" in timing else "output_max"), CLOCK_EDGES[kind]
    else:
        return
    for table, (template_name, number) in timing["tables"].items():
        template = templates.get(template_name, {})
        for axis in ("1", "2"):
            if template.get(f"variable_{axis}") in SLEW_AXES and first_number(template.get(f"index_{axis}")) != 0.0:
                failures.append(f"{pin} {kind} table {template_name} does not start at zero slew")
        value = None
        for line in lines[number:number + 2]:
            if "values" in line:
                value = first_number(line.split("values", 1)[1])
                break
        if value is None:
            failures.append(f"{pin} {kind} {table} has no values")
            continue
        key = (name, pin, timing.get("related_pin", ""), edge, TABLES[table])
        arcs[key] = max(arcs[key], value) if key in arcs else value


def read_source(path, failures):
    """Arcs that the netlist session printed, keyed as the view's."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        failures.append(f"cannot read source timing {path}: {error}")
        return {}
    arcs = {}
    for line in lines:
        if line.startswith("Error") or "[ERROR" in line:
            failures.append(f"netlist session has errors: {line}")
        fields = line.split()
        if fields[:1] == ["ARC"] and len(fields) == 7:
            arcs[tuple(fields[1:6])] = float(fields[6])
    if "Constraints read" not in lines:
        failures.append("netlist session did not read its constraints")
    if not arcs:
        failures.append("netlist session timed no arc")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--view", required=True, help="Liberty view of one mode and corner")
    parser.add_argument("--source", required=True, help="log of scripts/view_timing.tcl in the same mode and corner")
    parser.add_argument("--tolerance", type=float, default=0.025, help="largest difference allowed, ns")
    args = parser.parse_args()
    failures = []

    view = read_view(args.view, args.cell, failures)
    source = read_source(args.source, failures)
    print(f"Arcs: {len(view)} in the view, {len(source)} on the netlist")

    # Compare every arc that both have, and list those that only one has
    worst = None
    for key in sorted(set(view) & set(source)):
        difference = view[key] - source[key]
        if worst is None or abs(difference) > abs(worst[1]):
            worst = (key, difference)
        if abs(difference) > args.tolerance:
            failures.append(f"{' '.join(key)}: view {view[key]:.4f} ns, netlist {source[key]:.4f} ns")
    for key in sorted(set(source) - set(view)):
        failures.append(f"{' '.join(key)}: on the netlist ({source[key]:.4f} ns), missing from the view")
    for key in sorted(set(view) - set(source)):
        failures.append(f"{' '.join(key)}: in the view ({view[key]:.4f} ns), not on the netlist")
    if worst:
        print(f"Worst difference {worst[1] * 1000:+.1f} ps ({' '.join(worst[0])}), "
              f"tolerance {args.tolerance * 1000:.0f} ps")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL {len(failures) - 20} more faults")
    if failures:
        print(f"View check {args.view}: FAIL ({len(failures)} faults)")
        sys.exit(1)
    print(f"View check {args.view}: PASS")


if __name__ == "__main__":
    main()

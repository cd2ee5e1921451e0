#!/usr/bin/env python3
"""Antenna markers of a report database."""

import argparse
import math
import re
import sys
import xml.etree.ElementTree as ElementTree

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
PROPERTY = re.compile(r"^\[#(\w+)\] \w+: (" + NUMBER + ")$")

# Metal ratios that Ant.b sums up to each layer
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]


def fail(message):
    print(f"antenna markers: FAIL ({message})")
    sys.exit(1)


# Bounding box of one marker value (polygon, box or edge pair)
def marker_box(text):
    numbers = [float(value) for value in re.findall(NUMBER, text.split(":", 1)[-1])]
    if len(numbers) < 4 or len(numbers) % 2:
        return None
    xs = numbers[0::2]
    ys = numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        fail(f"{path} is no report database")

    listed = root.find("categories")
    rules = [category.findtext("name") for category in (listed if listed is not None else [])]
    missing = [f"Ant.b_{metal}" for metal in METALS if f"Ant.b_{metal}" not in rules]
    if missing:
        fail(f"no rule {missing[0]} in {path}")

    markers = []
    items = root.find("items")
    if items is None:
        fail(f"no items section in {path}")
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        box = None
        properties = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            found = PROPERTY.match(text)
            if found:
                properties[found.group(1)] = float(found.group(2))
            elif box is None:
                box = marker_box(text)
        if rule not in rules or box is None:
            fail(f"unparsed marker in {path}: {ElementTree.tostring(item, encoding='unicode')[:200]}")

        # Cumulative metal ratio for the Ant.b rules
        ratio = None
        if rule.startswith("Ant.b_") and rule[6:] in METALS:
            names = METAL_RATIOS[:METALS.index(rule[6:]) + 1]
            if any(name not in properties for name in names):
                fail(f"marker of {rule} without its ratios in {path}")
            ratio = sum(properties[name] for name in names)
        markers.append((rule, cell, box, ratio))
    return rules, markers


# Pin centres of a DEF, in microns
def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for block in (section.group(1).split("\n    - ") if section else []):
        name = block.split()[0] if block.split() else ""
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if name and placed and "+ USE POWER" not in block and "+ USE GROUND" not in block:
            pins.append((name.lstrip("- "), float(placed.group(1)) / scale, float(placed.group(2)) / scale))
    return pins, text, scale


# Pin centres of each placed block of a LEF macro, in the DEF's coordinates
def block_pins(lef_path, text, scale):
    lef = open(lef_path).read()
    macro = re.search(r"^MACRO (\S+)", lef, re.M).group(1)
    width, height = (float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M).groups())
    local = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", lef, re.M | re.S):
        if "USE SIGNAL" not in body:
            continue
        x0, y0, x1, y1 = (float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body).groups())
        local.append((name, (x0 + x1) / 2, (y0 + y1) / 2))
    if not local:
        fail(f"no signal pins in {lef_path}")

    placed = re.findall(r"^\s+- (\S+) " + re.escape(macro) + r" \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                        text, re.M)
    if not placed:
        fail(f"no instance of {macro} in the DEF")
    pins = []
    for instance, x, y, orient in placed:
        x, y = float(x) / scale, float(y) / scale
        for name, px, py in local:
            if orient in ("FN", "S"):
                px = width - px
            if orient in ("FS", "S"):
                py = height - py
            if orient not in ("N", "FN", "FS", "S"):
                fail(f"orientation {orient} of {instance} is not handled")
            pins.append((f"{instance}/{name}", x + px, y + py))
    return macro, local, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_path", help="list the pins within --near um of each marker")
    parser.add_argument("--block-lef", help="list the pins of this block's instances in --def too")
    parser.add_argument("--near", type=float, default=5.0)
    parser.add_argument("--expect", type=int, help="fail unless exactly this many markers are found")
    parser.add_argument("--allow-ratio", type=float,
                        help="fail on a marker over this ratio, or on one whose ratio cannot be read")
    arguments = parser.parse_args()

    rules, markers = read_report(arguments.report)
    print(f"Reading {arguments.report}: {len(rules)} rules, {len(markers)} markers")

    # Count per rule
    for rule in rules:
        count = sum(1 for marker in markers if marker[0] == rule)
        if count:
            print(f"  {rule:18s} {count}")
    ratios = [marker[3] for marker in markers if marker[3] is not None]
    if ratios:
        print(f"Worst ratio {max(ratios):.1f}")

    # Place each marker and the pins beside it, in the coordinates of the cell that holds it
    pins = {}
    if arguments.def_path:
        top_pins, text, scale = read_def(arguments.def_path)
        pins[None] = top_pins
        if arguments.block_lef:
            macro, local, placed = block_pins(arguments.block_lef, text, scale)
            pins[None] += placed
            pins[macro] = local
    for rule, cell, (x0, y0, x1, y1), ratio in markers:
        line = f"  {rule} in {cell} at ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"
        if ratio is not None:
            line += f", ratio {ratio:.1f}"
        near = [name for name, x, y in pins.get(cell, pins.get(None, []))
                if math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1)) <= arguments.near]
        if near:
            line += ", pins " + " ".join(sorted(near))
        print(line)

    if arguments.expect is not None and len(markers) != arguments.expect:
        fail(f"{len(markers)} markers, expected {arguments.expect}")
    if arguments.allow_ratio is not None:
        over = [marker for marker in markers if marker[3] is None or marker[3] > arguments.allow_ratio]
        if over:
            fail(f"{len(over)} markers over a ratio of {arguments.allow_ratio:.0f} or without a ratio")
        print(f"antenna markers: PASS, none over a ratio of {arguments.allow_ratio:.0f}")
    print(f"Antenna markers: {len(markers)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Block abstract against its layout's outline
import argparse
import re
import sys

GRID = 1e-3


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path, kind):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {kind} {path}: {error}")


def statements(text):
    """LEF text as a list of statements, each a list of words, one line or semicolon apart, without comments."""
    result = []
    for line in text.splitlines():
        for piece in line.split("#", 1)[0].split(";"):
            words = piece.split()
            if words:
                result.append(words)
    return result


def routing_layers(tech_text):
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", tech_text, re.M | re.S):
        if re.search(r"\bTYPE\s+ROUTING\s*;", match.group(2)):
            layers.append(match.group(1))
    return layers


def rect_of(words):
    if len(words) != 5:
        fail(f"LEF RECT not understood: {' '.join(words)}")
    return tuple(float(value) for value in words[1:5])


def read_macro(lef_text, name):
    """Size, pins {name: (use, [(layer, rect)])} and obstructions {layer: [rect]} of one MACRO."""
    size = None
    pins = {}
    obstructions = {}
    inside = False
    section = None
    pin = None
    layer = None
    found = False
    for words in statements(lef_text):
        if words[:2] == ["MACRO", name]:
            inside = found = True
            continue
        if not inside:
            continue
        keyword = words[0]
        if keyword == "END" and len(words) == 2 and words[1] == name:
            break
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                fail(f"LEF SIZE not understood: {' '.join(words)}")
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            section, pin, layer = "pin", words[1], None
            pins[pin] = ["SIGNAL", []]
        elif keyword == "USE" and section == "pin":
            pins[pin][0] = words[1]
        elif keyword == "OBS":
            section, layer = "obs", None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if layer is None:
                fail(f"LEF RECT before any LAYER in {section} {pin or ''}")
            if section == "pin":
                pins[pin][1].append((layer, rect_of(words)))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(rect_of(words))
        elif keyword == "POLYGON":
            fail(f"LEF POLYGON in {section} {pin or ''} is not handled by this check")
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
    if not found:
        fail(f"no MACRO {name} in the LEF")
    if size is None:
        fail(f"MACRO {name} has no SIZE")
    return size, pins, obstructions


def read_outline(def_text):
    """Die bounding box and the notch, from a polygon DIEAREA or else from the blockages at the upper-right corner."""
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", def_text)
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", def_text)
    if not units or not die:
        fail("no UNITS or DIEAREA in the DEF")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    if len(points) > 2:
        inner = [point for point in points if point[0] not in (box[0], box[2]) and point[1] not in (box[1], box[3])]
        if len(points) != 6 or len(inner) != 1:
            fail(f"DIEAREA with {len(points)} points is not an L")
        corner = inner[0]
        missing = [(x, y) for x in (box[0], box[2]) for y in (box[1], box[3]) if (x, y) not in points]
        if len(missing) != 1:
            fail("DIEAREA polygon does not leave out exactly one corner")
        far = missing[0]
        notch = (min(corner[0], far[0]), min(corner[1], far[1]), max(corner[0], far[0]), max(corner[1], far[1]))
        return box, notch, "die polygon"
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", def_text, re.M | re.S)
    if not blockages:
        fail("rectangular DIEAREA and no BLOCKAGES section to find the notch by")
    corner_rects = set()
    for x0, y0, x1, y1 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockages.group(1)):
        rect = tuple(int(value) / scale for value in (x0, y0, x1, y1))
        if abs(rect[2] - box[2]) < GRID and abs(rect[3] - box[3]) < GRID:
            corner_rects.add(rect)
    if len(corner_rects) != 1:
        fail(f"found {len(corner_rects)} different blockages at the die's upper-right corner, expected one notch")
    return box, corner_rects.pop(), "blockages at the upper-right corner"


def covered(target, rects):
    """True when the union of rects covers the target rectangle."""
    xs = sorted({target[0], target[2]} | {v for r in rects for v in (r[0], r[2]) if target[0] < v < target[2]})
    ys = sorted({target[1], target[3]} | {v for r in rects for v in (r[1], r[3]) if target[1] < v < target[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in rects):
                return False
    return True


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > GRID and min(a[3], b[3]) - max(a[1], b[1]) > GRID


def on_notch_edge(rect, notch):
    left_edge = abs(rect[0] - notch[0]) < GRID or abs(rect[2] - notch[0]) < GRID
    bottom_edge = abs(rect[1] - notch[1]) < GRID or abs(rect[3] - notch[1]) < GRID
    return (left_edge and rect[3] > notch[1] + GRID) or (bottom_edge and rect[2] > notch[0] + GRID)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--sides", default="left,bottom", help="edges that may carry signal pins")
    parser.add_argument("--notch-width", type=float, required=True, help="share of the box width")
    parser.add_argument("--notch-height", type=float, required=True, help="share of the box height")
    args = parser.parse_args()

    # Read the outline and the layers
    layers = routing_layers(read_text(args.tech_lef, "technology LEF"))
    if not layers:
        fail("no routing layer in the technology LEF")
    box, notch, origin = read_outline(read_text(args.def_file, "DEF"))
    width, height = box[2] - box[0], box[3] - box[1]
    print(f"Outline: box {width:.2f} x {height:.2f} um, notch {notch[0]:.2f} {notch[1]:.2f} to "
          f"{notch[2]:.2f} {notch[3]:.2f} (from the {origin})")
    share = ((notch[2] - notch[0]) / width, (notch[3] - notch[1]) / height)
    if abs(share[0] - args.notch_width) > 0.005 or abs(share[1] - args.notch_height) > 0.005:
        fail(f"notch is {share[0]:.3f} W x {share[1]:.3f} H, expected {args.notch_width} x {args.notch_height}")
    size, pins, obstructions = read_macro(read_text(args.lef, "LEF"), args.macro)
    failures = []

    # Compare the macro size with the die
    if abs(size[0] - width) > GRID or abs(size[1] - height) > GRID:
        failures.append(f"SIZE {size[0]} x {size[1]} differs from the die {width:.3f} x {height:.3f}")

    # Sort the signal pins by edge
    edges = {"left": lambda r: r[0] <= GRID, "bottom": lambda r: r[1] <= GRID,
             "right": lambda r: r[2] >= size[0] - GRID, "top": lambda r: r[3] >= size[1] - GRID}
    allowed = args.sides.split(",")
    counts = {side: 0 for side in edges}
    signals = 0
    for name, (use, shapes) in sorted(pins.items()):
        if not shapes:
            failures.append(f"pin {name} has no shape")
            continue
        if use in ("POWER", "GROUND"):
            for layer, rect in shapes:
                if overlaps(rect, notch):
                    failures.append(f"{use.lower()} pin {name} has a {layer} shape in the notch at {rect}")
            continue
        signals += 1
        for layer, rect in shapes:
            sides = [side for side, test in edges.items() if test(rect)]
            if on_notch_edge(rect, notch) or overlaps(rect, notch):
                failures.append(f"pin {name} lies on a notch edge at {rect}")
            elif not sides:
                failures.append(f"pin {name} is not on the outline at {rect}")
            elif not set(sides) & set(allowed):
                failures.append(f"pin {name} is on the {'/'.join(sides)} edge at {rect}")
            for side in sides:
                counts[side] += 1
    if not signals:
        failures.append("no signal pin in the macro")
    print(f"Pins: {signals} signal pins, shapes on " + ", ".join(f"{side} {count}" for side, count in counts.items()))

    # Require an obstruction over the notch on every routing layer
    blocked = [layer for layer in layers if covered(notch, obstructions.get(layer, []))]
    for layer in layers:
        if layer not in blocked:
            failures.append(f"notch not covered by obstructions on {layer}")
    print(f"Obstructions: notch covered on {len(blocked)} of {len(layers)} routing layers ({' '.join(layers)})")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"LEF check {args.lef}: FAIL ({len(failures)} faults)")
        sys.exit(1)
    print(f"LEF check {args.lef}: PASS")


if __name__ == "__main__":
    main()

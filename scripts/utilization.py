#!/usr/bin/env python3
# Tile utilization
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import Def, Lef, LayoutError  # noqa: E402

# Foxtrot-HMG specification, section Floorplan, Tile outline (percent of the core)
TARGET = 53.0
TOLERANCE = 3.0

FILL = re.compile(r"sg13g2_(fill|decap)_")


def utilization(layout):
    """Cells, taps and macros without fill and decap over the core that the rows span."""
    if not layout.rows:
        raise LayoutError(f"{layout.path}: no rows")
    left = min(row["x"] for row in layout.rows)
    bottom = min(row["y"] for row in layout.rows)
    right = max(row["x"] + row["count"] * row["step"] for row in layout.rows)
    height = layout.lef.sites[layout.rows[0]["site"]][1]
    top = max(row["y"] for row in layout.rows) + height
    figures = {"width": right - left, "height": top - bottom, "cells": 0, "cell_area": 0.0, "macros": 0,
               "macro_area": 0.0, "fill": 0}
    for component in layout.components.values():
        macro = layout.lef.macros[component["master"]]
        if FILL.match(component["master"]):
            figures["fill"] += 1
            continue
        kind = "macro" if macro["class"] == "BLOCK" else "cell"
        figures[f"{kind}s"] += 1
        figures[f"{kind}_area"] += macro["size"][0] * macro["size"][1]
    figures["core"] = figures["width"] * figures["height"]
    figures["percent"] = 100.0 * (figures["cell_area"] + figures["macro_area"]) / figures["core"]
    return figures


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    arguments = parser.parse_args(argv)

    try:
        lef = Lef()
        for path in arguments.lef_files:
            print(f"utilization: reading {path}")
            lef.read(path)
        print(f"utilization: reading {arguments.def_file}")
        figures = utilization(Def(arguments.def_file, lef))
    except LayoutError as error:
        print(f"utilization: FAIL {error}")
        return 1

    print(f"utilization: core {figures['width']:.2f} x {figures['height']:.2f} um, {figures['core']:.0f} um2")
    print(f"utilization: {figures['cells']} cells, {figures['cell_area']:.0f} um2")
    print(f"utilization: {figures['macros']} macros, {figures['macro_area']:.0f} um2")
    print(f"utilization: {figures['fill']} fill and decap cells left out")
    passed = abs(figures["percent"] - TARGET) <= TOLERANCE
    print(f"utilization: {'PASS' if passed else 'FAIL'} {figures['percent']:.1f}% of the core, "
          f"target {TARGET:.0f}% +/- {TOLERANCE:.0f}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

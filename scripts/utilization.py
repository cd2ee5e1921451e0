#!/usr/bin/env python3
"""Tile utilization from a placed DEF."""

import os
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main(def_path):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = lef_sizes([os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                       os.path.join(sram, "RM_IHPSG13_2P_256x16_c2_bm_bist.lef")])

    print(f"Reading {def_path}")
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Core from the rows
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    row_height = None
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, across, up, step_x, step_y in rows:
        x, y = int(x) / dbu, int(y) / dbu
        width = int(across) * int(step_x) / dbu
        row_height = row_height or 3.78
        x0, y0 = min(x0, x), min(y0, y)
        x1, y1 = max(x1, x + width), max(y1, y + row_height)
    core_area = (x1 - x0) * (y1 - y0)

    # Cells, taps and macros, without fill
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cell_area = macro_area = 0.0
    cells = macros = 0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        if FILL.match(master):
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros += 1
            macro_area += width * height
        else:
            cells += 1
            cell_area += width * height

    print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, {core_area:.0f} um2")
    print(f"cells {cells}, {cell_area:.0f} um2")
    print(f"macros {macros}, {macro_area:.0f} um2")
    print(f"utilization {100.0 * (cell_area + macro_area) / core_area:.1f} %")


if __name__ == "__main__":
    main(sys.argv[1])

#!/usr/bin/env python3
"""Antenna cases for the stricter deck."""

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


# Gate of 0.4 um2 under 200 um2 of Metal1, a ratio of 500
def add_victim(cell, layout, x):
    box(cell, layout, ACTIV, x, 0.0, x + 1.0, 2.0)
    box(cell, layout, GATPOLY, x + 0.4, -0.5, x + 0.6, 3.3)
    box(cell, layout, CONT, x + 0.42, 2.9, x + 0.58, 3.06)
    box(cell, layout, METAL1, x + 0.2, 2.8, x + 2.2, 102.8)


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_cases")

    # Case 1: no diffusion on the net at all
    add_victim(top, layout, 0.0)

    # Case 2: a diffusion of 1 um2 that only Metal2 joins, which the kit's deck takes as a diode
    add_victim(top, layout, 20.0)
    box(top, layout, VIA1, 21.0, 101.0, 21.19, 101.19)
    box(top, layout, METAL2, 20.8, 100.8, 31.4, 101.4)
    box(top, layout, VIA1, 31.0, 101.0, 31.19, 101.19)
    box(top, layout, METAL1, 30.8, 98.0, 31.4, 101.4)
    box(top, layout, ACTIV, 30.6, 97.6, 31.6, 98.6)
    box(top, layout, CONT, 31.02, 98.02, 31.18, 98.18)

    layout.write(path)
    print(f"Wrote {path}: two gates under long Metal1, the second with a diffusion joined on Metal2")


if __name__ == "__main__":
    main(sys.argv[1])

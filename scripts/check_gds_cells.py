#!/usr/bin/env python3
# Merged macros in a GDS
import argparse
import sys

import klayout.db as db


def shapes_below(cell, layout, seen):
    """Count of shapes in the cell and every cell it places, each cell counted once."""
    if cell.cell_index() in seen:
        return 0
    seen.add(cell.cell_index())
    count = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    for child in cell.each_child_cell():
        count += shapes_below(layout.cell(child), layout, seen)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--placed", nargs="+", default=[], metavar="CELL=COUNT",
                        help="macros that the top cell must place, with their counts")
    args = parser.parse_args()
    failures = []

    # Read the layout and find its one top cell
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL cannot read {args.gds}: {error}")
        sys.exit(1)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"GDS {args.gds}: {layout.cells()} cells, top cells {' '.join(tops)}")
    if tops != [args.top]:
        failures.append(f"top cells are {tops}, expected only {args.top}")
    top = layout.cell(args.top)

    # Count each macro's placements and the geometry behind it
    placed = {}
    if top is not None:
        for instance in top.each_inst():
            name = instance.cell.name
            placed[name] = placed.get(name, 0) + instance.size()
    for entry in args.placed:
        name, _, count = entry.partition("=")
        if not count.isdigit():
            failures.append(f"expected count not understood: {entry}")
            continue
        cell = layout.cell(name)
        shapes = shapes_below(cell, layout, set()) if cell is not None else 0
        print(f"{name}: placed {placed.get(name, 0)} times, {shapes} shapes")
        if placed.get(name, 0) != int(count):
            failures.append(f"{name} is placed {placed.get(name, 0)} times, expected {count}")
        if not shapes:
            failures.append(f"{name} has no geometry, so it was not merged")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"GDS check {args.gds}: FAIL")
        sys.exit(1)
    print(f"GDS check {args.gds}: PASS")


if __name__ == "__main__":
    main()

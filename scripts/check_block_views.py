#!/usr/bin/env python3
# Corner order of a block's timing views
import argparse
import re
import sys


def clock_to_output(path, cell):
    """Number of clock-to-output arcs and the largest first entry of their delay tables."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return None, f"cannot read {path}: {error}"
    if not re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text):
        return None, f"no cell {cell} in {path}"
    arcs = 0
    largest = None
    for block in re.split(r"\btiming\s*\(\s*\)\s*\{", text)[1:]:
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", block)
        if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
            continue
        table = re.search(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"\s*([-\d.eE+]+)", block)
        if not table:
            continue
        arcs += 1
        value = float(table.group(1))
        largest = value if largest is None else max(largest, value)
    if not arcs:
        return None, f"no clock-to-output arc in {path}"
    return (arcs, largest), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("views", nargs=3, metavar="LIB", help="slow, typical and fast views, in that order")
    args = parser.parse_args()
    failures = []
    figures = []
    for corner, path in zip(("slow", "typ", "fast"), args.views):
        figure, problem = clock_to_output(path, args.cell)
        if problem:
            failures.append(problem)
            continue
        figures.append(figure)
        print(f"{corner}: {figure[0]} clock-to-output arcs, longest {figure[1]:.3f} ns")

    # Expect the same arcs at every corner and strictly shorter delays towards the fast corner
    if len(figures) == 3:
        if len({arcs for arcs, _ in figures}) != 1:
            failures.append("the views have different numbers of clock-to-output arcs")
        if not figures[0][1] > figures[1][1] > figures[2][1]:
            failures.append("clock-to-output does not fall from slow to typical to fast, so a view mixes corners")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"View check {args.cell}: FAIL")
        sys.exit(1)
    print(f"View check {args.cell}: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Channel widths between tiles
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import Def, Lef, LayoutError  # noqa: E402

# Foxtrot-HMG specification, section Floorplan, Die outline (um)
LIMIT = 40.0


def tile_boxes(layout):
    boxes = {}
    for name in layout.find(master="hmg_tile", pattern=r"^u_tile\d$"):
        boxes[int(name[-1])] = layout.box(name)
    if sorted(boxes) != [0, 1, 2, 3] or None in boxes.values():
        raise LayoutError(f"{layout.path}: expected placed u_tile0 to u_tile3, found {sorted(boxes)}")
    return boxes


def channels(layout):
    """Name, width and the edges it lies between, for each plain channel."""
    t0, t1, t2, t3 = (tile_boxes(layout)[index] for index in range(4))
    row_top = max(t0[3], t1[3], t2[3])
    return [
        ("channel A", t1[0] - t0[2], f"T0 east edge x {t0[2]:.2f} to T1 west edge x {t1[0]:.2f}"),
        ("channel B", t2[0] - t1[2], f"T1 east edge x {t1[2]:.2f} to T2 west edge x {t2[0]:.2f}"),
        ("spine", t3[1] - row_top, f"lower row top edge y {row_top:.2f} to T3 south edge y {t3[1]:.2f}"),
        ("top-region channel", t3[0] - t0[2], f"J at x {t0[2]:.2f} to T3 west edge x {t3[0]:.2f}"),
    ]


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    arguments = parser.parse_args(argv)

    try:
        lef = Lef()
        for path in arguments.lef_files:
            print(f"channels: reading {path}")
            lef.read(path)
        print(f"channels: reading {arguments.def_file}")
        found = channels(Def(arguments.def_file, lef))
    except LayoutError as error:
        print(f"channels: FAIL {error}")
        return 1

    over = []
    for name, width, edges in found:
        passed = 0.0 < width <= LIMIT
        print(f"channels: {'PASS' if passed else 'FAIL'} {name} {width:.2f} um, {edges}, limit {LIMIT:.0f} um")
        if not passed:
            over.append(f"{name} {width:.2f} um")
    if over:
        print(f"channels: FAIL {len(over)} of {len(found)} channels outside 0 to {LIMIT:.0f} um: {', '.join(over)}")
        return 1
    print(f"channels: PASS, every channel at most {LIMIT:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

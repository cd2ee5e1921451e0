#!/usr/bin/env python3
# Top die outline from the tile size
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def tile_size(lef_path):
    text = open(lef_path).read()
    macro = re.search(r"MACRO\s+hmg_tile\b(.*?)END\s+hmg_tile", text, re.S)
    if not macro:
        sys.exit(f"outline: no MACRO hmg_tile in {lef_path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        sys.exit(f"outline: no SIZE for hmg_tile in {lef_path}")
    return float(size.group(1)), float(size.group(2))


def main():
    tile_width, tile_height = tile_size(sys.argv[1])
    channel = float(os.environ.get("TOP_CHANNEL", 40))
    strip = float(os.environ.get("TOP_PORT_STRIP", 40))
    margin = float(os.environ.get("TOP_MARGIN", 20))
    clearance = float(os.environ.get("TOP_NOTCH_CLEARANCE", 10))
    core_inset = float(os.environ.get("TOP_CORE_INSET", 10))
    notch_width = float(os.environ.get("TOP_NOTCH_WIDTH", 0.35))
    notch_height = float(os.environ.get("TOP_NOTCH_HEIGHT", 0.45))

    # Bottom row of three tiles, and two tiles stacked with strip and spine
    width_row = 2 * margin + 3 * tile_width + 2 * channel
    height_stack = 2 * margin + strip + 2 * tile_height + channel

    # T3 stands over T1, past the top-region channel, and must end clear of the notch
    width_notch = (margin + 2 * tile_width + channel + clearance) / (1 - notch_width)

    height = max(height_stack, width_row / 2, width_notch / 2)
    height = math.ceil(height / ROW_HEIGHT) * ROW_HEIGHT
    width = 2 * height

    # T2 and the spine stay under the notch
    spine_top = margin + strip + tile_height + channel
    if spine_top > (1 - notch_height) * height:
        sys.exit(f"outline: spine top {spine_top:.2f} reaches the notch")

    print(f"0 0 {width:.2f} {height:.2f} "
          f"{core_inset:.2f} {core_inset:.2f} {width - core_inset:.2f} {height - core_inset:.2f}")
    print(f"outline: tile {tile_width} x {tile_height}, row {width_row:.2f}, stack {height_stack:.2f}, "
          f"notch rule {width_notch:.2f}, die {width:.2f} x {height:.2f}", file=sys.stderr)


if __name__ == "__main__":
    main()

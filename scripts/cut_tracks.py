#!/usr/bin/env python3
# Channel cut track use
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import Def, Lef, LayoutError  # noqa: E402

# Foxtrot-HMG specification, section Floorplan, Routing cuts (percent of the tracks)
LIMIT = 60.0


def tile_boxes(layout):
    boxes = {}
    for name in layout.find(master="hmg_tile"):
        index = name[-1]
        boxes[int(index)] = layout.box(name)
    if sorted(boxes) != [0, 1, 2, 3]:
        raise LayoutError(f"expected u_tile0..u_tile3, found {sorted(boxes)}")
    return boxes


def cuts(layout, channel):
    t0, t1, t2, t3 = (tile_boxes(layout)[index] for index in range(4))
    row_middle = (t1[1] + t1[3]) / 2
    arm_middle = (t3[1] + t3[3]) / 2
    spine_x = (max(t1[0], t3[0]) + min(t1[2], t3[2])) / 2
    return [
        ("channel A", "horizontal", row_middle, (t0[2], t1[0])),
        ("channel B", "horizontal", row_middle, (t1[2], t2[0])),
        ("top-region channel", "horizontal", arm_middle, (t3[0] - channel, t3[0])),
        ("spine T1-T3", "vertical", spine_x, (t1[3], t3[1])),
    ]


def tracks(layout, lef, kind, span, position, layers):
    """Count preferred-direction tracks that run across the cut, less those under supply straps."""
    low, high = span
    wanted = "VERTICAL" if kind == "horizontal" else "HORIZONTAL"
    axis = "X" if wanted == "VERTICAL" else "Y"
    counts = {}
    for track in layout.tracks:
        for layer in track["layers"]:
            if layer not in layers or track["axis"] != axis or lef.directions.get(layer) != wanted:
                continue
            lines = [track["start"] + index * track["step"] for index in range(track["count"])]
            lines = [line for line in lines if low <= line <= high]
            for layer_name, width, start, end in layout.special:
                if layer_name != layer:
                    continue
                if axis == "X" and start[0] == end[0] and min(start[1], end[1]) <= position <= max(start[1], end[1]):
                    lines = [line for line in lines if abs(line - start[0]) > width / 2 + track["step"] / 2]
                if axis == "Y" and start[1] == end[1] and min(start[0], end[0]) <= position <= max(start[0], end[0]):
                    lines = [line for line in lines if abs(line - start[1]) > width / 2 + track["step"] / 2]
            counts[layer] = len(lines)
    return counts


def crossing_nets(layout, kind, position, span):
    """Nets with pins on both sides of the cut line whose pin box overlaps the channel."""
    low, high = span
    found = []
    for name in layout.nets:
        points = layout.net_points(name)
        if len(points) < 2:
            continue
        along = [y for _, y in points] if kind == "horizontal" else [x for x, _ in points]
        across = [x for x, _ in points] if kind == "horizontal" else [y for _, y in points]
        if min(along) < position < max(along) and min(across) <= high and max(across) >= low:
            found.append(name)
    return found


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--layers", default="Metal2,Metal3,Metal4,Metal5,TopMetal1")
    parser.add_argument("--channel", type=float, default=40.0)
    arguments = parser.parse_args(argv)

    try:
        lef = Lef()
        for path in arguments.lef_files:
            print(f"cut_tracks: reading {path}")
            lef.read(path)
        print(f"cut_tracks: reading {arguments.def_file}")
        layout = Def(arguments.def_file, lef)
        layers = arguments.layers.split(",")
        rows = []
        for name, kind, position, span in cuts(layout, arguments.channel):
            counts = tracks(layout, lef, kind, span, position, layers)
            nets = crossing_nets(layout, kind, position, span)
            total = sum(counts.values())
            use = 100.0 * len(nets) / total if total else float("inf")
            rows.append((name, span, counts, total, len(nets), use))
            print(f"cut_tracks: {name}: {len(nets)} nets over {total} tracks "
                  f"({', '.join(f'{layer} {count}' for layer, count in counts.items())}), {use:.1f}%")
    except LayoutError as error:
        print(f"cut_tracks: FAIL {error}")
        return 1

    print()
    print(f"{'cut':<20} {'span um':>18} {'tracks':>7} {'nets':>5} {'use':>7}")
    for name, span, counts, total, nets, use in rows:
        print(f"{name:<20} {span[0]:>8.2f}-{span[1]:<9.2f} {total:>7} {nets:>5} {use:>6.1f}%")
    print()
    for name, span, counts, total, nets, use in rows:
        print(f"cut_tracks: {'PASS' if use <= LIMIT else 'FAIL'} {name} {use:.1f}% of {total} tracks, limit {LIMIT:.0f}%")
    over = [f"{row[0]} {row[5]:.1f}%" for row in rows if row[5] > LIMIT]
    if over:
        print(f"cut_tracks: FAIL over {LIMIT:.0f}% at {', '.join(over)}")
        return 1
    print(f"cut_tracks: PASS, every cut at most {LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

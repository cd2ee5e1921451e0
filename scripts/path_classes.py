#!/usr/bin/env python3
"""Sort the paths of a failing_paths.tcl report into the design's timing classes."""

import argparse
import re
import sys

# Classes in the order they are tried, each a test on (start, end)
CLASSES = ["SRAM access", "forwarding compare", "merge select loop", "clock gates", "scan", "partition ports", "other"]
PATH_LINE = re.compile(r"^PATH (setup|hold) (-?\d+\.\d+) (\S+) (\S+)$")
TILE = re.compile(r"^(u_tile\d)/")


def is_port(name):
    return "/" not in name


def tile_of(name):
    match = TILE.match(name)
    return match.group(1) if match else None


def classify(start, end, mode):
    """Name the class of one path from its start and end pins."""
    if "u_macro" in start or "u_macro" in end or "u_bank" in start or "u_bank" in end:
        return "SRAM access"
    hist = re.compile(r"u_hist\d\.(match_|forward|data_count|write_count|older|oldest)")
    if hist.search(end) or hist.search(start):
        return "forwarding compare"
    if "u_tmerge." in end or re.search(r"(^|/)u_merge\.", end):
        return "merge select loop"
    if re.search(r"u_(window_)?gate\.u_cell/(GATE|SCE)$", end):
        return "clock gates"
    if mode == "scan_shift" or "scan_" in start or "scan_" in end:
        return "scan"
    if is_port(start) or is_port(end) or tile_of(start) != tile_of(end):
        return "partition ports"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="output of scripts/failing_paths.tcl")
    parser.add_argument("--mode", default="short_range", help="mode of the run")
    parser.add_argument("--label", default="", help="name of the run for the table")
    args = parser.parse_args()

    # Read every path line, and fail on a report without its timing summary
    paths = []
    summary = None
    with open(args.report) as report:
        for line in report:
            line = line.rstrip("\n")
            if line.startswith("RESULT "):
                summary = line
            match = PATH_LINE.match(line)
            if match:
                kind, slack, start, end = match.groups()
                paths.append((kind, float(slack), start, end))
            elif line.startswith("PATH "):
                sys.exit(f"path_classes: FAIL (unparsed line: {line})")
    if summary is None:
        sys.exit(f"path_classes: FAIL (no RESULT line in {args.report})")
    print(f"path_classes: {len(paths)} paths in {args.report}")

    # Count and take the worst path of each class and check
    table = {}
    for kind, slack, start, end in paths:
        key = (classify(start, end, args.mode), kind)
        count, worst, example = table.get(key, (0, None, None))
        if worst is None or slack < worst:
            worst, example = slack, f"{start} -> {end}"
        table[key] = (count + 1, worst, example)
    for name in CLASSES:
        for kind in ("setup", "hold"):
            if (name, kind) in table:
                count, worst, example = table[(name, kind)]
                print(f"CLASS {args.label} {name} {kind} count {count} worst {worst:+.3f} path {example}")
    if not table:
        print(f"CLASS {args.label} none")


if __name__ == "__main__":
    main()

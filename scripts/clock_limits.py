#!/usr/bin/env python3
# Clock tree limits
import argparse
import re
import subprocess
import sys
import textwrap
from pathlib import Path

# Foxtrot-HMG specification, section Timing budgets, Clock insertion and skew (ns)
LIMITS = {"core": {"insertion": 5.1, "skew": 0.7}, "readout": {"insertion": 3.0, "skew": 0.5}}
JUDGED_MODES = ("short_range", "long_range")

# Foxtrot-HMG specification, section Clocks and modes, Clock structure
MODES = ("short_range", "long_range", "scan_shift")
CORNERS = ("slow", "fast")
CLOCKS = {"short_range": {"core": "hclk_a", "readout": "rd_clk"},
          "long_range": {"core": "hclk_b", "readout": "rd_clk"},
          "scan_shift": {"core": "scan_clk", "readout": "scan_clk"}}
TILES = ("u_tile0", "u_tile1", "u_tile2", "u_tile3")
PARTITIONS = {"core": TILES + ("top", "all"), "readout": ("top", "all")}

# Memory clock pins: both ports of each tile's four 256x16 on the core tree, and port A of the top's two 256x32 on the
# core tree with port B on the readout tree
SRAM_PINS = {("core", tile): 8 for tile in TILES}
SRAM_PINS.update({("core", "top"): 2, ("core", "all"): 34, ("readout", "top"): 2, ("readout", "all"): 2})

# Three muxes, each with four synchronizer flops and two enable latches
MUX_OWN = 18

NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?)"
TREE_LINE = re.compile(rf"CLOCK {NAME} {NAME} tree (core|readout) {NAME} {NAME} sinks (\d+) srams (\d+) "
                       rf"insertion_min {NUMBER} insertion_max {NUMBER} insertion_mean {NUMBER} skew {NUMBER} "
                       rf"earliest {NAME} latest {NAME}$")
CENSUS_LINE = re.compile(rf"CLOCK {NAME} {NAME} census sinks (\d+) core (\d+) readout (\d+) mux_own (\d+) "
                         rf"outside (\d+) unclocked (\d+)$")
DUTY_LINE = re.compile(rf"CLOCK {NAME} {NAME} duty (u_tile\d) {NAME} rise {NUMBER} fall {NUMBER} "
                       rf"distortion {NUMBER} high {NUMBER} low {NUMBER}$")
NOTE_LINE = re.compile(rf"CLOCK {NAME} {NAME} note (.*)$")


class ReportError(Exception):
    pass


def read_report(path):
    """Parse a clock report into tree, census, duty and note records; any other line is an error."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    report = {"trees": {}, "census": {}, "duty": {}, "notes": [], "errors": []}
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line:
            continue
        match = TREE_LINE.match(line)
        if match:
            mode, corner, tree, clock, part = match.group(1, 2, 3, 4, 5)
            key = (mode, corner, tree, part)
            if key in report["trees"]:
                report["errors"].append(f"line {number}: second {tree} line for {part} in {mode} {corner}")
            report["trees"][key] = {
                "clock": clock, "sinks": int(match.group(6)), "srams": int(match.group(7)),
                "insertion_min": float(match.group(8)), "insertion_max": float(match.group(9)),
                "insertion_mean": float(match.group(10)), "skew": float(match.group(11)),
                "earliest": match.group(12), "latest": match.group(13)}
            continue
        match = CENSUS_LINE.match(line)
        if match:
            key = match.group(1, 2)
            if key in report["census"]:
                report["errors"].append(f"line {number}: second census for {' '.join(key)}")
            report["census"][key] = dict(zip(("sinks", "core", "readout", "mux_own", "outside", "unclocked"),
                                             map(int, match.group(3, 4, 5, 6, 7, 8))))
            continue
        match = DUTY_LINE.match(line)
        if match:
            mode, corner, tile, clock = match.group(1, 2, 3, 4)
            report["duty"][(mode, corner, tile)] = {
                "clock": clock, **dict(zip(("rise", "fall", "distortion", "high", "low"),
                                           map(float, match.group(5, 6, 7, 8, 9))))}
            continue
        match = NOTE_LINE.match(line)
        if match:
            report["notes"].append(line)
            continue
        report["errors"].append(f"line {number} not understood: {line[:100]}")
    return report


class Judge:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, passed, text):
        print(f"clock_limits: {'PASS' if passed else 'FAIL'} {text}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1


def judge(report, limits=LIMITS):
    verdict = Judge()
    for error in report["errors"]:
        verdict.check(False, error)
    for note in report["notes"]:
        print(f"clock_limits: {note}")

    counts = {}
    for mode in MODES:
        for corner in CORNERS:
            # Sinks behind the muxes
            census = report["census"].get((mode, corner))
            if census is None:
                verdict.check(False, f"{mode} {corner} census: missing")
            else:
                whole = census["core"] + census["readout"] + census["mux_own"] + census["outside"]
                verdict.check(census["outside"] == 0 and census["unclocked"] == 0 and census["mux_own"] == MUX_OWN
                              and whole == census["sinks"],
                              f"{mode} {corner} census: {census['sinks']} sinks, {census['core']} core, "
                              f"{census['readout']} readout, {census['mux_own']} of the muxes' own "
                              f"(expected {MUX_OWN}), {census['outside']} outside the trees, "
                              f"{census['unclocked']} without one clock")

            for tree in ("core", "readout"):
                expected_clock = CLOCKS[mode][tree]
                lines = {part: report["trees"].get((mode, corner, tree, part)) for part in PARTITIONS[tree]}
                extra = sorted(part for (m, c, t, part) in report["trees"]
                               if (m, c, t) == (mode, corner, tree) and part not in PARTITIONS[tree])
                missing = [part for part, line in lines.items() if line is None]
                wrong_clock = [f"{part} on {line['clock']}" for part, line in lines.items()
                               if line and line["clock"] != expected_clock]
                wrong_srams = [f"{part} {line['srams']} of {SRAM_PINS[(tree, part)]}" for part, line in lines.items()
                               if line and line["srams"] != SRAM_PINS[(tree, part)]]
                parts = [line["sinks"] for part, line in lines.items() if line and part != "all"]
                whole = lines["all"]["sinks"] if lines["all"] else None
                verdict.check(not (missing or extra or wrong_clock or wrong_srams) and sum(parts) == whole,
                              f"{mode} {corner} {tree} sinks: {whole} on {expected_clock}, "
                              f"{sum(line['srams'] for part, line in lines.items() if line and part != 'all')} "
                              f"memory clock pins"
                              + (f"; missing {', '.join(missing)}" if missing else "")
                              + (f"; unexpected {', '.join(extra)}" if extra else "")
                              + (f"; clock {', '.join(wrong_clock)}" if wrong_clock else "")
                              + (f"; memory pins {', '.join(wrong_srams)}" if wrong_srams else "")
                              + (f"; partitions add to {sum(parts)}" if whole is not None and sum(parts) != whole
                                 else ""))
                for part, line in lines.items():
                    if line:
                        counts.setdefault((tree, part), {})[(mode, corner)] = line["sinks"]

                # Insertion and skew over every partition together
                line = lines["all"]
                if line is None:
                    continue
                for figure, value in (("insertion", line["insertion_max"]), ("skew", line["skew"])):
                    if mode in JUDGED_MODES:
                        limit = limits[tree][figure]
                        verdict.check(value <= limit, f"{mode} {corner} {tree} {figure} {value:.3f} ns, "
                                                      f"limit {limit} ns")
                    else:
                        verdict.check(True, f"{mode} {corner} {tree} {figure} {value:.3f} ns, "
                                            f"no limit in {mode}")

            # Duty cycle at the tile clock pins
            duty = [report["duty"].get((mode, corner, tile)) for tile in TILES]
            found = [line for line in duty if line]
            wrong = [line["clock"] for line in found if line["clock"] != CLOCKS[mode]["core"]]
            verdict.check(len(found) == len(TILES) and not wrong,
                          f"{mode} {corner} duty-cycle distortion at {len(found)} of {len(TILES)} tile clock pins"
                          + (f", {min(line['distortion'] for line in found):+.3f} to "
                             f"{max(line['distortion'] for line in found):+.3f} ns" if found else "")
                          + (f", clock {', '.join(wrong)}" if wrong else ""))

    # Same sinks in every mode and corner
    for (tree, part), seen in sorted(counts.items()):
        if len(set(seen.values())) > 1:
            verdict.check(False, f"{tree} {part} sinks differ between modes: "
                                 + ", ".join(f"{mode} {corner} {count}" for (mode, corner), count in seen.items()))
    return verdict


def commit():
    """Short hash of HEAD, with a note when the working tree differs from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"cannot read the commit: {error}")
    return f"``{head}``" + (", with uncommitted changes in the working tree" if dirty else "")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 110) + [""]


def write_tables(report, source, target, limits=LIMITS):
    text = ["Clock trees by mode", "===================", ""]
    text += paragraph(f"Generated by ``scripts/clock_limits.py`` (``make clock-trees``) from ``{source}`` at commit "
                      f"{commit()}.")
    text += paragraph("The figures come from the flat timing of the routed and extracted top with every tile's "
                      "netlist and parasitics (``make flat-timing-top``), one session for each mode and corner. "
                      "A sink's insertion is taken midway between its early and late rising arrival from the clock "
                      "port through the glitch-free muxes, and skew is the spread of insertion over the sinks. The "
                      "sinks are the clock pins of every register, scan lockup latch and SRAM port that the core or "
                      "the readout tree reaches from its mux. The muxes' own synchronizer flops and enable latches "
                      f"({MUX_OWN} pins) run on the port clocks ahead of the trees and are left out. The readout "
                      "tree has no sinks in the tiles, so its top and all rows are the same.")
    text += paragraph("The limits are the specification's (section Timing budgets, Clock insertion and skew). They "
                      "hold across the tiles and the top together in short_range and long_range. In scan_shift "
                      "both trees run on scan_clk and are reported without a limit.")

    text += ["Sinks", "-----", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            census = report["census"].get((mode, corner))
            if census is None:
                raise ReportError(f"no census for {mode} {corner}")
            rows.append((mode, corner, census["sinks"], census["core"], census["readout"], census["mux_own"],
                         census["outside"], census["unclocked"]))
    text += table(("Mode", "Corner", "Clock pins", "Core", "Readout", "Muxes' own", "Outside", "No clock"), rows)

    for mode in MODES:
        text += [mode, "-" * len(mode), ""]
        rows = []
        for tree in ("core", "readout"):
            for part in PARTITIONS[tree]:
                for corner in CORNERS:
                    line = report["trees"].get((mode, corner, tree, part))
                    if line is None:
                        raise ReportError(f"no {tree} line for {part} in {mode} {corner}")
                    insertion_limit = skew_limit = "none"
                    verdict = ""
                    if mode in JUDGED_MODES:
                        insertion_limit = str(limits[tree]["insertion"])
                        skew_limit = str(limits[tree]["skew"]) if part == "all" else ""
                        good = line["insertion_max"] <= limits[tree]["insertion"]
                        if part == "all":
                            good = good and line["skew"] <= limits[tree]["skew"]
                        verdict = "meets" if good else "misses"
                    rows.append((tree, line["clock"], part, corner, line["sinks"], line["srams"],
                                 f"{line['insertion_min']:.3f}", f"{line['insertion_max']:.3f}",
                                 f"{line['insertion_mean']:.3f}", f"{line['skew']:.3f}", insertion_limit, skew_limit,
                                 verdict))
        text += table(("Tree", "Clock", "Partition", "Corner", "Sinks", "SRAM pins", "Insertion min",
                       "Insertion max", "Insertion mean", "Skew", "Insertion limit", "Skew limit", "Verdict"), rows)
        text += ["Insertion and skew are in ns. The skew limit applies to all partitions together.", ""]

    text += ["Duty cycle at the tile clock pins", "---------------------------------", ""]
    text += paragraph("Distortion is the fall latency less the rise latency at the first load of each tile's clock "
                      "pin, so a positive figure lengthens the high phase.")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for tile in TILES:
                line = report["duty"].get((mode, corner, tile))
                if line is None:
                    raise ReportError(f"no duty line for {tile} in {mode} {corner}")
                rows.append((mode, corner, tile, line["clock"], f"{line['rise']:.3f}", f"{line['fall']:.3f}",
                             f"{line['distortion']:+.3f}", f"{line['high']:.3f}", f"{line['low']:.3f}"))
    text += table(("Mode", "Corner", "Tile", "Clock", "Rise", "Fall", "Distortion", "High", "Low"), rows)
    text += ["All figures are in ns."]
    Path(target).write_text("\n".join(text) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--table", help="write the tables to this reStructuredText file instead of judging")
    parser.add_argument("--source", help="name of the report in the table's heading")
    arguments = parser.parse_args(argv)

    print(f"clock_limits: reading {arguments.report}")
    try:
        report = read_report(arguments.report)
        if arguments.table:
            if report["errors"]:
                raise ReportError(report["errors"][0])
            write_tables(report, arguments.source or arguments.report, arguments.table)
            print(f"clock_limits: wrote {arguments.table}")
            return 0
    except ReportError as error:
        print(f"clock_limits: FAIL {error}")
        return 1

    verdict = judge(report)
    if verdict.failed:
        print(f"clock_limits: FAIL, {verdict.failed} of {verdict.passed + verdict.failed} checks failed")
        return 1
    print(f"clock_limits: PASS, {verdict.passed} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# Power breakdown on typed runs
import csv
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parent / "scripts" / "power_breakdown.py"
CASES = HERE / "cases" / "power_breakdown"
LIBERTY = CASES / "cells.lib"


def run_breakdown(*arguments):
    command = [sys.executable, str(SCRIPT), "--liberty", str(LIBERTY), *map(str, arguments)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result


def section(output, title):
    blocks = [block for block in output.split("\n\n") if block.startswith(title)]
    assert len(blocks) == 1, title
    return blocks[0]


def row(block, label):
    lines = [line for line in block.splitlines() if line.startswith("  " + label + "  ")]
    assert len(lines) == 1, label
    return lines[0][len(label) + 2:].strip()


@pytest.fixture
def tile(tmp_path):
    return Path(shutil.copytree(CASES / "tile", tmp_path / "tile"))


@pytest.fixture
def top(tmp_path):
    return Path(shutil.copytree(CASES / "top", tmp_path / "top"))


def test_tile_sums():
    result = run_breakdown(CASES / "tile", "--label", "tile")
    assert result.returncode == 0
    groups = section(result.stdout, "Groups")
    assert row(groups, "clock network") == "1.300"
    assert row(groups, "clock network, to spare cells alone") == "0.100"
    assert row(groups, "registers") == "1.340"
    assert row(groups, "registers, clock pins (estimate)") == "0.018"
    assert row(groups, "combinational logic") == "0.170"
    assert row(groups, "memories") == "5.000"
    assert row(groups, "spare cells") == "0.300"
    assert row(groups, "total") == "8.110"
    assert row(groups, "leakage, in the rows above") == "0.001"
    assert row(groups, "sign-off power_mw") == "8.110"
    assert "hardened tiles" not in result.stdout
    assert "u_debug is no unit, so its cells (1) go to other" in result.stderr
    assert "clock network 1.300 mW, the report's clock_power_mw 1.300 mW" in result.stderr


def test_tile_units_and_registers():
    result = run_breakdown(CASES / "tile", "--label", "tile")
    assert result.returncode == 0
    units = section(result.stdout, "Units")
    assert row(units, "ingress") == "0.850 (4)"
    assert row(units, "histogram") == "5.800 (2)"
    assert row(units, "clock tree") == "1.100 (2)"
    assert row(units, "other") == "0.060 (2)"
    assert row(units, "fill, decap and antenna cells") == "0.000 (1)"
    assert row(units, "cells given a unit by connection") == "2"
    registers = section(result.stdout, "Registers")
    assert row(registers, "ingress") == "1 / 1 / 1"
    assert row(registers, "histogram") == "1 / 0 / 0"
    assert row(registers, "spare cells") == "1 / 1 / 0"
    assert row(registers, "other") == "1 / 0 / 0"


def test_clock_slew_moves_the_estimate():
    result = run_breakdown(CASES / "tile", "--clock-slew", "0.01")
    assert result.returncode == 0
    groups = section(result.stdout, "Groups")
    assert row(groups, "registers, clock pins (estimate)") == "0.014"


def test_top_with_hardened_tiles():
    result = run_breakdown(CASES / "top", "--label", "top")
    assert result.returncode == 0
    groups = section(result.stdout, "Groups")
    units = section(result.stdout, "Units")
    assert row(groups, "hardened tiles") == "5.000"
    assert row(groups, "clock network") == "0.500"
    assert row(groups, "registers") == "0.700"
    assert row(groups, "registers, clock pins (estimate)") == "0.011"
    assert row(groups, "combinational logic") == "0.070"
    assert row(groups, "total") == "6.270"
    assert row(units, "tiles") == "5.000 (3)"
    assert row(units, "clock structure") == "0.500 (1)"
    assert row(units, "readout") == "0.320 (2)"
    assert row(units, "other") == "0.050 (1)"
    assert row(units, "fill, decap and antenna cells") == "0.000 (1)"
    assert row(units, "cells given a unit by connection") == "1"
    registers = section(result.stdout, "Registers")
    assert row(registers, "list FIFOs") == "1 / 1 / 0"
    assert row(registers, "readout") == "1 / 0 / 0"
    assert "2 hardened blocks, 5.000 mW by difference, 5.000 mW by the report's own figure" in result.stderr


def test_columns_side_by_side(tmp_path, tile):
    report = tile / "report.json"
    report.write_text(report.read_text().replace('"power_mw": 8.11', '"power_mw": 8.12'))
    table_csv, table_rst = tmp_path / "table.csv", tmp_path / "table.rst"
    result = run_breakdown(CASES / "tile", tile, "--label", "release A", "--label", "release B",
                           "--csv", table_csv, "--rst", table_rst)
    assert result.returncode == 0
    rows = list(csv.reader(table_csv.open()))
    assert rows[0] == ["section", "row", "release A", "release B"]
    assert ["Groups (mW)", "sign-off power_mw", "8.110", "8.120"] in rows
    assert ["Units (mW, cells)", "histogram", "5.800 (2)", "5.800 (2)"] in rows
    text = table_rst.read_text()
    assert "Groups (mW)" in text and "release B" in text
    assert text.splitlines()[0].startswith("=====")


def test_missing_activity_fails(tile):
    (tile / "activity" / "activity.tcl").unlink()
    result = run_breakdown(tile)
    assert result.returncode == 1
    assert "power-breakdown: FAIL cannot read" in result.stderr and "activity.tcl" in result.stderr


def test_bad_activity_line_fails(tile):
    path = tile / "activity" / "activity.tcl"
    path.write_text(path.read_text().replace("{1e+06 0.002}", "{1e+06}", 1))
    result = run_breakdown(tile)
    assert result.returncode == 1
    assert "activity.tcl:8: line cannot be parsed" in result.stderr


def test_missing_clock_pin_activity_fails(tile):
    path = tile / "activity" / "activity.tcl"
    text = path.read_text()
    path.write_text(text.replace('set "::so::activity(u_hist0.count\\$_DFF_P_.CLK)" {4e+08 0.5}\n', ""))
    result = run_breakdown(tile)
    assert result.returncode == 1
    assert "no activity for the register clock pin u_hist0.count$_DFF_P_.CLK" in result.stderr


def test_missing_instances_fails(tile):
    (tile / "power" / "instances.tsv").unlink()
    result = run_breakdown(tile)
    assert result.returncode == 1
    assert "power-breakdown: FAIL cannot read" in result.stderr and "instances.tsv" in result.stderr


def test_bad_row_fails(tile):
    path = tile / "power" / "instances.tsv"
    path.write_text(path.read_text().replace("0.0008\t0.0002\t0.0\t0.001", "0.0008\t0.0002\tlow\t0.001"))
    result = run_breakdown(tile)
    assert result.returncode == 1
    assert "instances.tsv:7: row cannot be parsed" in result.stderr


def test_short_row_fails(tile):
    path = tile / "power" / "instances.tsv"
    path.write_text(path.read_text() + "u_ctrl.extra\tnand2_1\t0.0\n")
    result = run_breakdown(tile)
    assert result.returncode == 1
    assert "instances.tsv:14: row cannot be parsed" in result.stderr


def test_total_mismatch_fails(tile):
    report = tile / "report.json"
    report.write_text(report.read_text().replace('"power_mw": 8.11', '"power_mw": 8.16'))
    result = run_breakdown(tile)
    assert result.returncode == 1
    assert "instances give 8.110 mW, but power_mw is 8.160 mW" in result.stderr


def test_difference_within_half_a_percent_passes(tile):
    report = tile / "report.json"
    report.write_text(report.read_text().replace('"power_mw": 8.11', '"power_mw": 8.14'))
    result = run_breakdown(tile)
    assert result.returncode == 0
    assert "8.110 mW in groups against power_mw 8.140 mW" in result.stderr


def test_missing_report_fails(tile):
    (tile / "report.json").unlink()
    result = run_breakdown(tile)
    assert result.returncode == 1
    assert "report.json" in result.stderr


def test_unparsable_report_fails(tile):
    report = tile / "report.json"
    report.write_text(report.read_text()[:40])
    result = run_breakdown(tile)
    assert result.returncode == 1
    assert "no readable figures.power_mw" in result.stderr


def test_instance_missing_from_layout_fails(tile):
    layout = tile / "layout" / "final.def"
    layout.write_text(layout.read_text().replace("    - _103_ nand2_1 + PLACED ( 3000 0 ) N ;\n", ""))
    result = run_breakdown(tile)
    assert result.returncode == 1
    assert "instances.tsv and the DEF list different instances (_103_)" in result.stderr


def test_hardened_figure_mismatch_fails(top):
    report = top / "report.json"
    report.write_text(report.read_text().replace("the 2.5 mW", "the 2.7 mW"))
    result = run_breakdown(top)
    assert result.returncode == 1
    assert "the hardened blocks 5.400 mW, but power_mw is 6.270 mW" in result.stderr


def test_hardened_figure_missing_fails(top):
    report = top / "report.json"
    report.write_text(report.read_text().replace("each blk counts", "each block counts"))
    result = run_breakdown(top)
    assert result.returncode == 1
    assert "report.json gives no power for the hardened blk" in result.stderr


def test_mixed_levels_fail():
    result = run_breakdown(CASES / "tile", CASES / "top")
    assert result.returncode == 1
    assert "the runs are of hmg_tile and hmg_top" in result.stderr

# Floorplan check on hand-written layouts
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parent / "scripts" / "check_floorplan.py"
CASES = HERE / "cases"


def run_check(def_file):
    command = [sys.executable, str(SCRIPT), "--top-def", str(def_file),
               "--lef", str(CASES / "notch_cell.lef"), "--only", "keepout"]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


def test_cell_in_notch_fails():
    result = run_check(CASES / "notch_cell.def")
    assert result.returncode == 1
    assert "FAIL keep-out cells: 1 cells in the notch" in result.stdout
    assert "buffer_b" in result.stdout


def test_cell_moved_out_passes(tmp_path):
    layout = (CASES / "notch_cell.def").read_text().replace("( 150000 80000 )", "( 100000 50000 )")
    moved = tmp_path / "moved.def"
    moved.write_text(layout)
    result = run_check(moved)
    assert result.returncode == 0
    assert "PASS keep-out cells: 0 cells" in result.stdout


def test_unknown_statement_fails(tmp_path):
    layout = (CASES / "notch_cell.def").read_text().replace("END DESIGN", "BOGUS 1 ;\nEND DESIGN")
    broken = tmp_path / "broken.def"
    broken.write_text(layout)
    result = run_check(broken)
    assert result.returncode == 1
    assert "not understood" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run_check(tmp_path / "absent.def")
    assert result.returncode == 1
    assert "cannot read DEF" in result.stdout

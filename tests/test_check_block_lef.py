# Abstract check on a hand-written L-shaped block
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPTS = HERE.parent / "scripts"
CASES = HERE / "cases"
LEF = (CASES / "l_block.lef").read_text()


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True)
    print(result.stdout)
    return result


def check_lef(lef_file, def_file=CASES / "l_block.def"):
    return run("check_block_lef.py", "--lef", lef_file, "--def", def_file, "--tech-lef", CASES / "l_block_tech.lef",
               "--macro", "l_block", "--notch-width", "0.35", "--notch-height", "0.45")


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


def test_l_block_passes():
    result = check_lef(CASES / "l_block.lef")
    assert result.returncode == 0
    assert "notch 65.00 27.50 to 100.00 50.00 (from the die polygon)" in result.stdout
    assert "notch covered on 2 of 2 routing layers" in result.stdout


def test_pin_on_notch_edge_fails(tmp_path):
    lef = write(tmp_path, "moved.lef", LEF.replace("RECT  0 40 0.5 40.2 ;", "RECT  64.5 40 65 40.2 ;"))
    result = check_lef(lef)
    assert result.returncode == 1
    assert "pin clk lies on a notch edge" in result.stdout


def test_pin_on_top_edge_fails(tmp_path):
    lef = write(tmp_path, "top.lef", LEF.replace("RECT  20 0 20.2 0.5 ;", "RECT  20 49.5 20.2 50 ;"))
    result = check_lef(lef)
    assert result.returncode == 1
    assert "pin data_in is on the top edge" in result.stdout


def test_power_in_notch_fails(tmp_path):
    lef = write(tmp_path, "power.lef", LEF.replace("RECT  0 5 100 6 ;", "RECT  0 45 100 46 ;"))
    result = check_lef(lef)
    assert result.returncode == 1
    assert "power pin VDD has a Metal2 shape in the notch" in result.stdout


def test_open_notch_fails(tmp_path):
    lef = write(tmp_path, "open.lef", LEF.replace("     RECT  65 0 100 50 ;\n", ""))
    result = check_lef(lef)
    assert result.returncode == 1
    assert "notch not covered by obstructions on Metal2" in result.stdout


def test_rectangle_without_blockages_fails(tmp_path):
    layout = (CASES / "l_block.def").read_text().replace(
        "( 0 0 ) ( 100000 0 ) ( 100000 27500 ) ( 65000 27500 ) ( 65000 50000 ) ( 0 50000 )", "( 0 0 ) ( 100000 50000 )")
    result = check_lef(CASES / "l_block.lef", write(tmp_path, "box.def", layout))
    assert result.returncode == 1
    assert "no BLOCKAGES section" in result.stdout


def test_missing_lef_fails(tmp_path):
    result = check_lef(tmp_path / "absent.lef")
    assert result.returncode == 1
    assert "cannot read LEF" in result.stdout

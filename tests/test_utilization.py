# Tile utilization judge on a typed tile
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scripts"))
import utilization  # noqa: E402

SCRIPT = HERE.parent / "scripts" / "utilization.py"
CASES = HERE / "cases"


def run_judge(def_file):
    result = subprocess.run([sys.executable, str(SCRIPT), str(def_file), str(CASES / "tile_rows.lef")],
                            capture_output=True, text=True)
    print(result.stdout)
    return result


def test_tile_at_target_passes():
    result = run_judge(CASES / "tile_rows.def")
    assert result.returncode == 0
    assert "14 fill and decap cells left out" in result.stdout
    assert "PASS 53.0% of the core, target 53% +/- 3" in result.stdout


def test_narrow_core_fails(tmp_path):
    layout = (CASES / "tile_rows.def").read_text().replace("DO 200", "DO 180")
    narrow = tmp_path / "narrow.def"
    narrow.write_text(layout)
    result = run_judge(narrow)
    assert result.returncode == 1
    assert "FAIL 58.9% of the core" in result.stdout


def test_missing_macro_fails(tmp_path):
    layout = (CASES / "tile_rows.def").read_text().replace("    - u_hist0 test_sram + FIXED ( 0 0 ) N ;\n", "")
    sparse = tmp_path / "sparse.def"
    sparse.write_text(layout)
    result = run_judge(sparse)
    assert result.returncode == 1
    assert "FAIL 3.0% of the core" in result.stdout


def test_tightened_target_fails(monkeypatch, capsys):
    monkeypatch.setattr(utilization, "TARGET", 48.0)
    status = utilization.main([str(CASES / "tile_rows.def"), str(CASES / "tile_rows.lef")])
    assert status == 1
    assert "FAIL 53.0% of the core, target 48% +/- 3" in capsys.readouterr().out


def test_missing_rows_fail(tmp_path):
    layout = "\n".join(line for line in (CASES / "tile_rows.def").read_text().splitlines()
                       if not line.startswith("ROW "))
    bare = tmp_path / "bare.def"
    bare.write_text(layout + "\n")
    result = run_judge(bare)
    assert result.returncode == 1
    assert "no rows" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run_judge(tmp_path / "absent.def")
    assert result.returncode == 1
    assert "cannot read DEF" in result.stdout

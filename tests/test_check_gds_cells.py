# GDS check on small written layouts
import subprocess
import sys
from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
SCRIPTS = HERE.parent / "scripts"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True)
    print(result.stdout)
    return result


def write_gds(path, macro_shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(8, 0)
    macro = layout.create_cell("macro")
    if macro_shapes:
        macro.shapes(layer).insert(db.Box(0, 0, 1000, 1000))
    top = layout.create_cell("block")
    top.shapes(layer).insert(db.Box(0, 0, 5000, 5000))
    for x in (0, 2000):
        top.insert(db.CellInstArray(macro.cell_index(), db.Trans(x, 0)))
    layout.write(str(path))
    return path


def test_merged_gds_passes(tmp_path):
    result = run("check_gds_cells.py", "--gds", write_gds(tmp_path / "merged.gds", True), "--top", "block",
                 "--placed", "macro=2")
    assert result.returncode == 0


def test_empty_macro_fails(tmp_path):
    result = run("check_gds_cells.py", "--gds", write_gds(tmp_path / "stub.gds", False), "--top", "block",
                 "--placed", "macro=2")
    assert result.returncode == 1
    assert "macro has no geometry" in result.stdout


def test_wrong_count_fails(tmp_path):
    result = run("check_gds_cells.py", "--gds", write_gds(tmp_path / "merged.gds", True), "--top", "block",
                 "--placed", "macro=3")
    assert result.returncode == 1
    assert "placed 2 times, expected 3" in result.stdout

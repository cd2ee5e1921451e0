# Channel width and cut track judges on a typed top
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scripts"))
import cut_tracks  # noqa: E402

SCRIPTS = HERE.parent / "scripts"
CASES = HERE / "cases"
LAYOUT = CASES / "channels.def"
LEF = CASES / "notch_cell.lef"


def run_judge(script, def_file):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), str(def_file), str(LEF)],
                            capture_output=True, text=True)
    print(result.stdout)
    return result


def variant(tmp_path, old, new):
    text = LAYOUT.read_text()
    assert old in text
    changed = tmp_path / "changed.def"
    changed.write_text(text.replace(old, new))
    return changed


def test_channels_of_40_um_pass():
    result = run_judge("channels.py", LAYOUT)
    assert result.returncode == 0
    assert "PASS spine 40.00 um" in result.stdout
    assert "channels: PASS, every channel at most 40 um" in result.stdout


def test_channel_of_41_um_fails(tmp_path):
    wide = variant(tmp_path, "u_tile1 hmg_tile + FIXED ( 90000 40000 )", "u_tile1 hmg_tile + FIXED ( 91000 40000 )")
    result = run_judge("channels.py", wide)
    assert result.returncode == 1
    assert "FAIL channel A 41.00 um" in result.stdout
    assert "PASS channel B 39.00 um" in result.stdout


def test_spine_of_41_um_fails(tmp_path):
    high = variant(tmp_path, "u_tile3 hmg_tile + FIXED ( 90000 120000 )", "u_tile3 hmg_tile + FIXED ( 90000 121000 )")
    result = run_judge("channels.py", high)
    assert result.returncode == 1
    assert "FAIL spine 41.00 um" in result.stdout


def test_missing_tile_fails(tmp_path):
    three = variant(tmp_path, "    - u_tile2 hmg_tile + FIXED ( 180000 40000 ) N ;\n", "")
    result = run_judge("channels.py", three)
    assert result.returncode == 1
    assert "expected placed u_tile0 to u_tile3" in result.stdout


def test_cuts_under_the_bound_pass():
    result = run_judge("cut_tracks.py", LAYOUT)
    assert result.returncode == 0
    assert "PASS channel A 54.5% of 11 tracks, limit 60%" in result.stdout


def test_cut_over_the_bound_fails(tmp_path):
    text = LAYOUT.read_text()
    text = text.replace("PINS 18 ;", "PINS 20 ;").replace("NETS 9 ;", "NETS 10 ;")
    text = text.replace("END PINS", "    - a6_s + NET lane_a6 + DIRECTION INPUT + USE SIGNAL\n"
                                    "      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 85000 0 ) N ;\n"
                                    "    - a6_n + NET lane_a6 + DIRECTION INPUT + USE SIGNAL\n"
                                    "      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 85000 100000 ) N ;\n"
                                    "END PINS")
    text = text.replace("END NETS", "    - lane_a6 ( PIN a6_s ) ( PIN a6_n ) + USE SIGNAL ;\nEND NETS")
    crowded = tmp_path / "crowded.def"
    crowded.write_text(text)
    result = run_judge("cut_tracks.py", crowded)
    assert result.returncode == 1
    assert "FAIL channel A 63.6% of 11 tracks, limit 60%" in result.stdout


def test_tightened_cut_bound_fails(monkeypatch, capsys):
    monkeypatch.setattr(cut_tracks, "LIMIT", 50.0)
    assert cut_tracks.main([str(LAYOUT), str(LEF)]) == 1
    assert "cut_tracks: FAIL over 50% at channel A 54.5%" in capsys.readouterr().out


def test_cut_without_tracks_fails(tmp_path):
    bare = variant(tmp_path, "TRACKS Y 2000 DO 42 STEP 4000 LAYER Metal3 ;\n", "")
    result = run_judge("cut_tracks.py", bare)
    assert result.returncode == 1
    assert "FAIL spine T1-T3" in result.stdout

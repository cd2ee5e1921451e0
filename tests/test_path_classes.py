# Timing classes of typed-in path lists
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from path_classes import classify  # noqa: E402

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "path_classes.py"
RESULT = "RESULT short_range slow setup_wns -0.311 setup_tns -2.762 setup_failing 2 hold_wns 0.211 hold_tns 0.000 hold_failing 0"


def test_classes_by_pin_names():
    assert classify("u_hist1.u_ram.u_macro/A_DOUT[5]", "u_hist1.data_count[5]$_DFF_P_/D", "short_range") == "SRAM access"
    assert classify("u_hist0.match_write$_DFF_P_/Q", "u_hist0.write_count[3]$_DFF_P_/D", "short_range") == \
        "forwarding compare"
    assert classify("u_tmerge.g_pixel[3].remaining[16]$_DFFE_PP_/Q", "u_tmerge.head_count[62]$_DFFE_PP_/D",
                    "short_range") == "merge select loop"
    assert classify("u_extract2.step[5]$_DFF_P_/Q", "u_extract2.g_slot[3].u_gate.u_cell/GATE", "short_range") == \
        "clock gates"
    assert classify("ts_bin[9]", "u_ingress.ts_bin_q[9]$_DFF_P_/D", "short_range") == "partition ports"
    assert classify("u_dec.state_q$_DFF_P_/Q", "u_tile2/frm_start", "short_range") == "partition ports"
    assert classify("u_ingress.ts_bin_q[9]$_DFF_P_/Q", "u_hist0.s1_bin[1]$_DFF_P_/D", "scan_shift") == "scan"


def run(tmp_path, lines):
    report = tmp_path / "paths.txt"
    report.write_text("\n".join(lines) + "\n")
    return subprocess.run([sys.executable, str(SCRIPT), str(report), "--label", "case"], capture_output=True, text=True)


def test_report_counts_each_class(tmp_path):
    done = run(tmp_path, [RESULT,
                          "PATH setup -0.311 u_tmerge.remaining[16]/Q u_tmerge.head_count[62]/D",
                          "PATH setup -0.038 ts_bin[9] u_ingress.ts_bin_q[9]/D"])
    assert done.returncode == 0
    assert "CLASS case merge select loop setup count 1 worst -0.311" in done.stdout
    assert "CLASS case partition ports setup count 1 worst -0.038" in done.stdout


def test_unparsed_path_line_fails(tmp_path):
    done = run(tmp_path, [RESULT, "PATH setup INF ts_bin[9] u_ingress.ts_bin_q[9]/D"])
    assert done.returncode != 0
    assert "unparsed line" in done.stderr


def test_report_without_summary_fails(tmp_path):
    done = run(tmp_path, ["PATH setup -0.038 ts_bin[9] u_ingress.ts_bin_q[9]/D"])
    assert done.returncode != 0
    assert "no RESULT line" in done.stderr

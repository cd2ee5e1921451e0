# Clock tree judge on typed reports
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scripts"))
import clock_limits  # noqa: E402

SCRIPT = HERE.parent / "scripts" / "clock_limits.py"
CLOCKS = {"short_range": ("hclk_a", "rd_clk"), "long_range": ("hclk_b", "rd_clk"), "scan_shift": ("scan_clk", "scan_clk")}


def report_lines():
    """A report of a tree within its limits, with the sink counts of the real design."""
    lines = []
    for mode, (core_clock, read_clock) in CLOCKS.items():
        for corner, scale in (("slow", 1.0), ("fast", 0.45)):
            lines.append(f"CLOCK {mode} {corner} census sinks 16407 core 16011 readout 378 mux_own 18 outside 0 "
                         f"unclocked 0")
            core = [("all", 16011, 34), ("top", 3035, 2)] + [(f"u_tile{index}", 3244, 8) for index in range(4)]
            for part, sinks, srams in core:
                lines.append(f"CLOCK {mode} {corner} tree core {core_clock} {part} sinks {sinks} srams {srams} "
                             f"insertion_min {3.60 * scale:.3f} insertion_max {3.90 * scale:.3f} "
                             f"insertion_mean {3.70 * scale:.3f} skew {0.30 * scale:.3f} "
                             f"earliest u_a/CLK latest u_b/CLK")
            for part in ("all", "top"):
                lines.append(f"CLOCK {mode} {corner} tree readout {read_clock} {part} sinks 378 srams 2 "
                             f"insertion_min {1.50 * scale:.3f} insertion_max {1.90 * scale:.3f} "
                             f"insertion_mean {1.60 * scale:.3f} skew {0.40 * scale:.3f} "
                             f"earliest u_rd/a/CLK latest u_rd/b/CLK")
            for index in range(4):
                lines.append(f"CLOCK {mode} {corner} duty u_tile{index} {core_clock} rise 2.000 fall 2.015 "
                             f"distortion 0.015 high 3.765 low 3.735")
    return lines


def run_judge(tmp_path, lines):
    report = tmp_path / "clock_report.txt"
    report.write_text("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(report)], capture_output=True, text=True)
    print(result.stdout)
    return result


def test_report_within_limits_passes(tmp_path):
    result = run_judge(tmp_path, report_lines())
    assert result.returncode == 0
    assert "PASS short_range slow core skew 0.300 ns, limit 0.7 ns" in result.stdout
    assert result.stdout.strip().endswith("clock_limits: PASS, 48 checks")


def test_tightened_skew_limit_fails(tmp_path, capsys):
    report = tmp_path / "clock_report.txt"
    report.write_text("\n".join(report_lines()) + "\n")
    tight = {"core": {"insertion": 5.1, "skew": 0.25}, "readout": {"insertion": 3.0, "skew": 0.5}}
    verdict = clock_limits.judge(clock_limits.read_report(report), tight)
    assert verdict.failed == 2
    assert "FAIL short_range slow core skew 0.300 ns, limit 0.25 ns" in capsys.readouterr().out


def test_skew_over_limit_fails(tmp_path):
    lines = [line.replace("skew 0.300", "skew 0.720") if " long_range slow tree core hclk_b all " in line else line
             for line in report_lines()]
    result = run_judge(tmp_path, lines)
    assert result.returncode == 1
    assert "FAIL long_range slow core skew 0.720 ns, limit 0.7 ns" in result.stdout


def test_readout_insertion_over_limit_fails(tmp_path):
    lines = [line.replace("insertion_max 1.900", "insertion_max 3.050")
             if " short_range slow tree readout rd_clk all " in line else line for line in report_lines()]
    result = run_judge(tmp_path, lines)
    assert result.returncode == 1
    assert "FAIL short_range slow readout insertion 3.050 ns, limit 3.0 ns" in result.stdout


@pytest.mark.parametrize("dropped", [" long_range fast tree core hclk_b u_tile2 ", " short_range slow census ",
                                     " long_range slow duty u_tile3 "])
def test_missing_line_fails(tmp_path, dropped):
    result = run_judge(tmp_path, [line for line in report_lines() if dropped not in line])
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_missing_corner_fails(tmp_path):
    result = run_judge(tmp_path, [line for line in report_lines() if " scan_shift fast " not in line])
    assert result.returncode == 1
    assert "FAIL scan_shift fast census: missing" in result.stdout


def test_unparsable_line_fails(tmp_path):
    lines = report_lines()
    lines[3] = lines[3].replace("skew 0.300", "skew n/a")
    result = run_judge(tmp_path, lines)
    assert result.returncode == 1
    assert "not understood" in result.stdout


def test_missing_memory_pin_fails(tmp_path):
    lines = [line.replace("sinks 3244 srams 8", "sinks 3243 srams 7") if " u_tile1 " in line and " tree " in line
             else line for line in report_lines()]
    result = run_judge(tmp_path, lines)
    assert result.returncode == 1
    assert "memory pins u_tile1 7 of 8" in result.stdout


def test_register_outside_the_trees_fails(tmp_path):
    lines = [line.replace("outside 0", "outside 1") if " short_range slow census " in line else line
             for line in report_lines()]
    result = run_judge(tmp_path, lines)
    assert result.returncode == 1
    assert "FAIL short_range slow census" in result.stdout


def test_missing_report_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "absent.txt")], capture_output=True,
                            text=True)
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_tables_name_their_generator(tmp_path):
    report = tmp_path / "clock_report.txt"
    report.write_text("\n".join(report_lines()) + "\n")
    target = tmp_path / "clock_trees.rst"
    result = subprocess.run([sys.executable, str(SCRIPT), str(report), "--table", str(target)], capture_output=True,
                            text=True, cwd=HERE.parent)
    assert result.returncode == 0, result.stdout
    text = target.read_text()
    assert "``make clock-trees``" in text and "at commit ``" in text
    for mode in CLOCKS:
        assert f"\n{mode}\n" in text

# Flat timing verdict on typed-in summaries
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from flat_timing_judge import judge  # noqa: E402

GOOD = [
    f"RESULT {mode} {corner} setup_wns 0.497 setup_tns 0.000 setup_failing 0 hold_wns 0.053 hold_tns 0.000 hold_failing 0"
    for mode in ("short_range", "long_range", "scan_shift") for corner in ("slow", "fast")
]


def test_every_mode_met_passes():
    passed, _ = judge(GOOD)
    assert passed


def test_hold_miss_fails():
    lines = GOOD[:-1] + [GOOD[-1].replace("hold_wns 0.053", "hold_wns -0.004").replace("hold_failing 0", "hold_failing 3")]
    passed, messages = judge(lines)
    assert not passed
    assert any(message.startswith("FAIL scan_shift fast") for message in messages)


def test_missing_corner_fails():
    passed, messages = judge(GOOD[1:])
    assert not passed
    assert "FAIL short_range slow: no RESULT line" in messages


def test_unparsed_line_fails():
    passed, messages = judge(GOOD + ["RESULT short_range slow setup_wns INF"])
    assert not passed
    assert any(message.startswith("FAIL unparsed") for message in messages)

#!/usr/bin/env python3
# Flat timing verdict
import argparse
import re
import sys

MODES = ("short_range", "long_range", "scan_shift")
CORNERS = ("slow", "fast")
LINE = re.compile(r"^RESULT (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) setup_failing (\d+) "
                  r"hold_wns (\S+) hold_tns (\S+) hold_failing (\d+)$")


def judge(lines):
    """Return (passed, messages) for the RESULT lines of every mode and corner."""
    found = {}
    messages = []
    passed = True
    for line in lines:
        line = line.strip()
        if not line.startswith("RESULT"):
            continue
        match = LINE.match(line)
        if not match:
            messages.append(f"FAIL unparsed line: {line}")
            passed = False
            continue
        mode, corner = match.group(1), match.group(2)
        try:
            setup, hold = float(match.group(3)), float(match.group(6))
        except ValueError:
            messages.append(f"FAIL unparsed slack: {line}")
            passed = False
            continue
        failing = int(match.group(5)) + int(match.group(8))
        found[(mode, corner)] = True
        ok = setup >= 0.0 and hold >= 0.0 and failing == 0
        passed = passed and ok
        messages.append(f"{'PASS' if ok else 'FAIL'} {mode} {corner}: setup {setup:+.3f} ns, hold {hold:+.3f} ns, "
                        f"{failing} failing endpoints")
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in found:
                messages.append(f"FAIL {mode} {corner}: no RESULT line")
                passed = False
    return passed, messages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    arguments = parser.parse_args()
    print(f"flat_timing_judge: reading {arguments.summary}")
    try:
        with open(arguments.summary) as summary:
            lines = summary.readlines()
    except OSError as error:
        print(f"flat_timing_judge: FAIL {error}")
        return 1
    passed, messages = judge(lines)
    for message in messages:
        print(f"flat_timing_judge: {message}")
    if passed:
        print("flat_timing_judge: PASS, setup and hold at 0 ns or better in every mode and corner")
    else:
        print("flat_timing_judge: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

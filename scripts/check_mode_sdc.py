#!/usr/bin/env python3
# Standalone constraints against their source
import argparse
import re
import sys

EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_disable_timing", "set_clock_groups", "set_sense")
HELPERS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival")
RESULT = re.compile(r"^RESULT setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$")


def read_lines(path, kind, failures):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        failures.append(f"cannot read {kind} {path}: {error}")
        return []


def check_text(lines, failures):
    """The file runs no other file or helper, names a clock for every port delay and explains every exception."""
    commands = 0
    previous = ""
    for number, line in enumerate(lines, 1):
        text = line.strip()
        continued = previous.endswith("\\")
        previous = text
        if continued or not text or text.startswith("#"):
            continue
        word = text.split()[0]
        commands += 1
        if word in ("source", "proc", "include", "read_sdc") or any(helper in text for helper in HELPERS):
            failures.append(f"line {number} runs a file or helper: {text[:80]}")
        if word in ("set_input_delay", "set_output_delay") and " -clock " not in f" {text} ":
            failures.append(f"line {number} has a port delay without -clock")
        if word in EXCEPTIONS:
            above = number - 2
            while above >= 0 and lines[above].strip() and not lines[above].strip().startswith("#"):
                above -= 1
            if above < 0 or not lines[above].strip().startswith("#"):
                failures.append(f"line {number} has {word} without a comment above its group")
    if not commands:
        failures.append("no command in the file")
    return commands


def session(lines, kind, failures):
    """Slack figures, the warnings while the constraints were read and the reports after them."""
    reading = [index for index, line in enumerate(lines) if line.startswith("Reading constraints")]
    done = [index for index, line in enumerate(lines) if line == "Constraints read"]
    results = [RESULT.match(line) for line in lines]
    results = [match.groups() for match in results if match]
    if not reading or not done or len(results) != 1:
        failures.append(f"{kind} session did not read its constraints and report slack once")
        return None, [], []
    problem = re.compile(r"warning|error", re.I)
    while_reading = [line for line in lines[reading[0]:done[0]] if problem.search(line)]
    # The timer warns of two clocks without a common period once a session, wherever a report first meets them,
    # so the warning is left out of the comparison
    after = [line for line in lines[done[0]:] if not line.startswith("Warning 1010:")]
    errors = [line for line in lines if line.startswith("Error") or "[ERROR" in line]
    if errors:
        failures.append(f"{kind} session has errors: {errors[0]}")
    return results[0], while_reading, after


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="standalone constraints as delivered")
    parser.add_argument("--source-log", required=True, help="timing session with the source constraints")
    parser.add_argument("--delivered-log", required=True, help="timing session with the delivered constraints alone")
    args = parser.parse_args()
    failures = []

    # Check the text of the delivered file
    commands = check_text(read_lines(args.sdc, "constraints", failures), failures)
    print(f"SDC text: {commands} commands")

    # Compare the two sessions
    source, _, source_after = session(read_lines(args.source_log, "log", failures), "source", failures)
    delivered, while_reading, delivered_after = session(read_lines(args.delivered_log, "log", failures),
                                                        "delivered", failures)
    for line in while_reading:
        failures.append(f"reading the delivered constraints: {line}")
    if source and delivered:
        names = ("setup WNS", "setup TNS", "hold WNS", "hold TNS")
        for name, before, after in zip(names, source, delivered):
            print(f"{name}: source {before} ns, delivered {after} ns")
            if before != after:
                failures.append(f"{name} differs: source {before} ns, delivered {after} ns")
        # Compare the setup check and the worst endpoints of every group line by line
        for before, after in zip(source_after + [""] * len(delivered_after), delivered_after + [""] * len(source_after)):
            if before != after:
                failures.append(f"the reports differ at '{before.strip()}' against '{after.strip()}'")
                break
        print(f"Reports: {len(delivered_after)} lines compared")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"SDC check {args.sdc}: FAIL ({len(failures)} faults)")
        sys.exit(1)
    print(f"SDC check {args.sdc}: PASS")


if __name__ == "__main__":
    main()

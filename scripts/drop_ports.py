#!/usr/bin/env python3
"""Netlist port removal."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise ValueError(f"module {top} not found")
    end = text.find("endmodule", header.end())
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"{top} has no port {', '.join(missing)}")

    # Keep each dropped port as an internal net of the same width
    kept = [name for name in names if name not in ports]
    body = text[header.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)(?:output|input|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            raise ValueError(f"no declaration of port {port}")

    head = f"module {top} (" + ",\n    ".join(kept) + ");"
    return text[:header.start()] + head + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    try:
        text = drop_ports(text, args.top, args.port)
    except ValueError as error:
        sys.exit(f"drop_ports: {error}")
    with open(args.output, "w") as target:
        target.write(text)
    print(f"drop_ports: {args.output} without {', '.join(args.port)}")


if __name__ == "__main__":
    main()

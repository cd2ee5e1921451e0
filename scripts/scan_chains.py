#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PASS_CELLS = re.compile(r"^sg13g2_(buf_|dlygate|inv_)")


def read_netlist(text):
    sinks = defaultdict(list)
    outputs = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        for pin, net in pins.items():
            sinks[net].append((cell, name, pin, match))
        outputs[name] = pins.get("Q") or pins.get("X") or pins.get("Y")
    return sinks, outputs


def trace_chain(sinks, outputs, chain):
    """Follow scan_in[chain] through SCD pins, buffers and inverter pairs to the lockup latch."""
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        found = None
        pending = [(net, False)]
        while pending and found is None:
            current, inverted = pending.pop()
            for cell, name, pin, match in sinks.get(current, []):
                if not inverted and (pin == "SCD" or (cell.startswith("sg13g2_dllrq") and pin == "D")):
                    found = (cell, name, pin, match)
                    break
                if PASS_CELLS.match(cell) and pin == "A":
                    pending.append((outputs[name], inverted != cell.startswith("sg13g2_inv")))
        if found is None:
            sys.exit(f"chain {chain}: no scan input found on {net} after {len(flops)} flops")
        if found[0].startswith("sg13g2_dllrq"):
            return flops
        flops.append(found)
        net = outputs[found[1]]


def write_map(path, chains):
    """Write a task that reads every chain flop's D and Q pins, in shift order."""
    longest = max(len(flops) for flops in chains)
    lengths = ", ".join(str(len(flops)) for flops in chains)
    lines = [f"localparam int MAP_LONGEST = {longest};",
             f"localparam int MAP_LENGTHS [{len(chains)}] = '{{{lengths}}};", "",
             "task automatic read_chain_pins(output logic [MAP_LONGEST-1:0] d [TILE_CHAINS],",
             "                               output logic [MAP_LONGEST-1:0] q [TILE_CHAINS]);"]
    for chain, flops in enumerate(chains):
        for position, (cell, name, pin, match) in enumerate(flops):
            reference = f"dut.{name.strip()} "
            lines.append(f"  d[{chain}][{position}] = {reference}.D;")
            lines.append(f"  q[{chain}][{position}] = {reference}.Q;")
    lines.append("endtask")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains, map them or cut one link")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=2)
    parser.add_argument("--map", help="write the chain map include for the scan testbench")
    parser.add_argument("--cut", help="write a copy with one scan link tied low")
    parser.add_argument("--chain", type=int, default=0, help="chain to cut")
    parser.add_argument("--position", type=int, help="flop whose scan input is cut, middle if not given")
    args = parser.parse_args()

    text = open(args.netlist).read()
    sinks, outputs = read_netlist(text)
    chains = [trace_chain(sinks, outputs, chain) for chain in range(args.chains)]
    for chain, flops in enumerate(chains):
        print(f"Chain {chain}: {len(flops)} flops from scan_in[{chain}] to its lockup latch")

    # Map every chain for the capture check
    if args.map:
        write_map(args.map, chains)
        print(f"Wrote {args.map}")

    # Tie the scan input of the chosen flop low
    if args.cut:
        flops = chains[args.chain]
        position = args.position if args.position is not None else len(flops) // 2
        cell, name, pin, match = flops[position]
        cut_body = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", match.group(0))
        text = text[:match.start()] + cut_body + text[match.end():]
        open(args.cut, "w").write(text)
        print(f"Cut chain {args.chain} at flop {position} ({name.strip()}), wrote {args.cut}")


if __name__ == "__main__":
    main()

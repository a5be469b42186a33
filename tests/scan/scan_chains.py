#!/usr/bin/env python3
"""Writes the scan shift bench's include: chain lengths and clocks from the
stitching record, and the count of scan flops in the netlist."""

import argparse
import re
import sys

FLOP = re.compile(r"^\s*(sg13g2_s?df\w*)\s+(\\\S+|\w+)\s*\(")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                sys.exit(f"{path}:{number}: not 'chain clock instance': {line.rstrip()}")
            chain, clock, instance = int(fields[0]), fields[1], fields[2].replace("\\", "")
            entry = chains.setdefault(chain, {"clock": clock, "flops": []})
            if entry["clock"] != clock:
                sys.exit(f"{path}:{number}: chain {chain} mixes {entry['clock']} and {clock}")
            entry["flops"].append(instance)
    return chains


def read_flops(path):
    flops = set()
    with open(path) as handle:
        for line in handle:
            match = FLOP.match(line)
            if match:
                name = match.group(2)
                flops.add(name[1:] if name.startswith("\\") else name)
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--count", type=int, default=16, help="scan ports of the design")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    flops = read_flops(args.netlist)
    if sorted(chains) != list(range(args.count)):
        sys.exit(f"{args.chains}: chains {sorted(chains)}, expected 0 to {args.count - 1}")
    missing = [name for entry in chains.values() for name in entry["flops"] if name not in flops]
    if missing:
        sys.exit(f"{len(missing)} flops of {args.chains} are not in {args.netlist}, first {missing[0]}")

    lengths = ", ".join(str(len(chains[chain]["flops"])) for chain in range(args.count))
    fabric = ", ".join("1'b1" if chains[chain]["clock"] == "clk_fabric" else "1'b0"
                       for chain in range(args.count))
    with open(args.out, "w") as handle:
        handle.write(f"// written by tests/scan/scan_chains.py from {args.chains} and {args.netlist}\n")
        handle.write(f"localparam int ChainCount = {args.count};\n")
        handle.write(f"localparam int ChainLength [ChainCount] = '{{{lengths}}};\n")
        handle.write(f"localparam bit ChainFabric [ChainCount] = '{{{fabric}}};\n")
        handle.write(f"localparam int FlopCount = {len(flops)};\n")
    total = sum(len(entry["flops"]) for entry in chains.values())
    print(f"{len(chains)} chains, {total} flops in the record, {len(flops)} scan flops in the netlist")


if __name__ == "__main__":
    main()

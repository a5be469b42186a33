#!/usr/bin/env python3
"""Writes a copy of a netlist in which two flops of different chains trade
their scan inputs, so that both chains change length."""

import argparse
import re
import sys


def chain_flops(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            chain, _, instance = line.split()
            chains.setdefault(int(chain), []).append(instance.replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--first", default="1:100", help="chain:position of one flop")
    parser.add_argument("--second", default="4:400", help="chain:position of the other")
    args = parser.parse_args()

    chains = chain_flops(args.chains)
    names = []
    for choice in (args.first, args.second):
        chain, position = (int(part) for part in choice.split(":"))
        names.append(chains[chain][position])

    text = open(args.netlist).read()
    found = []
    for name in names:
        escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
        start = text.find(" " + escaped + " (")
        if start < 0:
            start = text.find(" " + escaped + "(")
        if start < 0:
            sys.exit(f"flop {name} is not in {args.netlist}")
        end = text.index(";", start)
        match = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
        if not match:
            sys.exit(f"flop {name} has no SCD connection")
        found.append((start + match.start(1), start + match.end(1), match.group(1), name))

    (first_start, first_end, first_net, first_name), (second_start, second_end, second_net,
                                                      second_name) = sorted(found)
    text = (text[:first_start] + second_net + text[first_end:second_start] + first_net
            + text[second_end:])
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{first_name} now shifts from {second_net.strip()}, {second_name} from {first_net.strip()}")


if __name__ == "__main__":
    main()

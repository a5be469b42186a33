#!/usr/bin/env python3
"""Copy a SPEF file with its capacitances in whole picofarads.

The sign-off extraction writes one nominal set of values and moves a corner by
its capacitance unit (``*C_UNIT 1.12 PF`` at the slow corner). Readers that hold
to IEEE 1481 accept only 1, 10 or 100 there, so the values are scaled instead.
"""

import argparse
import re
import sys

UNITS = {"PF": 1.0, "FF": 1e-3}


def convert(source, target):
    scale = None
    section = None
    nets = 0
    total = 0.0
    for line in source:
        if scale is None:
            match = re.match(r"\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$", line)
            if match:
                scale = float(match.group(1)) * UNITS[match.group(2)]
                target.write("*C_UNIT 1 PF\n")
                continue
            if line.startswith("*D_NET"):
                raise ValueError("no *C_UNIT line ahead of the first net")
            target.write(line)
            continue

        if line.startswith("*D_NET"):
            fields = line.split()
            value = float(fields[2]) * scale
            nets += 1
            total += value
            target.write(f"{fields[0]} {fields[1]} {value:.6g}\n")
            section = None
            continue
        if line.startswith("*"):
            section = line.split()[0]
            target.write(line)
            continue
        if section == "*CAP":
            fields = line.split()
            if len(fields) not in (3, 4):
                raise ValueError(f"unreadable capacitance line: {line.rstrip()}")
            fields[-1] = f"{float(fields[-1]) * scale:.6g}"
            target.write(" ".join(fields) + "\n")
            continue
        target.write(line)

    if scale is None:
        raise ValueError("no *C_UNIT line")
    return scale, nets, total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    try:
        with open(args.source) as source, open(args.target, "w") as target:
            scale, nets, total = convert(source, target)
    except (OSError, ValueError) as error:
        print(f"FAIL spef {args.source}: {error}")
        return 1
    if not nets:
        print(f"FAIL spef {args.source}: no net")
        return 1
    print(f"NOTE spef {args.target}: {nets} nets, unit scale {scale:g}, total {total:.3f} pF")
    return 0


if __name__ == "__main__":
    sys.exit(main())

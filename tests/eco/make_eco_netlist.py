#!/usr/bin/env python3
"""Write a stand-in for the residual ECO's netlist, in which each lane's out_residual[K] takes its D from
the Q of u_dot.sum[K+2] and nothing else changes."""

import argparse
import re
import sys
from pathlib import Path

LANES = ["u_lane_0", "u_lane_1", "g_lane_2.u_lane_2", "g_lane_3.u_lane_3"]
RESIDUAL_BITS = 16
SUM_OFFSET = 2

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\(", re.M)
REGISTER_TAG = re.compile(r"\$_[A-Z]*DFF[A-Z]*_[A-Z0-9]+_$")


def pin(pin_name):
    return re.compile(rf"\.{pin_name}\(\s*(\\\S+ |[^\s()]+)\s*\)")


def instances(text):
    """Map each instance name, less its register tag, to the span of its text."""
    found = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) == "module":
            continue
        end = text.index(");", match.end()) + 2
        name = REGISTER_TAG.sub("", match.group(2).strip().lstrip("\\"))
        if name in found:
            sys.exit(f"two instances are named {name}")
        found[name] = (match.start(), end)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--rewire", nargs=2, action="append", default=[], metavar=("REGISTER", "SOURCE"),
                        help="also connect REGISTER's D pin to the Q net of register SOURCE")
    options = parser.parse_args()

    text = options.released.read_text()
    spans = instances(text)

    moves = {}
    for lane in LANES:
        for bit in range(RESIDUAL_BITS):
            moves[f"{lane}.u_datapath.out_residual[{bit}]"] = f"{lane}.u_datapath.u_dot.sum[{bit + SUM_OFFSET}]"
    moves.update(dict(options.rewire))

    # new D connections, applied from the end so that the spans stay valid
    edits = []
    for register, source in moves.items():
        for name in (register, source):
            if name not in spans:
                sys.exit(f"the netlist has no register {name}")
        q_net = pin("Q").search(text, *spans[source])
        if not q_net:
            sys.exit(f"{source} has no Q pin")
        d_pin = list(pin("D").finditer(text, *spans[register]))
        if len(d_pin) != 1:
            sys.exit(f"{register} has {len(d_pin)} D pins")
        edits.append((d_pin[0].start(1), d_pin[0].end(1), q_net.group(1)))

    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]

    options.output.parent.mkdir(parents=True, exist_ok=True)
    header = f"// generated-by: tests/eco/make_eco_netlist.py from {options.released.name}, {len(edits)} D pins moved\n"
    options.output.write_text(header + text)
    print(f"{options.output}: {len(edits)} D pins moved")


if __name__ == "__main__":
    main()

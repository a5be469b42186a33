#!/usr/bin/env python3
"""Writes Poppy's argument file for the design and a bench from design.json."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", nargs="*", help="bench files instead of design.json's")
    parser.add_argument("--rtl", help="folder holding a copy of the RTL files")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    rtl = design["files"]
    if args.rtl:
        rtl = [os.path.join(args.rtl, os.path.basename(name)) for name in rtl]
    bench = args.bench if args.bench is not None else design["bench"]["files"]

    lines = ["+define+FUNCTIONAL", "-nospecify", "--timescale", "1ns/1ps"]
    defines = list(args.define)
    if args.bench is None:
        defines += [f"{name}={value}" for name, value in (design["bench"].get("defines") or {}).items()]
    lines += [f"+define+{define}" for define in defines]
    lines += [f"+incdir+{folder}" for folder in design.get("inc") or []]
    lines += rtl
    lines += [
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        "-v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    ]
    lines += bench
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the design description of the patched copy of the sources.

Sign-off runs from the repository root, so every file that the copy holds is
named by its path in the copy, and the bench reads its cases from the copy.
Files that the copy does not hold (constraints, flow settings) keep their paths.
"""
import argparse
import glob
import json
import sys
from pathlib import Path


def in_copy(source, path):
    copied = Path(source) / path
    if glob.glob(str(copied)):
        return str(copied)
    if glob.glob(path):
        return path
    sys.exit(f"{path} is in neither the copy nor the checkout")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the patched copy")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    design = json.loads((Path(options.source) / "design.json").read_text())
    design["files"] = [in_copy(options.source, path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [in_copy(options.source, path) for path in bench["files"]]
    bench["data"] = [in_copy(options.source, path) for path in bench["data"]]
    cases = f"+cases={options.source}/tests/cases/"
    bench["plusargs"] = [f"{plusargs} {cases}" for plusargs in bench["plusargs"]]
    design["spec"] = in_copy(options.source, design["spec"])
    design["model"] = in_copy(options.source, design["model"])
    design["flow"]["sdc"] = [in_copy(options.source, path) for path in design["flow"]["sdc"]]
    Path(options.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()

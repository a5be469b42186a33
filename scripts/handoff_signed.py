#!/usr/bin/env python3
"""Tell whether a sign-off run read a layout file, by its path and checksum in the run's report.

Exit 0 when the report lists the file under the same path with the same SHA-256, 1 otherwise.
"""

import argparse
import hashlib
import json
import sys


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("layout", help="the file as the sign-off configuration names it, from the repository root")
    args = parser.parse_args()
    try:
        with open(args.report) as report:
            inputs = json.load(report).get("inputs", {})
        listed = inputs.get(args.layout)
        found = checksum(args.layout)
    except (OSError, ValueError) as error:
        print(f"FAIL signed: {error}")
        return 1
    if listed is None:
        print(f"FAIL signed: {args.report} does not list {args.layout}")
        return 1
    if listed != found:
        print(f"FAIL signed: {args.layout} is {found}, {args.report} read {listed}")
        return 1
    print(f"NOTE signed: {args.report} read {args.layout} ({found[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

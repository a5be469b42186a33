#!/usr/bin/env python3
"""Rewrite the obstructions of a block abstract so that they leave its pins free.

The abstract closes every used layer over the whole outline, pins included. Each
layer's obstruction becomes the outline less every pin shape on that layer,
widened by the layer's spacing, so that a wire of the chip can reach the pin.
"""

import argparse
import re
import sys

import klayout.db as kdb

DBU = 1000


def layer_spacing(tech_lef):
    spacing = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None
        elif layer and words[:1] == ["SPACING"] and layer not in spacing:
            spacing[layer] = float(words[1])
        elif layer and words[:1] == ["WIDTH"] and len(words) >= 3 and words[1] == "0.00" and layer not in spacing:
            # first row of a spacing table: the least spacing of the layer
            spacing[layer] = float(words[2])
    return spacing


def box(words):
    x1, y1, x2, y2 = (round(float(value) * DBU) for value in words[1:5])
    return kdb.Box(x1, y1, x2, y2)


def read_abstract(lines):
    size = None
    pins = {}
    obstructed = []
    section = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
        elif words[0] == "PIN":
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "obs":
            section = None
        elif words[0] == "LAYER" and section in ("pin", "obs") and len(words) == 2:
            layer = words[1]
            if section == "obs":
                obstructed.append(layer)
        elif words[0] == "RECT" and section == "pin":
            pins.setdefault(layer, kdb.Region()).insert(box(words))
    return size, pins, obstructed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech", required=True, help="technology LEF, for each layer's spacing")
    parser.add_argument("abstract")
    parser.add_argument("target")
    args = parser.parse_args()

    lines = open(args.abstract).read().splitlines(keepends=True)
    size, pins, obstructed = read_abstract(lines)
    spacing = layer_spacing(args.tech)
    if size is None or not obstructed:
        print(f"FAIL lef {args.abstract}: no SIZE or no OBS")
        return 1
    missing = [layer for layer in obstructed if layer not in spacing]
    if missing:
        print(f"FAIL lef {args.tech}: no spacing for {', '.join(missing)}")
        return 1

    outline = kdb.Region(kdb.Box(0, 0, *size))
    body = ["  OBS\n"]
    for layer in obstructed:
        free = pins.get(layer, kdb.Region()).sized(round(spacing[layer] * DBU))
        closed = (outline - free).merged()
        body.append(f"    LAYER {layer} ;\n")
        for shape in closed.decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids).each():
            rectangle = shape.bbox()
            if shape.num_points() != 4 or not shape.is_box():
                print(f"FAIL lef {layer}: obstruction is not a rectangle at {rectangle}")
                return 1
            body.append(f"      RECT {rectangle.left / DBU:.3f} {rectangle.bottom / DBU:.3f} "
                        f"{rectangle.right / DBU:.3f} {rectangle.top / DBU:.3f} ;\n")
        print(f"NOTE lef {layer}: {len(pins.get(layer, []))} pin shapes left free, "
              f"{closed.area() / DBU ** 2 / (size[0] * size[1] / DBU ** 2) * 100:.3f}% of the outline closed")
    body.append("  END\n")

    start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    with open(args.target, "w") as target:
        target.writelines(lines[:start] + body + lines[end + 1:])
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compare the pins and die area of a layout with those of a reference layout.

Every pin must have the reference's name, direction and use, the same port shapes
(layer and rectangle), the same place and orientation, and the same position in
the PINS section, and the die area and database units must be equal. The check
prints one PASS line with the counts, or FAIL with every difference, and exits 1
on a difference and 2 on a file that it cannot read.
"""

import argparse
import sys
from pathlib import Path


class DefError(Exception):
    pass


def statements(text):
    words = []
    for line in text.splitlines():
        if line.lstrip().startswith("#"):
            continue
        # an END line closes its section without a semicolon
        if not words and line.split()[:1] == ["END"]:
            yield line.split()
            continue
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise DefError("the file ends inside a statement")


def point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise DefError(f"no point at '{' '.join(words[index:index + 4])}'")
    return int(words[index + 1]), int(words[index + 2])


def parse_pin(words):
    name = words[1]
    pin = {"net": None, "direction": None, "use": None, "special": False, "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"pin {name}: unexpected '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key == "NET":
            pin["net"] = words[index]
            index += 1
        elif key == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif key == "USE":
            pin["use"] = words[index]
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low = point(words, index)
            high = point(words, index + 4)
            index += 8
            port["shapes"].append((layer, *low, *high))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            x, y = point(words, index)
            port["place"] = (key, x, y, words[index + 4])
            index += 5
        else:
            raise DefError(f"pin {name}: unknown keyword {key}")
    return name, pin


def read_def(path):
    layout = {"units": None, "die": None, "pins": {}, "order": []}
    in_pins = False
    for words in statements(Path(path).read_text()):
        if not words:
            continue
        if in_pins:
            if words[:2] == ["END", "PINS"]:
                in_pins = False
            elif words[0] == "-":
                name, pin = parse_pin(words)
                if name in layout["pins"]:
                    raise DefError(f"pin {name} is listed twice")
                layout["pins"][name] = pin
                layout["order"].append(name)
            else:
                raise DefError(f"unexpected '{' '.join(words[:4])}' in PINS")
            continue
        if words[0] == "UNITS":
            layout["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            layout["die"] = [point(words, index) for index in range(1, len(words), 4)]
        elif words[0] == "PINS":
            in_pins = True
    if in_pins:
        raise DefError("no END PINS")
    for key in ("units", "die"):
        if layout[key] is None:
            raise DefError(f"no {key.upper() if key == 'units' else 'DIEAREA'} statement")
    if not layout["pins"]:
        raise DefError("no pins")
    return layout


def describe(shapes):
    return ", ".join(f"{layer} ({x0} {y0}) ({x1} {y1})" for layer, x0, y0, x1, y1 in shapes)


def where(place):
    if place is None:
        return "unplaced"
    status, x, y, orient = place
    return f"{status} ({x} {y}) {orient}"


def compare(reference, layout):
    differences = []
    if reference["units"] != layout["units"]:
        differences.append(f"units: {layout['units']} per micron, reference {reference['units']}")
    if reference["die"] != layout["die"]:
        differences.append(f"die area: {layout['die']}, reference {reference['die']}")

    for name in reference["order"]:
        if name not in layout["pins"]:
            differences.append(f"{name}: missing")
    for name in layout["order"]:
        if name not in reference["pins"]:
            differences.append(f"{name}: not in the reference")

    for name in reference["order"]:
        if name not in layout["pins"]:
            continue
        want = reference["pins"][name]
        have = layout["pins"][name]
        # the name of the net inside is no part of the pin, so it is left out
        for key in ("direction", "use", "special"):
            if want[key] != have[key]:
                differences.append(f"{name}: {key} {have[key]}, reference {want[key]}")
        if len(want["ports"]) != len(have["ports"]):
            differences.append(f"{name}: {len(have['ports'])} ports, reference {len(want['ports'])}")
            continue
        for number, (want_port, have_port) in enumerate(zip(want["ports"], have["ports"])):
            label = name if len(want["ports"]) == 1 else f"{name} port {number}"
            if sorted(want_port["shapes"]) != sorted(have_port["shapes"]):
                differences.append(f"{label}: shapes {describe(have_port['shapes'])}, "
                                   f"reference {describe(want_port['shapes'])}")
            if want_port["place"] != have_port["place"]:
                differences.append(f"{label}: place {where(have_port['place'])}, "
                                   f"reference {where(want_port['place'])}")

    # order of the pins that both hold
    common = [name for name in reference["order"] if name in layout["pins"]]
    placed = [name for name in layout["order"] if name in reference["pins"]]
    for position, (want, have) in enumerate(zip(common, placed)):
        if want != have:
            differences.append(f"order: position {position} holds {have}, reference {want}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="DEF of the reference layout")
    parser.add_argument("layout", help="DEF of the layout checked")
    options = parser.parse_args()

    try:
        reference = read_def(options.reference)
    except (OSError, ValueError, IndexError, DefError) as error:
        print(f"FAIL pins: cannot read {options.reference}: {error}")
        return 2
    try:
        layout = read_def(options.layout)
    except (OSError, ValueError, IndexError, DefError) as error:
        print(f"FAIL pins: cannot read {options.layout}: {error}")
        return 2

    differences = compare(reference, layout)
    if differences:
        count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
        print(f"FAIL pins: {count} from {options.reference}")
        for difference in differences:
            print(f"  {difference}")
        return 1
    signal = sum(1 for pin in layout["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    supply = len(layout["pins"]) - signal
    shapes = sum(len(port["shapes"]) for pin in layout["pins"].values() for port in pin["ports"])
    (x0, y0), (x1, y1) = layout["die"][0], layout["die"][-1]
    print(f"PASS pins: {len(layout['pins'])} pins ({signal} signal, {supply} supply) with {shapes} shapes "
          f"equal to {options.reference} in name, direction, layer, rectangle, place and order; "
          f"die ({x0} {y0}) ({x1} {y1}) equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())

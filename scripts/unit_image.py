import argparse
import re

import klayout.db as db
import klayout.lay as lay

# a unit's instances may carry the prefix of a wrapper or a generate block
UNITS = (
    ("stream ingest", r"(^|\.)u_ingest\.", 0xf28e2b),
    ("current line store", r"(^|\.)u_line_store\.", 0x6b4423),
    ("lane 0", r"(^|\.)u_lane_0\.", 0x4e79a7),
    ("lane 1", r"(^|\.)u_lane_1\.", 0x59a14f),
    ("lane 2", r"(^|\.)u_lane_2\.", 0xb07aa1),
    ("lane 3", r"(^|\.)u_lane_3\.", 0x2ca6a4),
    ("output packer", r"(^|\.)u_packer\.", 0xe15759),
    ("pass-through", r"(^|\.)u_pass_through\.", 0xd4a017),
)
OTHER_COLOR = 0xa8a8a8
INK = 0x202020
SWAPPED = {"E", "W", "FE", "FW"}


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        kind = ""
        inputs = 0
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    kind = ""
                    inputs = 0
                elif name and words[0] == "CLASS" and not kind:
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "DIRECTION" and words[1] in ("INPUT", "INOUT"):
                    inputs += 1
                elif name and words[0] == "END" and words[1:] == [name]:
                    macros[name] = (*size, kind, inputs)
                    name = None
    return macros


def read_def(path):
    design = {"components": [], "pins": [], "rows": []}
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pin_place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    section = None
    record = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "NETS"):
                break
            if words[0] == "UNITS":
                design["scale"] = 1.0 / float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                record = ""
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section:
                record = line if words[0] == "-" else record + line
                if not record.rstrip().endswith(";"):
                    continue
                if section == "COMPONENTS":
                    match = component.search(" ".join(record.split()))
                    if match:
                        name, macro, x, y, orient = match.groups()
                        design["components"].append((name.replace("\\", ""), macro, int(x), int(y), orient))
                elif "USE SIGNAL" in record or "USE CLOCK" in record:
                    match = pin_place.search(record)
                    if match:
                        design["pins"].append((int(match.group(1)), int(match.group(2))))
                record = ""
    return design


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.search(pattern, name):
            return index
    return None


def tint(color, share):
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(channel + (255 - channel) * share) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--corridor-height", type=float, required=True)
parser.add_argument("--width", type=int, default=1100)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

macros = read_lef(arguments.lef)
design = read_def(arguments.def_path)

layout = db.Layout()
layout.dbu = design["scale"]
top = layout.create_cell("mvr")
die = db.Box(*design["die"])
micron = round(1.0 / layout.dbu)

# drawing order, bottom first
pass_color = UNITS[-1][2]
styles = [("corridor", tint(pass_color, 0.4), pass_color, 7, 1), ("other", OTHER_COLOR, OTHER_COLOR, 0, 0)]
styles += [(("cells", index), color, color, 0, 0) for index, (_, _, color) in enumerate(UNITS)]
styles += [("spare", INK, INK, 0, 0)]
styles += [(("sram", index), tint(color, 0.7), color, 0, 2) for index, (_, _, color) in enumerate(UNITS)]
styles += [(("sram", None), tint(OTHER_COLOR, 0.5), INK, 0, 2), ("die", 0, INK, 1, 1)]
styles += [("pins", INK, INK, 0, 0), ("text", INK, INK, 0, 0)]
layers = {style[0]: layout.layer(number + 1, 0) for number, style in enumerate(styles)}


def shapes(key):
    return top.shapes(layers[key])


# pass-through corridor along the core's south edge, from the flow's setting
row_x = min(row[0] for row in design["rows"])
row_y = min(row[1] for row in design["rows"])
row_right = max(row[0] + row[2] * row[3] for row in design["rows"])
corridor = db.Box(row_x, row_y, row_right, row_y + round(arguments.corridor_height * micron))
shapes("corridor").insert(corridor)

# standard cells and SRAMs by owning unit
text = db.TextGenerator.default_generator()
label_height = 36.0
sram_labels = []
skipped = 0
spares = 0
for name, macro, x, y, orient in design["components"]:
    width, height, kind, inputs = macros[macro]
    if kind.startswith("CORE SPACER"):
        skipped += 1
        continue
    if orient in SWAPPED:
        width, height = height, width
    box = db.Box(x, y, x + round(width * micron), y + round(height * micron))
    # tie cells carry the name of a load, so they are told by their lack of inputs
    unit = unit_of(name) if inputs else None
    if kind.startswith("BLOCK"):
        shapes(("sram", unit)).insert(box)
        sram_labels.append((box, unit))
    elif re.match(r"(tielo_)?spare_", name):
        shapes("spare").insert(box)
        spares += 1
    elif unit is None:
        shapes("other").insert(box)
    else:
        shapes(("cells", unit)).insert(box)

# SRAM labels, turned to run along the strip
for box, unit in sram_labels:
    caption = "unowned" if unit is None else UNITS[unit][0]
    glyphs = text.text(caption, layout.dbu, label_height / text.dheight())
    if box.height() > box.width():
        glyphs.transform(db.Trans(db.Trans.R90))
    glyphs.move(box.center() - glyphs.bbox().center())
    shapes("text").insert(glyphs)

# pins as short ticks outside the die edge
tick = round(14 * micron)
half = round(3 * micron)
for x, y in design["pins"]:
    if y >= die.top - micron:
        shapes("pins").insert(db.Box(x - half, die.top, x + half, die.top + tick))
    elif y <= die.bottom + micron:
        shapes("pins").insert(db.Box(x - half, die.bottom - tick, x + half, die.bottom))
    elif x <= die.left + micron:
        shapes("pins").insert(db.Box(die.left - tick, y - half, die.left, y + half))
    else:
        shapes("pins").insert(db.Box(die.right, y - half, die.right + tick, y + half))
shapes("die").insert(die)

# legend below the die, wrapped at its width
margin = round(60 * micron)
present = {unit for unit in map(unit_of, (component[0] for component in design["components"])) if unit is not None}
entries = [(("cells", index), name) for index, (name, _, _) in enumerate(UNITS) if index in present]
entries += [("other", "clock, repair, scan enable, ties"), ("corridor", "pass-through corridor")]
if spares:
    entries.append(("spare", "spare gates"))
swatch = round(label_height * micron)
left = die.left
bottom = die.bottom - margin - swatch
for key, caption in entries:
    glyphs = text.text(caption, layout.dbu, label_height * 0.8 / text.dheight())
    step = round(1.4 * swatch) + glyphs.bbox().width() + 2 * swatch
    if left + step - 2 * swatch > die.right:
        left = die.left
        bottom -= round(1.8 * swatch)
    shapes(key).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
    glyphs.move(db.Vector(left + round(1.4 * swatch), bottom + (swatch - glyphs.bbox().height()) // 2) - glyphs.bbox().p1)
    shapes("text").insert(glyphs)
    left += step

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for key, fill, frame, pattern, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

area = top.bbox() + die.enlarged(margin, margin)
image_height = round(arguments.width * area.height() / area.width())
view.save_image_with_options(arguments.output, arguments.width, image_height, 1, 2, 0,
                             area.to_dtype(layout.dbu), False)
print(f"unit image: {len(design['components']) - skipped} objects, {skipped} fill cells left out, {arguments.output}")

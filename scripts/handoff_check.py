#!/usr/bin/env python3
"""Checks of the hand-off views as the chip reads them."""

import argparse
import json
import pathlib
import re
import sys

DBU = 1000
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
OBSTRUCTED = ROUTING_LAYERS + ["TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
MODES = ["func", "shift"]
# nominal voltage and temperature that the Liberty of each corner must carry
CORNER_CONDITIONS = {
    "slow_1p08V_125C": (1.08, 125.0),
    "typ_1p20V_25C": (1.20, 25.0),
    "fast_1p32V_m40C": (1.32, -40.0),
}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        self.failures += not good

    def note(self, name, text):
        print(f"NOTE {name}: {text}")


def expected_views(design, corners):
    names = [f"{design}{suffix}" for suffix in (".odb", ".def", ".gds", ".lef", ".v", ".pg.v")]
    names += ["pass_pin_order.txt"]
    names += [f"{design}_{mode}_{corner}.sdc" for mode in MODES for corner in corners]
    names += [f"{design}_{corner}.lib" for corner in corners]
    names += [f"{design}_{corner}.spef" for corner in corners]
    return names + [f"{design}_shift_ports.txt"]


def netlist_ports(path):
    """Every bit of the top module's ports, from the header of a flat netlist."""
    ports = {}
    for line in open(path):
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match:
            way, high, low, name = match.groups()
            if high is None:
                ports[name] = way
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = way
        elif re.match(r"\s*(wire|sg13g2_|RM_)", line):
            break
    return ports


def read_lef(path):
    macro = {"pins": {}, "obs": {}, "layers": set()}
    section = None
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "CLASS" and section is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
            macro["pins"][pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and words[1:2] == [pin]:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif section == "pin" and words[0] in ("USE", "DIRECTION"):
            macro["pins"][pin][words[0].lower()] = words[1]
        elif words[0] == "LAYER" and len(words) == 2 and section in ("pin", "obs"):
            layer = words[1]
            macro["layers"].add(layer)
        elif words[0] == "RECT" and section == "pin":
            macro["pins"][pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "RECT" and section == "obs":
            macro["obs"].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return macro


def def_outline(path):
    with open(path) as layout:
        for line in layout:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x1, y1, x2, y2 = map(int, match.groups())
                return (x2 - x1) / DBU, (y2 - y1) / DBU
            if line.startswith("COMPONENTS"):
                break
    return None


def edge(shape, size):
    x1, y1, x2, y2 = shape
    sides = [name for name, touches in (("west", x1 == 0), ("east", x2 == size[0]),
                                        ("south", y1 == 0), ("north", y2 == size[1])) if touches]
    return sides[0] if len(sides) == 1 else None


def check_lef(report, folder, design, tech):
    import klayout.db as kdb

    sys.path.insert(0, str(pathlib.Path(__file__).parent))
    from handoff_lef import layer_spacing

    macro = read_lef(folder / f"{design}.lef")
    outline = def_outline(folder / f"{design}.def")
    report.check("lef_macro", macro.get("name") == design and macro.get("class") == "BLOCK",
                 f"MACRO {macro.get('name')}, CLASS {macro.get('class')}")
    report.check("lef_outline", outline is not None and macro.get("size") == outline,
                 f"SIZE {macro.get('size')}, DEF outline {outline}")
    if outline is None or macro.get("size") != outline:
        return

    ports = netlist_ports(folder / f"{design}.v")
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    report.check("lef_pins", ports and not missing and not extra,
                 f"{len(signal)} signal pins, {len(ports)} netlist ports, "
                 f"missing {missing[:5]}, not in the netlist {extra[:5]}")

    wrong = []
    sides = {}
    for name, pin in signal.items():
        shapes = pin["shapes"]
        way = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}.get(ports.get(name))
        if not shapes or any(layer not in ROUTING_LAYERS for layer, _ in shapes) or pin["direction"] != way:
            wrong.append(name)
            continue
        side = edge(shapes[0][1], macro["size"])
        if side is None:
            wrong.append(name)
            continue
        sides[side] = sides.get(side, 0) + 1
    report.check("lef_pin_shapes", not wrong,
                 f"each signal pin on Metal1 to Metal5 at one edge, with the netlist's direction; "
                 f"{len(wrong)} not {wrong[:5]}")
    report.note("lef_edges", ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        report.check(f"lef_supply_{name}", pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER],
                     f"USE {pin and pin['use']}, {len(pin['shapes']) if pin else 0} shapes on {layers}")

    report.check("lef_chip_layer", CHIP_LAYER not in macro["layers"],
                 f"no pin or obstruction on {CHIP_LAYER}")
    report.check("lef_obstructed_layers", sorted(macro["obs"]) == sorted(OBSTRUCTED),
                 f"obstructions on {', '.join(sorted(macro['obs']))}")

    # On each layer the obstruction and the freed pin surroundings cover the outline, and no
    # obstruction touches a pin.
    spacing = layer_spacing(tech)
    whole = kdb.Region(kdb.Box(0, 0, round(outline[0] * DBU), round(outline[1] * DBU)))
    for layer in OBSTRUCTED:
        closed = kdb.Region()
        for x1, y1, x2, y2 in macro["obs"].get(layer, []):
            closed.insert(kdb.Box(round(x1 * DBU), round(y1 * DBU), round(x2 * DBU), round(y2 * DBU)))
        pins = kdb.Region()
        for pin in macro["pins"].values():
            for shape_layer, (x1, y1, x2, y2) in pin["shapes"]:
                if shape_layer == layer:
                    pins.insert(kdb.Box(round(x1 * DBU), round(y1 * DBU), round(x2 * DBU), round(y2 * DBU)))
        freed = pins.sized(round(spacing.get(layer, 0) * DBU))
        uncovered = (whole - closed.merged() - freed).area() / DBU ** 2
        touching = (closed & pins).area() / DBU ** 2
        share = closed.merged().area() / whole.area() * 100
        report.check(f"lef_obs_{layer}", uncovered == 0 and touching == 0,
                     f"{share:.3f}% closed, {uncovered:.3f} um2 open beyond the pins, {touching:.3f} um2 over pins")

    # pass-through pairs at one height on opposite edges, in the file's order from the south
    pairs = [line.split() for line in open(folder / "pass_pin_order.txt") if line.strip()]
    faults = []
    last = None
    for west, east in pairs:
        shapes = [signal.get(name, {}).get("shapes") for name in (west, east)]
        if not all(shapes):
            faults.append(f"{west} {east}: no pin")
            continue
        (west_layer, west_box), (east_layer, east_box) = shapes[0][0], shapes[1][0]
        if edge(west_box, macro["size"]) != "west" or edge(east_box, macro["size"]) != "east":
            faults.append(f"{west} {east}: not on the west and east edges")
        elif (west_box[1], west_box[3], west_layer) != (east_box[1], east_box[3], east_layer):
            faults.append(f"{west} {east}: heights or layers differ")
        elif last is not None and west_box[1] <= last:
            faults.append(f"{west}: out of order")
        last = west_box[1]
    report.check("lef_pass_pin_order", pairs and not faults,
                 f"{len(pairs)} pairs in {folder / 'pass_pin_order.txt'}; {faults[:3]}")


def shape_count(layout, cell):
    count = 0
    for layer in layout.layer_indexes():
        shapes = layout.begin_shapes(cell.cell_index(), layer)
        while not shapes.at_end():
            count += 1
            shapes.next()
    return count


def check_gds(report, folder, design, srams, sram_gds):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(folder / f"{design}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    outline = def_outline(folder / f"{design}.def")
    report.check("gds_top", tops == [design], f"top cells {tops}")
    if tops != [design]:
        return
    top = layout.top_cell()
    box = top.dbbox()
    # compared in database units, since a width taken in um can be off in its last digit
    placed = [round(value * DBU) for value in (box.left, box.bottom, box.width(), box.height())]
    drawn = [0, 0] + [round(value * DBU) for value in outline] if outline else None
    report.check("gds_outline", placed == drawn,
                 f"bounding box {box}, DEF outline {outline}")

    used = {}
    for instance in top.each_inst():
        used[instance.cell.name] = used.get(instance.cell.name, 0) + 1
    empty = sorted(name for name in used if shape_count(layout, layout.cell(name)) == 0)
    report.check("gds_cells", not empty, f"{len(used)} cells placed in the top, empty: {empty[:5]}")

    kit = kdb.Layout()
    kit.read(str(sram_gds))
    expected = shape_count(kit, kit.cell(SRAM))
    merged = shape_count(layout, layout.cell(SRAM)) if layout.cell(SRAM) else 0
    report.check("gds_sram", used.get(SRAM) == srams and merged == expected,
                 f"{used.get(SRAM, 0)} {SRAM} placed of {srams}, "
                 f"{merged} shapes in the cell against {expected} in the kit's")


def check_files(report, folder, design, corners, pin_order):
    missing = [name for name in expected_views(design, corners)
               if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    report.check("views", not missing, f"{len(expected_views(design, corners))} views in {folder}, missing {missing}")
    if (folder / "pass_pin_order.txt").is_file():
        report.check("pass_pin_order", (folder / "pass_pin_order.txt").read_text() == pin_order.read_text(),
                     f"copy of {pin_order}")
    for corner in corners:
        path = folder / f"{design}_{corner}.lib"
        if not path.is_file():
            continue
        text = path.read_text()
        voltage = re.search(r"nom_voltage\s*:\s*([-0-9.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
        found = (float(voltage.group(1)), float(temperature.group(1))) if voltage and temperature else None
        cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
        report.check(f"liberty_{corner}", found == CORNER_CONDITIONS.get(corner) and cells == [design],
                     f"cells {cells} at {found}, expected {design} at {CORNER_CONDITIONS.get(corner)}")
        spef = folder / f"{design}_{corner}.spef"
        if spef.is_file():
            with open(spef) as parasitics:
                head = "".join(next(parasitics) for _ in range(14))
            report.check(f"spef_{corner}", f'*DESIGN "{design}"' in head and "*C_UNIT 1 PF" in head,
                         f"design {design}, capacitance in whole pF")
    for mode in MODES:
        for corner in corners:
            path = folder / f"{design}_{mode}_{corner}.sdc"
            if not path.is_file():
                continue
            text = path.read_text()
            helpers = helper_words(text)
            report.check(f"sdc_{mode}_{corner}_plain", not helpers and "-reference_pin" in text,
                         f"reference pins resolved, helper words left: {helpers}")


# What the sign-off helper leaves in an SDC. source counts only as a command, since a resolved
# reference pin may be named like state_sources[0][0].
HELPER_PATTERNS = {
    "source": r"^[^#]*(^|[;\[{])\s*source\s",
    "at_mean_arrival": r"^[^#]*at_mean_arrival",
    "mean_clock_arrival": r"^[^#]*mean_clock_arrival",
    "/opt/": r"^[^#]*/opt/",
}


def helper_words(text):
    return [word for word, pattern in HELPER_PATTERNS.items() if re.search(pattern, text, re.M)]


def read_ports(path):
    ports = {}
    for line in open(path):
        words = line.split()
        if len(words) != 5 or words[0] != "PORT":
            raise ValueError(f"{path}: unreadable line: {line.rstrip()}")
        ports[words[1]] = (words[2], float(words[3]), float(words[4]))
    if not ports:
        raise ValueError(f"{path}: no port")
    return ports


def log_faults(path):
    return [line.rstrip() for line in open(path) if re.match(r"\s*(\[?WARNING|\[?ERROR|Warning|Error)", line, re.I)]


def check_timing(report, folder, work, corners, signoff_report, tolerance, flat_tolerance):
    for corner in corners:
        try:
            block = read_ports(work / f"block_{corner}.ports")
            top = read_ports(work / f"top_{corner}.ports")
        except (OSError, ValueError) as error:
            report.check(f"model_{corner}", False, str(error))
            continue
        faults = log_faults(work / f"top_{corner}.log")
        report.check(f"model_{corner}_read", not faults,
                     f"abstract and model read with the top, {len(faults)} warnings {faults[:3]}")
        worst = {}
        missing = sorted(set(block) ^ set(top))
        for name in sorted(set(block) & set(top)):
            direction, setup, hold = block[name]
            clock = "clk_fabric" if name.startswith("pass_") else "clk_core"
            for side, own, model in (("setup", setup, top[name][1]), ("hold", hold, top[name][2])):
                if abs(own) > 1e29 or abs(model) > 1e29:
                    gap = 0.0 if (abs(own) > 1e29) == (abs(model) > 1e29) else float("inf")
                else:
                    gap = model - own
                key = (clock, direction, side)
                if key not in worst or abs(gap) > abs(worst[key][0]):
                    worst[key] = (gap, name, own, model)
        report.check(f"model_{corner}_ports", not missing, f"{len(block)} ports timed on both sides, not on both {missing[:5]}")
        for (clock, direction, side), (gap, name, own, model) in sorted(worst.items()):
            report.check(f"model_{corner}_{clock}_{direction}_{side}", abs(gap) <= tolerance,
                         f"largest gap {gap * 1000:+.1f} ps at {name} (block {own:.4f} ns, model {model:.4f} ns), "
                         f"tolerance {tolerance * 1000:.0f} ps")

    figures = {}
    if signoff_report is not None:
        try:
            figures = json.loads(pathlib.Path(signoff_report).read_text()).get("figures", {})
        except (OSError, ValueError) as error:
            report.check("signoff_figures", False, f"{signoff_report}: {error}")
    for mode in MODES:
        for corner in corners:
            log = work / f"flat_{mode}_{corner}.log"
            if not log.is_file():
                report.check(f"flat_{mode}_{corner}", False, f"no {log}")
                continue
            text = log.read_text()
            faults = log_faults(log)
            report.check(f"flat_{mode}_{corner}_read", not faults,
                         f"netlist, SDC and SPEF read without the sign-off helper, {len(faults)} warnings {faults[:3]}")
            slack = dict(re.findall(r"^SLACK (setup|hold) (\S+)$", text, re.M))
            if len(slack) != 2:
                report.check(f"flat_{mode}_{corner}", False, f"no slack in {log}")
                continue
            for side in ("setup", "hold"):
                figure = figures.get(f"{side}_slack_{mode}_{corner}_ns")
                if signoff_report is None:
                    report.note(f"flat_{mode}_{corner}_{side}", f"{float(slack[side]):.4f} ns")
                    continue
                good = figure is not None and abs(float(slack[side]) - figure) <= flat_tolerance
                report.check(f"flat_{mode}_{corner}_{side}", good,
                             f"{float(slack[side]):.4f} ns, sign-off {figure} ns, tolerance {flat_tolerance * 1000:.0f} ps")


def write_shift_report(report, folder, work, design, corners, target):
    references = {}
    for corner in corners:
        for line in open(work / f"{design}_shift_{corner}.references"):
            words = line.split()
            if words[:1] == ["REFERENCE"]:
                clock, _, pin, early, late, mean = words[1:]
                references[(clock, corner)] = (pin, (float(early) + float(late)) / 2, float(mean))
    rows = []
    for corner in corners:
        ports = read_ports(work / f"shift_{corner}.ports")
        for name, (direction, setup, hold) in ports.items():
            chain = int(re.search(r"\[(\d+)\]", name).group(1))
            clock = "clk_fabric" if chain == 15 else "clk_core"
            rows.append((chain, direction, corner, name, clock, setup, hold))
    if not rows:
        report.check("shift_report", False, "no scan port timed")
        return
    lines = [
        "Scan ports in shift mode (40 ns on both clocks), from the routed database with sign-off's parasitics",
        "and the hand-off shift SDC. Budgets: input and output delay at most 10.0 ns and at least 0.0 ns,",
        "counted from the reference register's clock arrival, which lies at the mean of its clock's registers.",
        "",
        f"{'port':<14}{'clock':<12}{'corner':<18}{'setup slack':>12}{'hold slack':>12}{'max delay':>11}{'min delay':>11}",
    ]
    for chain, direction, corner, name, clock, setup, hold in sorted(rows, key=lambda row: (row[1], row[0], corners.index(row[2]))):
        lines.append(f"{name:<14}{clock:<12}{corner:<18}{setup:>12.3f}{hold:>12.3f}{10.0 + setup:>11.3f}{-hold:>11.3f}")
    lines += ["", "max delay: the largest input or output delay that still meets setup; min delay: the least that",
              "still meets hold. Reference registers and their clock arrival against the mean, in ns:", ""]
    for (clock, corner), (pin, arrival, mean) in sorted(references.items()):
        lines.append(f"{clock:<12}{corner:<18}{arrival:>8.3f}{mean:>8.3f}{(arrival - mean) * 1000:>+7.1f} ps  {pin}")
    summary = []
    for corner in corners:
        for direction in ("input", "output"):
            chosen = [row for row in rows if row[2] == corner and row[1] == direction]
            if chosen:
                summary.append(f"{corner} {direction}s: worst setup slack {min(row[5] for row in chosen):.3f} ns, "
                               f"worst hold slack {min(row[6] for row in chosen):.3f} ns")
    lines += ["", *summary, ""]
    pathlib.Path(target).write_text("\n".join(lines))
    report.note("shift_ports", f"{len(rows)} port and corner pairs in {target}; " + "; ".join(summary))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["views", "timing", "shift"])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--design", required=True, help="the block's design name, which names its views")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--srams", type=int, help="SRAMs placed in the block")
    parser.add_argument("--tech", help="technology LEF")
    parser.add_argument("--sram-gds", help="the kit's GDS of the SRAM")
    parser.add_argument("--pin-order", type=pathlib.Path, help="committed pass-through pin order")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run that gave the parasitics")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns between model and block")
    parser.add_argument("--flat-tolerance", type=float, default=0.005, help="ns between flat timing and sign-off")
    args = parser.parse_args()
    if args.step == "views" and args.srams is None:
        parser.error("the views step needs --srams")

    report = Report()
    work = args.folder / "work" / "check"
    try:
        if args.step == "views":
            check_files(report, args.folder, args.design, args.corners, args.pin_order)
            check_lef(report, args.folder, args.design, args.tech)
            check_gds(report, args.folder, args.design, args.srams, args.sram_gds)
        elif args.step == "timing":
            check_timing(report, args.folder, work, args.corners, args.signoff_report,
                         args.tolerance, args.flat_tolerance)
        else:
            write_shift_report(report, args.folder, args.folder / "work", args.design, args.corners,
                               args.folder / f"{args.design}_shift_ports.txt")
    except (OSError, ValueError, AttributeError, StopIteration) as error:
        report.check("check", False, f"{type(error).__name__}: {error}")
    print(f"{'FAIL' if report.failures else 'PASS'} handoff {args.step}: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

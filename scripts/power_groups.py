#!/usr/bin/env python3
"""Per-instance power of a signed-off layout by cell class, by register group and by clock gate."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PREFIXES = ("u_mvr.",)
TOLERANCE = 0.001

# cell classes in order, the first match wins
CELL_CLASSES = (
    ("flops", r"^sg13g2_s?df", None),
    ("clock gates", r"^sg13g2_s?lgcp", None),
    ("SRAMs", r"^RM_", None),
    ("tie, antenna and fill", r"^sg13g2_(tie|antenna|fill|decap)", None),
    ("spare cells", None, r"^spare_"),
    ("clock buffers, leaf", None, r"^clkbuf_leaf_"),
    ("clock buffers, other levels", None, r"^(clkbuf|clkload|delaybuf)_"),
    ("clock buffers, SRAM branch", None, r"^sram_clock_"),
    ("repair buffers, timing", None, r"^(rebuffer|split|eco_buffer)\d*$"),
    ("repair buffers, slew, load and fanout", None, r"^(load_slew|fanout|max_cap|wire)\d+$"),
    ("port buffers", None, r"^(input|output)\d+$"),
    ("hold buffers", None, r"^hold\d+$"),
    ("scan buffers", None, r"^scan_(en_tree|in_buffer|out_buffer)_"),
    ("other logic", None, None),
)
CLOCK_BUFFER_CLASSES = ("clock buffers, leaf", "clock buffers, other levels", "clock buffers, SRAM branch")

# register groups of the flops. A flop that matches two patterns stops the script, and one that
# matches none is counted under other.
REGISTER_GROUPS = (
    ("lane datapath: levels, slopes, differences, current, start vectors, tags",
     r"(^|\.)u_datapath\.(row_level|row_slope|difference|current|start_x|start_y|tag_early|tag_late|g_gates\.(input|fifth|sixth)_[xy])\b"),
    ("lane datapath: tree and Booth digits, step, outputs",
     r"(^|\.)u_datapath\.(digits|gain_booth|u_dot|u_step|out_\w+|valid)\b"),
    ("window: read captures, first and second read, selected data",
     r"(^|\.)u_window\."),
    ("ingest and line store",
     r"^u_(ingest|line_store)\."),
    ("pass-through",
     r"^u_pass_through\."),
    ("lane control",
     r"(^|\.)u_lane_\d+\.(u_control\.|[a-z]\w*[\[$])"),
    ("packer",
     r"^u_packer\."),
)
OTHER_GROUP = "other"

# units of the synthesized logic, the first match wins. Repair, hold and port buffers have flat
# names, so they are counted as cell classes instead.
LOGIC_UNITS = (
    ("lane datapath", r"(^|\.)u_datapath\."),
    ("window", r"(^|\.)u_window\."),
    ("lane control", r"(^|\.)u_lane_\d+\.u_control\."),
    ("lane, other", r"(^|\.)u_lane_\d+\."),
    ("ingest", r"^u_ingest\."),
    ("line store", r"^u_line_store\."),
    ("packer", r"^u_packer\."),
    ("pass-through", r"^u_pass_through\."),
)
OUTSIDE_UNITS = "outside the units"

NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
NETLIST_PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s,{}]+)\s*\)")
NETLIST_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


class Failure(Exception):
    pass


def strip_prefix(name):
    for prefix in PREFIXES:
        if name.startswith(prefix):
            return name[len(prefix):]
    return name


def read_instances(path):
    if not path.is_file():
        raise Failure(f"{path}: no such file")
    instances = []
    seen = set()
    sums = [0.0, 0.0]
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                internal, switching, leakage, total = (float(fields[column]) for column in index[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}") from None
            if not name or not cell or not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            name = strip_prefix(name)
            if name in seen:
                raise Failure(f"{path}:{number}: instance {name} listed twice")
            seen.add(name)
            instances.append((name, cell, total))
            sums[0] += internal + switching + leakage
            sums[1] += total
    if not instances:
        raise Failure(f"{path}: no instances")
    check_total(f"{path}: internal, switching and leakage power", sums[0], sums[1])
    return instances


def check_total(what, value, expected):
    if abs(value - expected) > TOLERANCE * abs(expected):
        raise Failure(f"{what} add up to {value * 1e3:.4f} mW against {expected * 1e3:.4f} mW")


def read_report_total(path):
    if not path.is_file():
        raise Failure(f"{path}: no sign-off report (give --report, or --no-report to skip this total)")
    try:
        figures = json.loads(path.read_text())["figures"]
        return float(figures["power_mw"]) * 1e-3
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power_mw figure ({error})") from None


def cell_class(name, cell):
    for label, cell_pattern, name_pattern in CELL_CLASSES:
        if cell_pattern and not re.search(cell_pattern, cell):
            continue
        if name_pattern and not re.search(name_pattern, name):
            continue
        return label
    raise AssertionError("the last class takes every cell")


def register_group(name):
    groups = [label for label, pattern in REGISTER_GROUPS if re.search(pattern, name)]
    if len(groups) > 1:
        raise Failure(f"flop {name} matches the groups {', '.join(groups)}")
    return groups[0] if groups else OTHER_GROUP


# clock connections of the netlist
def read_netlist(path):
    if not path.is_file():
        raise Failure(f"{path}: no such file")
    drivers = {}
    clock_sinks = []
    cells = {}
    for match in NETLIST_INSTANCE.finditer(path.read_text()):
        cell, name, body = match.groups()
        if cell in NETLIST_KEYWORDS:
            continue
        name = strip_prefix(name.lstrip("\\"))
        pins = {pin: net.lstrip("\\") for pin, net in NETLIST_PIN.findall(body)}
        cells[name] = cell
        if re.match(r"sg13g2_(buf|inv)_", cell) and "A" in pins:
            output = pins.get("X", pins.get("Y"))
            if output:
                drivers[output] = (name, pins["A"], False)
        elif re.match(r"sg13g2_s?lgcp", cell) and "CLK" in pins and "GCLK" in pins:
            drivers[pins["GCLK"]] = (name, pins["CLK"], True)
            clock_sinks.append((name, pins["CLK"]))
        elif re.match(r"sg13g2_s?df", cell) and "CLK" in pins:
            clock_sinks.append((name, pins["CLK"]))
        elif cell.startswith("RM_") and "A_CLK" in pins:
            clock_sinks.append((name, pins["A_CLK"]))
    if not cells:
        raise Failure(f"{path}: no cell instances")
    return cells, drivers, clock_sinks


def trace_clocks(netlist):
    """Nearest clock gate (or the root net) of every clock sink and every cell that carries a clock."""
    cells, drivers, clock_sinks = netlist
    nets = {}

    def source(net):
        chain = []
        while net not in nets and net in drivers:
            if net in chain:
                raise Failure(f"the clock net {net} drives itself through buffers")
            chain.append(net)
            net = drivers[net][1]
        if net not in nets:
            nets[net] = f"no gate ({net})"
        for upstream in reversed(chain):
            name, _, is_gate = drivers[upstream]
            nets[upstream] = name if is_gate else nets[drivers[upstream][1]]
        return nets[net]

    domain = {name: source(net) for name, net in clock_sinks}
    carriers = {}
    for net, (name, input_net, is_gate) in drivers.items():
        if net in nets:
            carriers[name] = source(input_net)
    return cells, domain, carriers


def gate_kind(name):
    if name.startswith("no gate"):
        return name
    name = re.sub(r"\.u_cell$", "", name)
    name = re.sub(r"^g_lane_\d+\.", "", name)
    name = re.sub(r"u_lane_\d+", "u_lane_*", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def logic_unit(name):
    for label, pattern in LOGIC_UNITS:
        if re.search(pattern, name):
            return label
    return OUTSIDE_UNITS


def add(table, row, power):
    count, total = table.get(row, (0, 0.0))
    table[row] = (count + 1, total + power)


def analyse(instances_path, report_path, netlist_path, notes):
    instances = read_instances(instances_path)
    total = sum(power for _, _, power in instances)
    if report_path is not None:
        check_total(f"{instances_path}: the instances", total, read_report_total(report_path))

    classes = {label: (0, 0.0) for label, _, _ in CELL_CLASSES}
    groups = {label: (0, 0.0) for label, _ in REGISTER_GROUPS}
    groups[OTHER_GROUP] = (0, 0.0)
    units = {label: (0, 0.0) for label, _ in LOGIC_UNITS}
    units[OUTSIDE_UNITS] = (0, 0.0)
    unmatched = []
    by_name = {}
    for name, cell, power in instances:
        label = cell_class(name, cell)
        add(classes, label, power)
        by_name[name] = (cell, label, power)
        if label == "flops":
            group = register_group(name)
            add(groups, group, power)
            if group == OTHER_GROUP:
                unmatched.append(name)
        elif label == "other logic":
            add(units, logic_unit(name), power)

    check_total(f"{instances_path}: the cell classes", sum(power for _, power in classes.values()), total)
    check_total(f"{instances_path}: the register groups", sum(power for _, power in groups.values()),
                classes["flops"][1])
    if unmatched:
        notes.append((f"{instances_path}: {len(unmatched)} flops match no register group", unmatched))

    check_total(f"{instances_path}: the logic units", sum(power for _, power in units.values()),
                classes["other logic"][1])
    tables = [("Power by cell class", classes), ("Flops by register group", groups),
              ("Other logic by unit", units)]
    if netlist_path is not None:
        tables += clock_tables(instances_path, netlist_path, by_name, notes)
    return tables


def clock_tables(instances_path, netlist_path, by_name, notes):
    cells, domain, carriers = trace_clocks(read_netlist(netlist_path))
    flops = [name for name, (_, label, _) in by_name.items() if label in ("flops", "clock gates")]
    absent = [name for name in flops if name not in cells]
    if absent:
        raise Failure(f"{netlist_path}: {len(absent)} flops and clock gates of {instances_path} are not in the "
                      f"netlist, such as {absent[0]}")

    gates = {}
    flops_by_gate = {}
    buffers_by_gate = {}
    for name, source in domain.items():
        cell, label, power = by_name.get(name, (None, None, 0.0))
        if label == "flops":
            add(flops_by_gate, gate_kind(source), power)
        elif label == "clock gates":
            add(gates, gate_kind(name), power)
    for name, source in carriers.items():
        if name in by_name and by_name[name][1] != "clock gates":
            add(buffers_by_gate, gate_kind(source), by_name[name][2])

    unnamed = sorted(name for name in carriers if name in by_name and by_name[name][1] not in
                     CLOCK_BUFFER_CLASSES + ("clock gates",))
    if unnamed:
        notes.append((f"{netlist_path}: {len(unnamed)} cells carry a clock but are not named as clock buffers",
                      [f"{name} ({by_name[name][1]})" for name in unnamed]))
    stray = sorted(name for name, (_, label, _) in by_name.items()
                   if label in CLOCK_BUFFER_CLASSES and name not in carriers)
    if stray:
        notes.append((f"{netlist_path}: {len(stray)} cells named as clock buffers carry no clock", stray))

    return [("Clock gates by kind", dict(sorted(gates.items()))),
            ("Flops by nearest clock gate", dict(sorted(flops_by_gate.items()))),
            ("Clock buffers by nearest clock gate", dict(sorted(buffers_by_gate.items())))]


FIRST_COLUMN = {
    "Power by cell class": "Cell class",
    "Flops by register group": "Register group",
    "Other logic by unit": "Unit",
    "Clock gates by kind": "Clock gate",
    "Flops by nearest clock gate": "Nearest clock gate",
    "Clock buffers by nearest clock gate": "Nearest clock gate",
}


def mean_uw(count, power):
    return power / count * 1e6 if count else 0.0


def single_rows(table):
    rows = [(row, count, power) for row, (count, power) in table.items()]
    rows.append(("total", sum(count for _, count, _ in rows), sum(power for _, _, power in rows)))
    return rows


def compare_rows(before, after):
    rows = []
    for row in list(before) + [row for row in after if row not in before]:
        rows.append((row, *before.get(row, (0, 0.0)), *after.get(row, (0, 0.0))))
    count_a = sum(row[1] for row in rows)
    power_a = sum(row[2] for row in rows)
    count_b = sum(row[3] for row in rows)
    power_b = sum(row[4] for row in rows)
    rows.append(("total", count_a, power_a, count_b, power_b))
    return rows


def write_rst(title, header, lines, out):
    out.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
    for line in [header] + lines:
        out.write(f"   * - {line[0]}\n")
        for cell in line[1:]:
            out.write(f"     - {cell}\n")
    out.write("\n")


def emit_single(tables, style, out):
    if style == "csv":
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["table", "row", "instances", "power_mw", "mean_uw"])
        for title, table in tables:
            for row, count, power in single_rows(table):
                writer.writerow([title, row, count, f"{power * 1e3:.4f}", f"{mean_uw(count, power):.3f}"])
        return
    for title, table in tables:
        lines = [[row, f"{count:,}", f"{power * 1e3:.2f}", f"{mean_uw(count, power):.2f}"]
                 for row, count, power in single_rows(table)]
        write_rst(title, [FIRST_COLUMN[title], "Instances", "mW", "Mean uW"], lines, out)


def emit_compare(before, after, names, style, out):
    titles = [title for title, _ in before] + [title for title, _ in after if title not in dict(before)]
    before, after = dict(before), dict(after)
    if style == "csv":
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["table", "row", "instances_before", "power_mw_before", "instances_after",
                         "power_mw_after", "instances_change", "power_mw_change"])
        for title in titles:
            for row, count_a, power_a, count_b, power_b in compare_rows(before.get(title, {}), after.get(title, {})):
                writer.writerow([title, row, count_a, f"{power_a * 1e3:.4f}", count_b, f"{power_b * 1e3:.4f}",
                                 count_b - count_a, f"{(power_b - power_a) * 1e3:.4f}"])
        return
    for title in titles:
        lines = [[row, f"{count_a:,}", f"{power_a * 1e3:.2f}", f"{count_b:,}", f"{power_b * 1e3:.2f}",
                  f"{count_b - count_a:+,}", f"{(power_b - power_a) * 1e3:+.2f}"]
                 for row, count_a, power_a, count_b, power_b in compare_rows(before.get(title, {}),
                                                                            after.get(title, {}))]
        header = [FIRST_COLUMN[title], f"Instances ({names[0]})", f"mW ({names[0]})", f"Instances ({names[1]})",
                  f"mW ({names[1]})", "Instances change", "mW change"]
        write_rst(title, header, lines, out)


def default_report(instances_path):
    # build/signoff/<level>/power/instances.tsv beside build/signoff/<level>/report.json
    return instances_path.resolve().parent.parent / "report.json"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Power of a signed-off layout by cell class and register group.")
    parser.add_argument("instances", nargs="?", type=Path, help="instances.tsv of the power check")
    parser.add_argument("--compare", nargs=2, type=Path, metavar=("BEFORE", "AFTER"),
                        help="two instances.tsv files, before and after")
    parser.add_argument("--format", choices=("rst", "csv"), default="rst")
    parser.add_argument("--netlist", action="append", type=Path, default=[],
                        help="routed netlist of each file in the same order, for the clock gate tables")
    parser.add_argument("--report", action="append", type=Path, default=[],
                        help="sign-off report.json of each file (default: beside the power folder)")
    parser.add_argument("--no-report", action="store_true", help="do not compare with the sign-off total")
    parser.add_argument("--verbose", action="store_true", help="list unmatched flops and clock naming mismatches")
    arguments = parser.parse_args(argv)

    paths = arguments.compare or ([arguments.instances] if arguments.instances else [])
    if len(paths) == 0 or (arguments.compare and arguments.instances):
        parser.error("give one instances file, or two with --compare")
    if arguments.netlist and len(arguments.netlist) != len(paths):
        parser.error(f"give --netlist once for each of the {len(paths)} instances files")
    if arguments.report and (arguments.no_report or len(arguments.report) != len(paths)):
        parser.error(f"give --report once for each of the {len(paths)} instances files, or --no-report")

    notes = []
    try:
        results = []
        for position, path in enumerate(paths):
            report = None
            if not arguments.no_report:
                report = arguments.report[position] if arguments.report else default_report(path)
            netlist = arguments.netlist[position] if arguments.netlist else None
            results.append(analyse(path, report, netlist, notes))
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    if arguments.compare:
        names = [path.resolve().parent.parent.name for path in paths]
        if names[0] == names[1] or not all(names):
            names = ["before", "after"]
        emit_compare(results[0], results[1], names, arguments.format, sys.stdout)
    else:
        emit_single(results[0], arguments.format, sys.stdout)
    for message, names in notes:
        print(message, file=sys.stderr)
        if arguments.verbose:
            for name in names:
                print(f"  {name}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Fail on any instance of a cell outside the restricted kit, in a Verilog netlist, a DEF or a GDS.

Exit 0 when every file is clean, 1 when an off-list instance is found, 2 when a file or the
cell list cannot be read.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return path.read_text()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise Unreadable(f"{path}: {error}") from error


def kind_of(path):
    name = path.name.lower()
    if name.endswith(".gz"):
        name = name[:-3]
    for suffix, kind in ((".v", "verilog"), (".vg", "verilog"), (".sv", "verilog"), (".def", "def"),
                         (".gds", "gds"), (".gds2", "gds"), (".gdsii", "gds")):
        if name.endswith(suffix):
            return kind
    raise Unreadable(f"{path}: unknown file type (expected .v, .def or .gds)")


VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|.", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "wand", "wor", "tri0", "tri1", "genvar", "specparam", "defparam"}
HARMLESS_DIRECTIVE = re.compile(r"`(timescale|default_nettype|celldefine|endcelldefine|resetall)\b[^\n]*")


def verilog_statements(text, path):
    text = HARMLESS_DIRECTIVE.sub(" ", text)
    words = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if match is None:
            raise Unreadable(f"{path}: unreadable text at offset {position}")
        word = match.group()
        position = match.end()
        if word.isspace() or word.startswith(("//", "/*", "(*")):
            continue
        if word == "`":
            raise Unreadable(f"{path}: compiler directives are not expected in a netlist")
        words.append(word)
    statement = []
    for word in words:
        if word in ("endmodule",) and not statement:
            yield [word]
            continue
        statement.append(word)
        if word == ";":
            yield statement
            statement = []
    if statement:
        raise Unreadable(f"{path}: text after the last ';'")


def verilog_instances(path):
    """(cell, instance) pairs of every leaf instance, over all modules of the file."""
    text = read_text(path)
    modules = set()
    found = []
    inside = None
    for statement in verilog_statements(text, path):
        head = statement[0]
        if head in ("module", "macromodule"):
            if inside is not None or len(statement) < 3:
                raise Unreadable(f"{path}: malformed module header")
            inside = statement[1]
            modules.add(inside)
            continue
        if head == "endmodule":
            if inside is None:
                raise Unreadable(f"{path}: endmodule without module")
            inside = None
            continue
        if inside is None:
            raise Unreadable(f"{path}: '{' '.join(statement[:4])}' outside a module")
        if head in DECLARATIONS:
            continue
        cell = head
        rest = statement[1:]
        if rest and rest[0] == "#":
            depth = 0
            for index, word in enumerate(rest[1:], start=1):
                depth += word == "("
                depth -= word == ")"
                if depth == 0:
                    rest = rest[index + 1:]
                    break
            else:
                raise Unreadable(f"{path}: unclosed parameter list of {cell}")
        if not rest or not re.match(r"[A-Za-z_\\]", rest[0]) or len(rest) < 2 or rest[1] not in ("(", "["):
            raise Unreadable(f"{path}: cannot read statement '{' '.join(statement[:6])}'")
        found.append((cell, rest[0], inside))
    if inside is not None:
        raise Unreadable(f"{path}: module {inside} has no endmodule")
    if not modules:
        raise Unreadable(f"{path}: no module found")
    return [(cell, f"{module}/{name}") for cell, name, module in found if cell not in modules]


def def_instances(path):
    text = read_text(path)
    if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    found = []
    for entry in entries:
        match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise Unreadable(f"{path}: cannot read component '{entry[:60]}'")
        found.append((match.group(2), match.group(1)))
    if len(found) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS declares {section.group(1)} but lists {len(found)}")
    return found


def gds_instances(path, allowed, is_kit_cell):
    """Walk the hierarchy from every top cell, stopping at allowed cells."""
    try:
        import klayout.db as db
    except ImportError as error:
        raise Unreadable(f"{path}: the klayout Python module is needed for GDS ({error})") from error
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}") from error
    tops = list(layout.top_cells())
    if not tops:
        raise Unreadable(f"{path}: no top cell")
    found = []
    seen = set()
    pending = [top.cell_index() for top in tops]
    while pending:
        parent = layout.cell(pending.pop())
        for instance in parent.each_inst():
            child = layout.cell(instance.cell_index)
            name = child.name
            if name in allowed or is_kit_cell(name):
                place = instance.dcplx_trans.disp
                found.append((name, f"{parent.name} at ({place.x:.3f}, {place.y:.3f})"))
                continue
            if child.cell_index() not in seen:
                seen.add(child.cell_index())
                pending.append(child.cell_index())
    return found


def read_list(path):
    names = set()
    for line in read_text(path).splitlines():
        if line.strip() and not line.startswith("#"):
            names.add(line.split()[0])
    if not names:
        raise Unreadable(f"{path}: empty cell list")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default="build/kit", help="folder with allowed_cells.txt and removed.txt")
    parser.add_argument("--limit", type=int, default=50, help="instances listed for each cell")
    parser.add_argument("files", nargs="+", type=Path)
    options = parser.parse_args()

    try:
        allowed = read_list(Path(options.kit) / "allowed_cells.txt")
        removed = read_list(Path(options.kit) / "removed.txt")
    except Unreadable as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2

    # in a GDS, names of the kit's own libraries tell cells from via and hierarchy cells
    kit_pattern = re.compile(r"(sg13g2_|RM_IHPSG13_)\w*")

    def is_kit_cell(name):
        return name in allowed or name in removed or bool(kit_pattern.fullmatch(name))

    status = 0
    for path in options.files:
        try:
            kind = kind_of(path)
            if kind == "verilog":
                instances = verilog_instances(path)
            elif kind == "def":
                instances = def_instances(path)
            else:
                instances = gds_instances(path, allowed, is_kit_cell)
        except Unreadable as error:
            print(f"ERROR: {error}", file=sys.stderr)
            status = 2
            continue

        offenders = defaultdict(list)
        for cell, instance in instances:
            if cell not in allowed:
                offenders[cell].append(instance)
        if not offenders:
            print(f"{path}: {len(instances)} instances, none off the list")
            continue
        status = max(status, 1)
        total = sum(len(names) for names in offenders.values())
        print(f"{path}: {total} off-list instances of {len(offenders)} cells")
        for cell in sorted(offenders):
            names = offenders[cell]
            print(f"  {cell} ({len(names)})")
            for name in names[:options.limit]:
                print(f"    {name}")
            if len(names) > options.limit:
                print(f"    ... {len(names) - options.limit} more")
    return status


if __name__ == "__main__":
    sys.exit(main())

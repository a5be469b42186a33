#!/usr/bin/env python3
"""Build the restricted IHP SG13G2 core-cell views under build/kit by removing off-list cells.

The removed set is derived from the slow Liberty by function and must match the cell families
of the yield-approved list exactly, and every corner must agree, or nothing is written.
"""

import argparse
import os
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# families named by the approved list, as a cross-check of the derived set
EXPECTED = [
    (r"sg13g2_(and4|nand4|nor4|or4)_\d+", "four-input gate"),
    (r"sg13g2_a221oi_\d+", "wide aoi/oai"),
    (r"sg13g2_mux4_\d+", "wide mux"),
    (r"sg13g2_(ebufn|einvn)_\d+", "tri-state"),
    (r"sg13g2_(dlh|dll)\w*", "latch"),
    (r"sg13g2_dlygate\w*", "delay cell"),
    (r"sg13g2_(buf|inv)_16", "16x drive"),
]

# fail on any family of the list that the kit does not have
REQUIRED = ["sg13g2_and4_1", "sg13g2_nand4_1", "sg13g2_nor4_1", "sg13g2_or4_1", "sg13g2_a221oi_1",
            "sg13g2_mux4_1", "sg13g2_ebufn_2", "sg13g2_einvn_2", "sg13g2_dlhq_1", "sg13g2_dllr_1",
            "sg13g2_dlygate4sd3_1", "sg13g2_buf_16", "sg13g2_inv_16"]
KEPT = ["sg13g2_a22oi_1", "sg13g2_sdfrbp_1", "sg13g2_slgcp_1", "sg13g2_lgcp_1", "sg13g2_fill_1",
        "sg13g2_decap_4", "sg13g2_antennanp", "sg13g2_dfrbp_1", "sg13g2_buf_8", "sg13g2_tiehi"]


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable Liberty at offset {position}")
        word = match.group()
        if not (word.isspace() or word.startswith(("/*", "//", "\\"))):
            yield word, match.start(), match.end()
        position = match.end()


def parse_liberty(text):
    stream = list(tokens(text))
    root = Group("file", [], 0)
    stack = [root]
    index = 0
    while index < len(stream):
        word, start, end = stream[index]
        if word == "}":
            if len(stack) == 1:
                raise ValueError(f"unbalanced brace at offset {start}")
            stack.pop().end = end
            index += 1
            continue
        if index + 1 >= len(stream):
            raise ValueError(f"truncated Liberty near offset {start}")
        following = stream[index + 1][0]
        if following == ":":
            values = []
            index += 2
            while index < len(stream) and stream[index][0] != ";":
                if stream[index][0] in "{}":
                    raise ValueError(f"attribute {word} not closed at offset {start}")
                values.append(stream[index][0])
                index += 1
            stack[-1].attributes[word] = " ".join(values).strip('"')
            index += 1
        elif following == "(":
            args = []
            index += 2
            while index < len(stream) and stream[index][0] != ")":
                if stream[index][0] != ",":
                    args.append(stream[index][0].strip('"'))
                index += 1
            index += 1
            if index < len(stream) and stream[index][0] == "{":
                group = Group(word, args, start)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(word, args)
                if index < len(stream) and stream[index][0] == ";":
                    index += 1
        else:
            raise ValueError(f"unexpected '{word}' at offset {start}")
    if len(stack) != 1:
        raise ValueError("Liberty ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError("expected exactly one library group")
    return libraries[0]


def evaluate(expression, values):
    text = expression.replace("'", " ' ")
    text = re.sub(r"[A-Za-z_]\w*", lambda match: f" {int(values[match.group()])} ", text)
    text = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    text = re.sub(r"\)\s*\(", ") and (", text)
    text = re.sub(r"(\d)\s+(?=\d|\(|not)", r"\1 and ", text)
    if "'" in text:
        raise ValueError(f"postfix inversion not handled in '{expression}'")
    return bool(eval(text, {"__builtins__": {}}))


def truth_count(function, inputs):
    count = 0
    for code in range(1 << len(inputs)):
        values = {name: (code >> bit) & 1 for bit, name in enumerate(inputs)}
        count += evaluate(function, values)
    return count


def first_delay(pin):
    for timing in pin.children("timing"):
        for table in timing.children("cell_rise"):
            values = table.attributes.get("values")
            if values:
                return float(values[0].replace('"', "").split(",")[0])
    return None


def describe(cell):
    pins = cell.children("pin") + cell.children("bus")
    inputs = [pin.args[0] for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") in ("output", "inout")]
    return {
        "name": cell.args[0],
        "inputs": inputs,
        "outputs": outputs,
        "latch": bool(cell.children("latch") or cell.children("latch_bank")),
        "flop": bool(cell.children("ff") or cell.children("ff_bank")),
        "statetable": bool(cell.children("statetable")),
        "clock_gate": "clock_gating_integrated_cell" in cell.attributes,
        "three_state": any("three_state" in pin.attributes for pin in outputs),
    }


def classify(cells):
    """Reason for removal of each off-list cell, keyed by name."""
    removed = {}
    buffers = {}
    inverters = {}
    for cell in cells:
        info = describe(cell)
        name = info["name"]
        if not info["outputs"]:
            continue
        if info["clock_gate"]:
            continue
        if info["latch"] or (info["statetable"] and not info["flop"]):
            removed[name] = "latch"
            continue
        if info["flop"]:
            continue
        if info["three_state"]:
            removed[name] = "tri-state"
            continue
        functions = [pin.attributes.get("function") for pin in info["outputs"]]
        if len(functions) != 1 or functions[0] is None:
            continue
        function = functions[0]
        inputs = info["inputs"]
        if len(inputs) > 4:
            removed[name] = "wide mux" if "mux" in cell.attributes.get("cell_footprint", "") else "wide aoi/oai"
            continue
        if len(inputs) == 4 and truth_count(function, inputs) in (1, 15):
            removed[name] = "four-input gate"
            continue
        if len(inputs) == 1:
            pin = info["outputs"][0]
            ones = truth_count(function, inputs)
            if ones == 1 and evaluate(function, {inputs[0]: 1}):
                buffers[name] = pin
            elif ones == 1:
                inverters[name] = pin

    # delay cells are buffers at least twice as slow as the fastest buffer of the same drive
    delays = {name: first_delay(pin) for name, pin in buffers.items()}
    if None in delays.values():
        raise ValueError("a buffer has no cell_rise table")
    for name, delay in delays.items():
        drive = buffers[name].attributes["max_capacitance"]
        fastest = min(other for peer, other in delays.items() if buffers[peer].attributes["max_capacitance"] == drive)
        if delay >= 2 * fastest:
            removed[name] = "delay cell"

    # 16x drive, measured against the weakest cell of the same function
    for family in (buffers, inverters):
        drive = {name: float(pin.attributes["max_capacitance"]) for name, pin in family.items()
                 if name not in removed}
        weakest = min(drive.values())
        for name, capacitance in drive.items():
            if capacitance >= 16 * weakest - 1e-9:
                removed[name] = "16x drive"
    return removed


def cross_check(names, removed):
    problems = []
    for name in sorted(names):
        expected = next((reason for pattern, reason in EXPECTED if re.fullmatch(pattern, name)), None)
        derived = removed.get(name)
        if expected != derived:
            problems.append(f"{name}: by function {derived or 'kept'}, by the list {expected or 'kept'}")
    for name in REQUIRED:
        if name not in removed:
            problems.append(f"{name}: expected on the removed list but not derived or not in the kit")
    for name in KEPT:
        if name not in names or name in removed:
            problems.append(f"{name}: must stay in the restricted kit")
    return problems


def strip_liberty(text, library, removed):
    spans = sorted((cell.start, cell.end) for cell in library.children("cell") if cell.args[0] in removed)
    pieces = []
    position = 0
    for start, end in spans:
        line_start = text.rfind("\n", 0, start) + 1
        if text[line_start:start].strip():
            raise ValueError(f"cell group does not start its line at offset {start}")
        line_end = text.find("\n", end)
        line_end = len(text) if line_end < 0 else line_end + 1
        pieces.append(text[position:line_start])
        position = line_end
    pieces.append(text[position:])
    return "".join(pieces)


def strip_lef(text, removed):
    macros = list(re.finditer(r"^MACRO\s+(\S+)\s*$.*?^END\s+\1\s*$\n?", text, re.M | re.S))
    declared = set(re.findall(r"^MACRO\s+(\S+)", text, re.M))
    if {match.group(1) for match in macros} != declared:
        raise ValueError("a MACRO block in the LEF has no matching END")
    missing = set(removed) - declared
    if missing:
        raise ValueError(f"LEF lacks removed cells: {', '.join(sorted(missing))}")
    kept = text
    for match in reversed(macros):
        if match.group(1) in removed:
            kept = kept[:match.start()] + kept[match.end():]
    return kept, declared


def cell_names(library):
    return [cell.args[0] for cell in library.children("cell")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", default="build/kit")
    options = parser.parse_args()

    lib_dir = Path(options.pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
    lef_file = Path(options.flow_home) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
    out = Path(options.out)

    texts = {}
    libraries = {}
    for corner in CORNERS:
        path = lib_dir / f"sg13g2_stdcell_{corner}.lib"
        texts[corner] = path.read_text()
        try:
            libraries[corner] = parse_liberty(texts[corner])
        except ValueError as error:
            sys.exit(f"{path}: {error}")

    # removal follows the slow corner, and the others must agree
    reference = libraries[CORNERS[0]]
    removed = classify(reference.children("cell"))
    names = cell_names(reference)
    problems = cross_check(names, removed)
    for corner in CORNERS[1:]:
        if sorted(cell_names(libraries[corner])) != sorted(names):
            problems.append(f"{corner}: cell set differs from {CORNERS[0]}")
        elif classify(libraries[corner].children("cell")) != removed:
            problems.append(f"{corner}: derived removals differ from {CORNERS[0]}")
    lef_text = lef_file.read_text()
    try:
        lef_kept, lef_names = strip_lef(lef_text, removed)
    except ValueError as error:
        problems.append(f"{lef_file}: {error}")
    else:
        if lef_names != set(names):
            problems.append(f"{lef_file}: cell set differs from the Liberty")
    if problems:
        sys.exit("restricted kit not written:\n  " + "\n  ".join(problems))

    allowed = sorted(set(names) - set(removed))
    kept_texts = {}
    for corner in CORNERS:
        kept_texts[corner] = strip_liberty(texts[corner], libraries[corner], removed)
        if sorted(cell_names(parse_liberty(kept_texts[corner]))) != allowed:
            sys.exit(f"{corner}: restricted Liberty does not hold exactly the allowed cells")
    if sorted(re.findall(r"^MACRO\s+(\S+)", lef_kept, re.M)) != allowed:
        sys.exit("restricted LEF does not hold exactly the allowed cells")

    # write the views
    (out / "lib").mkdir(parents=True, exist_ok=True)
    (out / "lef").mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        (out / "lib" / f"sg13g2_stdcell_{corner}.lib").write_text(kept_texts[corner])
    (out / "lef" / "sg13g2_stdcell.lef").write_text(lef_kept)

    allowed.append(SRAM)
    (out / "allowed_cells.txt").write_text("\n".join(allowed) + "\n")
    (out / "removed.txt").write_text("".join(f"{name}\t{removed[name]}\n" for name in sorted(removed)))
    print(f"restricted kit in {out}: {len(names) - len(removed)} of {len(names)} cells kept, {len(removed)} removed")


if __name__ == "__main__":
    main()

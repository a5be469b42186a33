#!/usr/bin/env python3
"""Prove a netlist of mvr equal to the RTL with eqcheck, scan outputs left out.

An x of the RTL is free, so the netlist must agree with the RTL whatever value the
x takes. Registers are matched in mode settled, from any power-up, since synthesis
drops register bits that nothing reads and stores registers that reset to 1 as
their complement (the restricted library has no flop with a set pin); --paired
asks for register by register instead. eqcheck refuses paths through symbolic
links and inputs in its own folder, so the job runs in the real path of the work
folder, with every input copied to in/.
"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
UNKNOWN_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\(", re.M)
D_PIN = re.compile(r"\.D\(\s*(\\\S+ |[^\s()]+)\s*\)")
REGISTER_TAG = re.compile(r"\$_[A-Z]*DFF[A-Z]*_[A-Z0-9]+_$")
EXCEPTED_PORT = "excepted_d"


def drop_output(text, port, top):
    """Turn an output port of the top into an inner wire, keeping its drivers."""
    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;)", re.M)
    if len(declaration.findall(text)) != 1:
        raise SystemExit(f"the netlist does not declare output {port} exactly once")
    text = declaration.sub(r"\1wire\2", text)
    header = re.compile(rf"(module\s+{top}\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        raise SystemExit(f"the netlist has no module {top}")
    ports = [name.strip() for name in match.group(2).split(",")]
    if port not in ports:
        raise SystemExit(f"{port} is not in the port list of {top}")
    kept = ", ".join(name for name in ports if name != port)
    return text[:match.start(2)] + kept + text[match.end(2):]


def flip_flops(libraries):
    cells = set()
    for library in libraries:
        text = library.read_text()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)", text, re.M)]
        for position in (match.start() for match in re.finditer(r"^\s*ff\s*\(", text, re.M)):
            owners = [name for start, name in starts if start < position]
            if owners:
                cells.add(owners[-1])
    return cells


def cut_excepted(text, patterns, flops, top):
    # eqcheck cannot leave out a compare point, so the D pin of each matched register is
    # moved to a new input in both netlists, and the register stays paired
    matchers = [re.compile(".*".join(map(re.escape, pattern.split("*")))) for pattern in patterns]
    registers = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) not in flops:
            continue
        name = REGISTER_TAG.sub("", match.group(2).strip().lstrip("\\"))
        if any(matcher.fullmatch(name) for matcher in matchers):
            registers[name] = (match.end(), text.index(");", match.end()))
    if re.search(rf"\b{EXCEPTED_PORT}\b", text):
        raise SystemExit(f"the netlist already has a net named {EXCEPTED_PORT}")

    edits = []
    for bit, name in enumerate(sorted(registers)):
        pins = list(D_PIN.finditer(text, *registers[name]))
        if len(pins) != 1:
            raise SystemExit(f"register {name} has {len(pins)} D pins")
        edits.append((pins[0].start(1), pins[0].end(1), f"{EXCEPTED_PORT}[{bit}]"))
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]

    if registers:
        header = re.compile(rf"module\s+{top}\s*\((.*?)\)\s*;", re.S).search(text)
        declaration = f"\n input [{len(registers) - 1}:0] {EXCEPTED_PORT};"
        text = (text[:header.start(1)] + f"{EXCEPTED_PORT},\n    " + text[header.start(1):header.end()]
                + declaration + text[header.end():])
    return text, sorted(registers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", default="mvr")
    parser.add_argument("--golden-netlist", type=Path,
                        help="prove the netlist equal to this netlist, register by register, instead of to the RTL")
    parser.add_argument("--hints", type=Path, help="the --stages folder of the synthesis run")
    parser.add_argument("--kit", default="build/kit", type=Path)
    parser.add_argument("--work", default="build/equiv", type=Path)
    parser.add_argument("--wall", default=3600, type=int, help="seconds before eqcheck gives up")
    parser.add_argument("--threads", default=4, type=int)
    parser.add_argument("--sources", nargs="*", help="RTL files (default: rtl/*.sv)")
    parser.add_argument("--paired", action="store_true",
                        help="pair the RTL's registers one to one with the netlist's, polarity included")
    parser.add_argument("--except", dest="excepted", action="append", default=[], metavar="PATTERN",
                        help="with --golden-netlist, leave out the next state of the registers whose names match "
                             "(* for any text); their outputs stay paired")
    parser.add_argument("--except-count", type=int,
                        help="the number of registers that the patterns must match in each netlist")
    options = parser.parse_args()
    if options.excepted and not options.golden_netlist:
        parser.error("--except needs --golden-netlist")
    if options.excepted and options.except_count is None:
        parser.error("--except needs --except-count")

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    libraries = [options.kit / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
                 pdk / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / f"{SRAM}_slow_1p08V_125C.lib"]
    sources = options.sources or sorted(glob.glob("rtl/*.sv"))
    if not sources:
        raise SystemExit("no RTL in rtl/")

    # inputs, one folder below the real work folder
    options.work.mkdir(parents=True, exist_ok=True)
    work = options.work.resolve()
    inputs = work / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir()
    for stale in ("report.json", "eqcheck.log", "job.yaml"):
        (work / stale).unlink(missing_ok=True)
    for library in libraries:
        shutil.copy(library.resolve(), inputs / library.name)
    (inputs / "net.v").write_text(drop_output(options.netlist.read_text(), "scan_out", options.top))
    if options.hints:
        shutil.copytree(options.hints.resolve(), inputs / "stages")
    else:
        (inputs / "stages").mkdir()

    # a later netlist against an earlier one: both lose the scan outputs, and
    # registers keep their names, so they are paired one to one
    if options.golden_netlist:
        (inputs / "ref.v").write_text(drop_output(options.golden_netlist.read_text(), "scan_out", options.top))
        note = except_registers(inputs, options, flip_flops(libraries)) if options.excepted else ""
        job = (HERE / "netlist_job.yaml.in").read_text().replace("'mvr'", f"'{options.top}'")
        job = job.replace("@LIBERTY@", ", ".join(f"'in/{library.name}'" for library in libraries))
        job = job.replace("@WALL@", str(options.wall)).replace("@THREADS@", str(options.threads))
        (work / "job.yaml").write_text(job)
        return prove(work, note)

    # reference from the RTL, without the scan outputs
    parameters = ["-G", "LANES=4"] if options.top == "mvr" else []
    reference = ["gatesyn", "ref", "--top", options.top, *parameters, "--remove-port", "scan_out",
                 "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.found")]
    for library in libraries:
        reference += ["--lib", str(inputs / library.name)]
    result = subprocess.run(reference + [str(Path(source).resolve()) for source in sources],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"gatesyn ref failed with exit {result.returncode}")
    findings = {line.split()[0] for line in (inputs / "ref.found").read_text().splitlines() if line.strip()}
    if "stop" in findings:
        raise SystemExit("gatesyn ref wrote no reference (finding 'stop')")
    # an x that reaches a register or an output fails the proof, one that
    # nothing sees passes
    if findings & UNKNOWN_FINDINGS:
        print(f"the reference holds unknown values ({', '.join(sorted(findings & UNKNOWN_FINDINGS))}); "
              "the netlist must agree whatever they hold (see in/ref.found)")

    job = (HERE / "job.yaml.in").read_text().replace("'mvr'", f"'{options.top}'")
    job = job.replace("@LIBERTY@", ", ".join(f"'in/{library.name}'" for library in libraries))
    job = job.replace("@REGISTERS@", "registers: paired" if options.paired else "mode: settled")
    job = job.replace("@WALL@", str(options.wall)).replace("@THREADS@", str(options.threads))
    (work / "job.yaml").write_text(job)
    return prove(work)


def except_registers(inputs, options, flops):
    found = {}
    for design in ("ref.v", "net.v"):
        text, found[design] = cut_excepted((inputs / design).read_text(), options.excepted, flops, options.top)
        if len(found[design]) != options.except_count:
            raise SystemExit(f"{' '.join(options.excepted)} matches {len(found[design])} registers in "
                             f"{design}, not {options.except_count}")
        (inputs / design).write_text(text)
    if found["ref.v"] != found["net.v"]:
        only = sorted(set(found["ref.v"]) ^ set(found["net.v"]))
        raise SystemExit(f"the netlists do not match the same registers ({', '.join(only[:4])})")
    (inputs / "excepted.txt").write_text("".join(name + "\n" for name in found["net.v"]))
    return f", next state of {len(found['net.v'])} registers left out (in/excepted.txt)"


def prove(work, note=""):
    start = time.monotonic()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    seconds = time.monotonic() - start
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused",
               4: "job, library or reference refused", 5: "eqcheck could not run"}.get(result.returncode, "failed")
    print(f"equivalence: {verdict} (exit {result.returncode}) after {seconds:.0f} s{note}; log in {work / 'eqcheck.log'}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())

import csv
import io
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "power_groups.py"
CASES = ROOT / "tests" / "cases" / "power_groups"


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True,
                          cwd=ROOT)


def table(result):
    assert result.returncode == 0, result.stderr
    rows = {}
    for row in csv.DictReader(io.StringIO(result.stdout)):
        rows[(row.pop("table"), row.pop("row"))] = row
    return rows


def test_cell_classes_and_register_groups():
    rows = table(run(CASES / "before.tsv", "--report", CASES / "report.json", "--format", "csv"))
    expected_classes = {
        "flops": (12, 0.0665), "clock gates": (1, 0.0050), "SRAMs": (1, 1.8000), "tie, antenna and fill": (3, 0.0),
        "spare cells": (1, 0.0), "clock buffers, leaf": (2, 0.0300), "clock buffers, other levels": (1, 0.0400),
        "clock buffers, SRAM branch": (1, 0.0060), "repair buffers, timing": (1, 0.0010),
        "repair buffers, slew, load and fanout": (1, 0.0020), "port buffers": (1, 0.0030),
        "hold buffers": (1, 0.0001), "scan buffers": (1, 0.0), "other logic": (3, 0.0040), "total": (30, 1.9576),
    }
    for label, (count, power) in expected_classes.items():
        row = rows[("Power by cell class", label)]
        assert (int(row["instances"]), float(row["power_mw"])) == (count, power), label
    expected_groups = {
        "lane datapath: levels, slopes, differences, current, start vectors, tags": (2, 0.0105),
        "lane datapath: tree and Booth digits, step, outputs": (2, 0.0150),
        "window: read captures, first and second read, selected data": (1, 0.0060),
        "ingest and line store": (2, 0.0100),
        "pass-through": (1, 0.0120),
        "lane control": (2, 0.0070),
        "packer": (1, 0.0010),
        "other": (1, 0.0050),
        "total": (12, 0.0665),
    }
    for label, (count, power) in expected_groups.items():
        row = rows[("Flops by register group", label)]
        assert (int(row["instances"]), float(row["power_mw"])) == (count, power), label
    assert rows[("Other logic by unit", "lane datapath")]["instances"] == "1"
    assert rows[("Other logic by unit", "outside the units")]["instances"] == "2"


def test_unmatched_flops_are_listed_with_verbose():
    result = run(CASES / "before.tsv", "--report", CASES / "report.json", "--verbose")
    assert result.returncode == 0
    assert "1 flops match no register group" in result.stderr
    assert "u_reset_sync.stages[0]$_DFF_PN0_" in result.stderr
    assert ".. list-table:: Flops by register group" in result.stdout


def test_clock_gates_from_the_netlist():
    result = run(CASES / "before.tsv", "--report", CASES / "report.json", "--netlist", CASES / "before.v",
                 "--format", "csv", "--verbose")
    rows = table(result)
    assert rows[("Flops by nearest clock gate", "u_lane_*.u_lane_gate")]["instances"] == "5"
    assert rows[("Flops by nearest clock gate", "no gate (clk_core)")]["instances"] == "6"
    assert rows[("Flops by nearest clock gate", "no gate (clk_fabric)")]["instances"] == "1"
    assert float(rows[("Clock buffers by nearest clock gate", "u_lane_*.u_lane_gate")]["power_mw"]) == 0.01
    assert "1 cells carry a clock but are not named as clock buffers" in result.stderr
    assert "rebuffer12 (repair buffers, timing)" in result.stderr


def test_comparison_strips_the_wrapper_prefix():
    rows = table(run("--compare", CASES / "before.tsv", CASES / "after.tsv", "--no-report", "--format", "csv"))
    tree = rows[("Flops by register group", "lane datapath: tree and Booth digits, step, outputs")]
    assert (tree["instances_change"], float(tree["power_mw_change"])) == ("0", -0.005)
    other = rows[("Flops by register group", "other")]
    assert (other["instances_before"], other["instances_after"]) == ("1", "2")
    gates = rows[("Power by cell class", "clock gates")]
    assert (gates["instances_after"], float(gates["power_mw_change"])) == ("2", 0.0025)
    assert float(rows[("Power by cell class", "total")]["power_mw_change"]) == 0.003


def test_comparison_as_rst():
    result = run("--compare", CASES / "before.tsv", CASES / "after.tsv", "--no-report")
    assert result.returncode == 0, result.stderr
    assert "     - mW change\n" in result.stdout
    assert "   * - total\n     - 30\n     - 1.96\n     - 32\n     - 1.96\n     - +2\n     - +0.00\n" in result.stdout


def test_bad_line_fails():
    result = run(CASES / "bad_line.tsv", "--no-report")
    assert result.returncode == 1
    assert "bad_line.tsv:9: unparsed line" in result.stderr
    assert result.stdout == ""


def test_missing_column_fails():
    result = run(CASES / "missing_column.tsv", "--no-report")
    assert result.returncode == 1
    assert "missing column total_w" in result.stderr


def test_missing_file_fails():
    result = run(CASES / "absent.tsv", "--no-report")
    assert result.returncode == 1
    assert "absent.tsv: no such file" in result.stderr


def test_total_off_the_report_fails():
    result = run(CASES / "before.tsv", "--report", CASES / "report_low.json")
    assert result.returncode == 1
    assert "the instances add up to 1.9576 mW against 1.9376 mW" in result.stderr


def test_missing_report_fails():
    result = run(CASES / "before.tsv")
    assert result.returncode == 1
    assert "no sign-off report" in result.stderr

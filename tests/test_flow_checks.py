import importlib.util
import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "flow_checks"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
SLOW = "slow_1p08V_125C"
SLOW_LIB = PLATFORM / "lib" / f"sg13g2_stdcell_{SLOW}.lib"

spec = importlib.util.spec_from_file_location("flow_check_cases", CASES / "generate.py")
generate = importlib.util.module_from_spec(spec)
spec.loader.exec_module(generate)


def run(script, **settings):
    env = dict(os.environ, FLOW_PLATFORM=str(PLATFORM), **{key: str(value) for key, value in settings.items()})
    return subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / "scripts" / script)],
                          capture_output=True, text=True, env=env, cwd=ROOT)


def test_committed_cases_match_their_generator(tmp_path):
    generate.main(tmp_path)
    for name in generate.CASES:
        assert (CASES / name).read_text() == (tmp_path / name).read_text(), name


def test_hold_buffer_check_fails_above_the_limit_and_on_a_delay_cell():
    result = run("hold_buffers.tcl", FLOW_DEF=CASES / "clocked.def")
    assert result.returncode == 1
    assert "FAIL hold_buffer_area: 4 buffers, 29.0 um2, 7.339% of cell area, limit 2.0%" in result.stdout
    assert "FAIL hold_cells: 1 cells named hold* are not plain buffers {hold5 (sg13g2_dlygate4sd3_1)}" in result.stdout


def test_hold_buffer_check_takes_its_limit_as_an_argument():
    result = run("hold_buffers.tcl", FLOW_DEF=CASES / "clocked.def", HOLD_LIMIT_PCT=10)
    assert "PASS hold_buffer_area: 4 buffers, 29.0 um2, 7.339% of cell area, limit 10%" in result.stdout
    assert result.returncode == 1


def test_hold_buffer_check_fails_when_the_layout_cannot_be_read(tmp_path):
    result = run("hold_buffers.tcl", FLOW_DEF=tmp_path / "missing.def")
    assert result.returncode == 1
    assert "FAIL check:" in result.stdout


def test_utilization_check_fails_on_a_crowded_core():
    result = run("utilization.tcl", FLOW_START_DEF=CASES / "crowded.def", FLOW_DEF=CASES / "crowded.def")
    assert result.returncode == 1
    assert "FAIL start_utilization: 74.79%" in result.stdout
    assert "PASS start_cell_area" in result.stdout


def test_utilization_check_fails_without_the_final_layout(tmp_path):
    result = run("utilization.tcl", FLOW_START_DEF=CASES / "crowded.def", FLOW_DEF=tmp_path / "missing.def")
    assert result.returncode == 1
    assert "FAIL check:" in result.stdout


def test_clock_report_fails_on_a_late_port_register_and_no_sram():
    result = run("clock_report.tcl", FLOW_DEF=CASES / "clocked.def", FLOW_SDC=CASES / "clocked.sdc",
                 FLOW_SPEF="none", CLOCK_CORNER=SLOW, CLOCK_LIBS=SLOW_LIB)
    assert result.returncode == 1
    assert f"FAIL port_registers {SLOW}: 2 clock pins on north and south port paths, 1 outside their window" \
        in result.stdout
    assert "{flop_0/CLK +0.425}" in result.stdout
    assert "FAIL sram_clock: no sram clock pins" in result.stdout


def test_clock_report_fails_on_an_unrouted_layout_without_parasitics():
    result = run("clock_report.tcl", FLOW_DEF=CASES / "clocked.def", FLOW_SDC=CASES / "clocked.sdc",
                 CLOCK_CORNER=SLOW, CLOCK_LIBS=SLOW_LIB)
    assert result.returncode == 1
    assert "FAIL check: nothing was extracted from clocked.def" in result.stdout


def route_check(**settings):
    case = dict(FLOW_DEF=CASES / "clocked.def", FLOW_SDC=CASES / "clocked.sdc", FLOW_DRC_REPORT=CASES / "violations.rpt",
                FLOW_SPEF="none", CHECK_CORNER=SLOW, CHECK_LIBS=SLOW_LIB)
    return run("check_route.tcl", **{**case, **settings})


def test_route_check_fails_on_unrouted_nets_violations_open_supplies_and_hold():
    result = route_check()
    assert result.returncode == 1
    assert "FAIL routed_nets: 23 unrouted nets" in result.stdout
    assert "FAIL router_drc: 2 violations in violations.rpt" in result.stdout
    assert "FAIL supply_VDD" in result.stdout
    assert f"FAIL hold_clk_core: worst slack -0.593 ns at {SLOW}" in result.stdout
    assert "PASS setup_clk_core" in result.stdout


def test_route_check_reports_a_listed_miss_as_pending(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text(f"mvr:slack:hold/func/{SLOW}  the case's late port register\n")
    result = route_check(CHECK_PENDING=pending)
    assert f"PENDING hold_clk_core: worst slack -0.593 ns at {SLOW}" in result.stdout
    assert result.returncode == 1


def test_route_check_fails_without_the_router_report(tmp_path):
    result = route_check(FLOW_DRC_REPORT=tmp_path / "missing.rpt")
    assert result.returncode == 1
    assert "FAIL check:" in result.stdout

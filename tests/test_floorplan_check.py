import importlib.util
import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

spec = importlib.util.spec_from_file_location("floorplan_cases", CASES / "generate.py")
generate = importlib.util.module_from_spec(spec)
spec.loader.exec_module(generate)


def run_check(definition):
    env = dict(os.environ, FLOW_STAGE="floorplan", FLOW_DEF=str(definition),
               FLOW_PLATFORM=str(FLOW_HOME / "platforms" / "ihp-sg13g2"), FLOW_CONFIG=str(ROOT / "flow" / "config.mk"))
    return subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / "scripts" / "check_floorplan.tcl")],
                          capture_output=True, text=True, env=env, cwd=ROOT)


def test_committed_case_matches_its_generator():
    assert (CASES / "wrong_sides.def").read_text() == generate.text()


def test_check_fails_on_a_macro_facing_the_die_edge_and_a_pin_on_the_wrong_side():
    result = run_check(CASES / "wrong_sides.def")
    assert result.returncode == 1
    assert "FAIL macro_pins_face_band: u_lane_0.u_window.u_sram pins face west" in result.stdout
    assert "PASS macro_pins_face_band: u_lane_1.u_window.u_sram pins face east" in result.stdout
    assert "FAIL pin_sides: 1 misplaced {north_ref_valid on south, not north}" in result.stdout
    assert "FAIL pass_straight" in result.stdout


def test_check_fails_when_the_layout_cannot_be_read(tmp_path):
    result = run_check(tmp_path / "missing.def")
    assert result.returncode == 1
    assert "FAIL check:" in result.stdout

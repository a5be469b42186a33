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


def run_check(definition, **level):
    env = dict(os.environ, FLOW_STAGE="floorplan", FLOW_DEF=str(definition),
               FLOW_PLATFORM=str(FLOW_HOME / "platforms" / "ihp-sg13g2"), FLOW_CONFIG=str(ROOT / "flow" / "config.mk"),
               **level)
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


def test_check_judges_a_flat_sram_by_its_pin_edge(tmp_path):
    # the first sram laid flat on the core's south edge, with its pins towards the die's edge
    upright = "- u_lane_0.u_window.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 105840 ) E ;"
    flat = "- u_lane_0.u_window.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) N ;"
    assert upright in generate.text()
    definition = tmp_path / "flat.def"
    definition.write_text(generate.text().replace(upright, flat))
    result = run_check(definition, FLOW_SRAMS="2", FLOW_FLAT_SRAMS="1")
    assert result.returncode == 1
    assert "PASS macro_count: 2 srams, 2 expected" in result.stdout
    assert "PASS macro_flat: 1 flat srams, 1 expected" in result.stdout
    assert "FAIL macro_pins_face_band: u_lane_0.u_window.u_sram pins face south" in result.stdout
    assert "FAIL keepout_blockage: u_lane_0.u_window.u_sram keep-out 0.08 11.34 10.08 202.68" in result.stdout


def test_check_fails_on_srams_that_meet_out_of_level(tmp_path):
    # the second sram moved against the first one's back, one row higher
    apart = "- u_lane_1.u_window.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 600000 105840 ) W ;"
    touching = "- u_lane_1.u_window.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 201420 109620 ) W ;"
    assert apart in generate.text()
    definition = tmp_path / "offset.def"
    definition.write_text(generate.text().replace(apart, touching))
    result = run_check(definition)
    assert result.returncode == 1
    assert "FAIL macro_abutment: 1 pairs of srams meet out of level" in result.stdout
    assert "PASS macro_abutment" in run_check(CASES / "wrong_sides.def").stdout

import importlib.util
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "pins"

spec = importlib.util.spec_from_file_location("pin_cases", CASES / "generate.py")
generate = importlib.util.module_from_spec(spec)
spec.loader.exec_module(generate)


def check(case, reference="reference.def"):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_pins.py"),
                           "--reference", str(CASES / reference), str(CASES / case)],
                          capture_output=True, text=True, cwd=ROOT)


def test_committed_cases_match_their_generator(tmp_path):
    generate.main(tmp_path)
    for name in generate.cases():
        assert (CASES / name).read_text() == (tmp_path / name).read_text(), name


def test_equal_pins_pass_whatever_else_differs():
    result = check("same.def")
    assert result.returncode == 0
    assert result.stdout.startswith("PASS pins: 7 pins (6 signal, 1 supply) with 7 shapes")
    assert "die (0 0) (40000 30000) equal" in result.stdout


def test_a_moved_pin_fails():
    result = check("moved.def")
    assert result.returncode == 1
    assert "FAIL pins: 1 difference" in result.stdout
    assert "south_valid: place FIXED (21120 500) N, reference FIXED (20160 500) N" in result.stdout


def test_another_layer_or_size_fails():
    result = check("layer.def")
    assert result.returncode == 1
    assert "north_data[0]: shapes Metal3 (-150 -500) (150 500), reference Metal2 (-150 -500) (150 500)" in result.stdout
    result = check("resized.def")
    assert result.returncode == 1
    assert "pass_e_data[0]: shapes Metal3 (-500 -200) (500 200)" in result.stdout


def test_another_direction_fails():
    result = check("direction.def")
    assert result.returncode == 1
    assert "south_valid: direction INOUT, reference OUTPUT" in result.stdout


def test_a_missing_pin_fails_in_both_directions():
    result = check("missing.def")
    assert result.returncode == 1
    assert "south_valid: missing" in result.stdout
    result = check("reference.def", reference="missing.def")
    assert result.returncode == 1
    assert "south_valid: not in the reference" in result.stdout


def test_another_order_fails_at_every_position():
    result = check("order.def")
    assert result.returncode == 1
    assert "FAIL pins: 2 differences" in result.stdout
    assert "order: position 2 holds north_data[1], reference north_data[0]" in result.stdout
    assert "order: position 3 holds north_data[0], reference north_data[1]" in result.stdout


def test_another_die_fails():
    result = check("die.def")
    assert result.returncode == 1
    assert "die area: [(0, 0), (40000, 30240)], reference [(0, 0), (40000, 30000)]" in result.stdout


def test_an_unreadable_layout_fails():
    result = check("broken.def")
    assert result.returncode == 2
    assert "FAIL pins: cannot read" in result.stdout
    result = check("absent.def")
    assert result.returncode == 2
    assert "FAIL pins: cannot read" in result.stdout

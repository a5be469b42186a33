import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]


def test_pass_through_bench(tmp_path):
    run = subprocess.run(["make", "-s", "-f", "mk/units.mk", "unit-pass-through", f"UNIT_DIR={tmp_path}"],
                         cwd=ROOT, capture_output=True, text=True)
    assert run.returncode == 0, run.stdout[-3000:] + run.stderr[-3000:]
    assert "pass-through: " in run.stdout and " 0 failed" in run.stdout, run.stdout[-3000:]

import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]


def test_packer_bench(tmp_path):
    run = subprocess.run(["make", "-s", "-f", "mk/units.mk", "unit-packer", f"UNIT_DIR={tmp_path}"],
                         cwd=ROOT, capture_output=True, text=True)
    assert run.returncode == 0, run.stdout[-3000:] + run.stderr[-3000:]
    assert run.stdout.count("packer: ") == 3 and run.stdout.count(" 0 failed") == 3, run.stdout[-3000:]

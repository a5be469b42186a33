import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def test_vectors_match_the_model(tmp_path):
    out = tmp_path / "datapath_vectors.hex"
    subprocess.run([sys.executable, str(ROOT / "tests" / "datapath" / "make_vectors.py"), "--out", str(out)],
                   check=True, capture_output=True)
    assert out.read_text() == (ROOT / "tests" / "cases" / "datapath_vectors.hex").read_text()


def test_datapath_bench(tmp_path):
    run = subprocess.run(["make", "-s", "-f", "mk/units.mk", "unit-datapath", f"UNIT_DIR={tmp_path}"],
                         cwd=ROOT, capture_output=True, text=True)
    assert run.returncode == 0, run.stdout[-3000:] + run.stderr[-3000:]
    assert "datapath: " in run.stdout and " 0 failed" in run.stdout, run.stdout[-3000:]

import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "cells"
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

sys.path.insert(0, str(CASES))

import generate  # noqa: E402


def restrict(out, pdk_root=PDK_ROOT):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "restrict_cells.py"), "--pdk-root", str(pdk_root),
                           "--flow-home", str(FLOW_HOME), "--out", str(out)], capture_output=True, text=True)


def check(kit, *files):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_cells.py"), "--kit", str(kit),
                           *map(str, files)], capture_output=True, text=True)


@pytest.fixture(scope="module")
def kit(tmp_path_factory):
    out = tmp_path_factory.mktemp("kit")
    result = restrict(out)
    assert result.returncode == 0, result.stderr
    return out


@pytest.fixture(scope="module")
def layouts(tmp_path_factory):
    out = tmp_path_factory.mktemp("gds")
    for name, cells in generate.CASES.items():
        generate.write_gds(out / f"{name}.gds", name, cells)
    return out


# restricted views

def test_removed_list_matches_the_approved_families(kit):
    removed = dict(line.split("\t") for line in (kit / "removed.txt").read_text().splitlines())
    assert len(removed) == 25
    for name in ["sg13g2_and4_1", "sg13g2_nand4_1", "sg13g2_nor4_2", "sg13g2_or4_2", "sg13g2_a221oi_1",
                 "sg13g2_mux4_1", "sg13g2_ebufn_8", "sg13g2_einvn_2", "sg13g2_dlhq_1", "sg13g2_dllrq_1",
                 "sg13g2_dlygate4sd1_1", "sg13g2_buf_16", "sg13g2_inv_16"]:
        assert name in removed
    allowed = set((kit / "allowed_cells.txt").read_text().split())
    assert not allowed & set(removed)
    for name in ["sg13g2_a22oi_1", "sg13g2_sdfrbp_1", "sg13g2_slgcp_1", "sg13g2_lgcp_1", "sg13g2_fill_1",
                 "sg13g2_decap_8", "sg13g2_antennanp", "sg13g2_buf_8", "RM_IHPSG13_1P_512x64_c2_bm_bist"]:
        assert name in allowed


def test_restricted_views_hold_only_allowed_cells(kit):
    allowed = set((kit / "allowed_cells.txt").read_text().split())
    for corner in CORNERS:
        text = (kit / "lib" / f"sg13g2_stdcell_{corner}.lib").read_text()
        cells = {line.split("(")[1].split(")")[0] for line in text.splitlines() if line.startswith("  cell (")}
        assert cells == allowed - {"RM_IHPSG13_1P_512x64_c2_bm_bist"}
    lef = (kit / "lef" / "sg13g2_stdcell.lef").read_text()
    macros = {line.split()[1] for line in lef.splitlines() if line.startswith("MACRO ")}
    assert macros == allowed - {"RM_IHPSG13_1P_512x64_c2_bm_bist"}


def test_kit_refused_when_function_and_list_disagree(tmp_path):
    lib_dir = tmp_path / "pdk" / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"
    lib_dir.mkdir(parents=True)
    for corner in CORNERS:
        shutil.copy(PDK_ROOT / f"ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_{corner}.lib", lib_dir)
    slow = lib_dir / f"sg13g2_stdcell_{CORNERS[0]}.lib"
    text = slow.read_text()
    assert 'function : "(A*B*C*D)";' in text
    slow.write_text(text.replace('function : "(A*B*C*D)";', 'function : "(A*B*C)";', 1))
    result = restrict(tmp_path / "kit", pdk_root=tmp_path / "pdk")
    assert result.returncode != 0
    assert "sg13g2_and4_1" in result.stderr
    assert not (tmp_path / "kit" / "allowed_cells.txt").exists()


# off-list check

def test_generated_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(CASES / "generate.py"), "--out", str(tmp_path)], check=True)
    for name in generate.CASES:
        for suffix in (".v", ".def"):
            assert (tmp_path / f"{name}{suffix}").read_text() == (CASES / f"{name}{suffix}").read_text()


@pytest.mark.parametrize("suffix", [".v", ".def"])
def test_clean_text_inputs_pass(kit, suffix):
    result = check(kit, CASES / f"clean{suffix}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "none off the list" in result.stdout


@pytest.mark.parametrize("suffix", [".v", ".def"])
def test_offlist_text_inputs_fail(kit, suffix):
    result = check(kit, CASES / f"offlist{suffix}")
    assert result.returncode == 1
    assert "3 off-list instances of 2 cells" in result.stdout
    for name in ["sg13g2_nand4_1", "sg13g2_dlygate4sd3_1", "u_nand4", "u_delay", "u_delay_2"]:
        assert name in result.stdout
    assert "u_buf" not in result.stdout


def test_clean_gds_passes(kit, layouts):
    result = check(kit, layouts / "clean.gds")
    assert result.returncode == 0, result.stdout + result.stderr


def test_offlist_gds_fails_also_inside_a_sub_block(kit, layouts):
    result = check(kit, layouts / "offlist.gds")
    assert result.returncode == 1
    assert "sg13g2_nand4_1 (1)" in result.stdout
    assert "sg13g2_dlygate4sd3_1 (3)" in result.stdout
    assert "offlist_block at" in result.stdout


def test_one_bad_file_fails_the_whole_run(kit):
    result = check(kit, CASES / "clean.v", CASES / "offlist.def")
    assert result.returncode == 1


@pytest.mark.parametrize("name, text", [
    ("truncated.def", "VERSION 5.8 ;\nDESIGN t ;\nCOMPONENTS 2 ;\n    - u_a sg13g2_inv_1 ;\n"),
    ("short.def", "DESIGN t ;\nCOMPONENTS 2 ;\n    - u_a sg13g2_inv_1 ;\nEND COMPONENTS\nEND DESIGN\n"),
    ("behavioural.v", "module t (input a, output reg y);\n  always @(a) y = a;\nendmodule\n"),
    ("open.v", "module t (a);\n  input a;\n  sg13g2_inv_1 u (.A(a));\n"),
    ("empty.v", "// nothing\n"),
    ("broken.gds", "not a stream file"),
    ("netlist.txt", "sg13g2_inv_1 u ();\n"),
])
def test_unreadable_inputs_fail(kit, tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    result = check(kit, path)
    assert result.returncode == 2
    assert "ERROR" in result.stderr


def test_missing_file_and_missing_list_fail(kit, tmp_path):
    assert check(kit, tmp_path / "absent.v").returncode == 2
    assert check(tmp_path, CASES / "clean.v").returncode == 2

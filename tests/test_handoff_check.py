import importlib.util
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "handoff_sdc"

spec = importlib.util.spec_from_file_location("handoff_check", ROOT / "scripts" / "handoff_check.py")
handoff_check = importlib.util.module_from_spec(spec)
spec.loader.exec_module(handoff_check)


def test_helper_lines_are_found():
    text = (CASES / "helper.sdc").read_text()
    assert handoff_check.helper_words(text) == ["source", "at_mean_arrival", "/opt/"]


def test_a_register_named_like_source_is_no_helper():
    text = (CASES / "resolved.sdc").read_text()
    assert "state_sources" in text
    assert handoff_check.helper_words(text) == []


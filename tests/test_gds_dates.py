import pathlib
import struct
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "gds_fixed_dates.py"


def record(record_type, payload=b""):
    return struct.pack(">HH", 4 + len(payload), record_type) + payload


def library(year):
    date = struct.pack(">12H", year, 12, 22, 17, 58, 17, year, 12, 22, 17, 58, 17)
    return b"".join([
        record(0x0002, struct.pack(">H", 600)),
        record(0x0102, date),
        record(0x0206, b"LIB\0"),
        record(0x0305, bytes(16)),
        record(0x0502, date),
        record(0x0606, b"top\0"),
        record(0x0700),
        record(0x0400),
    ])


def test_two_libraries_of_different_dates_come_out_equal(tmp_path):
    first = tmp_path / "first.gds"
    second = tmp_path / "second.gds"
    first.write_bytes(library(2026))
    second.write_bytes(library(2027))
    result = subprocess.run(["python3", SCRIPT, first, second], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "2 dates set to 1970-01-01" in result.stdout
    assert first.read_bytes() == second.read_bytes()
    assert first.read_bytes() != library(2026)


def test_a_cut_off_library_fails(tmp_path):
    cut = tmp_path / "cut.gds"
    cut.write_bytes(library(2026)[:-6])
    result = subprocess.run(["python3", SCRIPT, cut], capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL")

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "views_read_gds.py"
CASES = ROOT / "tests" / "cases" / "views"

# The script needs KLayout's Python module, which the make rule takes from PYTHON_EXE.
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)


def run(gds, out):
    result = subprocess.run([PYTHON, str(SCRIPT), "--gds", str(gds), "--out", str(out)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_small_layout_reads(tmp_path):
    report = tmp_path / "gds.txt"
    code, out = run(CASES / "good" / "small.gds", report)
    assert code == 0, out
    lines = report.read_text().splitlines()
    assert "RESULT gds top_cells 1 akure_mce" in lines
    assert "RESULT gds outline_um 0.000 0.000 192.456 305.370" in lines
    assert "RESULT gds sram fakeram_256x64 2" in lines
    assert "RESULT gds empty_cells 0" in lines
    assert lines[-1] == "RESULT end"


def test_truncated_layout_fails(tmp_path):
    report = tmp_path / "gds.txt"
    code, out = run(CASES / "bad" / "small_truncated.gds", report)
    assert code == 1
    assert "end-of-file" in out
    assert not report.exists()


def test_cell_without_layout_is_reported(tmp_path):
    report = tmp_path / "gds.txt"
    code, out = run(CASES / "bad" / "small_empty_ram.gds", report)
    assert code == 0, out
    assert "RESULT gds empty_cells 1 fakeram_256x64" in report.read_text().splitlines()


def test_missing_file_fails(tmp_path):
    report = tmp_path / "gds.txt"
    code, out = run(tmp_path / "absent.gds", report)
    assert code == 1
    assert not report.exists()

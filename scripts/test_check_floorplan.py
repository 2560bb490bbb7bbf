import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
CASE = ROOT / "tests" / "cases" / "floorplan_bad"


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_bad_floorplan_fails_every_target():
    code, out = run("--def", CASE / "placed.def", "--config", CASE / "config.mk")
    assert code == 1
    assert "0 passed, 14 failed" in out
    assert "report: placed utilization:" in out


def test_missing_def_fails(tmp_path):
    code, out = run("--def", tmp_path / "absent.def", "--config", CASE / "config.mk")
    assert code == 1
    assert "cannot read the inputs" in out

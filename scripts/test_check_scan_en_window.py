import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_scan_en_window.py"
CASES = ROOT / "tests" / "cases" / "scan_en_window"


def run(*names, min_endpoints=None):
    args = [sys.executable, str(SCRIPT)]
    for name in names:
        args += ["--report", str(CASES / name)]
    if min_endpoints is not None:
        args += ["--min-endpoints", str(min_endpoints)]
    result = subprocess.run(args, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_window_passes():
    code, out = run("good_shift_SS.txt", "good_capture_FF.txt", min_endpoints=20000)
    assert code == 0, out
    assert out.splitlines()[-1] == "4 passed, 0 failed"


def test_early_change_fails_hold():
    code, out = run("early_change_shift_SS.txt")
    assert code == 1
    assert "shift SS hold: 26013 endpoints, worst -553.5 ps" in out
    assert out.splitlines()[-1] == "1 passed, 1 failed"


def test_too_few_endpoints_fail():
    code, out = run("good_shift_SS.txt", min_endpoints=30000)
    assert code == 1
    assert out.splitlines()[-1] == "0 passed, 2 failed"


def test_cut_off_report_fails():
    code, out = run("cut_off_shift_SS.txt")
    assert code == 1
    assert "no end line" in out


def test_untimed_scan_en_fails():
    code, out = run("no_paths_capture_FF.txt")
    assert code == 1
    assert "no path from scan_en is timed for hold" in out


def test_missing_report_fails():
    code, out = run("absent.txt")
    assert code == 1
    assert "cannot read" in out

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_clocks_report.py"
CASES = ROOT / "tests" / "cases" / "clock_check"


def run(*names):
    args = [sys.executable, str(SCRIPT)]
    for name in names:
        args += ["--report", str(CASES / name)]
    result = subprocess.run(args, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_clean_reports_pass():
    code, out = run("good_func_TT.txt", "good_func_SS.txt")
    assert code == 0, out
    # mean of clk is 0.310 ns; u_a is 10 ps off, inside the 42.55 ps bar (printed 42.6)
    assert "PASS port_skew/func/TT/clk: 10.0 ps (at most 42.6)" in out
    assert "PASS slew/func/TT: 31.0 ps" in out
    assert out.splitlines()[-1] == "CLOCK TREES PASS (0 failing)"


def test_far_port_register_fails():
    code, out = run("port_register_far_func_TT.txt")
    assert code == 1
    assert "FAIL port_skew/func/TT/clk: 76.7 ps" in out


def test_slow_clock_edge_fails_at_typical():
    code, out = run("slow_edge_func_TT.txt")
    assert code == 1
    assert "FAIL slew/func/TT: 71.0 ps" in out


def test_clock_port_without_tree_fails():
    code, out = run("no_tree_func_TT.txt")
    assert code == 1
    assert "FAIL tree/func/TT/clk: 3 register clock pins" in out


def test_cut_off_report_fails():
    code, out = run("cut_off_func_TT.txt")
    assert code == 1
    assert "no END line" in out


def test_unread_line_fails():
    code, out = run("unread_line_func_TT.txt")
    assert code == 1
    assert "unread line: PORT_REGISTR" in out


def test_no_typical_report_fails():
    code, out = run("good_func_SS.txt")
    assert code == 1
    assert "no report at the typical corner" in out


def test_missing_report_fails():
    code, out = run("absent.txt")
    assert code == 1
    assert "CLOCK TREES FAIL" in out

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_setup_report.py"
CASES = ROOT / "tests" / "cases" / "setup_check"
IDLE = ["--idle-input", "clk", "--idle-input", "aclk"]


def run(*names, idle=IDLE):
    args = [sys.executable, str(SCRIPT), *idle]
    for name in names:
        args += ["--report", str(CASES / name)]
    result = subprocess.run(args, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_clean_mode_passes():
    code, out = run("good_shift_SS.txt")
    assert code == 0, out
    assert "shift SS: input ports missing set_input_delay: aclk clk (idle in this mode)" in out


def test_idle_inputs_must_be_named():
    code, out = run("good_shift_SS.txt", idle=[])
    assert code == 1
    assert "FAIL input ports missing set_input_delay: aclk clk" in out


def test_unconstrained_scan_ports_fail():
    code, out = run("scan_ports_unconstrained_shift_SS.txt")
    assert code == 1
    assert "FAIL output ports missing set_output_delay" in out
    assert "FAIL unconstrained endpoints" in out
    assert out.splitlines()[-1] == "0 passed, 1 failed"


def test_cut_off_report_fails():
    code, out = run("cut_off_shift_SS.txt")
    assert code == 1
    assert "no end line" in out


def test_missing_report_fails():
    code, out = run("absent.txt")
    assert code == 1
    assert "cannot read" in out

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_layout_stagger.py"
CASES = ROOT / "tests" / "cases" / "stagger_layout"


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)
    return result.returncode, result.stdout


def reports(ff="good_ff.txt", ss="good_ss.txt"):
    return ["--report", f"FF={CASES / ff}", "--report", f"SS={CASES / ss}"]


def test_good_reports_pass():
    code, out = run(*reports())
    assert code == 0, out
    assert out.splitlines()[-1] == "6 passed, 0 failed"
    assert "FF: AXI group mean -1.6 ps from group 0 (information)" in out
    assert "FF: step 1-0  299.8 ps with variation (at least 250) ok" in out
    assert "FF: step 2-1  326.7 ps with variation (at least 250) ok; common path credit  75.3 ps" in out


def test_step_of_245_ps_fails():
    code, out = run(*reports(ff="step_245_ff.txt"))
    assert code == 1
    assert "FF: step 1-0  245.0 ps with variation (at least 250) FAIL" in out
    assert out.splitlines()[-1] == "5 passed, 1 failed"


def test_seven_cell_layout_fails_at_ff():
    """The routed layout of run 22, whose late means lie 277 ps and more apart."""
    code, out = run(*reports(ff="run22_ff.txt", ss="run22_ss.txt"))
    assert code == 1
    assert "FF: step 1-0  174.8 ps with variation (at least 250) FAIL" in out
    assert "late means  277.2 ps" in out
    assert out.splitlines()[-1] == "3 passed, 3 failed"


def test_threshold_is_an_option():
    code, out = run(*reports(ff="step_245_ff.txt"), "--min-step-ps", "240")
    assert code == 0, out


def test_missing_common_point_fails(tmp_path):
    report = tmp_path / "ff.txt"
    text = (CASES / "good_ff.txt").read_text()
    report.write_text("\n".join(line for line in text.splitlines() if "common 2" not in line) + "\n")
    code, out = run("--report", f"FF={report}")
    assert code == 1
    assert "no common point line for step 2" in out


def test_cut_off_report_fails():
    code, out = run(*reports(ss="cut_off_ss.txt"))
    assert code == 1
    assert "FAIL SS:" in out and "no 'RESULT end'" in out


def test_missing_group_fails(tmp_path):
    report = tmp_path / "ss.txt"
    text = (CASES / "good_ss.txt").read_text()
    report.write_text("\n".join(line for line in text.splitlines() if "group 3" not in line) + "\n")
    code, out = run("--report", f"SS={report}")
    assert code == 1
    assert "no line for group 3" in out


def test_missing_report_fails(tmp_path):
    code, out = run("--report", f"FF={tmp_path / 'absent.txt'}")
    assert code == 1
    assert "FAIL FF: cannot read" in out
    assert out.splitlines()[-1] == "0 passed, 1 failed"


def test_unparsed_line_fails(tmp_path):
    report = tmp_path / "ff.txt"
    report.write_text((CASES / "good_ff.txt").read_text().replace("mean_ps 815.5", "mean_ps nan"))
    code, out = run("--report", f"FF={report}")
    assert code == 1
    assert "unparsed line" in out


def test_report_of_other_corner_fails():
    code, out = run("--report", f"FF={CASES / 'good_ss.txt'}")
    assert code == 1
    assert "of corner SS, not FF" in out


def test_report_without_corner_fails():
    code, out = run("--report", str(CASES / "good_ff.txt"))
    assert code == 1
    assert "is not CORNER=PATH" in out

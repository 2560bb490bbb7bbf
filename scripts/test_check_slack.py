import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_slack.py"
CASES = ROOT / "tests" / "cases" / "slack_bad"


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)
    return result.returncode, result.stdout


def reports(*names):
    args = []
    for name in names:
        args += ["--report", CASES / name]
    return args


def test_setup_miss_without_row_fails():
    code, out = run(*reports("func_ss.txt", "func_ff.txt"), "--pending", CASES / "pending")
    assert code == 1
    assert "FAIL: setup/func/SS worst slack -124.2 ps" in out
    assert "pending: hold/func/FF" in out


def test_every_miss_with_a_row_passes(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("# placed timing\n"
                       "akure_mce:slack:setup/func/*  -124 ps in u_owt\n"
                       "akure_mce:slack:hold/func/FF  -10.8 ps before hold repair\n")
    code, out = run(*reports("func_ss.txt", "func_ff.txt"), "--pending", pending)
    assert code == 0, out
    assert "4 passed, 0 failed" in out


def test_row_of_another_check_or_the_early_run_covers_nothing(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("early/akure_mce:slack:setup/func/SS  early only\n"
                       "akure_mce:clocks:setup/func/SS  another check\n"
                       "akure_mce:slack:hold/func/FF  before hold repair\n")
    code, out = run(*reports("func_ss.txt", "func_ff.txt"), "--pending", pending)
    assert code == 1
    assert "FAIL: setup/func/SS" in out


def test_report_cut_short_fails():
    code, out = run(*reports("cut_short.txt"), "--pending", CASES / "pending")
    assert code == 1
    assert "stops before its end line" in out


def test_missing_report_fails(tmp_path):
    code, out = run("--report", tmp_path / "absent.txt", "--pending", CASES / "pending")
    assert code == 1
    assert out.startswith("FAIL:")


def test_unparsed_slack_fails(tmp_path):
    report = tmp_path / "func_ss.txt"
    report.write_text((CASES / "func_ss.txt").read_text().replace("worst slack max -124.16", "worst slack max INF"))
    code, out = run("--report", report, "--pending", CASES / "pending")
    assert code == 1
    assert "not a number" in out


def test_row_without_reason_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("akure_mce:slack:setup/func/SS\n")
    code, out = run(*reports("func_ss.txt"), "--pending", pending)
    assert code == 1
    assert "has no reason" in out

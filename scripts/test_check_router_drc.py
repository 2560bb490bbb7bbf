import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_router_drc.py"


def run(report, pending):
    return subprocess.run([sys.executable, SCRIPT, "--report", report, "--pending", pending],
                          capture_output=True, text=True)


def test_clean_report_passes(tmp_path):
    report = tmp_path / "drc.rpt"
    report.write_text("")
    assert run(report, tmp_path / "pending").returncode == 0


def test_violation_fails_without_a_row(tmp_path):
    result = run(ROOT / "tests/cases/router_drc/one_violation.rpt", tmp_path / "pending")
    assert result.returncode == 1
    assert "1 router violations" in result.stdout


def test_missing_report_fails(tmp_path):
    assert run(tmp_path / "absent.rpt", tmp_path / "pending").returncode == 1


def test_unread_report_fails(tmp_path):
    report = tmp_path / "drc.rpt"
    report.write_text("something the router never writes\n")
    assert run(report, tmp_path / "pending").returncode == 1

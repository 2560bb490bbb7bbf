import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_equivalence.py"
CASES = ROOT / "tests" / "cases" / "equivalence"


def run(report, exit_status=0):
    return subprocess.run([sys.executable, SCRIPT, "--report", report, "--exit-status", str(exit_status)],
                          capture_output=True, text=True)


def test_proved_run_passes():
    result = run(CASES / "proved.json")
    assert result.returncode == 0
    assert "4182 of 4182 compare points proved" in result.stdout


def test_open_points_fail_despite_a_pass_verdict():
    result = run(CASES / "open_points.json")
    assert result.returncode == 1
    assert "128 of 4182 compare points not decided" in result.stdout


@pytest.mark.parametrize("case, reason", [
    ("wall_budget.json", "the wall budget ran out"),
    ("no_proof.json", "reason no-proof"),
])
def test_undecided_run_fails(case, reason):
    result = run(CASES / case, exit_status=2)
    assert result.returncode == 1
    assert "the checker exited 2" in result.stdout
    assert reason in result.stdout


def test_nonzero_exit_fails_a_clean_report():
    result = run(CASES / "proved.json", exit_status=1)
    assert result.returncode == 1
    assert "the checker exited 1" in result.stdout


@pytest.mark.parametrize("case, reason", [
    ("cut_off.json", "is not JSON"),
    ("no_comparison.json", "lacks 'comparison'"),
])
def test_unread_report_fails(case, reason):
    result = run(CASES / case)
    assert result.returncode == 1
    assert reason in result.stdout


def test_missing_report_fails(tmp_path):
    result = run(tmp_path / "report.json", exit_status=5)
    assert result.returncode == 1
    assert "no report" in result.stdout

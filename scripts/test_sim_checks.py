import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TINY_NETLIST = ROOT / "tests" / "cases" / "fourstate" / "akure_mce_tiny.v"
QUICK_SWEEP = "+step_running=0.25 +step_stopped=1.0 +step_fine=0.05"


def make(target, *settings):
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/checks.mk", target, *settings],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def summary(output):
    found = re.findall(r"^(?:\w+: )?(\d+) passed, (\d+) failed$", output, re.M)
    assert found, output
    return tuple(int(v) for v in found[-1])


def scenario_failures(log):
    match = re.search(r"^RESULT scenarios (\d+) failures (\d+)", log.read_text(), re.M)
    assert match, f"no result in {log}"
    return int(match.group(2))


# Stagger unit simulation
def test_stagger_catches_a_select_without_latch(tmp_path):
    code, output = make("stagger", f"STAGGER_DIR={tmp_path}", "STAGGER_CORNERS=SS",
                        "STAGGER_DEFINES=BYPASS_SELECT_LATCH", f"STAGGER_ARGS={QUICK_SWEEP}")
    assert code != 0, output
    assert summary(output)[1] > 0
    assert scenario_failures(tmp_path / "SS.log") > 0
    assert re.search(r"has 7 rising and 7 falling edges for 6 scan_clk pulses|ns wide",
                     (tmp_path / "SS.log").read_text())


def test_stagger_catches_mux_inputs_without_late_copies(tmp_path):
    code, output = make("stagger", f"STAGGER_DIR={tmp_path}", "STAGGER_CORNERS=SS", "STAGGER_SKEW_CELLS=0",
                        "STAGGER_ARGS=+step_running=0.25 +step_stopped=1.0 +step_fine=0.002")
    assert code != 0, output
    assert scenario_failures(tmp_path / "SS.log") > 0


def test_stagger_check_fails_without_log(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_stagger.py"),
                             "--run", f"FF={tmp_path}/FF"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "0 passed, 1 failed" in result.stdout


def test_stagger_check_fails_on_a_short_step(tmp_path):
    (tmp_path / "FF.log").write_text("RESULT scenarios 10 failures 0 either_mode 2\n"
                                     "RESULT min_high_ns 5.0 min_low_ns 4.0\n"
                                     "RESULT step 1 ns 0.283 0.283\n"
                                     "RESULT step 2 ns 0.240 0.240\n"
                                     "RESULT step 3 ns 0.307 0.307\n"
                                     "RESULT end\n")
    (tmp_path / "FF.status").write_text("0\n")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_stagger.py"),
                             "--run", f"FF={tmp_path}/FF"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FF: step 2 240 to 240 ps (at least 250) FAIL" in result.stdout
    assert "12 passed, 1 failed" in result.stdout


# Four-state simulation
def test_fourstate_passes_a_reset_flop(tmp_path):
    code, output = make("fourstate", f"FOURSTATE_DIR={tmp_path}", f"FOURSTATE_NETLIST={TINY_NETLIST}")
    assert code == 0, output
    assert summary(output) == (16, 0)


def test_fourstate_catches_an_unreset_flop(tmp_path):
    code, output = make("fourstate", f"FOURSTATE_DIR={tmp_path}", f"FOURSTATE_NETLIST={TINY_NETLIST}",
                        "FOURSTATE_ARGS=-DUNRESET_FLOP")
    assert code != 0, output
    assert summary(output) == (15, 1)
    assert "FAIL host_in_ready unknown" in output

import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_views.py"
CASES = ROOT / "tests" / "cases" / "views"


@pytest.fixture
def read_back(tmp_path):
    folder = tmp_path / "read_back"
    shutil.copytree(CASES / "good", folder)
    return folder


def run(folder, chains=None, shift_log=None):
    args = [sys.executable, str(SCRIPT), "--read-back", str(folder),
            "--chains", str(chains or folder / "chains.txt"),
            "--scan-shift-log", str(shift_log or folder / "scan_shift.log")]
    result = subprocess.run(args, capture_output=True, text=True)
    return result.returncode, result.stdout


def replace(folder, name, case):
    shutil.copy(CASES / "bad" / case, folder / name)


def test_good_views_pass(read_back):
    code, out = run(read_back)
    assert code == 0, out
    assert "FAIL" not in out
    assert out.splitlines()[-1] == "49 passed, 0 failed"


def test_lef_without_obstructions_fails(read_back):
    # report of a copy of the LEF view with its OBS section cut out
    replace(read_back, "lef.txt", "lef_no_obstructions.txt")
    code, out = run(read_back)
    assert code == 1
    assert "FAIL lef obstructions: whole outline on ; open: M1 M2 M3 M4 M5 M6 M7" in out


def test_cut_off_report_fails(read_back):
    replace(read_back, "lef.txt", "lef_cut_off.txt")
    code, out = run(read_back)
    assert code == 1
    assert "FAIL lef: lef.txt has no end line" in out
    # the GDS outline then has no LEF size to compare with
    assert "FAIL gds outline: no LEF size to compare" in out


def test_missing_report_fails(read_back):
    (read_back / "gds.txt").unlink()
    code, out = run(read_back)
    assert code == 1
    assert "FAIL gds: gds.txt is missing" in out


def test_pin_missing_from_lef_fails(read_back):
    replace(read_back, "lef_pins.txt", "lef_pins_missing.txt")
    code, out = run(read_back)
    assert code == 1
    assert "FAIL lef pin list: 5 signal pins, 4 listed" in out
    assert "FAIL lef pins against the netlist: 4 pins; 1 netlist ports missing (scan_out[0])" in out


def test_liberty_without_hold_fails(read_back):
    replace(read_back, "lib_FF.txt", "lib_FF_no_hold.txt")
    code, out = run(read_back)
    assert code == 1
    assert "FAIL lib FF arcs: setup 3, hold 0, clock to output 2" in out


def test_liberty_pin_names_must_match(read_back):
    replace(read_back, "lib_TT_pins.txt", "lib_TT_pins_renamed.txt")
    code, out = run(read_back)
    assert code == 1
    assert "FAIL lib TT pins against the netlist" in out
    assert "(scan_in_0)" in out


def test_unparsed_line_fails(read_back):
    replace(read_back, "lib_SS.txt", "lib_SS_unparsed.txt")
    code, out = run(read_back)
    assert code == 1
    assert "FAIL lib SS: lib_SS.txt:5: cannot read the line: Error:" in out


def test_slack_against_database_fails(read_back):
    replace(read_back, "timing_capture.txt", "timing_capture_slack.txt")
    code, out = run(read_back)
    assert code == 1
    assert "FAIL timing capture setup: worst +19.4 ps from the views, +20.6 ps from the database" in out


def test_unannotated_nets_fail(read_back):
    replace(read_back, "timing_shift.txt", "timing_shift_unannotated.txt")
    code, out = run(read_back)
    assert code == 1
    assert "FAIL timing shift SPEF: 2 drivers with loads unannotated u_core.u_buf_17/Y u_core.u_buf_18/Y" in out


def test_ideal_clock_fails(read_back):
    replace(read_back, "timing_func.txt", "timing_func_ideal_clock.txt")
    code, out = run(read_back)
    assert code == 1
    assert "FAIL timing func clocks: 1 clocks, ideal: scan_clk" in out


def test_gds_sram_abstracts_may_be_empty(read_back):
    code, out = run(read_back)
    assert "PASS gds cell layouts: 0 cells without layout; kit abstracts without layout: " \
        "fakeram_256x128 fakeram_256x64" in out


def test_gds_without_cell_layouts_fails(read_back):
    replace(read_back, "gds.txt", "gds_empty_cells.txt")
    code, out = run(read_back)
    assert code == 1
    assert "FAIL gds cell layouts: 1 cells without layout DFFHQNx1_ASAP7_75t_L" in out


def test_gds_with_two_top_cells_fails(read_back):
    replace(read_back, "gds.txt", "gds_two_tops.txt")
    code, out = run(read_back)
    assert code == 1
    assert "FAIL gds top cell" in out


def test_chains_differing_from_scan_netlist_fail(read_back):
    code, out = run(read_back, chains=CASES / "bad" / "chains_swapped.txt")
    assert code == 1
    assert "FAIL chains against the scan netlist: chain_5 differs at entry 3" in out


def test_missing_lockup_latch_fails(read_back):
    replace(read_back, "scan_chains.txt", "chains_no_latch.txt")
    code, out = run(read_back, chains=CASES / "bad" / "chains_no_latch.txt")
    assert code == 1
    assert "FAIL chains lockup latches: 11 latches; 1 entries into a later group without one" in out


def test_flop_outside_its_group_fails(read_back):
    code, out = run(read_back, chains=CASES / "bad" / "chains_wrong_group.txt")
    assert code == 1
    assert "FAIL chains body groups: 1 flops outside group 0 and their chain's group u_group1.q_reg[37]" in out


def test_failed_scan_shift_fails(read_back):
    code, out = run(read_back, shift_log=CASES / "bad" / "scan_shift_failed.log")
    assert code == 1
    assert "FAIL scan shift: 15 passed, 1 failed" in out


def test_stopped_scan_shift_fails(read_back):
    code, out = run(read_back, shift_log=CASES / "bad" / "scan_shift_stopped.log")
    assert code == 1
    assert "FAIL scan shift: no summary line" in out


def test_spef_with_nets_cut_out_fails(read_back):
    # report of the routed netlist with a copy of the SPEF view that lacks 200 nets
    replace(read_back, "timing_func.txt", "timing_func_spef_holes.txt")
    (read_back / "reference_func.txt").write_text("worst slack max 14.1\nworst slack min 44.3\n")
    code, out = run(read_back)
    assert code == 1
    assert "FAIL timing func SPEF: 200 drivers with loads unannotated" in out
    # the worst slacks alone do not show the missing nets
    assert "PASS timing func setup: worst +14.1 ps from the views, +14.1 ps from the database" in out
    assert "PASS timing func hold: worst +44.3 ps from the views, +44.3 ps from the database" in out


def test_missing_annotation_count_fails(read_back):
    replace(read_back, "timing_shift.txt", "timing_shift_no_annotation.txt")
    code, out = run(read_back)
    assert code == 1
    assert "FAIL timing shift: timing_shift.txt has 0 'annotation' lines, not one" in out


def test_unannotated_driver_not_in_the_netlist_fails(read_back):
    replace(read_back, "timing_capture.txt", "timing_capture_unresolved.txt")
    code, out = run(read_back)
    assert code == 1
    assert "FAIL timing capture SPEF: 0 drivers with loads unannotated, 0 partly annotated, " \
        "1 not found in the netlist u_core.renamed_buf/Y" in out

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_targets.py"
CASES = ROOT / "tests" / "cases" / "targets"


def run(dump, config="frozen.mk", floorplan=CASES / "floorplan.dump"):
    extra = ["--floorplan-dump", str(floorplan)] if floorplan else []
    result = subprocess.run([sys.executable, str(SCRIPT), "--dump", str(dump), "--config", str(CASES / config), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def edited(tmp_path, *changes):
    text = (CASES / "good.dump").read_text()
    for old, new in changes:
        assert old in text
        text = text.replace(old, new)
    path = tmp_path / "edited.dump"
    path.write_text(text)
    return path


def test_good_design_meets_every_target():
    code, out = run(CASES / "good.dump")
    assert code == 0, out
    assert "PASS netlist utilization: 64.0% (64 of 100 um2 core, cells as scan twins and SRAMs), target 64%" in out
    assert "REPORT layout utilization: 65.0%" in out
    assert "8 passed, 0 failed" in out


def test_utilization_is_only_reported_before_freeze():
    code, out = run(CASES / "bad.dump", "open.mk")
    assert "REPORT layout utilization: 87.0%" in out
    assert "REPORT netlist utilization: 64.0%" in out
    assert "FAIL netlist utilization" not in out
    code, out = run(CASES / "good.dump", "open.mk")
    assert code == 0, out
    assert "7 passed, 0 failed" in out


def test_bad_design_fails_every_target():
    code, out = run(CASES / "bad.dump")
    assert code == 1
    for line in ["FAIL SLVT share: 30.0%", "FAIL hold buffers: 11.54%",
                 "FAIL stagger group 0: 5 of 12 flops", "FAIL stagger groups: 1 flops whose clock",
                 "FAIL port registers: 2 of 3 on group 0, off group 0: u_intake.in_reg (1)"]:
        assert line in out
    assert "REPORT layout utilization: 87.0%" in out
    assert "4 passed, 5 failed" in out


def test_each_target_fails_alone(tmp_path):
    cases = {
        "FAIL SLVT share: 28.6%": [("AND2x2_ASAP7_75t_R", "AND2x2_ASAP7_75t_SL"),
                                   ("BUFx12_ASAP7_75t_L", "BUFx12_ASAP7_75t_SL"),
                                   ("input1 BUFx2_ASAP7_75t_R", "input1 BUFx2_ASAP7_75t_SL"),
                                   ("output1 BUFx2_ASAP7_75t_R", "output1 BUFx2_ASAP7_75t_SL")],
        "FAIL hold buffers: 8.00%": [("hold1 BUFx2_ASAP7_75t_R CORE 1.00000", "hold1 BUFx2_ASAP7_75t_R CORE 2.00000")],
        "FAIL stagger group 3: 4 of 12 flops": [("CLK:INPUT:core_clk_2 D:INPUT:q_b2", "CLK:INPUT:core_clk_3 D:INPUT:q_b2")],
        "FAIL port registers: 2 of 3 on group 0, off group 0: u_csr.wdata_reg (2)":
            [("CLK:INPUT:axi_clk", "CLK:INPUT:core_clk_2"), ("CLK:INPUT:core_clk_2 D:INPUT:mix", "CLK:INPUT:axi_clk D:INPUT:mix")],
    }
    for expected, changes in cases.items():
        code, out = run(edited(tmp_path, *changes))
        assert code == 1, expected
        assert expected in out, out
        assert "7 passed, 1 failed" in out, out


def test_flop_clocked_from_a_port_has_no_group(tmp_path):
    code, out = run(edited(tmp_path, ("CLK:INPUT:core_clk_3 D:INPUT:and_out", "CLK:INPUT:clk D:INPUT:and_out")))
    assert code == 1
    assert "FAIL stagger groups: 1 flops whose clock comes from no group, such as ['u_replay.c2_reg']" in out


def test_unreadable_inputs_fail(tmp_path):
    garbled = edited(tmp_path, ("cell hold1 BUFx2_ASAP7_75t_R CORE 1.00000", "cell hold1 BUFx2_ASAP7_75t_R CORE one"))
    code, out = run(garbled)
    assert code == 1
    assert "cannot read the inputs" in out and "cannot read 'cell hold1" in out

    headless = tmp_path / "headless.dump"
    headless.write_text("".join(line for line in (CASES / "good.dump").read_text().splitlines(True)
                                if not line.startswith("core")))
    code, out = run(headless)
    assert code == 1
    assert "no core record" in out

    cut = tmp_path / "cut.dump"
    cut.write_text("".join((CASES / "good.dump").read_text().splitlines(True)[:-5]))
    code, out = run(cut)
    assert code == 1
    assert "the dump was cut short" in out

    code, out = run(tmp_path / "absent.dump")
    assert code == 1
    assert "cannot read the inputs" in out


def test_netlist_utilization_is_the_target(tmp_path):
    """Only the floorplan's cells and SRAMs count; taps, placement and repair are reports."""
    code, out = run(CASES / "good.dump", floorplan=CASES / "good.dump")
    assert code == 1
    assert "FAIL netlist utilization: 65.0%" in out
    small = tmp_path / "small.dump"
    small.write_text((CASES / "floorplan.dump").read_text().replace("BLOCK 40.00000", "BLOCK 36.00000"))
    code, out = run(CASES / "good.dump", floorplan=small)
    assert code == 1
    assert "FAIL netlist utilization: 60.0%" in out
    code, out = run(CASES / "good.dump", floorplan=None)
    assert code == 1
    assert "FAIL netlist utilization: no floorplan dump was given" in out


def test_placed_and_routed_utilization_are_reports():
    result = subprocess.run([sys.executable, str(SCRIPT), "--dump", str(CASES / "bad.dump"), "--config",
                             str(CASES / "frozen.mk"), "--placed-dump", str(CASES / "good.dump"),
                             "--floorplan-dump", str(CASES / "floorplan.dump")], capture_output=True, text=True)
    assert "REPORT placed utilization: 65.0%" in result.stdout, result.stdout
    assert "REPORT routed utilization: 87.0%" in result.stdout
    assert "PASS netlist utilization: 64.0%" in result.stdout


def test_pending_row_opens_a_miss(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("akure_mce:slack:setup/func/SS  another script's row\n"
                       "hold-buffers                    over the limit, cause not found\n")
    bad_hold = edited(tmp_path, ("hold1 BUFx2_ASAP7_75t_R CORE 1.00000", "hold1 BUFx2_ASAP7_75t_R CORE 2.00000"))
    result = subprocess.run([sys.executable, str(SCRIPT), "--dump", str(bad_hold), "--config", str(CASES / "frozen.mk"),
                             "--floorplan-dump", str(CASES / "floorplan.dump"), "--pending", str(pending)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "OPEN hold buffers: 8.00%" in result.stdout
    assert "7 passed, 0 failed, 1 open (pending)" in result.stdout


def test_pending_row_of_a_met_target_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("hold-buffers  over the limit\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--dump", str(CASES / "good.dump"), "--config",
                             str(CASES / "frozen.mk"), "--floorplan-dump", str(CASES / "floorplan.dump"),
                             "--pending", str(pending)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL hold-buffers: the pending row names a target that is met; remove it" in result.stdout

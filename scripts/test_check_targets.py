import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_targets.py"
CASES = ROOT / "tests" / "cases" / "targets"


def run(dump, config="frozen.mk"):
    result = subprocess.run([sys.executable, str(SCRIPT), "--dump", str(dump), "--config", str(CASES / config)],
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
    assert "8 passed, 0 failed" in out


def test_utilization_is_only_reported_before_freeze():
    code, out = run(CASES / "bad.dump", "open.mk")
    assert "REPORT layout utilization: 87.0%" in out
    assert "FAIL layout utilization" not in out
    code, out = run(CASES / "good.dump", "open.mk")
    assert code == 0, out
    assert "7 passed, 0 failed" in out


def test_bad_design_fails_every_target():
    code, out = run(CASES / "bad.dump")
    assert code == 1
    for line in ["FAIL layout utilization: 87.0%", "FAIL SLVT share: 30.0%", "FAIL hold buffers: 11.54%",
                 "FAIL stagger group 0: 5 of 12 flops", "FAIL stagger groups: 1 flops whose clock",
                 "FAIL port registers: 2 of 3 on group 0, off group 0: u_intake.in_reg (1)"]:
        assert line in out
    assert "3 passed, 6 failed" in out


def test_each_target_fails_alone(tmp_path):
    cases = {
        "FAIL layout utilization: 61.0%": [("BLOCK 40.00000", "BLOCK 36.00000")],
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


def test_placed_dump_decides_utilization():
    placed = ["--placed-dump", str(CASES / "good.dump")]
    result = subprocess.run([sys.executable, str(SCRIPT), "--dump", str(CASES / "bad.dump"), "--config",
                             str(CASES / "frozen.mk"), *placed], capture_output=True, text=True)
    assert "PASS placed utilization: 65.0%" in result.stdout, result.stdout
    assert "REPORT routed utilization: 87.0%" in result.stdout
    result = subprocess.run([sys.executable, str(SCRIPT), "--dump", str(CASES / "good.dump"), "--config",
                             str(CASES / "frozen.mk"), "--placed-dump", str(CASES / "bad.dump")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL placed utilization: 87.0%" in result.stdout

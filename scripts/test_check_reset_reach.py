"""Tests of check_reset_reach.py on small designs and on the RTL with a planted fault."""

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "reset_reach"
CHECK = [sys.executable, str(ROOT / "scripts" / "check_reset_reach.py")]
ARGS = ["--pin", "rst_n=0", "--hold", "scan_mode=0"]


def netlist(tmp_path, files, top):
    """Runs the project's Yosys script; a missing Yosys fails the test."""
    assert shutil.which("yosys"), "yosys is not on PATH"
    out = tmp_path / f"{top}.json"
    env = dict(os.environ, RTL_FILES=" ".join(str(f) for f in files), TOP=top, OUT=str(out))
    result = subprocess.run(["yosys", "-q", "-c", str(ROOT / "tools" / "reset_reach.tcl")],
                            env=env, capture_output=True, text=True, cwd=tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    return out


def check(path, *extra):
    result = subprocess.run(CHECK + ["--netlist", str(path)] + list(extra),
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_reset_and_synchronizer_pass(tmp_path):
    code, out = check(netlist(tmp_path, [CASES / "cases.sv"], "reach_good"), "--top", "reach_good",
                      *ARGS, "--synchronizer", "meta")
    assert code == 0, out
    assert "PASS rst_n: reaches 4 sampling points (3 reset, 1 synchronizer)" in out


def test_first_stage_counts_as_reset(tmp_path):
    """A flop that samples the pin itself is a constant at the asserted level."""
    code, out = check(netlist(tmp_path, [CASES / "cases.sv"], "reach_good"), "--top", "reach_good", *ARGS)
    assert code == 0, out
    assert "(4 reset)" in out


def test_split_decision_fails(tmp_path):
    code, out = check(netlist(tmp_path, [CASES / "cases.sv"], "reach_split"), "--top", "reach_split", *ARGS)
    assert code == 1
    assert "  state ($dff D)" in out
    assert "  ready" not in out


def test_enable_without_reset_fails(tmp_path):
    code, out = check(netlist(tmp_path, [CASES / "cases.sv"], "reach_hold"), "--top", "reach_hold", *ARGS)
    assert code == 1
    assert "4 miss" in out


def test_held_input_masks_path(tmp_path):
    path = netlist(tmp_path, [CASES / "cases.sv"], "reach_held")
    code, out = check(path, "--top", "reach_held", *ARGS)
    assert code == 1
    assert "reaches no sampling point" in out
    code, out = check(path, "--top", "reach_held", "--pin", "rst_n=0", "--hold", "scan_mode=1")
    assert code == 0, out
    assert "reaches 1 sampling points (1 reset)" in out


def test_unreadable_inputs_error(tmp_path):
    code, out = check(tmp_path / "missing.json", *ARGS)
    assert code == 2 and out.startswith("ERROR cannot read")
    path = netlist(tmp_path, [CASES / "cases.sv"], "reach_good")
    code, out = check(path, "--top", "reach_good", "--pin", "nothing=0")
    assert code == 2 and "nothing is not a one-bit port" in out
    text = path.read_text().replace('"$_MUX_"', '"$_WEIRD_"')
    (tmp_path / "weird.json").write_text(text)
    code, out = check(tmp_path / "weird.json", "--top", "reach_good", *ARGS)
    assert code == 2 and "cannot evaluate: $_WEIRD_" in out


def test_rtl_with_split_accept_fails(tmp_path):
    """The AXI slave's accept taken in several flops from the raw core reset."""
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    patch = subprocess.run(["patch", "-s", "-p1", "-d", str(tmp_path), "-i", str(CASES / "accept_split.patch")],
                           capture_output=True, text=True)
    assert patch.returncode == 0, patch.stdout + patch.stderr
    path = netlist(tmp_path, sorted(rtl.glob("*.sv")), "akure_mce")
    code, out = check(path, "--pin", "rst_n=0", "--pin", "por_n=0", "--hold", "scan_mode=0", "--hold", "scan_en=0",
                      "--synchronizer", "u_clk_rst.u_*_sync.meta")
    assert code == 1, out
    assert "  u_csr.axi_state[0] ($dff D)" in out
    assert "PASS por_n" in out

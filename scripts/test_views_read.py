import os
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "views"


def read_case(script, **paths):
    """Runs one read-back script through make, with its inputs and outputs in the environment."""
    env = dict(os.environ, **{name: str(path) for name, path in paths.items()})
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT), "views-read-case",
                             f"VIEW_SCRIPT={script}"], env=env, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def lines(path):
    return path.read_text().splitlines()


def test_lef_reads(tmp_path):
    report, pins = tmp_path / "lef.txt", tmp_path / "lef_pins.txt"
    code, out = read_case("lef", LEF_IN=CASES / "good" / "small.lef", REPORT_OUT=report, PINS_OUT=pins)
    assert code == 0, out
    text = lines(report)
    assert text[0] == "RESULT lef macro akure_mce class BLOCK size_um 20.000 30.000"
    assert "RESULT lef supply VDD use POWER layers M9 rects 1" in text
    assert "RESULT lef supply VSS use GROUND layers M9 rects 1" in text
    assert "RESULT lef signal_pins 3" in text
    assert "RESULT lef obstruction M6 boxes 1 whole_outline 1" in text
    # two halves are not taken as a cover of the whole outline
    assert "RESULT lef obstruction M7 boxes 2 whole_outline 0" in text
    assert text[-1] == "RESULT end"
    assert lines(pins) == ["clk INPUT M5 south", "q[0] OUTPUT M4 east", "d[0] INPUT M6 west"]


def test_cut_lef_stops_the_read(tmp_path):
    report = tmp_path / "lef.txt"
    code, out = read_case("lef", LEF_IN=CASES / "bad" / "small_cut.lef", REPORT_OUT=report,
                          PINS_OUT=tmp_path / "lef_pins.txt")
    assert code != 0
    assert "ends too early" in out
    assert not report.exists()


def test_liberty_reads(tmp_path):
    report, pins = tmp_path / "lib.txt", tmp_path / "lib_pins.txt"
    code, out = read_case("lib", LIB_IN=CASES / "good" / "small_SS.lib", REPORT_OUT=report, PINS_OUT=pins)
    assert code == 0, out
    assert lines(report) == ["RESULT lib cells 1", "RESULT lib library akure_mce_SS cell akure_mce",
                             "RESULT lib arcs setup 1", "RESULT lib arcs hold 1", "RESULT lib arcs Reg_Clk_to_Q 1",
                             "RESULT lib pins 3", "RESULT end"]
    assert lines(pins) == ["clk input none", "d[0] input check", "q[0] output arc"]


def test_cut_liberty_stops_the_read(tmp_path):
    report = tmp_path / "lib.txt"
    code, out = read_case("lib", LIB_IN=CASES / "bad" / "small_SS_cut.lib", REPORT_OUT=report,
                          PINS_OUT=tmp_path / "lib_pins.txt")
    assert code != 0
    assert "syntax error" in out
    assert not report.exists()


def chain_lines(path):
    return [line for line in lines(path) if line.strip() and not line.startswith("#")]


def test_scan_netlist_chains_traced(tmp_path):
    chains = tmp_path / "chains.txt"
    code, out = read_case("scan", NETLIST_IN=CASES / "good" / "small_scan.v", CHAINS_OUT=chains, CHAINS_DETAIL=1)
    assert code == 0, out
    assert chain_lines(chains) == chain_lines(CASES / "good" / "small_scan_chains.txt")
    assert "Stagger group 1: 2 flops" in out


def test_scan_netlist_without_group_muxes_fails(tmp_path):
    chains = tmp_path / "chains.txt"
    code, out = read_case("scan", NETLIST_IN=ROOT / "tests" / "cases" / "scanshift_bad" / "akure_mce_tiny_scan.v",
                          CHAINS_OUT=chains, CHAINS_DETAIL=1)
    assert code != 0
    assert "is not in the design" in out
    assert not chains.exists()


def test_scan_netlist_chains_without_detail_match_the_shift_case(tmp_path):
    chains = tmp_path / "chains.txt"
    code, out = read_case("scan", NETLIST_IN=ROOT / "tests" / "cases" / "scanshift_bad" / "akure_mce_tiny_scan.v",
                          CHAINS_OUT=chains, CHAINS_DETAIL=0)
    assert code == 0, out
    assert chain_lines(chains) == chain_lines(ROOT / "tests" / "cases" / "scanshift_bad" / "chains_good.txt")


def test_timing_reads(tmp_path):
    report, ports = tmp_path / "timing.txt", tmp_path / "ports.txt"
    code, out = read_case("timing", VIEW_CORNER="SS", NETLIST_IN=CASES / "good" / "small_scan.v",
                          SPEF_IN=CASES / "good" / "small.spef", SDC_IN=CASES / "good" / "small_shift.sdc",
                          REPORT_OUT=report, PORTS_OUT=ports)
    assert code == 0, out
    text = lines(report)
    assert text[1] == "RESULT timing ports 3471"
    assert len(lines(ports)) == 3471
    assert any(re.fullmatch(r"RESULT timing annotation unannotated \d+ with_loads \d+ partial 0 unresolved 0", line) for line in text)
    assert "RESULT timing clock scan_clk propagated 1" in text
    assert len([line for line in text if re.fullmatch(r"RESULT timing worst worst slack (max|min) -?\d+\.\d", line)]) == 2
    assert text[-1] == "RESULT end"


def test_cut_spef_stops_the_read(tmp_path):
    report = tmp_path / "timing.txt"
    code, out = read_case("timing", VIEW_CORNER="SS", NETLIST_IN=CASES / "good" / "small_scan.v",
                          SPEF_IN=CASES / "bad" / "small_cut.spef", SDC_IN=CASES / "good" / "small_shift.sdc",
                          REPORT_OUT=report, PORTS_OUT=tmp_path / "ports.txt")
    assert code != 0
    assert "RESULT end" not in report.read_text()


def test_cell_without_liberty_stops_the_timing_read(tmp_path):
    report = tmp_path / "timing.txt"
    code, out = read_case("timing", VIEW_CORNER="SS", NETLIST_IN=CASES / "bad" / "small_scan_filler.v",
                          SPEF_IN=CASES / "good" / "small.spef", SDC_IN=CASES / "good" / "small_shift.sdc",
                          REPORT_OUT=report, PORTS_OUT=tmp_path / "ports.txt")
    assert code != 0
    assert "has cells without Liberty: FILLER_ASAP7_75t_R" in out
    assert not report.exists()

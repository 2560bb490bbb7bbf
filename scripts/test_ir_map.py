import pathlib
import shutil
import struct
import subprocess
import sys
import zlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "ir_map.py"
CASES = ROOT / "tests" / "cases" / "ir_map"


def run(folder, out, *args):
    result = subprocess.run([sys.executable, str(SCRIPT), "--signoff", str(folder), "--out", str(out), *args],
                            capture_output=True, text=True)
    return result.returncode, result.stdout, result.stderr


def good_copy(tmp_path):
    folder = tmp_path / "signoff"
    shutil.copytree(CASES / "good", folder)
    return folder


def read_png(path):
    data = path.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    chunks, position = {}, 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        assert struct.unpack(">I", data[position + 8 + length:position + 12 + length])[0] == zlib.crc32(kind + body)
        chunks[kind] = chunks.get(kind, b"") + body
        position += 12 + length
    width, height, depth, colour_type = struct.unpack(">IIBB", chunks[b"IHDR"][:10])
    return width, height, depth, colour_type, chunks


def test_good_run_draws_both_rails(tmp_path):
    code, out, err = run(CASES / "good", tmp_path)
    assert code == 0, err
    # The tap cells have the largest drop but draw no current, so they are left out of the worst.
    assert "VDD: worst 12 mV (1.71 % of 0.7 V) at u_core[1].u_inv8 (14.1, 18.1)" in out
    assert "VSS: worst 9.5 mV (1.36 % of 0.7 V) at u_inv4 (16.1, 14)" in out
    for rail in ("VDD", "VSS"):
        path = tmp_path / f"ir_{rail}.png"
        width, height, depth, colour_type, chunks = read_png(path)
        assert (depth, colour_type) == (8, 3)
        assert 400 < width < 900 and 600 < height < 800
        assert len(zlib.decompress(chunks[b"IDAT"])) == height * (width + 1)
        assert b"scripts/ir_map.py" in chunks[b"tEXt"]
        assert path.stat().st_size < 150_000


def test_supply_option_replaces_the_solver_script(tmp_path):
    folder = good_copy(tmp_path)
    (folder / "ir" / "VDD.tcl").unlink()
    code, _, err = run(folder, tmp_path / "out", "--rails", "VDD")
    assert code == 1
    assert "VDD.tcl is missing" in err
    code, out, err = run(folder, tmp_path / "out", "--rails", "VDD", "--supply", "0.75")
    assert code == 0, err
    assert "VDD: worst 62 mV (8.27 % of 0.75 V)" in out


@pytest.mark.parametrize("case, message", [
    ("empty.csv", "VDD.voltage.csv is empty"),
    ("header_only.csv", "has a header but no rows"),
    ("no_voltage_column.csv", "has no column Voltage"),
    ("unparsed_line.csv", "VDD.voltage.csv:3: cannot read the line"),
    ("short_line.csv", "VDD.voltage.csv:3: cannot read the line"),
    ("outside_die.csv", "lies outside the die"),
])
def test_bad_voltage_file_fails(tmp_path, case, message):
    folder = good_copy(tmp_path)
    shutil.copy(CASES / "bad" / case, folder / "ir" / "VDD.voltage.csv")
    code, _, err = run(folder, tmp_path / "out")
    assert code == 1
    assert message in err
    assert not (tmp_path / "out" / "ir_VDD.png").exists()


def test_missing_voltage_file_fails(tmp_path):
    folder = good_copy(tmp_path)
    (folder / "ir" / "VSS.voltage.csv").unlink()
    code, _, err = run(folder, tmp_path / "out")
    assert code == 1
    assert "VSS.voltage.csv is missing" in err


def test_missing_survey_fails(tmp_path):
    folder = good_copy(tmp_path)
    (folder / "placement" / "survey.tsv").unlink()
    code, _, err = run(folder, tmp_path / "out")
    assert code == 1
    assert "survey.tsv is missing" in err


def test_unknown_rail_fails(tmp_path):
    code, _, err = run(CASES / "good", tmp_path, "--rails", "VDD,VDDL")
    assert code == 1
    assert "VDDL is no supply net" in err

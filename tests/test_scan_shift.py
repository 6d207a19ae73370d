"""The scan shift runs pass on the placed netlists and fail on broken copies of them,
and the reset run fails when an output is unknown."""
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "scan_shift.py"
TILE_DB = ROOT / "build/bfc_tile/flow/results/asap7/bfc_tile/eco/6_final.odb"
SLICE_DB = ROOT / "build/bfc_slice/flow/results/asap7/bfc_slice/base/6_final.odb"


def scan(out, *words):
    result = subprocess.run([sys.executable, str(SCRIPT), "--out", str(out), *map(str, words)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def broken(folder, text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text, count=1)
    assert count == 1, f"no match for {pattern}"
    path = folder / "broken.v"
    path.write_text(changed)
    return path


@pytest.fixture(scope="module")
def tile(tmp_path_factory):
    assert TILE_DB.is_file(), f"missing {TILE_DB}, made by make place-tile"
    out = tmp_path_factory.mktemp("tile")
    code, output = scan(out, "shift", "bfc_tile", "--tile-db", TILE_DB)
    return code, output, out / "bfc_tile.v"


@pytest.fixture(scope="module")
def slice_run(tile, tmp_path_factory):
    assert SLICE_DB.is_file(), f"missing {SLICE_DB}, made by make place-slice"
    out = tmp_path_factory.mktemp("slice")
    code, output = scan(out, "shift", "bfc_slice", "--db", SLICE_DB, "--tile-netlist", tile[2])
    return code, output, out / "bfc_slice.v"


def test_tile_shift_passes(tile):
    code, output, _ = tile
    assert code == 0, output
    assert "bfc_tile_shift: SCAN SHIFT PASS" in output
    assert re.search(r"bfc_tile chain 1: \d+ flops", output), output


def test_tile_chain_link_cut(tile, tmp_path):
    netlist = broken(tmp_path, tile[2].read_text(), r"(SDFHx\d_ASAP7_75t_[RL] \S+\s+\([^;]*?\.SI\()[^)]+\)",
                     r"\g<1>)")
    code, output = scan(tmp_path, "shift", "bfc_tile", "--tile-netlist", netlist)
    assert code != 0
    assert re.search(r"SCAN CHECK FAILED: chain \d: after \d+ flops the net \S+ reaches nothing", output), output


def test_tile_scan_enable_cut(tile, tmp_path):
    netlist = broken(tmp_path, tile[2].read_text(), r"(SDFHx\d_ASAP7_75t_[RL] \S+\s+\([^;]*?\.SE\()[^)]+\)",
                     r"\g<1>1'b0)")
    code, output = scan(tmp_path, "shift", "bfc_tile", "--tile-netlist", netlist)
    assert code != 0
    assert re.search(r"ERROR scan_out\[\d\] is x at cycle \d+, expected [01]", output), output
    assert "SCAN CHECK FAILED: bfc_tile_shift failed" in output, output


def test_tile_compile_error(tile, tmp_path):
    netlist = broken(tmp_path, tile[2].read_text(), r"(INVx1_ASAP7_75t_R \S+\s+\()\.A\(", r"\g<1>.AX(")
    code, output = scan(tmp_path, "shift", "bfc_tile", "--tile-netlist", netlist)
    assert code != 0
    assert "SCAN CHECK FAILED: bfc_tile_shift failed (exit" in output, output


def test_missing_netlist(tmp_path):
    code, output = scan(tmp_path, "shift", "bfc_tile", "--tile-netlist", tmp_path / "none.v")
    assert code != 0
    assert "SCAN CHECK FAILED: missing netlist" in output, output


def test_missing_layout(tmp_path):
    code, output = scan(tmp_path, "shift", "bfc_tile", "--tile-db", tmp_path / "none.odb")
    assert code != 0
    assert "SCAN CHECK FAILED: missing layout" in output, output


def test_slice_shift_passes(slice_run):
    code, output, _ = slice_run
    assert code == 0, output
    assert "bfc_slice_shift: SCAN SHIFT PASS" in output
    assert re.search(r"bfc_slice chain 17: \d+ flops, .* clock clk_fabric", output), output


def test_slice_alarm_follows_a_chain(tile, slice_run, tmp_path):
    netlist = broken(tmp_path, slice_run[2].read_text(), r"(\.A\()[^)]+(\),\s*\.Y\(temp_alarm\))",
                     r"\g<1>scan_in[16]\g<2>")
    code, output = scan(tmp_path, "shift", "bfc_slice", "--netlist", netlist, "--tile-netlist", tile[2])
    assert code != 0
    assert "ERROR temp_alarm changed to 0 in shift" in output, output


@pytest.mark.parametrize("order", [[], ["+fabric_start_ns=40"], ["+core_start_ns=40"]],
                         ids=["together", "core_first", "fabric_first"])
def test_reset_outputs_known(order, tmp_path):
    code, output = scan(tmp_path, "reset", *order)
    assert code == 0, output
    assert "RESET PASS" in output


@pytest.mark.parametrize("name", ["temp_alarm", "key_ready"])
def test_reset_forced_x(name, tmp_path):
    code, output = scan(tmp_path, "reset", f"+force_x={name}")
    assert code != 0
    assert f"ERROR {name} is x" in output, output

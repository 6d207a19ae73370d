"""The SRAM marker check passes on markers inside the tiles' SRAMs and fails otherwise."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
INPUTS = ROOT / "tests" / "drc"
LEFS = "/opt/orfs/flow/platforms/asap7/lef"


def check(violations, *rules):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_drc_sram.py"), str(violations),
                             str(INPUTS / "slice.def"), str(INPUTS / "tile.def"), LEFS, *rules],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_markers_inside_pass():
    code, output = check(INPUTS / "inside.txt", "M4.W.3")
    assert code == 0, output
    assert "PASS M4.W.3: all 2 markers inside the 2 SRAMs" in output


def test_marker_outside_fails():
    code, output = check(INPUTS / "outside.txt", "M4.W.3")
    assert code == 1
    assert "1 of 2 markers outside" in output


def test_rule_without_markers_fails():
    code, output = check(INPUTS / "inside.txt", "M4.W.3", "M5.W.3")
    assert code == 1
    assert "FAIL M5.W.3: no marker" in output


def test_unread_line_fails():
    code, output = check(INPUTS / "unread.txt", "M4.W.3")
    assert code == 1
    assert "unread line" in output


def test_missing_list_fails():
    code, output = check(INPUTS / "missing.txt", "M4.W.3")
    assert code == 1
    assert "no marker list" in output

"""make signoff passes only on SIGNOFF PASS at both levels and every check passed."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECKS = ["scan-shift", "flat-timing", "check-drc-sram"]
TILE_PASS = "SIGNOFF PASS bfc_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record\n"
SLICE_PASS = "SIGNOFF PASS bfc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record\n"
SLICE_OPEN = "SIGNOFF OPEN bfc_slice (not signed off): 27 passed; open: ir, drc; not applicable: frozen\n"


def build(folder, tile=TILE_PASS, slice_=SLICE_PASS, codes=None):
    checks = folder / "checks"
    checks.mkdir()
    for name, text in (("tile", tile), ("slice", slice_)):
        if text is not None:
            (folder / f"signoff_{name}.log").write_text("PASS  lock  2 of 2 items passed, 0 s\n" + text)
    for check in CHECKS:
        code = (codes or {}).get(check, "0")
        if code is not None:
            (checks / f"{check}.status").write_text(f"{code}\n")
            (checks / f"{check}.log").write_text("output\n")
    return folder


def verdict(folder):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "signoff_verdict.py"),
                             "--level", "bfc_tile", str(folder / "signoff_tile.log"),
                             "--level", "bfc_slice", str(folder / "signoff_slice.log"),
                             "--check-dir", str(folder / "checks"), *CHECKS],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_all_pass(tmp_path):
    code, output = verdict(build(tmp_path))
    assert code == 0, output
    assert output.splitlines()[-1] == "make signoff: PASS"
    assert len(output.splitlines()) == 2 + len(CHECKS) + 1


def test_open_level_fails(tmp_path):
    code, output = verdict(build(tmp_path, slice_=SLICE_OPEN))
    assert code == 1
    assert "FAIL  bfc_slice       SIGNOFF OPEN bfc_slice" in output
    assert output.splitlines()[-1] == "make signoff: FAIL (bfc_slice)"


def test_missing_log_fails(tmp_path):
    code, output = verdict(build(tmp_path, tile=None))
    assert code == 1
    assert "no sign-off log" in output
    assert output.splitlines()[-1] == "make signoff: FAIL (bfc_tile)"


def test_empty_log_fails(tmp_path):
    folder = build(tmp_path)
    (folder / "signoff_slice.log").write_text("")
    code, output = verdict(folder)
    assert code == 1
    assert "empty sign-off log" in output


def test_failing_check_fails(tmp_path):
    code, output = verdict(build(tmp_path, codes={"flat-timing": "2"}))
    assert code == 1
    assert "FAIL  flat-timing     exit code 2" in output
    assert output.splitlines()[-1] == "make signoff: FAIL (flat-timing)"


def test_check_that_did_not_run_fails(tmp_path):
    code, output = verdict(build(tmp_path, codes={"check-drc-sram": None}))
    assert code == 1
    assert "did not run" in output


def test_unread_exit_code_fails(tmp_path):
    code, output = verdict(build(tmp_path, codes={"scan-shift": ""}))
    assert code == 1
    assert "unread exit code" in output

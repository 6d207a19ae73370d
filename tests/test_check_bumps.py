"""The bump check passes on equal source lists and fails on a moved or missing source."""
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[1] / "scripts" / "check_bumps.py"
BUMPS = 'sources.VDD = [\n    ["M9", 26.460, 37.060],\n]\nsources.VSS = [\n    ["M9", 75.060, 37.060],\n]\n'


def check(tmp_path, configured, written=BUMPS):
    (tmp_path / "signoff.toml").write_text("[power]\nvolts.VDDS = 0.7\n" + configured)
    (tmp_path / "bumps.toml").write_text(written)
    result = subprocess.run([sys.executable, str(CHECK), str(tmp_path / "signoff.toml"), str(tmp_path / "bumps.toml")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_same_sources_pass(tmp_path):
    code, output = check(tmp_path, BUMPS)
    assert code == 0, output
    assert "PASS bumps VDD: 1 sources" in output


def test_moved_source_fails(tmp_path):
    code, output = check(tmp_path, BUMPS.replace("37.060]", "35.060]", 1))
    assert code == 1
    assert "FAIL bumps VDD" in output


def test_missing_net_fails(tmp_path):
    code, output = check(tmp_path, BUMPS.split("sources.VSS")[0])
    assert code == 1
    assert "FAIL bumps VSS" in output


def test_unreadable_file_fails(tmp_path):
    code, output = check(tmp_path, "sources.VDD = [\n")
    assert code == 1
    assert "cannot read" in output

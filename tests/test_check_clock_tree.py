"""The clock tree check passes on the example in tests/clock_tree and fails on broken copies of it."""
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_clock_tree.py"
CASES = ROOT / "tests" / "clock_tree"


def check(tree=CASES / "tree.rpt", slice_clocks=CASES / "slice_clocks.rpt", tile_clocks=CASES / "tile_clocks.rpt",
          svg=None):
    options = [str(tree), "--clocks", str(slice_clocks), "--block-clocks", str(tile_clocks)]
    if svg:
        options += ["--svg", str(svg)]
    result = subprocess.run([sys.executable, str(CHECK), *options], capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def broken(tmp_path, name, pattern, replacement):
    text = (CASES / name).read_text()
    changed, found = re.subn(pattern, replacement, text, flags=re.M)
    assert found >= 1, f"no match of {pattern} in {name}"
    path = tmp_path / name
    path.write_text(changed)
    return path


def test_example_passes(tmp_path):
    code, out = check(svg=tmp_path / "tree.svg")
    assert code == 0, out
    assert "PASS clock tree" in out
    assert "branch point branch at (49.0, 31.0)" in out
    assert "shared to branch (10% of the launch's 550.0 ps)" in out
    assert "<polygon" in (tmp_path / "tree.svg").read_text()


@pytest.mark.parametrize("pattern, replacement, message", [
    # a trunk cell west of the central channel
    (r"^node trunk_a BUFx4_ASAP7_75t_SL 50\.000", "node trunk_a BUFx4_ASAP7_75t_SL 40.000", "outside the channel"),
    # the trunk running north
    (r"^node branch BUFx16f_ASAP7_75t_SL 49\.000 31\.000", "node branch BUFx16f_ASAP7_75t_SL 49.000 52.000",
     "running north"),
    # a branch point 21 um north of the keep-out
    (r"^(node trunk_a \S+ 50\.000) 50\.000", r"\1 55.000", None),
])
def test_trunk_and_branch_point(tmp_path, pattern, replacement, message):
    tree = broken(tmp_path, "tree.rpt", pattern, replacement)
    if message is None:
        tree = tmp_path / "tree.rpt"
        tree.write_text(tree.read_text().replace("node branch BUFx16f_ASAP7_75t_SL 49.000 31.000",
                                                 "node branch BUFx16f_ASAP7_75t_SL 49.000 51.000"))
        message = "FAIL branch point branch at (49.0, 51.0), 21.0 um north"
    code, out = check(tree)
    assert code == 1, out
    assert message in out
    assert "FAIL clock tree" in out


def test_unbalanced_branches(tmp_path):
    # the west branch's registers and tile pins 30 ps late
    clocks = broken(tmp_path, "slice_clocks.rpt", r"^(register clk_core r_w\d/CLK) 55", r"\1 58")
    clocks.write_text(re.sub(r"^(block clk_core u_tile\[[02]\]/clk_core) 30", r"\1 33", clocks.read_text(),
                             flags=re.M))
    code, out = check(slice_clocks=clocks)
    assert code == 1, out
    assert "FAIL branches balanced" in out


def test_register_missing_from_tree(tmp_path):
    tree = broken(tmp_path, "tree.rpt", r"^sink r_w2 .*\n", "")
    code, out = check(tree)
    assert code == 1, out
    assert "1 of the clock report not in the tree, first r_w2" in out


@pytest.mark.parametrize("pattern, replacement, message", [
    (r"^end\n", "", "no 'end' line"),
    (r"^keepout .*\n", "", "no 'keepout' line"),
    (r"^node west (.*)", r"node west \1 extra", "cannot read"),
    (r"^path 9\.000 .*", "path 9.000 r_e2/QN", "cannot read"),
    (r"^end", "unclocked node east\nend", "unclocked node east"),
    (r"^sink r_e1 register", "sink r_e1 latch", "cannot read"),
])
def test_unreadable_report(tmp_path, pattern, replacement, message):
    code, out = check(broken(tmp_path, "tree.rpt", pattern, replacement))
    assert code == 1, out
    assert "FAIL unreadable input" in out and message in out


def test_missing_report(tmp_path):
    code, out = check(tmp_path / "none.rpt")
    assert code == 1, out
    assert "FAIL unreadable input" in out

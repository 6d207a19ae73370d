"""The equivalence check passes on the routed tile and fails on broken copies of it."""
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
TILE_NETLIST = ROOT / "build/bfc_tile/final.v"
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+) \((.*?)\);", re.M | re.S)


def check_tile(out, netlist):
    makefiles = ["-f", "Makefile"]
    if "scripts/equiv.mk" not in (ROOT / "Makefile").read_text():
        makefiles += ["-f", "scripts/equiv.mk"]
    result = subprocess.run(["make", "--no-print-directory", *makefiles, "equiv-tile",
                             f"EQUIV_BUILD={out}", f"EQUIV_TILE_NETLIST={netlist}"],
                            cwd=ROOT, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def exit_code(output):
    found = re.search(r"equivalence: bfc_tile: [a-z ]+ \(\w+ exit (\d)\)", output)
    assert found, output
    return int(found.group(1))


@pytest.fixture(scope="module")
def netlist():
    assert TILE_NETLIST.is_file(), f"missing {TILE_NETLIST}, made by make final-tile"
    return TILE_NETLIST.read_text()


def data_pins(text):
    return set(re.findall(r"\.D\(([^)]+)\)", text))


def pin(body, name):
    found = re.search(r"\.%s\(([^)]+)\)" % name, body)
    return found.group(1) if found else None


def inverter_removed(text):
    """The first inverter that drives a register's data pin becomes a buffer."""
    loads = data_pins(text)
    for match in INSTANCE.finditer(text):
        cell, _, body = match.groups()
        if cell.startswith("INVx") and pin(body, "Y") in loads:
            return text[:match.start(1)] + "BUFx2_ASAP7_75t_" + cell[-1] + text[match.end(1):]
    raise AssertionError("no inverter drives a data pin")


def inputs_swapped(text):
    """The first AND-OR gate that drives a register's data pin gets A1 and B1 swapped."""
    loads = data_pins(text)
    for match in INSTANCE.finditer(text):
        cell, _, body = match.groups()
        first, second = pin(body, "A1"), pin(body, "B1")
        if cell.startswith("AO") and pin(body, "Y") in loads and first and second and first != second:
            swapped = body.replace(f".A1({first})", ".A1(@)").replace(f".B1({second})", f".B1({first})")
            swapped = swapped.replace(".A1(@)", f".A1({second})")
            return text[:match.start(3)] + swapped + text[match.end(3):]
    raise AssertionError("no AND-OR gate drives a data pin")


def test_tile_equal(netlist, tmp_path):
    code, output = check_tile(tmp_path / "run", TILE_NETLIST)
    assert code == 0, output
    assert exit_code(output) == 0


@pytest.mark.parametrize("mutation", [inverter_removed, inputs_swapped])
def test_tile_broken_copy_not_equal(netlist, tmp_path, mutation):
    broken = tmp_path / "broken.v"
    broken.write_text(mutation(netlist))
    code, output = check_tile(tmp_path / "run", broken)
    assert code != 0, output
    assert exit_code(output) == 1, output

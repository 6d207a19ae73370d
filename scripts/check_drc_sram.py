#!/usr/bin/env python3
"""Markers of the slice's design-rule check that lie inside a tile's SRAMs.

The kit's SRAMs have no layout, so the tile's GDS holds them as empty cells.
The tile's own sign-off takes them as black boxes, drawn by their LEF pins,
but at the slice the tile is a block with a GDS and its SRAMs are checked as
drawn: the tile's M4 to M5 vias onto the SRAM supply pins then stand alone on
M4, and each breaks the M4 width rule. This check reads the marker list of a
sign-off run and passes when every marker of the given rules lies inside an
SRAM of some tile. It fails on a marker outside them, on a rule with no
marker at all, and on any line or file that it cannot read.

usage: check_drc_sram.py VIOLATIONS SLICE.def TILE.def LEF_DIR RULE...
"""
import re
import sys
from pathlib import Path

MARGIN = 0.2


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def components(def_text, master_pattern):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    if not units:
        fail("no UNITS line in a DEF")
    scale = float(units.group(1))
    found = []
    pattern = r"^\s*- (\S+) (%s) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)" % master_pattern
    for match in re.finditer(pattern, def_text, re.M):
        name, master, x, y, orient = match.groups()
        found.append((name, master, int(x) / scale, int(y) / scale, orient))
    return found


def macro_size(lef_dir, master):
    path = Path(lef_dir) / f"{master}.lef"
    if not path.is_file():
        fail(f"no LEF {path}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", path.read_text(), re.M)
    if not size:
        fail(f"no SIZE in {path}")
    return float(size.group(1)), float(size.group(2))


def die_height(def_text):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    if not die or not units:
        fail("no DIEAREA in the tile's DEF")
    return (int(die.group(4)) - int(die.group(2))) / float(units.group(1))


def sram_boxes(slice_def, tile_def, lef_dir):
    tile_text = Path(tile_def).read_text()
    srams = components(tile_text, r"fakeram\S*")
    if not srams:
        fail(f"no SRAM in {tile_def}")
    height = die_height(tile_text)
    tiles = components(Path(slice_def).read_text(), "bfc_tile")
    if not tiles:
        fail(f"no tile in {slice_def}")
    boxes = []
    for _, _, tile_x, tile_y, tile_orient in tiles:
        if tile_orient not in ("N", "FS"):
            fail(f"tile orientation {tile_orient} is not handled")
        for _, master, x, y, _ in srams:
            width, sram_height = macro_size(lef_dir, master)
            low, high = y, y + sram_height
            if tile_orient == "FS":
                low, high = height - high, height - low
            boxes.append((tile_x + x, tile_y + low, tile_x + x + width, tile_y + high))
    return boxes


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    violations, slice_def, tile_def, lef_dir = sys.argv[1:5]
    rules = sys.argv[5:]
    if not Path(violations).is_file():
        fail(f"no marker list {violations}")
    boxes = sram_boxes(slice_def, tile_def, lef_dir)
    counts = {rule: [0, 0] for rule in rules}
    outside = []
    for number, line in enumerate(Path(violations).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{violations}:{number}: unread line '{line}'")
        if fields[0] not in counts:
            continue
        try:
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
        except ValueError:
            fail(f"{violations}:{number}: unread line '{line}'")
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        inside = any(left - MARGIN <= x <= right + MARGIN and bottom - MARGIN <= y <= top + MARGIN
                     for left, bottom, right, top in boxes)
        counts[fields[0]][0 if inside else 1] += 1
        if not inside:
            outside.append((fields[0], x, y))
    status = 0
    for rule, (inside, out) in counts.items():
        if inside + out == 0:
            print(f"FAIL {rule}: no marker in {violations}")
            status = 1
        elif out:
            print(f"FAIL {rule}: {out} of {inside + out} markers outside the tiles' SRAMs, first at "
                  + ", ".join(f"({x:.3f}, {y:.3f})" for name, x, y in outside if name == rule)[:200])
            status = 1
        else:
            print(f"PASS {rule}: all {inside} markers inside the {len(boxes)} SRAMs of the tiles")
    sys.exit(status)


if __name__ == "__main__":
    main()

"""Copy a GDS with some of its cells renamed by a prefix.

The flow writes the vias of each level's DEF as GDS cells named after the
via (VIA_...). The tile and the slice both have generated vias of the same
name and a different size, and when the tile's GDS is merged into the
slice's, one of each pair replaces the other, so the tile's cell is no longer
drawn as in its own GDS. The copy that the slice merges has the tile's via
cells renamed, which leaves every shape where it was.

usage: prefix_cells.py IN.gds OUT.gds PREFIX [PATTERN]   (PATTERN: a regular
expression for the names to rename, by default the via cells)
"""
import re
import sys

import klayout.db as db


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    source, target, prefix = sys.argv[1:4]
    pattern = re.compile(sys.argv[4] if len(sys.argv) == 5 else r"VIA")
    layout = db.Layout()
    layout.read(source)
    renamed = 0
    for cell in list(layout.each_cell()):
        if pattern.match(cell.name):
            cell.name = prefix + cell.name
            renamed += 1
    if not renamed:
        sys.exit(f"no cell of {source} matches {pattern.pattern}")
    layout.write(target)
    print(f"{target}: {renamed} cells renamed with the prefix {prefix}")


if __name__ == "__main__":
    main()

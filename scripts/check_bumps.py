#!/usr/bin/env python3
"""The sign-off's power sources of a level against the bump map that the flow wrote.

The supply sources in signoff/NAME.toml are a copy of the bump map that
flow/bfc_slice/bumps.tcl writes from the placed slice. When the die or the
grid moves, the copy goes stale, and the sign-off then finds sources on no
wire of their net. This check fails on any difference, and on a file that
it cannot read.

usage: check_bumps.py SIGNOFF.toml BUMPS.toml
"""
import sys
import tomllib
from pathlib import Path


def sources(path):
    try:
        data = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL bumps: cannot read {path}: {error}")
    table = data.get("power", data).get("sources")
    if not table:
        sys.exit(f"FAIL bumps: no power sources in {path}")
    return {net: sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in points)
            for net, points in table.items()}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    configured, written = (sources(path) for path in sys.argv[1:])
    status = 0
    for net in sorted(set(configured) | set(written)):
        have, want = configured.get(net, []), written.get(net, [])
        if have == want:
            print(f"PASS bumps {net}: {len(have)} sources as in {sys.argv[2]}")
            continue
        status = 1
        stale = [point for point in have if point not in want]
        missing = [point for point in want if point not in have]
        print(f"FAIL bumps {net}: {len(stale)} sources not in the bump map, first {stale[:1]}; "
              f"{len(missing)} of the bump map missing, first {missing[:1]}")
    sys.exit(status)


if __name__ == "__main__":
    main()

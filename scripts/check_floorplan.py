#!/usr/bin/env python3
"""Floorplan check of each placed level, from its DEF, the LEFs and the flow settings."""
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
LEFS = [KIT / name for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                "fakeram_256x128.lef", "fakeram_256x64.lef")]
LEVEL_LEFS = {"bfc_tile": [],
              "bfc_slice": [KIT / "asap7sc7p5t_28_SL_1x_220121a.lef", ROOT / "views/thermal_sensor.lef",
                            ROOT / "build/bfc_tile/views/bfc_tile.lef"]}
TOP_LAYER = {"bfc_tile": "M6", "bfc_slice": "M7"}
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
          "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
          "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
failed = False


def report(level, ok, item, value, bound):
    global failed
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'} {level} {item}: {value} (bound: {bound})")


def read_lef(path, macros):
    macro = pin = None
    obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        key = words[0] if words else ""
        if key in ("MACRO", "SITE") and len(line.split()) == 2:
            macro = macros.setdefault(words[1], {"size": (0, 0), "class": "", "pins": {}, "obs": []})
            pin, obs = None, False
        elif macro is None or not key:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif key == "PIN":
            pin = macro["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL", "rects": []})
        elif key in ("DIRECTION", "USE") and pin is not None:
            pin[key.lower()] = words[1]
        elif key == "OBS":
            obs, pin = True, None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and (obs or pin is not None):
            rect = tuple(float(w) for w in re.findall(r"-?[\d.]+", line)[-4:])
            (macro["obs"] if obs else pin["rects"]).append((layer, rect))
        elif key == "END" and len(words) == 1:
            obs = False
        elif key == "END":
            pin, macro = None, (macro if pin is not None else None)


def place(rect, orient, origin, size=None):
    """A shape of a master placed at origin, or of a pin about its point when size is None."""
    turn = ORIENT.get(orient, ORIENT["N"])
    corners = [turn(x, y) for x in rect[0::2] for y in rect[1::2]]
    if size:
        frame = [turn(x, y) for x in (0, size[0]) for y in (0, size[1])]
        origin = (origin[0] - min(c[0] for c in frame), origin[1] - min(c[1] for c in frame))
    return (min(c[0] for c in corners) + origin[0], min(c[1] for c in corners) + origin[1],
            max(c[0] for c in corners) + origin[0], max(c[1] for c in corners) + origin[1])


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    return [" ".join(s.split()) for s in match.group(1).split(";") if s.strip()] if match else []


def read_def(path, macros):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    um = lambda *values: tuple(float(v) / unit for v in values)
    points = um(*re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text)[1]))
    design = {"die": (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2])),
              "cells": {}, "pins": {}, "nets": {}, "net_of": {}, "blockages": []}

    # core as the outline of the rows
    rows = []
    for site, x, y, nx, ny, sx, sy in re.findall(
            r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        (x, y, sx, sy), (width, height) = um(x, y, sx, sy), macros[site]["size"]
        rows.append((x, y, x + (int(nx) - 1) * sx + width, y + (int(ny) - 1) * sy + height))
    design["core"] = tuple(f(r[i] for r in rows) for i, f in enumerate((min, min, max, max)))

    for line in statements(text, "COMPONENTS"):
        name, master = line.split()[1:3]
        where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", line)
        halo = re.search(r"\+ HALO (?:SOFT )?(\S+) (\S+) (\S+) (\S+)", line)
        size = macros[master]["size"]
        origin, orient = (um(where[1], where[2]), where[3]) if where else ((0, 0), "unplaced")
        design["cells"][name.replace("\\", "")] = {
            "master": master, "orient": orient, "origin": origin,
            "box": place((0, 0) + size, orient, origin, size), "halo": min(um(*halo.groups())) if halo else 0}

    for line in statements(text, "PINS"):
        shape = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
        where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", line)
        if not re.search(r"USE (POWER|GROUND)", line):
            rect = place(um(*shape.groups()[1:]), where[3], um(where[1], where[2])) if shape and where else None
            design["pins"][line.split()[1]] = (shape[1] if shape else "", rect)

    for line in statements(text, "NETS"):
        net = line.split()[1]
        design["nets"][net] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                               for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0])]
        design["net_of"].update((member, net) for member in design["nets"][net])

    for line in statements(text, "BLOCKAGES"):
        if "+ SOFT" not in line and "+ PARTIAL" not in line:
            kind = re.match(r"- (?:LAYER (\S+)|PLACEMENT)", line)[1] or "PLACEMENT"
            design["blockages"] += [(kind, um(*box)) for box in
                                    re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)]
    return design


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def covered(box, rects):
    """Area of box under the union of rects."""
    rects = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]
    rects = [r for r in rects if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({box[0], box[2]} | {v for r in rects for v in r[0::2]})
    ys = sorted({box[1], box[3]} | {v for r in rects for v in r[1::2]})
    return sum((x1 - x0) * (y1 - y0) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])
               if any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects))


def edge(rect, outline):
    gaps = {"west": rect[0] - outline[0], "south": rect[1] - outline[1],
            "east": outline[2] - rect[2], "north": outline[3] - rect[3]}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] < 0.001 else "inside"


def pin_shapes(cell, macro, layer=None, uses=("SIGNAL", "CLOCK")):
    return [place(rect, cell["orient"], cell["origin"], macro["size"]) for pin in macro["pins"].values()
            if pin["use"] in uses for on, rect in pin["rects"] if layer in (None, on)]


def fanout(design, macros, net):
    """Cell pins and ports that a net reaches through buffers and inverters."""
    loads, stack, seen = [], [net], set()
    while stack:
        for inst, pin in design["nets"].get(stack.pop(), []):
            master = macros[design["cells"][inst]["master"]]["pins"] if inst != "PIN" else {}
            # A register can take two pins from one net (data and scan input), so a
            # pin is passed once, not a cell.
            if inst != "PIN" and (master.get(pin, {}).get("direction") != "INPUT" or (inst, pin) in seen):
                continue
            seen.add((inst, pin))
            inputs = [name for name, p in master.items() if p["direction"] == "INPUT"]
            outputs = [name for name, p in master.items()
                       if p["direction"] == "OUTPUT" and (inst, name) in design["net_of"]]
            if len(inputs) == 1 and outputs:
                stack.append(design["net_of"][(inst, outputs[0])])
            else:
                loads.append((inst, pin))
    return loads


def check_scan(level, design, macros, expected):
    flops = {name for name, cell in design["cells"].items()
             if {"SI", "SE"} <= macros[cell["master"]]["pins"].keys()}
    enabled = {inst for inst, pin in fanout(design, macros, design["net_of"].get(("PIN", "scan_en")))
               if pin == "SE"}

    # Walk each chain from its input, through flops and tiles, and count it only if it ends at its output.
    lengths, chain = [], 0
    while f"scan_in[{chain}]" in design["pins"]:
        net, length, seen = design["net_of"].get(("PIN", f"scan_in[{chain}]")), 0, set()
        while True:
            loads = fanout(design, macros, net)
            steps = [(inst, pin) for inst, pin in loads
                     if inst != "PIN" and (pin == "SI" or pin.startswith("scan_in["))]
            if len(steps) != 1 or steps[0][0] in seen:
                break
            inst, pin = steps[0]
            seen.add(inst)
            length += inst in flops
            if pin == "SI":
                net = design["net_of"].get((inst, "QN"), design["net_of"].get((inst, "Q")))
            else:
                net = design["net_of"].get((inst, pin.replace("scan_in", "scan_out")))
        if not steps and ("PIN", f"scan_out[{chain}]") in loads:
            lengths.append(length)
        chain += 1
    report(level, len(lengths) == expected and sum(lengths) == len(flops) and enabled >= flops, "scan chains",
           f"{len(lengths)} of {chain} traced in the DEF to their outputs ({min(lengths, default=0)} to "
           f"{max(lengths, default=0)} flops each), {sum(lengths)} of {len(flops)} scan flops on them, "
           f"{len(flops - enabled)} without scan_en", f"{expected} chains holding every scan flop")


def check_layers(level):
    config = ROOT / "flow" / level / "config.mk"
    bound = f"M1 or M2 to {TOP_LAYER[level]}"
    if not config.is_file():
        return report(level, False, "routing layers", f"missing {config}", bound)
    settings = dict(re.findall(r"^\s*export\s+(\w+)\s*\??=\s*(\S+)", config.read_text(), re.M))
    bottom, top = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report(level, bottom in ("M1", "M2") and top == TOP_LAYER[level], "routing layers",
           f"{bottom} to {top} in {config.relative_to(ROOT)}", bound)


def check_pins(level, design, rule, bound):
    wrong = []
    for name, (layer, rect) in sorted(design["pins"].items()):
        side = edge(rect, design["die"]) if rect else "unplaced"
        if (side, layer) != rule(name, layer):
            wrong.append(f"{name} on {side} {layer}")
    report(level, not wrong, "pin sides",
           f"{len(wrong)} of {len(design['pins'])} wrong" + (f", first {wrong[0]}" if wrong else ""), bound)


def check_tile(design, macros):
    level, core, cells = "bfc_tile", design["core"], design["cells"]
    used = sum(area(cell["box"]) for cell in cells.values()) / area(core)
    report(level, 0.60 <= used <= 0.66, "utilization", f"{100 * used:.1f}% of the core, cells and SRAMs",
           "60% to 66%")
    check_pins(level, design, lambda name, layer: ("north", "M5"), "every signal pin north on M5")

    srams = sorted((cell["box"], name) for name, cell in cells.items() if cell["master"].startswith("fakeram"))
    report(level, len(srams) == 6, "SRAM count", len(srams), 6)
    stray = [name for box, name in srams if overlap(box, core) < area(box) - 1e-6]
    stray += [f"{a} on {b}" for i, (box, a) in enumerate(srams) for other, b in srams[i + 1:]
              if overlap(box, other) > 0]
    report(level, not stray, "SRAMs in the core, apart", ", ".join(stray) or "all", "inside, no overlap")
    middle = (core[1] + core[3]) / 2
    centres = [((box[1] + box[3]) / 2, name) for box, name in srams]
    north = [f"{name} at y {y:.2f}" for y, name in centres if y >= middle]
    report(level, not north, "SRAMs on the south half",
           ", ".join(north) or f"highest centre at y {max(centres, default=(0, ''))[0]:.2f}",
           f"centre below y {middle:.2f}")

    # A pair abuts, the west member's pins facing west and the east member's facing east.
    facing = []
    for box, name in srams:
        shapes = pin_shapes(cells[name], macros[cells[name]["master"]])
        mean = sum(s[0] + s[2] for s in shapes) / 2 / max(len(shapes), 1)
        facing.append("west" if mean < (box[0] + box[2]) / 2 else "east")
    pairs, single, i = 0, [], 0
    while i < len(srams):
        if (i + 1 < len(srams) and abs(srams[i + 1][0][0] - srams[i][0][2]) < 0.001
                and facing[i:i + 2] == ["west", "east"]):
            pairs, i = pairs + 1, i + 2
        else:
            single.append(f"{srams[i][1]} pins {facing[i]}")
            i += 1
    report(level, pairs == 3 and not single, "SRAM pairs back to back",
           f"{pairs} pairs" + (", unpaired " + ", ".join(single) if single else ""), "3 pairs, pins facing out")
    check_scan(level, design, macros, 2)


def check_slice(design, macros, lanes):
    level, die, cells = "bfc_slice", design["die"], design["cells"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report(level, 1.7 <= aspect <= 2.3, "aspect", f"{aspect:.2f} wide to tall", "1.7 to 2.3")
    sides = {"key": "west", "res": "east"}
    check_pins(level, design, lambda name, layer: (sides.get(name.split("_")[0], "north"), layer),
               "key_* west, res_* east, every other north")

    # tile l in row l // columns and column l % columns
    columns = (lanes + 1) // 2
    tiles = {int(re.search(r"(\d+)\]?$", name)[1]): cell for name, cell in cells.items()
             if cell["master"] == "bfc_tile"}
    rows = [sorted(tiles[l]["box"] for l in tiles if l // columns == row) for row in (0, 1)]
    wrong = [f"tile {l} {cell['orient']} column {rows[l // columns].index(cell['box'])}"
             for l, cell in sorted(tiles.items()) if cell["orient"] != ("N", "FS")[l // columns]
             or rows[l // columns].index(cell["box"]) != l % columns]
    wrong += [f"row {row} not level" for row in (0, 1) if len({box[1] for box in rows[row]}) > 1]
    wrong += ["rows overlap"] if rows[0] and rows[1] and rows[0][0][3] > rows[1][0][1] else []
    report(level, sorted(tiles) == list(range(lanes)) and not wrong, "tile placement",
           f"{len(tiles)} tiles" + (", " + ", ".join(wrong) if wrong else ""),
           f"{lanes} in two rows, south N, north FS")
    gaps = [b[0] - a[2] for row in rows for a, b in zip(row, row[1:])]
    report(level, bool(gaps) and 0 <= min(gaps) and max(gaps) <= 12, "channels between tiles",
           f"{min(gaps, default=0):.2f} to {max(gaps, default=0):.2f} um", "0 to 12 um")

    sensor = [cell for cell in cells.values() if cell["master"] == "thermal_sensor"]
    report(level, len(sensor) == 1, "sensor count", len(sensor), 1)
    if len(sensor) != 1:
        return check_scan(level, design, macros, 2 * lanes + 2)
    cell, macro = sensor[0], macros["thermal_sensor"]
    box = cell["box"]
    offset = ((box[0] + box[2] - die[0] - die[2]) ** 2 + (box[1] + box[3] - die[1] - die[3]) ** 2) ** 0.5 / 2
    report(level, offset <= 20, "sensor centre", f"{offset:.1f} um from the die centre", "20 um")
    keepout = (box[0] - 4, box[1] - 4, box[2] + 4, box[3] + 4)
    inside = [name for name, other in cells.items()
              if macros[other["master"]]["class"] != "BLOCK" and overlap(other["box"], keepout) > 0]
    report(level, not inside, "cells in the sensor halo",
           f"{len(inside)}" + (f", first {inside[0]}" if inside else ""), 0)
    blocked = covered(keepout, [box] + [r for kind, r in design["blockages"] if kind == "PLACEMENT"])
    report(level, cell["halo"] >= 4 or blocked >= area(keepout) - 1e-6, "placement blockage over the halo",
           f"{blocked:.0f} of {area(keepout):.0f} um2, instance halo {cell['halo']:.2f} um", "whole 48 um box")

    # The sensor's own nets must reach its pins, so a strip from each signal
    # pin out to the edge of the box, 1 um wider on either side, may stay open.
    open_area = {}
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        rects = [r for kind, r in design["blockages"] if kind == layer]
        rects += pin_shapes(cell, macro, layer, ("SIGNAL", "CLOCK", "POWER", "GROUND"))
        rects += [place(r, cell["orient"], cell["origin"], macro["size"]) for on, r in macro["obs"] if on == layer]
        for pin in pin_shapes(cell, macro, layer):
            strip = {"west": (keepout[0], pin[1] - 1, pin[2], pin[3] + 1),
                     "east": (pin[0], pin[1] - 1, keepout[2], pin[3] + 1),
                     "south": (pin[0] - 1, keepout[1], pin[2] + 1, pin[3]),
                     "north": (pin[0] - 1, pin[1], pin[2] + 1, keepout[3])}
            rects += [strip[edge(pin, box)]] if edge(pin, box) in strip else []
        open_area[layer] = area(keepout) - covered(keepout, rects)
    worst = max(open_area, key=open_area.get)
    report(level, open_area[worst] < 1e-6, "routing obstructions M1 to M6 over the halo",
           f"{open_area[worst]:.1f} um2 open on {worst}", "0 um2 outside the pin openings")
    check_scan(level, design, macros, 2 * lanes + 2)


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan of each placed level.")
    parser.add_argument("levels", nargs="+", choices=("bfc_tile", "bfc_slice"))
    parser.add_argument("--def", dest="def_file", type=Path, help="placed DEF in place of build/LEVEL/placed.def")
    args = parser.parse_args()
    if args.def_file and len(args.levels) > 1:
        parser.error("--def takes a single level")

    for level in args.levels:
        path = args.def_file or ROOT / "build" / level / "placed.def"
        bound = "placed DEF and LEFs readable"
        check_layers(level)
        missing = [str(p) for p in [path] + LEFS + LEVEL_LEFS[level] if not p.is_file()]
        if missing:
            report(level, False, "inputs", "missing " + ", ".join(missing), bound)
            continue
        try:
            macros = {}
            for lef in LEFS + LEVEL_LEFS[level]:
                read_lef(lef, macros)
            design = read_def(path, macros)
            if level == "bfc_tile":
                check_tile(design, macros)
            else:
                lanes = int(re.search(r"LANES\s*=\s*(\d+)", (ROOT / "rtl/bfc_pkg.sv").read_text())[1])
                check_slice(design, macros, lanes)
        except (OSError, LookupError, TypeError, ValueError, ZeroDivisionError) as error:
            report(level, False, "inputs", f"unreadable {path}: {error!r}", bound)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

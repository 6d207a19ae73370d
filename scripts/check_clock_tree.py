#!/usr/bin/env python3
"""The slice's clk_core tree as built, against the plan in doc/floorplan.rst.

Reads the tree that flow/bfc_slice/clock_tree.tcl writes from the routed slice
(every buffer, inverter and clock gate with its place, its parent and its
arrival; every sink with its parent; the worst setup paths with the last node
that their launch and capture paths share) and the clock reports of the slice
and the tile (flow/common/report_clocks.tcl), and checks:

* every register and tile pin of the clock report is a sink of the tree;
* the trunk, the chain of nodes from the clock port that each drive one thing,
  runs down the central channel (between the tiles on either side of the die's
  centre) from north to south;
* the branch point, the first node that drives more than one thing, lies over
  the sensor's keep-out in x and at most BRANCH_REACH um north of it;
* the branches below the branch point are balanced: the mean arrivals of the
  registers under each (the tiles' registers at their pin's arrival plus their
  own insertion delay) lie within BRANCH_BALANCE ps of each other.

It reports the insertion delay, the tile pins' arrivals, and for the worst
setup paths between two registers of the clock the part of the tree that
their launch and capture paths share. With --svg it draws the tree over the
outline. Any line that it cannot read, a missing section or a missing input
fails the check.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_targets import Unreadable, read_clocks  # noqa: E402

BRANCH_REACH = 20.0     # um north of the keep-out's edge, "just north" in the plan
BRANCH_BALANCE = 20.0   # ps between the branches' mean arrivals, the tree's skew bound
SHOWN_PATHS = 10


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_tree(path):
    """The tree report as a dict; raises Unreadable on any line it cannot read."""
    tree = {"tiles": {}, "nodes": {}, "sinks": {}, "paths": [], "notes": []}
    started = ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not started:
            if words[:1] == ["design"] and len(words) == 2:
                tree["design"] = words[1]
                started = True
            continue
        if ended:
            if line.strip():
                raise Unreadable(f"{path}:{number}: text after the end: {line}")
            continue
        if not words:
            continue
        key = words[0]
        try:
            if key == "end" and len(words) == 1:
                ended = True
            elif key == "clock" and len(words) == 2:
                tree["clock"] = words[1]
            elif key == "unit" and words[1:] == ["um", "ps"]:
                tree["unit"] = True
            elif key in ("die", "keepout") and len(words) == 5:
                tree[key] = tuple(float(w) for w in words[1:])
            elif key == "tile" and len(words) == 6:
                tree["tiles"][words[1]] = tuple(float(w) for w in words[2:])
            elif key == "port" and len(words) == 4:
                tree["port"] = (words[1], float(words[2]), float(words[3]))
            elif key == "node" and len(words) == 9:
                name, master, x, y, parent, middle, early, late = words[1:]
                tree["nodes"][name] = {"master": master, "x": float(x), "y": float(y), "parent": parent,
                                       "in": float(middle), "early": float(early), "late": float(late)}
            elif key == "sink" and len(words) == 6:
                name, kind, x, y, parent = words[1:]
                if kind not in ("register", "block"):
                    raise ValueError(kind)
                tree["sinks"][name] = {"kind": kind, "x": float(x), "y": float(y), "parent": parent}
            elif key == "path" and len(words) == 5 and words[4] in ("port", "none", "crossing"):
                tree["paths"].append({"slack": float(words[1]), "start": words[2], "end": words[3],
                                      "common": words[4]})
            elif key == "path" and len(words) == 9:
                slack, start, end, common, launch, capture, early, late = words[1:]
                tree["paths"].append({"slack": float(slack), "start": start, "end": end, "common": common,
                                      "launch_depth": int(launch), "capture_depth": int(capture),
                                      "early": float(early), "late": float(late)})
            elif key == "unclocked":
                raise Unreadable(f"{path}:{number}: {line}")
            elif line.startswith(("[INFO ", "[WARNING ")):
                tree["notes"].append(line)
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise Unreadable(f"{path}:{number}: cannot read '{line}' ({error})") from error
    for section in ("design", "clock", "unit", "die", "keepout", "port"):
        if section not in tree:
            raise Unreadable(f"{path}: no '{section}' line")
    if not ended:
        raise Unreadable(f"{path}: no 'end' line; the report stops early")
    if not tree["tiles"] or not tree["nodes"] or not tree["sinks"]:
        raise Unreadable(f"{path}: no tiles, nodes or sinks")
    return tree


def sta_name(name):
    """The timer's name of an instance whose brackets the database escapes."""
    return name.replace("\\[", "[").replace("\\]", "]")


def children_of(tree):
    children = {}
    for kind in ("nodes", "sinks"):
        for name, item in tree[kind].items():
            children.setdefault(item["parent"], []).append(name)
    return children


def central_channel(tree):
    """x range between the tiles west and east of the die's centre."""
    x0, _, x1, _ = tree["die"]
    middle = (x0 + x1) / 2
    west = [box[2] for box in tree["tiles"].values() if box[2] <= middle]
    east = [box[0] for box in tree["tiles"].values() if box[0] >= middle]
    if not west or not east:
        raise Unreadable("no tiles on both sides of the die's centre")
    return max(west), min(east)


def subtree_sinks(name, children, tree):
    found, stack = [], [name]
    while stack:
        item = stack.pop()
        if item in tree["sinks"]:
            found.append(item)
        stack.extend(children.get(item, []))
    return found


def draw(tree, trunk, branch, children, path, run):
    x0, y0, x1, y1 = tree["die"]
    scale = 1.6
    width, height = (x1 - x0) * scale, (y1 - y0) * scale

    def px(x, y):
        return f"{(x - x0) * scale:.1f}", f"{(y1 - y) * scale:.1f}"

    def segment(a, b, width, colour):
        # a polygon rather than a line, which simple renderers draw in black
        (ax, ay), (bx, by) = [tuple(map(float, px(*point))) for point in (a, b)]
        length = max(((bx - ax) ** 2 + (by - ay) ** 2) ** 0.5, 1e-6)
        nx, ny = -(by - ay) / length * width / 2, (bx - ax) / length * width / 2
        points = " ".join(f"{x:.1f},{y:.1f}" for x, y in
                          ((ax + nx, ay + ny), (bx + nx, by + ny), (bx - nx, by - ny), (ax - nx, ay - ny)))
        return f'<polygon points="{points}" style="fill:{colour}"/>'

    def rect(box, style):
        ax, ay = px(box[0], box[3])
        return (f'<rect x="{ax}" y="{ay}" width="{(box[2] - box[0]) * scale:.1f}" '
                f'height="{(box[3] - box[1]) * scale:.1f}" {style}/>')

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 44:.0f}" '
           f'font-family="DejaVu Sans" font-size="12">',
           "<!-- Generated by scripts/check_clock_tree.py (make check-clock-tree) from the routed slice's "
           "clock tree report; not edited by hand. -->",
           rect(tree["die"], 'style="fill:#ffffff;stroke:#000000"')]
    for name, box in sorted(tree["tiles"].items()):
        out.append(rect(box, 'style="fill:#e8e8e8;stroke:#888888"'))
        tx, ty = px((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        out.append(f'<text x="{tx}" y="{ty}" text-anchor="middle" style="fill:#555555">{sta_name(name)}</text>')
    out.append(rect(tree["keepout"], 'style="fill:#fbd8d8;stroke:#cc0000"'))
    kx, ky = px((tree["keepout"][0] + tree["keepout"][2]) / 2, (tree["keepout"][1] + tree["keepout"][3]) / 2)
    out.append(f'<text x="{kx}" y="{ky}" text-anchor="middle" style="fill:#cc0000">keep-out</text>')
    place = dict(tree["nodes"])
    place["port"] = {"x": tree["port"][1], "y": tree["port"][2]}
    # Each edge of the tree is drawn straight from a cell to the next, not as
    # routed, and wider the more sinks lie below it.
    weight = {name: len(subtree_sinks(name, children, tree)) for name in tree["nodes"]}
    for name, item in sorted(tree["nodes"].items(), key=lambda kv: weight[kv[0]]):
        parent = place.get(item["parent"])
        if parent is None:
            continue
        if name in trunk:
            width, colour = 4, "#cc0000"
        elif weight[name] >= 1000:
            width, colour = 2.5, "#1f5fbf"
        elif weight[name] >= 100:
            width, colour = 1.2, "#4f8fdf"
        else:
            width, colour = 0.6, "#a8c8f0"
        out.append(segment((parent["x"], parent["y"]), (item["x"], item["y"]), width, colour))
    for name, item in tree["sinks"].items():
        if item["kind"] != "block":
            continue
        parent = place.get(item["parent"])
        bx, by = px(item["x"], item["y"])
        out.append(segment((parent["x"], parent["y"]), (item["x"], item["y"]), 2.5, "#009900"))
        out.append(f'<circle cx="{bx}" cy="{by}" r="4" style="fill:#009900"/>')
    bx, by = px(tree["nodes"][branch]["x"], tree["nodes"][branch]["y"])
    out.append(f'<circle cx="{bx}" cy="{by}" r="7" style="fill:#cc0000"/>')
    ax, ay = px(tree["port"][1], tree["port"][2])
    out.append(f'<circle cx="{ax}" cy="{ay}" r="6" style="fill:#cc0000"/>')
    out.append(f'<text x="10" y="{height + 18:.0f}">Red: the clock port, the trunk and the branch point '
               f'({sta_name(branch)}); blue: the other {len(tree["nodes"]) - len(trunk)} buffers and gates, '
               f'drawn straight from cell to cell and wider the more registers lie below;</text>')
    source = f" Run {run}." if run else ""
    out.append(f'<text x="10" y="{height + 34:.0f}">green: the tiles\' clock pins and the cells that drive '
               f'them. Grey: tiles; pink: the sensor\'s keep-out.{source}</text>')
    out.append("</svg>")
    Path(path).write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tree")
    parser.add_argument("--clocks", required=True, help="clock report of the slice")
    parser.add_argument("--block-clocks", required=True, help="clock report of the tile")
    parser.add_argument("--svg", help="drawing of the tree to write")
    parser.add_argument("--run", default="", help="name of the run, for the drawing's caption")
    args = parser.parse_args()

    try:
        tree = read_tree(args.tree)
        _, clocks = read_clocks(args.clocks)
        _, tile_clocks = read_clocks(args.block_clocks)
    except (Unreadable, OSError) as error:
        fail(f"unreadable input: {error}")
    clock = tree["clock"]
    if clock not in clocks or clock not in tile_clocks:
        fail(f"no {clock} in the clock reports")
    found = clocks[clock]
    inner = [own for _, own, _ in tile_clocks[clock]["registers"]]
    if not inner:
        fail("the tile's clock report has no registers")
    inner_mean = sum(inner) / len(inner)
    arrival = {pin.rsplit("/", 1)[0]: value for pin, value, _ in found["registers"]}
    block_arrival = {pin.rsplit("/", 1)[0]: value for pin, value, _ in found["blocks"]}
    ok = True

    def item(passed, text):
        nonlocal ok
        word = {True: "PASS", False: "FAIL", None: "INFO"}[passed]
        if passed is False:
            ok = False
        print(f"{word} {text}")

    for note in tree["notes"]:
        print(f"NOTE from the report: {note}")

    # every register and tile pin is a sink of the tree
    sinks = {sta_name(name): s for name, s in tree["sinks"].items()}
    missing = [name for name in list(arrival) + list(block_arrival) if name not in sinks]
    extra = [name for name in sinks if name not in arrival and name not in block_arrival]
    item(not missing and not extra,
         f"sinks: {sum(1 for s in sinks.values() if s['kind'] == 'register')} registers and "
         f"{sum(1 for s in sinks.values() if s['kind'] == 'block')} tile clock pins under "
         f"{len(tree['nodes'])} buffers and gates"
         + (f"; {len(missing)} of the clock report not in the tree, first {missing[0]}" if missing else "")
         + (f"; {len(extra)} in the tree not in the clock report, first {extra[0]}" if extra else ""))

    # trunk and branch point
    children = children_of(tree)
    trunk, name = [], "port"
    while len(children.get(name, [])) == 1 and children[name][0] in tree["nodes"]:
        name = children[name][0]
        trunk.append(name)
    if len(children.get(name, [])) < 2 or name == "port":
        fail(f"no branch point below the port: the tree ends at {name}")
    branch = trunk[-1]
    low, high = central_channel(tree)
    points = [(tree["port"][1], tree["port"][2])] + [(tree["nodes"][n]["x"], tree["nodes"][n]["y"]) for n in trunk]
    outside = [n for n in trunk if not low <= tree["nodes"][n]["x"] <= high]
    upward = [trunk[i] for i in range(len(trunk)) if points[i + 1][1] > points[i][1]]
    item(not outside and not upward,
         f"trunk: {len(trunk)} cells from the port at ({tree['port'][1]:.1f}, {tree['port'][2]:.1f}) "
         f"down the central channel (x {low:.2f} to {high:.2f}): "
         + ", ".join(f"{sta_name(n)} {tree['nodes'][n]['master']} ({tree['nodes'][n]['x']:.1f}, "
                     f"{tree['nodes'][n]['y']:.1f})" for n in trunk)
         + (f"; outside the channel: {', '.join(outside)}" if outside else "")
         + (f"; running north at: {', '.join(upward)}" if upward else ""))
    kx0, _, kx1, ky1 = tree["keepout"]
    bx, by = tree["nodes"][branch]["x"], tree["nodes"][branch]["y"]
    item(kx0 <= bx <= kx1 and ky1 <= by <= ky1 + BRANCH_REACH,
         f"branch point {sta_name(branch)} at ({bx:.1f}, {by:.1f}), {by - ky1:.1f} um north of the keep-out's "
         f"edge at y {ky1:.1f} (at most {BRANCH_REACH:g}), over it in x ({kx0:.1f} to {kx1:.1f}); clock arrives "
         f"{tree['nodes'][branch]['late']:.1f} ps late, {tree['nodes'][branch]['early']:.1f} ps early")

    # branches
    means = []
    for child in sorted(children[branch]):
        regs = []
        pins = []
        for sink in subtree_sinks(child, children, tree):
            name = sta_name(sink)
            if sink in tree["sinks"] and tree["sinks"][sink]["kind"] == "block":
                pins.append((name, block_arrival[name]))
            elif name in arrival:
                regs.append(arrival[name])
        if not regs and not pins:
            fail(f"branch {child} reaches no sink of the clock report")
        total = regs + [value + inner_mean for _, value in pins]
        mean = sum(total) / len(total)
        means.append(mean)
        side = "west" if tree["nodes"].get(child, {"x": bx})["x"] < bx else "east"
        item(None, f"branch {sta_name(child)} ({side}): {len(regs)} registers at {min(regs):.1f} to "
                   f"{max(regs):.1f} ps, mean {sum(regs) / len(regs):.1f} ps; tile pins "
                   + ", ".join(f"{p} {v:.1f} ps" for p, v in sorted(pins))
                   + f"; mean with the tiles' registers (tile insertion {inner_mean:.1f} ps) {mean:.1f} ps")
    item(max(means) - min(means) <= BRANCH_BALANCE,
         f"branches balanced: their mean arrivals lie {max(means) - min(means):.1f} ps apart "
         f"(at most {BRANCH_BALANCE:g})")

    regs = list(arrival.values())
    item(None, f"insertion delay at the slice's registers: mean {sum(regs) / len(regs):.1f} ps, "
               f"{min(regs):.1f} to {max(regs):.1f} ps; tile pins {min(block_arrival.values()):.1f} to "
               f"{max(block_arrival.values()):.1f} ps, the tile's own insertion {inner_mean:.1f} ps mean")

    # the shared part of the worst paths (the report lists some twice)
    unique = {}
    for p in tree["paths"]:
        unique.setdefault((p["start"], p["end"]), p)
    tree["paths"] = list(unique.values())
    inside = [p for p in tree["paths"] if p["common"] not in ("port", "none", "crossing")]
    others = [p for p in tree["paths"] if p["common"] in ("port", "none", "crossing")]
    if not tree["paths"]:
        fail("the report has no paths")
    shared = {}
    for p in inside:
        shared.setdefault(p["common"], []).append(p)
    item(None, f"worst setup paths ending on {clock}: {len(others)} from or to a port or from another clock, "
               f"and {len(inside)} between two clocked ends of {clock} (registers and tile pins)")
    for common, group in sorted(shared.items(), key=lambda kv: min(p["slack"] for p in kv[1])):
        node = tree["nodes"][common]
        item(None, f"  {len(group)} share the tree down to {sta_name(common)} ({node['late']:.1f} ps late, "
                   f"{node['early']:.1f} ps early: {node['late'] - node['early']:.1f} ps of pessimism removed), "
                   f"worst slack {min(p['slack'] for p in group):+.1f} ps")
    for p in sorted(inside, key=lambda p: p["slack"])[:SHOWN_PATHS]:
        start = p["start"].rsplit("/", 1)[0]
        launch = arrival.get(start, block_arrival.get(start))
        share = f"{p['late'] / launch * 100:.0f}% of the launch's {launch:.1f} ps" if launch else "launch not found"
        item(None, f"  {p['slack']:+.1f} ps {p['start']} -> {p['end']}: shared to {sta_name(p['common'])} "
                   f"({share}); launch and capture paths of {p['launch_depth']} and {p['capture_depth']} cells")

    if args.svg:
        draw(tree, trunk, branch, children, args.svg, args.run)
        item(None, f"drawing {args.svg}")
    print("PASS clock tree" if ok else "FAIL clock tree")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

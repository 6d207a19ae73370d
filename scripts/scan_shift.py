#!/usr/bin/env python3
"""Scan shift simulation of the placed netlists, the slice's reset from an unknown state, and table
commands across a core reset seen inside the slice."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_MODELS = PLATFORM / "verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
LEFS = [PLATFORM / "lef/asap7sc7p5t_28_R_1x_220121a.lef", PLATFORM / "lef/asap7sc7p5t_28_L_1x_220121a.lef",
        PLATFORM / "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
        PLATFORM / "lef/fakeram_256x128.lef", PLATFORM / "lef/fakeram_256x64.lef",
        ROOT / "views/thermal_sensor.lef"]
SIMULATE = ROOT / "tools/hooks/simulate"
LAYOUT_SCRIPT = ROOT / "tools/hooks/layout_script"
TILE_DB = ROOT / "build/bfc_tile/flow/results/asap7/bfc_tile/base/3_place.odb"
SLICE_DB = ROOT / "build/bfc_slice/flow/results/asap7/bfc_slice/base/3_place.odb"


class ScanError(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][\w]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    words = tokens(Path(path).read_text())
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        word = words[position]
        if expected is not None and word != expected:
            raise ScanError(f"{path}: expected '{expected}' at '{' '.join(words[position:position + 8])}'")
        position += 1
        return word

    def read_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def read_expression(module):
        if words[position] == "{":
            take("{")
            bits = read_expression(module)
            while words[position] == ",":
                take(",")
                bits += read_expression(module)
            take("}")
            return bits
        name = take()
        if "'" in name:
            width = int(name.split("'")[0])
            return ["const"] * width
        if words[position] == "[":
            take("[")
            first = int(take())
            if words[position] == ":":
                take(":")
                last = int(take())
                take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    try:
        module = None
        while position < len(words):
            word = take()
            if word == "module":
                name = take()
                module = modules.setdefault(name, Module(name))
                while take() != ";":
                    pass
            elif word == "endmodule":
                module = None
            elif word in ("input", "output", "inout", "wire"):
                width = read_range() if words[position] == "[" else (None, None)
                while True:
                    name = take()
                    module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                raise ScanError(f"{path}: continuous assignments are not traced")
            elif module is not None:
                master, name = word, take()
                take("(")
                pins = {}
                while words[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = read_expression(module) if words[position] != ")" else []
                    take(")")
                    if words[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[name] = {"master": master, "pins": pins}
    except (IndexError, ValueError, AttributeError) as error:
        raise ScanError(f"{path}: unreadable near word {position} ({error})") from error
    if module is not None:
        raise ScanError(f"{path} ends inside module {module.name}")
    return modules


def top_module(path, name):
    modules = read_netlist(path)
    if name not in modules:
        raise ScanError(f"{path} holds no module {name}")
    return modules[name]


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = directions.setdefault(words[1], {})
            elif len(words) >= 2 and words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin is not None:
                macro[pin] = words[1].lower()
    return directions


# chain tracing

def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


class Level:
    """One level's netlist, with the chains of its hardened blocks already traced."""

    def __init__(self, module, directions, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        for name, instance in module.instances.items():
            master = instance["master"]
            for pin, bits in instance["pins"].items():
                width = len(bits)
                if master in blocks:
                    scalar = blocks[master].module.widths.get(pin, (None, None))[0] is None
                else:
                    scalar = width == 1
                for offset, net in enumerate(bits):
                    pin_bit = pin if scalar else f"{pin}[{width - 1 - offset}]"
                    direction = self.direction(master, pin, pin_bit, directions)
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((name, pin_bit))

    def direction(self, master, pin, pin_bit, directions):
        if master in self.blocks:
            return self.blocks[master].module.ports.get(pin, "input")
        cell = directions.get(master)
        if cell is None:
            raise ScanError(f"no view gives the pins of {master}")
        return cell.get(pin_bit, cell.get(pin, "input"))

    def master(self, name):
        return self.module.instances[name]["master"]

    def net(self, name, pin):
        bits = self.module.instances[name]["pins"].get(pin, [])
        if len(bits) != 1:
            return None
        return bits[0]

    def block_net(self, name, pin, index):
        bits = self.module.instances[name]["pins"].get(pin, [])
        return bits[len(bits) - 1 - index] if index < len(bits) else None

    def ends(self, net, invert=0, seen=None):
        """Scan inputs, block scan inputs and scan output ports that a net reaches through buffers."""
        seen = seen if seen is not None else set()
        if net in seen or net is None or net == "const":
            return []
        seen.add(net)
        found = []
        if self.module.ports.get(net.split("[")[0]) == "output" and net.startswith("scan_out"):
            found.append(("port", net, invert))
        for name, pin in self.loads.get(net, []):
            master = self.master(name)
            if pin == "SI":
                found.append(("flop", name, invert))
            elif master in self.blocks and pin.startswith("scan_in["):
                found.append(("block", (name, int(pin[8:-1])), invert))
            elif is_buffer(master) or is_inverter(master):
                found += self.ends(self.net(name, "Y"), invert ^ is_inverter(master), seen)
        return found

    def clock(self, net, flop):
        """The input port that clocks a net, through buffers, inverters and clock gates."""
        inverted = 0
        for _ in range(100):
            if self.module.ports.get(net) == "input":
                return ("~" if inverted else "") + net
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise ScanError(f"the clock of {flop} has {len(drivers)} drivers at {net}")
            name, _ = drivers[0]
            master = self.master(name)
            if master.startswith("ICG"):
                net = self.net(name, "CLK")
            elif is_buffer(master) or is_inverter(master):
                inverted ^= is_inverter(master)
                net = self.net(name, "A")
            else:
                raise ScanError(f"the clock of {flop} comes from {master} {name}")
        raise ScanError(f"the clock of {flop} does not reach a port")

    def trace(self, chain):
        net = f"scan_in[{chain}]"
        length = 0
        invert = 0
        flops = []
        clocks = set()
        entered = []
        for _ in range(1_000_000):
            found = self.ends(net)
            if len(found) != 1:
                places = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                raise ScanError(f"chain {chain}: after {length} flops the net {net} reaches {places}")
            kind, name, through = found[0]
            invert ^= through
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ScanError(f"chain {chain} ends at {name}")
                return {"length": length, "invert": invert, "flops": flops, "clocks": clocks, "blocks": entered}
            if kind == "flop":
                if name in flops:
                    raise ScanError(f"chain {chain} runs into a loop at {name}")
                length += 1
                invert ^= 1
                flops.append(name)
                edge = "" if re.match(r"SDFH", self.master(name)) else "falling "
                clocks.add(edge + self.clock(self.net(name, "CLK"), name))
                net = self.net(name, "QN")
            else:
                block, index = name
                inner = self.blocks[self.master(block)].chains[index]
                length += inner["length"]
                invert ^= inner["invert"]
                entered.append((block, index, inner["length"]))
                for port in inner["clocks"]:
                    pin = port.lstrip("~")
                    clocks.add(self.clock(self.net(block, pin), block))
                net = self.block_net(block, "scan_out", index)
        raise ScanError(f"chain {chain} does not end")

    def trace_all(self):
        count = len(self.module.bits("scan_in"))
        if count != len(self.module.bits("scan_out")):
            raise ScanError("scan_in and scan_out differ in width")
        self.chains = [self.trace(chain) for chain in range(count)]

        own = {name for name, instance in self.module.instances.items() if "SI" in instance["pins"]}
        stitched = [flop for chain in self.chains for flop in chain["flops"]]
        if len(stitched) != len(own) or set(stitched) != own:
            missing = sorted(own - set(stitched))[:3]
            raise ScanError(f"{len(own)} scan flops, {len(set(stitched))} on chains, first missing {missing}")
        expected = sorted((name, index) for name, instance in self.module.instances.items()
                          if instance["master"] in self.blocks
                          for index in range(len(self.blocks[instance["master"]].chains)))
        entered = sorted((block, index) for chain in self.chains for block, index, _ in chain["blocks"])
        if entered != expected:
            raise ScanError(f"block chains entered {len(entered)} times, expected {len(expected)}")
        for index, chain in enumerate(self.chains):
            if len(chain["clocks"]) != 1:
                raise ScanError(f"chain {index} has clocks {sorted(chain['clocks'])}")
            if chain["flops"] and "first_stage" in chain["flops"][-1]:
                raise ScanError(f"chain {index} ends on the synchronizer stage {chain['flops'][-1]}")
        return self.chains


def report(level, chains):
    for index, chain in enumerate(chains):
        through = "".join(f", {length} in {block.lstrip(chr(92))} chain {inner}"
                          for block, inner, length in chain["blocks"])
        print(f"{level} chain {index}: {chain['length']} flops{through}, "
              f"{'inverting' if chain['invert'] else 'not inverting'}, clock {next(iter(chain['clocks']))}")


# runs

def run(command, log, env=None):
    with open(log, "w") as out:
        result = subprocess.run([str(word) for word in command], stdout=out, stderr=subprocess.STDOUT,
                                cwd=ROOT, env={**os.environ, **(env or {})}, check=False)
    return result.returncode, Path(log).read_text()


def write_netlist(database, netlist, out):
    if not Path(database).is_file():
        raise ScanError(f"missing layout {database}")
    code, text = run([LAYOUT_SCRIPT, ROOT / "tb/scan/write_netlist.tcl"], out / f"{Path(netlist).stem}.log",
                     {"NETLIST_DB": str(database), "NETLIST_OUT": str(netlist)})
    if code != 0 or not Path(netlist).is_file():
        raise ScanError(f"netlist {netlist} not written from {database}:\n{text[-2000:]}")


def cell_models(out):
    """The kit's models, with copies renamed for the low and super-low threshold cells."""
    files = [CELL_MODELS / name for name in CELL_FILES] + [CELL_MODELS / "empty.v"]
    models = out / "models"
    models.mkdir(exist_ok=True)
    for name in CELL_FILES:
        text = (CELL_MODELS / name).read_text()
        for vt, suffix in (("LVT", "L"), ("SLVT", "SL")):
            copy = models / name.replace("_RVT_", f"_{vt}_")
            copy.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
            files.append(copy)
    return files


def simulate(files, top, out, name, seed, plusargs, passed):
    filelist = out / f"{name}.f"
    filelist.write_text("".join(f"{path}\n" for path in files))
    code, text = run([SIMULATE, filelist, top, seed, *plusargs], out / f"{name}.log")
    tail = "\n".join(text.splitlines()[-30:])
    if code != 0 or passed not in text.splitlines():
        raise ScanError(f"{name} failed (exit {code}), log {out / name}.log:\n{tail}")
    print(f"{name}: {passed}")


def shift(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    directions = lef_directions(LEFS)

    tile_netlist = Path(args.tile_netlist) if args.tile_netlist else out / "bfc_tile.v"
    if not args.tile_netlist:
        write_netlist(args.tile_db, tile_netlist, out)
    if not tile_netlist.is_file():
        raise ScanError(f"missing netlist {tile_netlist}")
    tile = Level(top_module(tile_netlist, "bfc_tile"), directions, {})
    report("bfc_tile", tile.trace_all())
    files = cell_models(out) + [ROOT / "models/fakeram_256x128.v", ROOT / "models/fakeram_256x64.v", tile_netlist]
    chains = tile.chains

    if args.level == "bfc_slice":
        netlist = Path(args.netlist) if args.netlist else out / "bfc_slice.v"
        if not args.netlist:
            write_netlist(args.db, netlist, out)
        if not netlist.is_file():
            raise ScanError(f"missing netlist {netlist}")
        directions["bfc_tile"] = {}
        slice_level = Level(top_module(netlist, "bfc_slice"), directions, {"bfc_tile": tile})
        chains = slice_level.trace_all()
        report("bfc_slice", chains)
        files += [ROOT / "rtl/bfc_pkg.sv", ROOT / "tb/bfc_sensor_env.sv", ROOT / "models/thermal_sensor.sv", netlist]

    table = out / f"{args.level}_chains.hex"
    table.write_text("".join(f"{chain['length']:08x}\n{chain['invert']:08x}\n" for chain in chains))
    files += [ROOT / "tb/scan/scan_shifter.sv", ROOT / f"tb/scan/{args.level}_scan_tb.sv"]
    simulate(files, f"{args.level}_scan_tb", out, f"{args.level}_shift", args.seed,
             [f"+chains={table}", f"+margin={args.margin}"], "SCAN SHIFT PASS")


def slice_files():
    """The slice's RTL with the models that it runs with."""
    design = ROOT / "rtl"
    files = [design / "bfc_pkg.sv"] + sorted(path for path in design.glob("*.sv")
                                           if path.name not in ("bfc_pkg.sv", "thermal_sensor.sv"))
    return files + [CELL_MODELS / "asap7sc7p5t_SEQ_RVT_TT_220101.v", ROOT / "models/fakeram_256x128.v",
                    ROOT / "models/fakeram_256x64.v", ROOT / "tb/bfc_sensor_env.sv",
                    ROOT / "models/thermal_sensor.sv"]


def reset(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    files = slice_files() + [ROOT / "tb/reset/bfc_slice_reset_tb.sv"]
    name = "bfc_slice_reset" + "".join("_" + re.sub(r"\W", "", word) for word in args.plusargs)
    simulate(files, "bfc_slice_reset_tb", out, name, args.seed, args.plusargs, "RESET PASS")


SETTLE_KINDS = ["first-tier write", "bucket-SRAM write", "bucket-SRAM read"]


def settle(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    files = slice_files() + [ROOT / "tb/bfc_bench_pkg.sv", ROOT / "tb/settle/bfc_settle_monitor.sv",
                             ROOT / "tb/settle/bfc_settle_bind.sv", ROOT / "tb/bfc_slice_tb.sv"]
    simulate(files, "bfc_slice_tb", out, "command_settle", args.seed, ["+test=command_core_reset"], "SETTLE PASS")

    # the bench's own end and a count line for each kind of the sweep
    lines = (out / "command_settle.log").read_text().splitlines()
    if "BENCH PASS" not in lines:
        raise ScanError(f"the bench did not pass, log {out / 'command_settle.log'}")
    for kind in SETTLE_KINDS:
        counts = [line for line in lines if line.startswith(f"settle window {kind}: ")]
        if len(counts) != 1:
            raise ScanError(f"{len(counts)} count lines for {kind}, log {out / 'command_settle.log'}")
        print(counts[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build/scan"), help="folder for netlists, logs and tables")
    parser.add_argument("--seed", type=int, default=1)
    commands = parser.add_subparsers(dest="command", required=True)
    shift_parser = commands.add_parser("shift", help="shift a random pattern through every chain of a level")
    shift_parser.add_argument("level", choices=["bfc_tile", "bfc_slice"])
    shift_parser.add_argument("--db", default=str(SLICE_DB), help="placed slice layout")
    shift_parser.add_argument("--tile-db", default=str(TILE_DB), help="placed tile layout")
    shift_parser.add_argument("--netlist", help="slice netlist to use instead of writing one")
    shift_parser.add_argument("--tile-netlist", help="tile netlist to use instead of writing one")
    shift_parser.add_argument("--margin", type=int, default=64, help="cycles shifted beyond the longest chain")
    reset_parser = commands.add_parser("reset", help="both resets from an unknown state, outputs checked")
    reset_parser.add_argument("plusargs", nargs="*", help="plusargs for the testbench, such as +force_x=temp_alarm")
    commands.add_parser("settle", help="the bench's command_core_reset, with the handshake watched inside the slice")
    args = parser.parse_args()
    try:
        {"shift": shift, "reset": reset, "settle": settle}[args.command](args)
    except ScanError as error:
        print(f"SCAN CHECK FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_sim import cell_models, run  # noqa: E402
from verilog_netlist import Netlist, netlist_script  # noqa: E402

LEVELS = ["knn_top", "knn_tile", "knn_selector"]
TILES = 4

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL|ICG)")
CONSTANT = re.compile(r"^\d+'[bB]")
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
DECLARED_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", re.M)


# PIN DIRECTIONS
def module_outputs(paths):
    # Output pins of every cell, macro and partition model, by module name.
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
        for found in re.finditer(r"\bmodule\s+(\\?\S+?)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, header, body = found.group(1).lstrip("\\"), found.group(2), found.group(3)
            names = {m.group(2) for m in ANSI_PORT.finditer(header) if m.group(1) == "output"}
            for declared in DECLARED_PORT.finditer(body):
                if declared.group(1) == "output":
                    names |= {n.strip() for n in declared.group(2).split(",")}
            outputs[name] = names
    return outputs


# CONES
class Graph:
    """Sources of each net through combinational cells: ports, registers, latches and macro outputs."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in outputs:
                sys.exit(f"{netlist.module}: no model gives the pins of {master}")
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[master]:
                    self.driver[net] = (name, pin)
        for net in netlist.port_bits("input"):
            self.driver[net] = ("port", net)
        self.aliases = {target: source for target, source in netlist.assigns}
        self.cache = {}

    def is_register(self, instance):
        return bool(FLOP.match(self.netlist.instances[instance][0]))

    def sources(self, net):
        # Iterative walk, since a netlist cone can be deeper than Python's recursion.
        found = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            net = self.aliases.get(net, net)
            if net in seen:
                continue
            seen.add(net)
            if CONSTANT.match(net):
                continue
            if net in self.cache:
                found |= self.cache[net]
                continue
            if net not in self.driver:
                found.add(("undriven", net))
                continue
            instance, pin = self.driver[net]
            if instance == "port":
                found.add(("port", pin))
                continue
            master, pins = self.netlist.instances[instance]
            if FLOP.match(master) or LATCH.match(master) or "_ASAP7_75t_" not in master:
                found.add(("cell", instance))
                continue
            for other, other_net in pins.items():
                if other != pin and self.driver.get(other_net) != (instance, other):
                    stack.append(other_net)
        return found

    def register_sources(self, instance):
        key = ("register", instance)
        if key not in self.cache:
            self.cache[key] = self.sources(self.netlist.instances[instance][1]["D"])
        return self.cache[key]

    def registers(self):
        return [name for name in self.netlist.instances if self.is_register(name)]

    def reset_registers(self, reset_port):
        # Registers whose whole fan-in, through other registers, reaches no input but the reset.
        registers = self.registers()
        reaches = {name: set() for name in registers}
        changed = True
        while changed:
            changed = False
            for name in registers:
                total = set()
                for kind, what in self.register_sources(name):
                    if kind == "cell" and what in reaches:
                        total |= reaches[what]
                    else:
                        total.add((kind, what))
                if total != reaches[name]:
                    reaches[name] = total
                    changed = True
        return {name for name in registers if reaches[name] <= {("port", reset_port)}}

    def successor(self, source, reset):
        # Registers whose input is the source alone, besides the reset.
        return [name for name in self.registers()
                if {s for s in self.register_sources(name) if not (s[0] == "cell" and s[1] in reset)} == {source}]

    def output_net(self, instance):
        pins = self.netlist.instances[instance][1]
        if "QN" in pins:
            return pins["QN"], True
        return pins["Q"], False


# PROBES
def reference(path, net, inverted):
    # A net of a netlist module seen from the bench, escaped names ending in a space.
    name = net if not net.startswith("\\") else net + " "
    return f"{'~' if inverted else ''}{path}.{name}"


def only_one(found, what):
    if len(found) != 1:
        sys.exit(f"{what}: {len(found)} candidates ({' '.join(sorted(found)[:4])})")
    return found[0]


def in_unit(names, unit):
    return [name for name in names if name.lstrip("\\").startswith(unit + "/")]


def find_probes(netlists, outputs):
    top = Graph(netlists["knn_top"], outputs)
    tile = Graph(netlists["knn_tile"], outputs)
    selector = Graph(netlists["knn_selector"], outputs)
    lines = []

    # The bank read register takes what the SRAM's read enable takes, and the output register takes it alone.
    reset = top.reset_registers("rst_n")
    rams = [n for n, (master, _) in top.netlist.instances.items() if master == "fakeregfile_128x64"]
    ram = only_one(rams, "query bank SRAM")
    enable = {s for s in top.sources(top.netlist.instances[ram][1]["ren_in"]) if s[1] not in reset}
    bank_read = only_one(in_unit([name for name in top.registers()
                                  if {s for s in top.register_sources(name) if s[1] not in reset} == enable],
                                 "u_query_bank"), "bank read register")
    bank_out = only_one(in_unit(top.successor(("cell", bank_read), reset), "u_query_bank"),
                        "bank output register")
    lines.append(f"assign bank_read_probe = {reference('dut', *top.output_net(bank_read))};")
    lines.append(f"assign bank_out_probe = {reference('dut', *top.output_net(bank_out))};")

    # Tile input register and first array row, from the broadcast valid input of the tile.
    reset = tile.reset_registers("rst_n")
    tile_input = only_one(tile.successor(("port", "bcast_valid"), reset), "tile input register")
    first_row = only_one(in_unit(tile.successor(("cell", tile_input), reset), "u_array"), "first array row")
    for t in range(TILES):
        lines.append(f"assign station_probe[{t}] = dut.u_tile{t}.bcast_valid;")
        lines.append(f"assign tile_input_probe[{t}] = {reference(f'dut.u_tile{t}', *tile.output_net(tile_input))};")
        lines.append(f"assign first_row_probe[{t}] = {reference(f'dut.u_tile{t}', *tile.output_net(first_row))};")

    # Selector request and input registers.
    reset = selector.reset_registers("rst_n")
    for t in range(TILES):
        row = only_one(selector.successor(("port", f"row{t}_valid"), reset), f"selector input register {t}")
        lines.append(f"assign request_probe[{t}] = dut.u_selector.req{t}_valid;")
        lines.append(f"assign row_probe[{t}] = {reference('dut.u_selector', *selector.output_net(row))};")

    names = {"bank read": bank_read, "bank output": bank_out, "tile input": tile_input, "first row": first_row}
    return lines, names


# TOOLS
def write_netlist(level, database, netlist, out_dir, threads):
    script = out_dir / f"write_{level}.tcl"
    script.write_text(netlist_script(database, netlist))
    if run(["openroad", "-no_init", "-exit", "-threads", str(threads), str(script)],
           out_dir / f"write_{level}.log") != 0 or not netlist.exists():
        sys.exit(f"{level}: cannot write the netlist from {database}, see {out_dir / f'write_{level}.log'}")


# COMPARISON
def figures(log, names):
    found = {}
    for line in Path(log).read_text().splitlines():
        parts = line.split()
        if len(parts) == 3 and parts[0] == "FIGURE" and parts[1] in names:
            found[parts[1]] = parts[2]
    return found


def compare(rtl_log, netlist_log):
    names = [f"{kind}_latency_tile{t}" for kind in ("bcast", "fetch") for t in range(TILES)]
    rtl = figures(rtl_log, names)
    netlist = figures(netlist_log, names)
    failed = False
    print(f"{'figure':24} {'RTL':>5} {'netlist':>8}")
    for name in names:
        mark = ""
        if name not in rtl or name not in netlist:
            mark = "  missing"
            failed = True
        elif rtl[name] != netlist[name]:
            mark = "  DIFFERS"
            failed = True
        print(f"{name:24} {rtl.get(name, '-'):>5} {netlist.get(name, '-'):>8}{mark}")
    if failed:
        print("LATENCY NETLIST FAIL: the netlist's figures differ from the RTL's")
        return 1
    print("LATENCY NETLIST PASS: broadcast and fetch figures equal the RTL's")
    return 0


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Netlists, cell models and probes for the latency bench.")
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("prepare")
    prepare.add_argument("--out", required=True, type=Path)
    prepare.add_argument("--stage", default="6_final", help="database of each level: build/LEVEL/STAGE.odb")
    prepare.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                         help="use this netlist instead of writing one from the level's database")
    prepare.add_argument("--threads", type=int, default=4)
    check = commands.add_parser("compare")
    check.add_argument("rtl_log")
    check.add_argument("netlist_log")
    options = parser.parse_args()

    if options.command == "compare":
        return compare(options.rtl_log, options.netlist_log)

    out_dir = options.out
    out_dir.mkdir(parents=True, exist_ok=True)
    given = dict(entry.split("=", 1) for entry in options.netlist)
    paths = {}
    for level in LEVELS:
        if level in given:
            paths[level] = Path(given[level])
        else:
            database = Path("build") / level / f"{options.stage}.odb"
            if not database.exists():
                sys.exit(f"{level}: no database {database}")
            paths[level] = out_dir / f"{level}.v"
            write_netlist(level, database, paths[level], out_dir, options.threads)
    netlists = {level: Netlist(path) for level, path in paths.items()}

    masters = {m for n in netlists.values() for m, _ in n.instances.values()}
    models = sorted(str(p) for p in Path("models").glob("*.v"))
    cells = cell_models(out_dir, masters)
    outputs = module_outputs([cells, *models])
    for level in ("knn_tile", "knn_selector"):
        outputs[level] = {p for p, (d, _) in netlists[level].ports.items() if d == "output"}
    unmodelled = sorted(m for m in masters if m not in outputs)
    if unmodelled:
        sys.exit(f"no model for {' '.join(unmodelled)}")

    lines, names = find_probes(netlists, outputs)
    for what, name in names.items():
        print(f"{what:12} {name}")
    (out_dir / "latency_probes.svh").write_text(
        f"// Generated by tb/latency_netlist.py from {' '.join(str(p) for p in paths.values())}\n" +
        "\n".join(lines) + "\n")
    (out_dir / "sources.f").write_text("\n".join([str(cells), *models, *(str(paths[level]) for level in
                                                  ("knn_tile", "knn_selector", "knn_top"))]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

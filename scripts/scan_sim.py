#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LIB_CORNER = "tt"
LIB_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
CLOCK_GATE_MODELS = {"ICGx1_ASAP7_75t_R": "models/ICGx1_ASAP7_75t_R.v"}
SHIFT_PERIOD_NS = 10
EXTRA_BITS = 64

# The partitions' chains run inside the partitions, so the top shifts only its own two.
LEVELS = {
    "knn_tile": [0, 1],
    "knn_selector": [0, 1],
    "knn_top": [10, 11],
}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxzXZ_]+|\d+|[(){},;.=:\[\]]")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


# NETLIST
class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.ports = {}            # name -> (direction, width)
        self.port_order = []
        self.instances = {}        # name -> (master, {pin: net}, (start, end))
        self.assigns = []          # (target, source)
        self.module = None
        self._parse()

    def _parse(self):
        body = re.sub(r"//[^\n]*", lambda found: " " * len(found.group(0)), self.text)
        tokens = [(m.group(0), m.start()) for m in TOKEN.finditer(body)]
        position = 0

        def statement_end(index):
            while tokens[index][0] != ";":
                index += 1
            return index

        while position < len(tokens):
            word = tokens[position][0]
            if word == "module":
                self.module = tokens[position + 1][0]
                position = statement_end(position) + 1
            elif word in ("input", "output", "inout"):
                end = statement_end(position)
                words = [t for t, _ in tokens[position + 1:end]]
                width = 1
                if words[0] == "[":
                    width = abs(int(words[1]) - int(words[3])) + 1
                    words = words[5:]
                for name in (w for w in words if w != ","):
                    self.ports[name] = (word, width)
                    self.port_order.append(name)
                position = end + 1
            elif word in ("wire", "supply0", "supply1"):
                position = statement_end(position) + 1
            elif word == "assign":
                end = statement_end(position)
                self.assigns.append((tokens[position + 1][0], tokens[position + 3][0]))
                position = end + 1
            elif word == "endmodule":
                position += 1
            else:
                end = statement_end(position)
                self._instance(tokens[position:end + 1])
                position = end + 1

    def _instance(self, tokens):
        master, name = tokens[0][0], tokens[1][0]
        pins = {}
        index = 3
        while index < len(tokens) - 2:
            if tokens[index][0] != ".":
                index += 1
                continue
            pin = tokens[index + 1][0]
            index += 3
            nets = []
            depth = 0
            while True:
                token = tokens[index][0]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token not in ("{", "}", ","):
                    nets.append(token)
                index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            for bit, net in enumerate(reversed(nets)):
                pins[f"{pin}[{bit}]"] = net
        self.instances[name] = (master, pins, (tokens[0][1], tokens[-1][1] + 1))


# CHAIN WALK
class Walker:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        for name, (master, pins, _) in netlist.instances.items():
            if SCAN_FLOP.match(master) and "SI" in pins:
                self.loads.setdefault(pins["SI"], []).append(("flop", name))
            elif (PASS_CELL.match(master) or INVERTER.match(master)) and "A" in pins:
                self.loads.setdefault(pins["A"], []).append(("cell", name))
            elif not re.search(r"_ASAP7_75t_", master):
                for pin, net in pins.items():
                    if pin.startswith("scan_in["):
                        self.loads.setdefault(net, []).append(("partition", (name, pin)))
        for target, source in netlist.assigns:
            self.loads.setdefault(source, []).append(("assign", target))
        for port, (direction, width) in netlist.ports.items():
            if direction == "output":
                for bit in range(width):
                    net = f"{port}[{bit}]" if width > 1 else port
                    self.loads.setdefault(net, []).append(("port", net))

    def next_stops(self, net, inverted=False, seen=None):
        # Buffers and inverters between two chain elements are passed through.
        seen = seen if seen is not None else set()
        stops = []
        for kind, what in self.loads.get(net, []):
            if kind == "cell":
                if what in seen:
                    continue
                seen.add(what)
                master, pins, _ = self.netlist.instances[what]
                if "Y" in pins:
                    stops += self.next_stops(pins["Y"], inverted ^ bool(INVERTER.match(master)), seen)
            elif kind == "assign":
                stops += self.next_stops(what, inverted, seen)
            elif kind == "port" and not what.startswith("scan_out"):
                continue
            else:
                stops.append((kind, what, inverted))
        return stops

    def walk(self, start):
        # Returns flops, inverting, end and error, where end is the scan_out port or a partition pin.
        flops = []
        inverting = False
        net = start
        visited = set()
        while True:
            stops = self.next_stops(net)
            if not stops:
                where = flops[-1] if flops else start
                return flops, inverting, None, f"broken after {where}"
            if len(stops) > 1:
                return flops, inverting, None, f"forks after {flops[-1] if flops else start}"
            kind, what, inverted = stops[0]
            inverting ^= inverted
            if kind == "port":
                return flops, inverting, what, None
            if kind == "partition":
                return flops, inverting, what, None
            if what in visited:
                return flops, inverting, None, f"loops at {what}"
            visited.add(what)
            flops.append(what)
            inverting = not inverting
            net = self.netlist.instances[what][1]["QN"]

    def partition_output(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)


def flop_counts(netlist):
    scan = [n for n, (m, _, _) in netlist.instances.items() if SCAN_FLOP.match(m)]
    plain = [n for n, (m, _, _) in netlist.instances.items() if PLAIN_FLOP.match(m)]
    return scan, plain


# TOOLS
def run(command, log, **options):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options)
    return result.returncode


def write_netlist(level, out_dir, threads, stage):
    database = Path("build") / level / f"{stage}.odb"
    netlist = out_dir / f"{level}.v"
    script = out_dir / "write_netlist.tcl"
    script.write_text(
        f"# Generated by {' '.join(sys.argv)}\n"
        f"read_db {database}\n"
        "set physical {}\n"
        "foreach library [[ord::get_db] getLibs] {\n"
        "  foreach master [$library getMasters] {\n"
        "    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {\n"
        "      lappend physical [$master getName]\n"
        "    }\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {netlist}\n")
    # The flow may be rewriting the database, so a failed read is tried again.
    for _ in range(4):
        if database.exists() and run(["openroad", "-no_init", "-exit", "-threads", str(threads), str(script)],
                                     out_dir / "write_netlist.log") == 0 and netlist.exists():
            return netlist
        time.sleep(30)
    sys.exit(f"{level}: cannot write the netlist from {database}")


def cell_models(out_dir, masters):
    models = out_dir / "cells.v"
    variants = sorted({m.rsplit("_", 1)[1] for m in masters if "_ASAP7_75t_" in m})
    libs = [Path("build/lib") / f"{LIB_CORNER}_{group}_{vt}.lib" for group in LIB_GROUPS for vt in variants]
    missing = [str(lib) for lib in libs if not lib.exists()]
    if missing:
        sys.exit(f"missing Liberty: {' '.join(missing)} (make libs)")
    # Cells without a function, the clock gates among them, are skipped here and modelled separately.
    commands = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libs)
    if run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {models}"], out_dir / "cells.log") != 0:
        sys.exit("yosys could not read the cell Liberty")
    return models


def black_boxes(out_dir, masters):
    boxes = out_dir / "black_boxes.v"
    libs = []
    for master in sorted(masters):
        if "_ASAP7_75t_" in master:
            continue
        for lib in (PLATFORM_DIR / "lib/NLDM" / f"{master}.lib", Path("build") / master / f"{master}_slow.lib"):
            if lib.exists():
                libs.append(lib)
                break
        else:
            sys.exit(f"no Liberty for {master}")
    commands = "; ".join(f"read_liberty -lib {lib}" for lib in libs)
    if run(["yosys", "-q", "-p", f"{commands}; write_verilog -blackboxes -noattr {boxes}"],
           out_dir / "black_boxes.log") != 0:
        sys.exit("yosys could not read the macro Liberty")
    return boxes


# TESTBENCH
def write_bench(path, netlist, chains):
    cycles = 2 * max(c["length"] for c in chains) + EXTRA_BITS + 1
    lines = [
        f"// Generated by {' '.join(sys.argv)}",
        "`timescale 1ns / 1ps",
        "",
        "module scan_tb;",
        "",
    ]
    for port in netlist.port_order:
        direction, width = netlist.ports[port]
        range_text = f"[{width - 1}:0] " if width > 1 else ""
        initial = " = '0" if direction == "input" else ""
        lines.append(f"  logic {range_text}{port}{initial};")
    connections = ",\n".join(f"    .{port}({port})" for port in netlist.port_order)
    lines += [
        "",
        f"  {netlist.module} dut (",
        connections,
        "  );",
        "",
        f"  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;",
        "",
    ]
    for index, chain in enumerate(chains):
        bits = chain["length"] + EXTRA_BITS
        lines.append(f"  localparam bit [{bits - 1}:0] PATTERN{index} = {bits}'h{chain['pattern']:x};")
        lines.append(f"  int errors{index} = 0;")
        lines.append(f"  int first{index} = -1;")
    lines += [
        "",
        "  initial begin",
        "    scan_en = 1'b1;",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"    scan_in[{chain['bit']}] = PATTERN{index}[0];")
    lines += [
        f"    for (int edges = 1; edges <= {cycles}; edges++) begin",
        "      @(negedge clk);",
    ]
    for index, chain in enumerate(chains):
        length, bits, bit = chain["length"], chain["length"] + EXTRA_BITS, chain["bit"]
        expected = f"PATTERN{index}[edges - {length}]" + (" ^ 1'b1" if chain["inverting"] else "")
        lines += [
            f"      if (edges >= {length} && edges < {length + bits}) begin",
            f"        if (scan_out[{bit}] !== ({expected})) begin",
            f"          if (first{index} < 0) first{index} = edges - {length};",
            f"          errors{index}++;",
            "        end",
            "      end",
            f"      scan_in[{bit}] = (edges < {bits}) ? PATTERN{index}[edges] : 1'b0;",
        ]
    lines.append("    end")
    for index, chain in enumerate(chains):
        lines.append(f"    $display(\"CHAIN {chain['bit']} errors %0d first %0d\", errors{index}, first{index});")
    lines += [
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def simulate(level, out_dir, netlist_path, netlist, chains, threads):
    bench = out_dir / "scan_tb.sv"
    write_bench(bench, netlist, chains)
    masters = {m for m, _, _ in netlist.instances.values()}
    gates = [CLOCK_GATE_MODELS[m] for m in sorted(masters) if m in CLOCK_GATE_MODELS]
    unmodelled = [m for m in masters if m.startswith("ICG") and m not in CLOCK_GATE_MODELS]
    if unmodelled:
        sys.exit(f"{level}: no model for {' '.join(unmodelled)}")
    sources = [str(cell_models(out_dir, masters)), str(black_boxes(out_dir, masters)), *gates,
               str(netlist_path), str(bench)]
    build = out_dir / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_tb", "--Mdir", str(build), "-j", str(threads), "-o", "scan_tb", *sources]
    if run(command, out_dir / "verilator.log") != 0:
        sys.exit(f"{level}: Verilator build failed, see {out_dir / 'verilator.log'}")
    log = out_dir / "sim.log"
    run([str(build / "scan_tb")], log)
    results = {}
    for line in log.read_text().splitlines():
        found = re.match(r"CHAIN (\d+) errors (\d+) first (-?\d+)", line)
        if found:
            results[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
    return results


# LEVEL
def check_level(level, netlist_path, out_dir, threads, partitions):
    netlist = Netlist(netlist_path)
    walker = Walker(netlist)
    scan, plain = flop_counts(netlist)
    rows = []
    chains = []
    on_chain = set()
    problems = []

    for bit in LEVELS[level]:
        flops, inverting, end, error = walker.walk(f"scan_in[{bit}]")
        on_chain.update(flops)
        if error is None and end != f"scan_out[{bit}]":
            error = f"ends at {end}"
        row = {"level": level, "bit": bit, "length": len(flops), "inverting": inverting, "error": error}
        rows.append(row)
        if error is None:
            seed = random.Random(f"{level}:{bit}")
            chains.append({"bit": bit, "length": len(flops), "inverting": inverting,
                           "pattern": seed.getrandbits(len(flops) + EXTRA_BITS), "row": row})

    # Every scan flop of the level's own logic must sit on one of its chains.
    off_chain = [f for f in scan if f not in on_chain]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if plain:
        problems.append(f"{len(plain)} flops without scan, first {plain[0]}")

    if chains:
        results = simulate(level, out_dir, netlist_path, netlist, chains, threads)
        for chain in chains:
            errors, first = results.get(chain["bit"], (None, None))
            if errors is None:
                chain["row"]["error"] = "no result from simulation"
            elif errors:
                chain["row"]["error"] = f"{errors} bits wrong in simulation, first bit {first}"

    # Chains of the partitions, seen from the top's ports
    composed = []
    if level == "knn_top":
        for bit in range(min(LEVELS["knn_top"])):
            flops, inverting, end, error = walker.walk(f"scan_in[{bit}]")
            row = {"level": "knn_top", "bit": bit, "length": 0, "inverting": False, "error": error, "via": None}
            if error is None and isinstance(end, tuple):
                instance, pin = end
                master = netlist.instances[instance][0]
                inner_bit = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner = partitions.get((master, inner_bit))
                out_net = walker.partition_output(instance, f"scan_out[{inner_bit}]")
                tail, tail_inverting, tail_end, tail_error = walker.walk(out_net) if out_net else \
                    ([], False, None, "partition output unconnected")
                if inner is None:
                    row["error"] = f"no result for {master} chain {inner_bit}"
                elif tail_error:
                    row["error"] = tail_error
                elif tail_end != f"scan_out[{bit}]":
                    row["error"] = f"{instance} {pin} leads to {tail_end}"
                else:
                    row["length"] = len(flops) + inner["length"] + len(tail)
                    row["inverting"] = inverting ^ inner["inverting"] ^ tail_inverting
                    row["via"] = f"{instance} chain {inner_bit}"
                    if inner["error"]:
                        row["error"] = f"{master} chain {inner_bit} failed"
            elif error is None:
                row["error"] = f"passes through no partition, ends at {end}"
            composed.append(row)
    return rows, composed, problems


def main():
    parser = argparse.ArgumentParser(description="Shift every scan chain of the placed netlists in simulation.")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=list(LEVELS))
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="use this netlist instead of writing one from the level's placed database")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--report", default=None, help="chain table for the integration notes")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--netlist-only", action="store_true", help="write the netlists and stop")
    parser.add_argument("--stage", default="5_place", help="database the netlists come from (5_place or 6_final)")
    args = parser.parse_args()

    given = dict(item.split("=", 1) for item in args.netlist)
    sources = {}
    partitions = {}
    lines = []
    report = []
    failed = False

    for level in args.levels:
        out_dir = Path(args.out) / level
        out_dir.mkdir(parents=True, exist_ok=True)
        if level in given:
            netlist_path = Path(given[level])
            sources[level] = f"netlist {netlist_path}"
        else:
            database = Path("build") / level / f"{args.stage}.odb"
            if database.exists():
                stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(database.stat().st_mtime))
                sources[level] = f"{database} of {stamp}"
            netlist_path = write_netlist(level, out_dir, args.threads, args.stage)
        if args.netlist_only:
            continue
        rows, composed, problems = check_level(level, netlist_path, out_dir, args.threads, partitions)
        for row in rows:
            if level != "knn_top":
                partitions[(level, row["bit"])] = row
            result = "PASS" if row["error"] is None else f"FAIL ({row['error']})"
            failed |= row["error"] is not None
            line = (f"{level:<13} chain {row['bit']:>2}  {row['length']:>5} flops  "
                    f"{'inverting' if row['inverting'] else 'non-inverting':<13}  {result}")
            print(line, flush=True)
            lines.append(line)
        for problem in problems:
            print(f"{level:<13} FAIL ({problem})", flush=True)
            failed = True
        report += rows
        report += composed

    if args.report:
        write_report(Path(args.report), report, sources)

    if args.netlist_only:
        return
    if "knn_top" in args.levels:
        print("knn_top: only the top's own chains 10 and 11 are shifted there. Chains 0 to 9 run inside the "
              "partitions, which are black boxes at the top, and are shifted at the partitions' own level.")
    checked = len(lines)
    print(f"scan-sim: {checked} chains, {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


def write_report(path, rows, sources):
    top = {r["bit"]: r for r in rows if r["level"] == "knn_top"}
    parts = [r for r in rows if r["level"] != "knn_top"]
    text = [f"Written by {' '.join(sys.argv)}", ""]
    text += [f"{level}: {source}" for level, source in sources.items()] + [""]
    text.append(f"{'level':<13} {'chain':>5} {'flops':>6}  {'inverting':<9}  result")
    for row in parts + [top[b] for b in sorted(top) if b >= min(LEVELS["knn_top"])]:
        text.append(f"{row['level']:<13} {row['bit']:>5} {row['length']:>6}  "
                    f"{'yes' if row['inverting'] else 'no':<9}  {'pass' if row['error'] is None else 'fail'}")
    if top:
        text += ["", "At the ports of knn_top", ""]
        text.append(f"{'chain':>5} {'flops':>6}  {'inverting':<9}  through")
        for bit in sorted(top):
            row = top[bit]
            through = row.get("via") or "own logic"
            if row["error"]:
                through = f"fail ({row['error']})"
            text.append(f"{bit:>5} {row['length']:>6}  {'yes' if row['inverting'] else 'no':<9}  {through}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()

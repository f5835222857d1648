#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(description="Name the kind of every unloaded driver in flat timing.")
parser.add_argument("drivers", help="list written by scripts/unloaded_drivers.tcl")
parser.add_argument("--package", default="rtl/knn_pkg.sv")
parser.add_argument("--merge", default="rtl/knn_merge.sv")
parser.add_argument("--flat-timing", help="flat timing figures, whose unloaded-driver count must match")
args = parser.parse_args()

# SIZES FROM THE RTL
sizes = {}
for path in (args.package, args.merge):
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*localparam int (\w+) = ([\w +*-]+);", line)
            if found:
                expression = re.sub(r"[A-Z_]+", lambda name: str(sizes[name.group(0)]), found.group(2))
                sizes[found.group(1)] = eval(expression)
for name in ("COLUMNS", "QUERIES", "TILES", "INDEX_WIDTH", "ACC_WIDTH", "ENTRY_WIDTH"):
    if name not in sizes:
        sys.exit(f"{name} is not in {args.package} or {args.merge}")

# Bits of each macro's read port that the RTL reads (norm RAM: the norm; list RAM: one list entry).
read_width = {"fakeram7_256x32": sizes["ACC_WIDTH"], "fakeregfile_64x64": sizes["ENTRY_WIDTH"]}

# KINDS
# Each returns a kind name when the driver is of that kind. Dead cells are marked so in the name.
def dummy_load(level, leaf, pin, cell, net):
    if re.fullmatch(r"clkload\d+", leaf) and net == "-":
        return "clock tree dummy load"


def split_buffer(level, leaf, pin, cell, net):
    if re.fullmatch(r"clock_split_\d+_\d+", leaf) and cell.startswith("BUF"):
        return "clock split buffer left without sinks (dead)"


def sram_bits(level, leaf, pin, cell, net):
    bit = re.fullmatch(r"\w+\[(\d+)\]", pin)
    if cell in read_width and bit and int(bit.group(1)) >= read_width[cell]:
        return f"{cell} read bits above the data"


def array_edge(level, leaf, pin, cell, net):
    link = re.search(r"/u_array/(query|candidate)_link\[(\d+)\]$", net)
    if level != "tile" or not link:
        return None
    element = int(link.group(2)) // 8
    row, column = divmod(element, sizes["COLUMNS"])
    if link.group(1) == "query" and column == sizes["COLUMNS"] - 1:
        return "array east edge query_out inverter (dead)"
    if link.group(1) == "candidate" and row == sizes["QUERIES"] - 1:
        return "array south edge candidate_out inverter (dead)"


def row_valid(level, leaf, pin, cell, net):
    bit = re.fullmatch(r"u_selector/row_valid_q\[(\d+)\]", net)
    if bit and int(bit.group(1)) < sizes["TILES"]:
        return "row_valid_q inverter, read by an assertion only (dead)"


def sort_key(level, leaf, pin, cell, net):
    if re.fullmatch(r"u_selector/g_merge\[\d+\]\.u_merge/sort_key_out\[%d\]" % sizes["INDEX_WIDTH"], net):
        return "sort_key_out source bit, dropped by the merge unit (dead)"


kinds = (dummy_load, split_buffer, sram_bits, array_edge, row_valid, sort_key)

# DRIVERS
counts = Counter()
unnamed = []
with open(args.drivers) as drivers:
    for number, line in enumerate(drivers, 1):
        fields = line.split()
        if len(fields) != 4 or not fields[3].isdigit() or int(fields[3]) > 1:
            sys.exit(f"{args.drivers}:{number}: unparsed line: {line.rstrip()}")
        name, cell, net, connections = fields
        path = re.split(r"(?<!\\)/", name)
        if len(path) == 2:
            level = "top"
        elif len(path) == 3 and re.fullmatch(r"u_tile\d", path[0]):
            level = "tile"
        elif len(path) == 3 and path[0] == "u_selector":
            level = "selector"
        else:
            sys.exit(f"{args.drivers}:{number}: {name} is not a pin of a top, tile or selector cell")
        leaf, pin = path[-2], path[-1]
        named = [kind(level, leaf, pin, cell, net) for kind in kinds]
        named = [kind for kind in named if kind]
        if len(named) != 1:
            unnamed.append(f"{args.drivers}:{number}: {name} ({cell}, net {net}) fits {len(named)} kinds")
            continue
        counts[(named[0], level)] += 1

if unnamed:
    print("\n".join(unnamed))
    sys.exit(f"{len(unnamed)} drivers of no single known kind")
if not counts:
    sys.exit(f"{args.drivers} lists no driver")

# TABLE
levels = ("top", "tile", "selector")
width = max(len(kind) for kind, _ in counts)
print(f"{'kind':{width}} " + " ".join(f"{level:>8}" for level in levels) + "    total")
for kind in sorted({kind for kind, _ in counts}):
    row = [counts[(kind, level)] for level in levels]
    print(f"{kind:{width}} " + " ".join(f"{value:8d}" for value in row) + f" {sum(row):8d}")
total = sum(counts.values())
by_level = [sum(value for (kind, level), value in counts.items() if level == column) for column in levels]
print(f"{'all':{width}} " + " ".join(f"{value:8d}" for value in by_level) + f" {total:8d}")

if args.flat_timing:
    with open(args.flat_timing) as figures:
        found = re.search(r"^\w+_unloaded_drivers (\d+)$", figures.read(), re.MULTILINE)
    if not found:
        sys.exit(f"{args.flat_timing} gives no unloaded-driver count")
    if int(found.group(1)) != total:
        sys.exit(f"flat timing counts {found.group(1)} unloaded drivers, the list {total}")
    print(f"flat timing counts the same {total}")

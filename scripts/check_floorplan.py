#!/usr/bin/env python3
import os
import re
import sys

import odb

HALO_UM = 2.0
LOGIC_IN_FRONT_UM = 8.0
UPRIGHT = {"R0", "MY", "MX", "R180"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

TILE_SIDES = [
    (r"^(req_|row_|ft_req_in_|ft_row_out_)", "east"),
    (r"^(ft_req_out_|ft_row_in_)", "west"),
    (r"^(clk|rst_n|scan_|load_|bcast_)", "south"),
]
SELECTOR_SIDES = [
    (r"^(req|row)[01]_", "west"),
    (r"^(req|row)[23]_", "east"),
    (r"^(clk|rst_n|scan_|seq_|eg_)", "south"),
]
TOP_SIDES = [(r".", "south")]

TARGETS = {
    "knn_tile": {"utilization": 54.0, "top_layer": "M6", "chains": [0, 1], "sides": TILE_SIDES},
    "knn_selector": {"utilization": 52.0, "top_layer": "M6", "chains": [0, 1], "sides": SELECTOR_SIDES},
    "knn_top": {"top_layer": "M7", "chains": [10, 11], "sides": TOP_SIDES, "strip": (37.0, 40.0),
                "channel": 12.0, "station_reach": 10.0, "bank_faces": "east"},
}

misses = []


def check(condition, message):
    print(("ok    " if condition else "MISS  ") + message)
    if not condition:
        misses.append(message)


def load(path):
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or \
        master.getName().startswith("TAPCELL")


# UTILIZATION
def check_utilization(floorplan, target):
    cells = 0.0
    macros = 0.0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        if is_tap(master):
            continue
        area = microns(floorplan, master.getWidth()) * microns(floorplan, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    core = box_um(floorplan, floorplan.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cells + macros) / core_area
    check(abs(utilization - target) <= 1.0,
          f"utilization at the floorplan {utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
          f"core {core_area:.0f} um2) against {target:.0f}%")


# KEEP-OUTS
def check_keepouts(block, macros, legal):
    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    blockages = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages()]
    cells = [box_um(block, inst.getBBox()) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    for inst in macros:
        box = box_um(block, inst.getBBox())
        bloated = [box[0] - HALO_UM + 0.01, box[1] - HALO_UM + 0.01, box[2] + HALO_UM - 0.01, box[3] + HALO_UM - 0.01]
        row_hits = sum(1 for row in rows if overlaps(row, bloated))
        covered = any(b[0] <= bloated[0] and b[1] <= bloated[1] and b[2] >= bloated[2] and b[3] >= bloated[3]
                      for b in blockages)
        check(row_hits == 0 and covered,
              f"keep-out of {HALO_UM} um around {inst.getName()} ({row_hits} rows inside, blockage {covered})")
        # Global placement may leave cells across the ring, so cells are judged only once they are legalized.
        if legal:
            cell_hits = sum(1 for cell in cells if overlaps(cell, bloated))
            check(cell_hits == 0, f"no cell inside the keep-out of {inst.getName()} ({cell_hits})")


# MACRO ORIENTATION
def pin_side(block, inst):
    centre = (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2
    total = 0.0
    count = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            total += x
            count += 1
    if count == 0:
        return None
    return "west" if total / count < centre else "east"


def check_orientation(block, macros):
    core = box_um(block, block.getCoreArea())
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in macros}
    for inst in macros:
        orient = inst.getOrient()
        check(orient in UPRIGHT, f"{inst.getName()} stands upright ({orient})")
        side = pin_side(block, inst)
        if side is None:
            continue
        box = boxes[inst.getName()]
        if side == "east":
            limit = core[2]
            for name, other in boxes.items():
                if name != inst.getName() and other[0] >= box[2] - 0.01 and other[1] < box[3] and box[1] < other[3]:
                    limit = min(limit, other[0])
            room = limit - box[2]
        else:
            limit = core[0]
            for name, other in boxes.items():
                if name != inst.getName() and other[2] <= box[0] + 0.01 and other[1] < box[3] and box[1] < other[3]:
                    limit = max(limit, other[2])
            room = box[0] - limit
        check(room >= LOGIC_IN_FRONT_UM,
              f"{inst.getName()} ({orient}) faces {room:.1f} um of logic to the {side}")


# PINS
def edge_of(block, bterm):
    die = box_um(block, block.getDieArea())
    box = box_um(block, bterm.getBBox())
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check_pins(block, sides, top_layer):
    wrong = []
    unplaced = []
    too_high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if bterm.getFirstPinPlacementStatus() == "NONE":
            unplaced.append(name)
            continue
        for pattern, side in sides:
            if re.search(pattern, name):
                if edge_of(block, bterm) != side:
                    wrong.append(f"{name} on {edge_of(block, bterm)}, not {side}")
                break
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
                    too_high.append(f"{name} on {layer}")
    check(not unplaced, f"every pin placed ({len(unplaced)} not: {unplaced[:4]})")
    check(not wrong, f"pins on their edges ({len(wrong)} not: {wrong[:4]})")
    check(not too_high, f"pins at or below {top_layer} ({len(too_high)} not: {too_high[:4]})")


# ROUTING LAYERS
def check_layers(level, top_layer):
    settings = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", f"{level}.mk")
    flow_layer = None
    with open(settings) as handle:
        for line in handle:
            found = re.match(rf"TOP_LAYER_{level}\s*:?=\s*(\S+)", line)
            if found:
                flow_layer = found.group(1)
    check(flow_layer is not None and LAYER_ORDER.index(flow_layer) <= LAYER_ORDER.index(top_layer),
          f"flow routes {level} up to {flow_layer}, limit {top_layer}")


# SCAN CHAINS
# Repair may buffer a long scan hop, so the search goes on through buffers.
def next_on_chain(net, scan_flops, depth=4):
    buffers = []
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in scan_flops:
            return iterm.getInst()
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
            buffers.append(iterm.getInst().findITerm("Y").getNet())
    if depth > 0:
        for output in buffers:
            if output is not None:
                found = next_on_chain(output, scan_flops, depth - 1)
                if found is not None:
                    return found
    return None


def reaches(net, name, depth=4):
    if net.getName() == name:
        return True
    if depth == 0:
        return False
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
            output = iterm.getInst().findITerm("Y").getNet()
            if output is not None and reaches(output, name, depth - 1):
                return True
    return False


def check_chains(block, bits):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain_flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    check(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} not)")
    on_chains = set()
    complete = 0
    for bit in bits:
        port = block.findBTerm(f"scan_in[{bit}]")
        end = block.findBTerm(f"scan_out[{bit}]")
        if port is None or end is None or port.getNet() is None:
            check(False, f"chain {bit} has its ports")
            continue
        net = port.getNet()
        length = 0
        reached = False
        while net is not None and length <= len(scan_flops):
            if end.getNet() is not None and reaches(net, end.getNet().getName()):
                reached = True
                break
            next_flop = next_on_chain(net, scan_flops)
            if next_flop is None:
                break
            on_chains.add(next_flop.getName())
            length += 1
            net = next_flop.findITerm("QN").getNet()
        check(reached and length > 0, f"chain {bit} runs from scan_in[{bit}] to scan_out[{bit}] through {length} flops")
        complete += reached and length > 0
    check(complete == len(bits), f"{complete} of {len(bits)} chains complete")
    check(on_chains == scan_flops, f"every scan flop on a chain ({len(scan_flops - on_chains)} not)")


# TOP LEVEL
def check_top(block, target):
    die = box_um(block, block.getDieArea())
    partitions = sorted((box_um(block, inst.getBBox()) + [inst.getName()])
                        for inst in block.getInsts() if inst.getMaster().getName() in ("knn_tile", "knn_selector"))
    check(len(partitions) == 5, f"five partitions placed ({len(partitions)})")
    if not partitions:
        return
    depth = min(p[1] for p in partitions) - die[1]
    low, high = target["strip"]
    check(low <= depth <= high, f"south strip {depth:.1f} um deep, planned {low:.0f} to {high:.0f} um")
    for left, right in zip(partitions, partitions[1:]):
        gap = right[0] - left[2]
        check(0 < gap <= target["channel"], f"channel {left[4]} to {right[4]} {gap:.2f} um, limit {target['channel']} um")
    bank = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"]
    for inst in bank:
        box = box_um(block, inst.getBBox())
        check(box[3] <= die[1] + depth, f"{inst.getName()} lies inside the strip")
        side = pin_side(block, inst)
        check(side == target["bank_faces"],
              f"{inst.getName()} has its pins to the {side}, towards ingress and the sequencer ({target['bank_faces']})")
    check_stations(block, target["station_reach"])


# STATIONS
# Every flop of a tile's load and broadcast stations must lie close to the span of that tile's south pins.
def check_stations(block, reach):
    for tile in range(4):
        partition = block.findInst(f"u_tile{tile}")
        if partition is None:
            check(False, f"u_tile{tile} present")
            continue
        pins = [box_um(block, iterm.getBBox()) for iterm in partition.getITerms()
                if re.match(r"(load_|bcast_)", iterm.getMTerm().getName())]
        west = min(p[0] for p in pins)
        east = max(p[2] for p in pins)
        south = min(p[1] for p in pins)
        prefixes = (f"u_load_station{tile}/", f"u_bcast_station{tile}/")
        worst = 0.0
        flops = 0
        for inst in block.getInsts():
            if not inst.getName().startswith(prefixes) or not inst.getMaster().getName().startswith(("SDF", "DFF")):
                continue
            box = box_um(block, inst.getBBox())
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            dx = max(west - x, 0.0, x - east)
            worst = max(worst, (dx * dx + (south - y) ** 2) ** 0.5)
            flops += 1
        check(flops > 0 and worst <= reach,
              f"{flops} station flops of u_tile{tile} within {worst:.1f} um of its south pins, limit {reach} um")


def main():
    legal = "--legal" in sys.argv
    arguments = [a for a in sys.argv[1:] if a != "--legal"]
    path, level = arguments[0], arguments[1]
    target = TARGETS[level]
    block = load(path)
    floorplan_path = arguments[2] if len(arguments) > 2 else os.path.join(os.path.dirname(path), "2_floorplan.odb")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()
              and inst.getMaster().getName().startswith("fake")]

    if "utilization" in target:
        check_utilization(load(floorplan_path), target["utilization"])
    check_keepouts(block, macros, legal)
    check_orientation(block, macros)
    check_pins(block, target["sides"], target["top_layer"])
    check_layers(level, target["top_layer"])
    check_chains(block, target["chains"])
    if level == "knn_top":
        check_top(block, target)

    print(f"{len(misses)} misses")
    sys.exit(1 if misses else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    # openroad's Python session exits 0 after an uncaught exception, so the failure is passed on here.
    print(f"MISS  check stopped: {error!r}")
    sys.exit(2)

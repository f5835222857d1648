#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import odb

PARTITIONS = ("knn_tile", "knn_selector")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
COMB_DEPTH = 12
STAGE_LIMIT = 8

# Latencies of the specification's latency tables, tiles 0 to 3.
EXPECTED_LATENCY = {
    "broadcast": [4, 4, 4, 4],
    "fetch": [6, 4, 4, 6],
}

# Reset and scan distribution: a partition's reset copy stands under its pin, and scan inputs are repeated along
# the strip at a pitch of 80 um, which leaves each segment under 100 um after legalization.
RESET_REACH = 25.0
SCAN_SEGMENT = 100.0

# Stations on each bus, tiles 0 to 3 where the bus has one per tile.
EXPECTED_STATIONS = {
    "bcast": [1, 1, 1, 1],
    "load": [1, 1, 1, 1],
    "req": [1, 0, 0, 1],
    "row": [1, 0, 0, 1],
    "seq_in": 0,
    "seq_out": 0,
    "eg": 0,
    "eg_ready": 0,
}


def load(path):
    if not os.path.exists(path):
        raise RuntimeError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return database.getChip().getBlock()


def bit_key(name):
    found = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return (found.group(1), int(found.group(2) or 0))


def port_group(names):
    bases = sorted({bit_key(name)[0] for name in names})
    prefix = os.path.commonprefix(bases)
    if len(bases) == 1:
        return bases[0] + ("[*]" if any("[" in name for name in names) else "")
    return prefix + "*"


def hierarchy(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def manhattan(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


# A hop runs from the last point, its driver, to the first, its load, and may go on inside a partition.
def hop(points, extra=(0.0, None)):
    length, far_end = extra
    return (manhattan(points) + length, points[-1][2], far_end or points[0][2])


# VIEWS
# A view is the top block or one partition instance, with the transform that puts its objects into top coordinates.
class View:
    def __init__(self, block, inst=None):
        self.block = block
        self.inst = inst
        self.name = inst.getName() if inst is not None else ""
        self.transform = inst.getTransform() if inst is not None else None
        self.dbu = block.getDbUnitsPerMicron()

    def point(self, x, y):
        if self.transform is not None:
            point = odb.Point(int(x), int(y))
            self.transform.apply(point)
            x, y = point.x(), point.y()
        return (x / self.dbu, y / self.dbu)

    def label(self, name):
        name = name.replace("\\", "")
        return f"{self.name}/{name}" if self.name else name


def iterm_xy(view, iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return view.point(x, y) + (view.label(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"),)


def bterm_xy(view, bterm):
    box = bterm.getBBox()
    return view.point((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2) + (view.label(bterm.getName()),)


def net_name(view, net):
    return view.label(net.getName())


def inst_xy(view, inst):
    box = inst.getBBox()
    return view.point((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# CELL KINDS
kinds = {}


def kind(master, partitions=()):
    name = master.getName()
    if name in partitions:
        return "partition"
    if name not in kinds:
        signals = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
        inputs = [m for m in signals if m.getIoType() == "INPUT"]
        outputs = [m for m in signals if m.getIoType() == "OUTPUT"]
        if master.isBlock():
            kinds[name] = "macro"
        elif any(m.getName() == "GCLK" for m in outputs):
            kinds[name] = "clock_gate"
        elif any(m.getSigType() == "CLOCK" or m.getName() == "CLK" for m in inputs):
            kinds[name] = "flop"
        elif not inputs:
            kinds[name] = "tie"
        elif len(inputs) == 1 and len(outputs) == 1:
            kinds[name] = "repeater"
        else:
            kinds[name] = "logic"
    return kinds[name]


def output_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def input_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


def is_station(inst):
    return "station" in hierarchy(inst.getName())


# RESET AND SCAN
# Back from a partition's control pin through repeaters to the register or port that drives it, with the length of
# each segment from driver to load.
def control_source(view, pin):
    segments = []
    load = iterm_xy(view, pin)
    net = pin.getNet()
    for _ in range(STAGE_LIMIT):
        source = driver(net)
        if source is None:
            raise RuntimeError(f"{load[2]} has no driver")
        if isinstance(source, odb.dbBTerm):
            segments.append(manhattan([bterm_xy(view, source), load]))
            return "port", source.getName(), segments
        start = iterm_xy(view, source)
        segments.append(manhattan([start, load]))
        inst = source.getInst()
        if kind(inst.getMaster()) != "repeater":
            return kind(inst.getMaster()), inst.getName(), segments
        load = iterm_xy(view, input_iterm(inst))
        net = input_iterm(inst).getNet()
    raise RuntimeError(f"{pin.getInst().getName()}/{pin.getMTerm().getName()}: no source within {STAGE_LIMIT} cells")


def distribution(top, views, problems):
    rows = []
    reset_sources = defaultdict(list)
    for inst in sorted(top.getInsts(), key=lambda inst: inst.getName()):
        if inst.getMaster().getName() not in PARTITIONS:
            continue
        for pin in sorted(inst.getITerms(), key=lambda iterm: bit_key(iterm.getMTerm().getName())):
            name = pin.getMTerm().getName()
            if pin.getNet() is None or not (name == "rst_n" or name.startswith("scan_in[")):
                continue
            label = f"{inst.getName()}/{name}"
            source_kind, source, segments = control_source(views[""], pin)
            longest = max(segments)
            if name == "rst_n":
                reset_sources[source].append(label)
                if source_kind != "flop":
                    problems.append(f"reset of {inst.getName()}: driven by {source_kind} {source}, not a register")
                elif sum(segments) > RESET_REACH:
                    problems.append(f"reset of {inst.getName()}: {source} is {sum(segments):.1f} um away, "
                                    f"planned within {RESET_REACH:.0f}")
            elif source_kind != "port":
                problems.append(f"{label}: driven by {source_kind} {source}, not a port")
            elif longest > SCAN_SEGMENT:
                problems.append(f"{label}: a segment of {longest:.1f} um, planned at most {SCAN_SEGMENT:.0f}")
            rows.append([label, source, str(len(segments) - 1), f"{longest:.1f}", f"{sum(segments):.1f}"])
    for source, pins in reset_sources.items():
        if len(pins) > 1:
            problems.append(f"reset register {source} drives {', '.join(pins)}")
    if not rows:
        problems.append("no partition reset or scan input found")
    return rows


# ROUTED LAYERS
layer_cache = {}


def wire_layers(view, net):
    key = (view.block.getName(), net.getName())
    if key not in layer_cache:
        wire = net.getWire()
        if wire is None:
            layer_cache[key] = None
        else:
            lengths = Counter()
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            previous = None
            operation = decoder.next()
            while operation != odb.dbWireDecoder.END_DECODE:
                if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                                 odb.dbWireDecoder.VWIRE):
                    previous = None
                elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    point = decoder.getPoint() if operation == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                    layer = decoder.getLayer().getName()
                    if previous is not None and previous[2] in (layer, None):
                        lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = (point[0], point[1], layer)
                elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA) and previous is not None:
                    # The path goes on from the via on the other layer.
                    previous = (previous[0], previous[1], None)
                operation = decoder.next()
            layer_cache[key] = {layer: length / view.dbu for layer, length in lengths.items()}
    return layer_cache[key]


# PARTITION PORTS
# Stage counts inside a partition are searched forward from a port. A flop or an SRAM adds one stage, logic none,
# and clock gates and scan pins are not followed.
def stages_from(block, nets, is_target):
    seen = set()
    current = list(nets)
    for stage in range(STAGE_LIMIT + 1):
        following = []
        while current:
            net = current.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                cell = kind(inst.getMaster())
                if cell == "flop":
                    if iterm.getMTerm().getName() != "D":
                        continue
                    if is_target(inst):
                        return stage + 1, inst
                    following += [o.getNet() for o in output_iterms(inst)]
                elif cell == "macro":
                    if is_target(inst):
                        return stage + 1, inst
                    following += [o.getNet() for o in output_iterms(inst)]
                elif cell in ("repeater", "logic"):
                    current += [o.getNet() for o in output_iterms(inst)]
        current = following
        if not current:
            break
    return None, None


def register_behind(net, depth=COMB_DEPTH):
    for _ in range(depth):
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return "other", None
        inst = source.getInst()
        cell = kind(inst.getMaster())
        if cell in ("flop", "tie"):
            return cell, inst
        if cell != "repeater":
            return "other", inst
        net = input_iterm(inst).getNet()
    return "other", None


def macro_behind(net):
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, depth = queue.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            continue
        cell = kind(source.getInst().getMaster())
        if cell == "macro":
            return True
        if cell in ("repeater", "logic") and depth < COMB_DEPTH:
            queue += [(iterm.getNet(), depth + 1) for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
    return False


class Partition:
    def __init__(self, block):
        self.block = block
        self.first_stage = {}
        self.registered = {}

    def port_net(self, pin):
        bterm = self.block.findBTerm(pin)
        return bterm.getNet() if bterm is not None else None

    def sink_stage(self, pin):
        if pin not in self.first_stage:
            net = self.port_net(pin)
            self.first_stage[pin] = stages_from(self.block, [net], lambda inst: True)[0] if net else None
        return self.first_stage[pin]

    def output_register(self, pin):
        if pin not in self.registered:
            net = self.port_net(pin)
            self.registered[pin] = register_behind(net) if net else ("other", None)
        return self.registered[pin]

    # The part of a hop inside a partition: from an input port to its farthest load, or from an output's driver to
    # its port.
    def inner_hop(self, view, pin):
        bterm = self.block.findBTerm(pin)
        net = bterm.getNet() if bterm is not None else None
        if net is None:
            return (0.0, None)
        port = bterm_xy(view, bterm)
        ends = [iterm_xy(view, iterm) for iterm in net.getITerms()
                if iterm.isOutputSignal() == (bterm.getIoType() == "OUTPUT")]
        return max(((manhattan([port, end]), end[2]) for end in ends), default=(0.0, None))


# BIT TRACE
class Bit:
    def __init__(self, name):
        self.name = name
        self.stations = []
        self.feedthroughs = []
        self.nets = []
        self.hops = []
        self.sources = set()
        self.pins = set()
        self.sinks = set()
        self.source_pin = None
        self.sink_stage = None
        self.data_register = None
        self.ends = []
        self.constant = False
        self.problems = []


class Branch:
    def __init__(self, view, net, points):
        self.view = view
        self.net = net
        self.points = points
        self.stations = []
        self.feedthroughs = []
        self.hops = []
        self.nets = []
        self.seen = set()
        self.logic = 0
        self.pending = (0.0, None)
        self.kind = None
        self.label = None
        self.register = None
        self.pin = None

    def fork(self):
        other = Branch(self.view, self.net, list(self.points))
        other.stations = list(self.stations)
        other.feedthroughs = [list(entry) for entry in self.feedthroughs]
        other.hops = list(self.hops)
        other.nets = list(self.nets)
        other.seen = set(self.seen)
        other.logic = self.logic
        return other

    def take_pending(self):
        pending, self.pending = self.pending, (0.0, None)
        return pending

    def follow(self, view, iterm):
        self.hops.append(hop(self.points, self.take_pending()))
        self.points = [iterm_xy(view, iterm)]
        self.net = iterm.getNet()

    def finish(self, bit, kind, label, register=None, pin=None, hop_done=False):
        if not hop_done:
            self.hops.append(hop(self.points, self.take_pending()))
        self.kind = kind
        self.label = label
        self.register = register
        self.pin = pin
        bit.ends.append(self)


class Tracer:
    def __init__(self, top, partitions, views):
        self.top = top
        self.partitions = partitions
        self.views = views
        self.names = tuple(partitions)

    def cell(self, inst):
        return kind(inst.getMaster(), self.names)

    def group(self, view, inst):
        return view.label(hierarchy(inst.getName())).rstrip("/") or self.top.getName()

    # A bit is followed back from a partition input pin, into every input of a gate on its way.
    def backward(self, sink_inst, pin):
        bit = Bit(f"{sink_inst.getName()}/{pin}")
        iterm = sink_inst.findITerm(pin)
        top = self.views[""]
        if iterm.getNet() is None:
            bit.problems.append(f"{bit.name}: not connected")
            return bit
        branches = [Branch(top, iterm.getNet(), [iterm_xy(top, iterm)])]
        sink = self.partitions[sink_inst.getMaster().getName()]
        branches[0].pending = sink.inner_hop(self.views[sink_inst.getName()], pin)
        steps = 0
        while branches:
            branch = branches.pop()
            steps += 1
            if steps > 5000:
                bit.problems.append(f"{bit.name}: trace does not end")
                return bit
            view, net = branch.view, branch.net
            if net is None:
                bit.problems.append(f"{bit.name}: not connected inside {view.name or 'the top'}")
                continue
            if net.getId() in branch.seen:
                continue
            branch.seen.add(net.getId())
            branch.nets.append((view, net))
            source = driver(net)
            if source is None:
                bit.problems.append(f"{bit.name}: net {net_name(view, net)} has no driver")
                continue

            # Partition input port: the feedthrough goes on at the top.
            if isinstance(source, odb.dbBTerm):
                branch.points.append(bterm_xy(view, source))
                if view.inst is None or not source.getName().startswith("ft_"):
                    branch.finish(bit, "port", f"port {view.label(source.getName())}")
                    continue
                branch.feedthroughs[-1][1] = source.getName()
                branch.view = top
                branch.net = view.inst.findITerm(source.getName()).getNet()
                branches.append(branch)
                continue

            inst = source.getInst()
            branch.points.append(iterm_xy(view, source))
            cell = self.cell(inst)
            if cell == "partition":
                name = source.getMTerm().getName()
                if name.startswith("ft_"):
                    inner = self.views[inst.getName()]
                    branch.feedthroughs.append([inst.getName(), None, name])
                    branch.view = inner
                    branch.net = inner.block.findBTerm(name).getNet()
                    branches.append(branch)
                    continue
                partition = self.partitions[inst.getMaster().getName()]
                length, inner = partition.inner_hop(self.views[inst.getName()], name)
                pending = branch.take_pending()
                branch.hops.append((manhattan(branch.points) + length + pending[0], inner or branch.points[-1][2],
                                    pending[1] or branch.points[0][2]))
                branch.finish(bit, "pin", inst.getName(), pin=(inst, name), hop_done=True)
                continue
            if cell == "flop" and is_station(inst):
                branch.stations.append((view, inst))
                branch.follow(view, inst.findITerm("D"))
                branches.append(branch)
            elif cell == "flop":
                branch.finish(bit, "register", self.group(view, inst), register=(view, inst))
            elif cell == "repeater":
                branch.follow(view, input_iterm(inst))
                branches.append(branch)
            elif cell == "tie":
                branch.finish(bit, "constant", "constant")
            elif cell == "macro" or branch.logic >= COMB_DEPTH:
                branch.finish(bit, "macro", view.label(inst.getName()))
            else:
                branch.hops.append(hop(branch.points, branch.take_pending()))
                for data in inst.getITerms():
                    if data.isInputSignal() and data.getNet() is not None:
                        fork = branch.fork()
                        fork.logic += 1
                        fork.points = [iterm_xy(view, data)]
                        fork.net = data.getNet()
                        branches.append(fork)
        if bit.ends and all(end.kind == "constant" for end in bit.ends):
            bit.constant = True
        return bit

    def forward(self, source_inst, pin):
        bit = Bit(f"{source_inst.getName()}/{pin}")
        view = self.views[""]
        iterm = source_inst.findITerm(pin)
        partition = self.partitions[source_inst.getMaster().getName()]
        bit.source_pin = (source_inst, pin)
        bit.pins.add((source_inst.getName(), pin))
        if iterm.getNet() is None:
            bit.problems.append(f"{bit.name}: not connected")
            return bit
        inside = partition.inner_hop(self.views[source_inst.getName()], pin)
        queue = [(iterm.getNet(), iterm_xy(view, iterm), inside, 0, 0)]
        seen = set()
        stages = set()
        while queue:
            net, origin, before, stations, depth = queue.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            bit.nets.append((view, net))
            for sink in net.getITerms():
                if not sink.isInputSignal():
                    continue
                inst = sink.getInst()
                cell = self.cell(inst)
                end = iterm_xy(view, sink)
                reach = (before[0] + manhattan([origin, end]), before[1] or origin[2], end[2])
                if cell == "flop":
                    if sink.getMTerm().getName() != "D":
                        continue
                    bit.hops.append(reach)
                    if is_station(inst):
                        bit.stations.append((view, inst))
                        for output in output_iterms(inst):
                            queue.append((output.getNet(), iterm_xy(view, output), (0.0, None), stations + 1, depth))
                    else:
                        bit.sinks.add(view.label(hierarchy(inst.getName())) or self.top.getName())
                        stages.add(stations + 1)
                elif cell in ("repeater", "logic") and depth < COMB_DEPTH:
                    bit.hops.append(reach)
                    for output in output_iterms(inst):
                        queue.append((output.getNet(), iterm_xy(view, output), (0.0, None), stations, depth + 1))
                elif cell in ("partition", "macro"):
                    bit.hops.append(reach)
                    bit.sinks.add(f"{inst.getName()}/{sink.getMTerm().getName()}")
        if not stages:
            bit.problems.append(f"{bit.name}: reaches no register at the top")
        elif len(stages) > 1:
            bit.problems.append(f"{bit.name}: reaches top registers after {spread(stages)} stations")
        bit.sink_stage = 1 if stages else None
        return bit


# BUSES
class Bus:
    def __init__(self, name, family, tile, direction, inst, pins):
        self.name = name
        self.family = family
        self.tile = tile
        self.direction = direction
        self.inst = inst
        self.pins = pins
        self.bits = []


def find_buses(top):
    buses = []
    tiles = {}
    selector = None
    for inst in top.getInsts():
        master = inst.getMaster().getName()
        if master == "knn_tile":
            found = re.search(r"(\d+)$", inst.getName())
            tiles[int(found.group(1))] = inst
        elif master == "knn_selector":
            selector = inst

    def pins(inst, pattern, direction):
        names = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                 if iterm.getMTerm().getIoType() == direction and re.match(pattern, iterm.getMTerm().getName())]
        return sorted(names, key=bit_key)

    for family, pattern in (("bcast", r"bcast_"), ("load", r"load_"), ("req", r"req_")):
        for tile, inst in sorted(tiles.items()):
            buses.append(Bus(f"{family}{tile}", family, tile, "in", inst, pins(inst, pattern, "INPUT")))
    if selector is not None:
        for tile in sorted(tiles):
            buses.append(Bus(f"row{tile}", "row", tile, "in", selector, pins(selector, rf"row{tile}_", "INPUT")))
        buses.append(Bus("seq_in", "seq_in", None, "in", selector, pins(selector, r"seq_", "INPUT")))
        buses.append(Bus("seq_out", "seq_out", None, "out", selector, pins(selector, r"seq_", "OUTPUT")))
        buses.append(Bus("eg", "eg", None, "out", selector, pins(selector, r"eg_", "OUTPUT")))
        buses.append(Bus("eg_ready", "eg_ready", None, "in", selector, pins(selector, r"eg_ready", "INPUT")))
    return tiles, selector, buses


# The ends of a bit that carry the bus: those reached without logic, else those in a group that the bus's other
# bits come from directly. A valid gated with a reset thus keeps its own source and drops the reset register.
def resolve(bus, notes):
    direct = {end.label for bit in bus.bits for end in bit.ends if end.logic == 0 and end.kind != "constant"}
    gated = []
    others = set()
    for bit in bus.bits:
        ends = [end for end in bit.ends if end.kind != "constant"]
        if bus.direction == "out" or not ends:
            continue
        primary = [end for end in ends if end.logic == 0] or [end for end in ends if end.label in direct] or ends
        bit.stations = max((end.stations for end in primary), key=len)
        seen = set()
        for end in primary:
            for entry in end.feedthroughs:
                if tuple(entry) not in seen:
                    seen.add(tuple(entry))
                    bit.feedthroughs.append(entry)
            bit.nets += end.nets
            bit.hops += end.hops
            if end.kind == "pin":
                bit.pins.add((end.pin[0].getName(), end.pin[1]))
                bit.source_pin = end.pin
            else:
                bit.sources.add(end.label)
            if end.kind == "register" and end.logic == 0:
                bit.data_register = end.register
        if any(end.logic for end in primary):
            gated.append(bit.name.split("/", 1)[1])
            others |= {end.label for end in ends if end not in primary}
    if gated:
        extra = f" that also reads {', '.join(sorted(others))}" if others else ""
        notes.append(f"{bus.name}: {', '.join(gated)} {'is' if len(gated) == 1 else 'are'} gated on the way by "
                     f"logic{extra}")


def expected(table, family, tile):
    value = table.get(family)
    if isinstance(value, list):
        return value[tile] if tile is not None and tile < len(value) else None
    return value


def spread(values):
    values = sorted(set(values))
    if not values:
        return "-"
    return str(values[0]) if len(values) == 1 else f"{values[0]}-{values[-1]}"


def add_problems(problems, name, messages):
    problems += messages[:3]
    if len(messages) > 3:
        problems.append(f"{name}: {len(messages) - 3} more like these")


# SUMMARY OF ONE BUS
def summarize(bus, partitions, routed, problems, notes):
    unregistered = []
    for bit in bus.bits:
        if bit.source_pin is not None:
            source_inst, source_pin = bit.source_pin
            cell, _ = partitions[source_inst.getMaster().getName()].output_register(source_pin)
            if cell == "tie" and bus.direction == "out":
                bit.constant = True
            elif cell != "flop":
                unregistered.append(f"{source_inst.getName()}/{source_pin}")
    if unregistered:
        problems.append(f"{bus.name}: {len(unregistered)} outputs not driven by a register "
                        f"({', '.join(unregistered[:4])})")
    traced = [bit for bit in bus.bits if not bit.constant]
    constants = [bit.name for bit in bus.bits if bit.constant]
    if constants:
        where = "at the top" if bus.direction == "in" else f"inside {bus.inst.getMaster().getName()}"
        notes.append(f"{bus.name}: {len(constants)} bits tied {where} and not traced ({', '.join(constants[:4])})")
    add_problems(problems, bus.name, [message for bit in traced for message in bit.problems])

    # CYCLES AND STATIONS
    cycles = []
    unused = []
    partition = partitions[bus.inst.getMaster().getName()]
    for bit in traced:
        if bus.direction == "in":
            bit.sink_stage = partition.sink_stage(bit.name.split("/", 1)[1])
            if bit.sink_stage is None:
                unused.append(bit.name)
                continue
        if bit.sink_stage is not None:
            cycles.append(len(bit.stations) + bit.sink_stage)
    if unused:
        notes.append(f"{bus.name}: {len(unused)} bits drive nothing inside {bus.inst.getMaster().getName()} "
                     f"({', '.join(unused[:4])})")
    station_counts = [len(bit.stations) for bit in traced]
    want = expected(EXPECTED_STATIONS, bus.family, bus.tile)
    if want is not None and any(count != want for count in station_counts):
        odd = [bit.name for bit in traced if len(bit.stations) != want]
        problems.append(f"{bus.name}: {spread(station_counts)} stations, the plan has {want} "
                        f"({len(odd)} bits differ, first {odd[0]})")
    if len(set(cycles)) > 1:
        problems.append(f"{bus.name}: bits take {spread(cycles)} cycles")

    groups = defaultdict(list)
    for bit in traced:
        for view, inst in bit.stations:
            groups[view.label(hierarchy(inst.getName()))].append(inst_xy(view, inst))
    stations = [(name, sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                for name, points in sorted(groups.items())]

    crossings = defaultdict(lambda: (set(), set()))
    for bit in traced:
        for inst, entry, exit in bit.feedthroughs:
            crossings[inst][0].add(entry)
            crossings[inst][1].add(exit)
    feedthroughs = [(inst, port_group(entries), port_group(exits))
                    for inst, (entries, exits) in sorted(crossings.items())]

    # LAYERS
    layers = Counter()
    unrouted = set()
    nets = {(view.name, net.getId()): (view, net) for bit in traced for view, net in bit.nets} if routed else {}
    for view, net in nets.values():
        found = wire_layers(view, net)
        if found is None:
            unrouted.add(net_name(view, net))
        else:
            layers.update(found)
    if unrouted:
        problems.append(f"{bus.name}: {len(unrouted)} unrouted nets ({', '.join(sorted(unrouted)[:4])})")

    # ENDS
    sources = Counter(source for bit in traced for source in bit.sources)
    pins = defaultdict(set)
    for bit in traced:
        for inst, pin in bit.pins:
            pins[inst].add(pin)
    for inst, names in pins.items():
        sources[f"{inst}/{port_group(names)}"] += len(names)
    if bus.direction == "in":
        sinks = [f"{bus.inst.getName()}/{port_group(bus.pins)}"]
    else:
        sinks = [name for name, _ in Counter(sink for bit in traced for sink in bit.sinks).most_common()]
    wires = [wire for bit in traced for wire in bit.hops]
    return {
        "bus": bus.name,
        "bits": len(bus.bits),
        "sources": [name for name, _ in sources.most_common()],
        "sinks": sinks,
        "cycles": spread(cycles),
        "stations": stations,
        "feedthroughs": feedthroughs,
        "layers": [layer for layer in LAYER_ORDER if layers[layer] > 0] if routed else None,
        "layer_lengths": layers,
        "hop": max(wires) if wires else None,
    }


# LATENCIES
def bit_named(bus, pattern):
    return [bit for bit in bus.bits if not bit.constant and re.search(pattern, bit.name)]


# Bank read (cycle 0) to the first array row, through the bank output register, the stations and the tile's input
# register.
def broadcast_latency(bus, partition, problems):
    values = []
    messages = []
    for bit in bit_named(bus, r"/bcast_data\["):
        if bit.data_register is None:
            messages.append(f"{bit.name}: does not start at a register")
            continue
        view, register = bit.data_register
        if not macro_behind(register.findITerm("D").getNet()):
            messages.append(f"{bit.name}: {register.getName()} is not loaded from the query bank")
            continue
        pin = bit.name.split("/", 1)[1]
        stage, _ = stages_from(partition.block, [partition.port_net(pin)],
                               lambda inst: inst.getName().startswith("u_array/"))
        if stage is None:
            messages.append(f"{bit.name}: reaches no array register")
            continue
        values.append(1 + len(bit.stations) + stage)
    add_problems(problems, bus.name, messages)
    return values


# Selector request register (cycle 0) to the selector input register, through the tile's SRAM read.
def fetch_latency(request, row, tile_partition, selector_partition, problems):
    outputs = set()
    for bterm in tile_partition.block.getBTerms():
        if bterm.getName().startswith("row_data["):
            cell, inst = tile_partition.output_register(bterm.getName())
            if cell == "flop":
                outputs.add(inst.getName())
    inside = []
    messages = []
    for bit in bit_named(request, r"/req_addr\["):
        pin = bit.name.split("/", 1)[1]
        stage, _ = stages_from(tile_partition.block, [tile_partition.port_net(pin)],
                               lambda inst: inst.getName() in outputs)
        if stage is None:
            messages.append(f"{bit.name}: reaches no row output register")
            continue
        inside.append(stage)
    landing = []
    for bit in bit_named(row, r"_data\["):
        stage = selector_partition.sink_stage(bit.name.split("/", 1)[1])
        if stage is not None:
            landing.append(len(bit.stations) + stage)
    add_problems(problems, request.name, messages)
    going = [len(bit.stations) for bit in bit_named(request, r"/req_addr\[")]
    if not (inside and landing and going):
        return []
    return sorted({a + b + c for a in going for b in inside for c in landing})


# OUTPUT
HEADERS = ["bus", "bits", "source", "sink", "cycles", "stations (x, y um)", "feedthroughs", "layers",
           "longest hop (um)"]


def cells(row, literal):
    def name(text):
        return f"``{text}``" if literal else text

    # A lone dash would start a list in reST.
    empty = "none" if literal else "-"
    layers = "unrouted" if row["layers"] is None else " ".join(row["layers"]) or empty
    return [
        row["bus"],
        str(row["bits"]),
        ", ".join(name(source) for source in row["sources"]) or empty,
        ", ".join(name(sink) for sink in row["sinks"]) or empty,
        row["cycles"] if row["cycles"] != "-" else empty,
        ", ".join(f"{name(station)} ({x:.1f}, {y:.1f})" for station, x, y in row["stations"]) or empty,
        ", ".join(f"{name(inst)} {name(entry)} to {name(exit)}" for inst, entry, exit in row["feedthroughs"]) or empty,
        layers,
        f"{row['hop'][0]:.1f}" if row["hop"] else empty,
    ]


def table(headers, rows, rule_character):
    widths = [max(len(title), *(len(row[i]) for row in rows)) for i, title in enumerate(headers)]
    rule = "  ".join(rule_character * width for width in widths)
    line = lambda values: "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()
    if rule_character == "=":
        return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]
    return [line(headers), rule] + [line(row) for row in rows]


def parse_expect(items):
    for item in items or []:
        name, _, values = item.partition("=")
        numbers = [int(v) for v in values.split(",")]
        if name in EXPECTED_LATENCY:
            EXPECTED_LATENCY[name] = numbers
        elif name in EXPECTED_STATIONS:
            EXPECTED_STATIONS[name] = numbers if len(numbers) > 1 else numbers[0]
        else:
            raise ValueError(f"unknown expectation {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--placed", action="store_true")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=ODB")
    parser.add_argument("--expect", action="append", metavar="NAME=N,N,N,N")
    parser.add_argument("--report")
    parser.add_argument("--rst")
    arguments = parser.parse_args()
    parse_expect(arguments.expect)
    routed = not arguments.placed

    top_path = os.path.abspath(arguments.database)
    build = os.path.dirname(os.path.dirname(top_path))
    paths = {master: os.path.join(build, master, os.path.basename(top_path)) for master in PARTITIONS}
    for item in arguments.partition:
        master, _, path = item.partition("=")
        paths[master] = path
    report_path = arguments.report or os.path.join(build, "reports", "bus_plan.txt")

    top = load(top_path)
    partitions = {}
    for master, path in paths.items():
        if not os.path.exists(path):
            raise RuntimeError(f"no database of {master} at {path}")
        partitions[master] = Partition(load(path))
    views = {"": View(top)}
    for inst in top.getInsts():
        master = inst.getMaster().getName()
        if master in partitions:
            views[inst.getName()] = View(partitions[master].block, inst)
            if partitions[master].block.getDbUnitsPerMicron() != top.getDbUnitsPerMicron():
                raise RuntimeError(f"{master} has other database units than the top")

    tracer = Tracer(top, partitions, views)
    tiles, selector, buses = find_buses(top)
    problems = []
    notes = []
    if len(tiles) != 4 or selector is None:
        problems.append(f"found {len(tiles)} tiles and {'a' if selector else 'no'} selector")

    # PARTITION PINS
    # The top's abstract of each partition must match the partition's database, or the two come from other runs.
    moved = []
    for name, view in views.items():
        if view.inst is None:
            continue
        for iterm in view.inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            bterm = view.block.findBTerm(iterm.getMTerm().getName())
            if bterm is None:
                moved.append(f"{name}/{iterm.getMTerm().getName()} is missing from the partition's database")
                continue
            outer = iterm_xy(views[""], iterm)
            inner = bterm_xy(view, bterm)
            if manhattan([outer, inner]) > 0.5:
                moved.append(f"{name}/{iterm.getMTerm().getName()} is at ({outer[0]:.2f}, {outer[1]:.2f}) in the top "
                             f"and at ({inner[0]:.2f}, {inner[1]:.2f}) in the partition's database")
    add_problems(problems, "partition pins", moved)

    # TRACE
    rows = []
    by_name = {}
    for bus in buses:
        if not bus.pins:
            problems.append(f"{bus.name}: no pins on {bus.inst.getName()}")
            continue
        for pin in bus.pins:
            bus.bits.append(tracer.backward(bus.inst, pin) if bus.direction == "in" else tracer.forward(bus.inst, pin))
        resolve(bus, notes)
        row = summarize(bus, partitions, routed, problems, notes)
        rows.append(row)
        by_name[bus.name] = bus

    # LATENCY
    latencies = []
    for tile in sorted(tiles):
        checks = []
        if f"bcast{tile}" in by_name:
            checks.append(("broadcast", broadcast_latency(by_name[f"bcast{tile}"], partitions["knn_tile"], problems)))
        if f"req{tile}" in by_name and f"row{tile}" in by_name:
            checks.append(("fetch", fetch_latency(by_name[f"req{tile}"], by_name[f"row{tile}"],
                                                  partitions["knn_tile"], partitions["knn_selector"], problems)))
        for name, values in checks:
            want = EXPECTED_LATENCY[name][tile]
            ok = len(set(values)) == 1 and values[0] == want
            if not ok:
                problems.append(f"{name} latency of u_tile{tile}: traced {spread(values)}, specified {want}")
            latencies.append([f"{name} u_tile{tile}", spread(values), str(want), "ok" if ok else "MISMATCH"])

    # RESET AND SCAN
    controls = distribution(top, views, problems)

    # TEXT REPORT
    state = "routed" if routed else "placed, layers not read"
    lines = [f"Bus plan of {top.getName()} traced from {arguments.database} ({state})", ""]
    lines += table(HEADERS, [cells(row, False) for row in rows], "-")
    lines += ["", "cycles: register stages from the source register to the first register at the sink",
              "longest hop: Manhattan length of the longest wire between two cells, through partition pins", ""]
    lines += table(["latency", "traced", "specified", "result"], latencies, "-")
    lines += ["", "Reset and scan inputs of the partitions (um)"]
    lines += table(["pin", "source", "repeaters", "longest segment", "length"], controls, "-")
    lines += ["", "Longest hop of each bus (um)"]
    for row in rows:
        if row["hop"]:
            length, start, end = row["hop"]
            lines.append(f"  {row['bus']:9} {length:6.1f}  {start} to {end}")
    if routed:
        lines += ["", "Routed length per layer (um)"]
        for row in rows:
            lengths = row["layer_lengths"]
            lines.append(f"  {row['bus']:9} " + "  ".join(f"{layer} {lengths[layer]:.0f}" for layer in row["layers"]))
    if notes:
        lines += ["", "Notes"] + [f"  {note}" for note in notes]
    if problems:
        lines += ["", "Problems"] + [f"  {problem}" for problem in problems]
    lines += ["", f"BUS PLAN {'FAIL' if problems else 'PASS'}: {len(rows)} buses, {len(problems)} problems"]
    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # DOCUMENT TABLE
    if arguments.rst:
        target = "bus-plan" if routed else "bus-plan-placed"
        rst = [f".. Generated by scripts/bus_plan.py from {arguments.database}, do not edit.", "",
               f"Generated by ``scripts/bus_plan.py`` from the {'routed' if routed else 'placed'} top "
               f"(``make {target}``).", ""]
        rst += table(HEADERS, [cells(row, True) for row in rows], "=")
        rst += ["", "Cycles count the register stages from the source register to the first register at the sink. "
                "The longest hop is the Manhattan length of the longest wire between two cells, through partition "
                "pins.", ""]
        rst += table(["latency", "traced (cycles)", "specified (cycles)"],
                     [[row[0], row[1] if row[1] != "-" else "none", row[2]] for row in latencies], "=")
        rst += ["", "Reset and scan inputs of the partitions, lengths in um:", ""]
        rst += table(["pin", "source", "repeaters", "longest segment", "length"], controls, "=")
        with open(arguments.rst, "w") as output:
            output.write("\n".join(rst) + "\n")

    sys.exit(1 if problems else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    # openroad's Python session exits 0 after an uncaught exception, so the failure is passed on here.
    print(f"BUS PLAN FAIL: trace stopped: {error!r}")
    sys.exit(2)

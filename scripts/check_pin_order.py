#!/usr/bin/env python3
import argparse
import re
import sys

import odb

TRACK_UM = 0.048
BUS = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")

misses = []


def check(condition, message):
    print(("ok    " if condition else "MISS  ") + message)
    if not condition:
        misses.append(message)


# ROUTER ORDER
def read_order(path):
    groups = []
    with open(path) as order:
        for number, line in enumerate(order, 1):
            if re.match(r"^\s*(#|$)", line):
                continue
            fields = line.split()
            if len(fields) < 5 or fields[1] not in ("west", "centre", "east"):
                raise SystemExit(f"{path}:{number}: unreadable line: {line.strip()}")
            names = []
            for item in fields[4:]:
                bus = BUS.match(item)
                if bus:
                    names += [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)]
                else:
                    names.append(item)
            groups.append({"name": fields[0], "anchor": fields[1], "offset": float(fields[2]),
                           "pitch": float(fields[3]), "pins": names})
    if not groups:
        raise SystemExit(f"{path}: no pin groups")
    return groups


def listing(found):
    if not found:
        return ""
    more = f" and {len(found) - 8} more" if len(found) > 8 else ""
    return f" (not {' '.join(found[:8])}{more})"


# PIN SHAPES
def pin_boxes(block):
    scale = block.getDbUnitsPerMicron()
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [[value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        found[bterm.getName()] = boxes
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("order")
    arguments = parser.parse_args()

    groups = read_order(arguments.order)
    database = odb.dbDatabase.create()
    database = odb.read_db(database, arguments.database)
    if database is None or database.getChip() is None:
        raise SystemExit(f"{arguments.database}: no design")
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    left, bottom, right = die.xMin() / scale, die.yMin() / scale, die.xMax() / scale
    centre = (left + right) / 2
    pins = pin_boxes(block)
    print(f"{block.getName()} from {arguments.database}: die {left:.3f} to {right:.3f} um, "
          f"{len(pins)} signal pins")

    # LIST AGAINST LAYOUT
    listed = [name for group in groups for name in group["pins"]]
    repeated = sorted({name for name in listed if listed.count(name) > 1})
    check(not repeated, "every pin listed once" + listing(repeated))
    missing = [name for name in listed if name not in pins]
    check(not missing, "every listed pin exists" + listing(missing))
    unlisted = sorted(set(pins) - set(listed))
    check(not unlisted, "every signal pin is listed" + listing(unlisted))
    shapeless = [name for name in listed if name in pins and len(pins[name]) != 1]
    check(not shapeless, "exactly one shape a pin" + listing(shapeless))

    # SOUTH EDGE
    position = {}
    for name in listed:
        if name in pins and pins[name]:
            box = pins[name][0]
            position[name] = ((box[0] + box[2]) / 2, box[1])
    off_edge = [name for name, (x, y) in position.items() if abs(y - bottom) > 1 / scale]
    check(not off_edge, "every listed pin on the south edge" + listing(off_edge))

    # ORDER, WEST TO EAST
    placed = [name for name in listed if name in position]
    reversed_pairs = [(west, east) for west, east in zip(placed, placed[1:])
                      if position[west][0] >= position[east][0]]
    for west, east in reversed_pairs[:8]:
        print(f"      {west} at {position[west][0]:.3f} um is not west of {east} at {position[east][0]:.3f} um")
    check(not reversed_pairs, f"{len(placed)} pins stand west to east in the listed order "
                              f"({len(reversed_pairs)} neighbours out of order)")

    # GROUP OFFSETS AND PITCH
    print(f"{'group':12s}  {'pins':>5s}  {'first pin um':>12s}  {'last pin um':>12s}  {'pitch um':>8s}")
    for group in groups:
        names = [name for name in group["pins"] if name in position]
        if not names:
            check(False, f"group {group['name']} has no pin in the layout")
            continue
        length = (len(group["pins"]) - 1) * group["pitch"]
        start = {"west": left + group["offset"], "centre": centre + group["offset"],
                 "east": right - group["offset"] - length}[group["anchor"]]
        first = position[names[0]][0]
        last = position[names[-1]][0]
        steps = [position[b][0] - position[a][0] for a, b in zip(names, names[1:])]
        off_pitch = [step for step in steps if abs(step - group["pitch"]) > 1 / scale]
        print(f"{group['name']:12s}  {len(names):5d}  {first:12.3f}  {last:12.3f}  {group['pitch']:8.3f}")
        check(0 <= first - start <= TRACK_UM + 1 / scale,
              f"group {group['name']} starts at {first:.3f} um, within a track east of {start:.3f} um "
              f"({group['anchor']} {group['offset']:+g} um)")
        check(not off_pitch, f"group {group['name']} at a pitch of {group['pitch']:g} um "
                             f"({len(off_pitch)} steps off it)")

    if misses:
        print(f"PIN ORDER FAILED: {len(misses)} checks missed")
        sys.exit(1)
    print("pin order holds: every south-edge pin in the router's order")


main()

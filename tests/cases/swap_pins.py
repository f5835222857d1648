#!/usr/bin/env python3
import sys

import odb

source, target, first, second = sys.argv[1:5]
database = odb.dbDatabase.create()
database = odb.read_db(database, source)
block = database.getChip().getBlock()


def take_shapes(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"{source} has no pin {name}")
    shapes = []
    for bpin in list(bterm.getBPins()):
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        status = bpin.getPlacementStatus()
        odb.dbBPin_destroy(bpin)
    return bterm, shapes, status


def give_shapes(bterm, shapes, status):
    bpin = odb.dbBPin_create(bterm)
    for layer, *box in shapes:
        odb.dbBox_create(bpin, layer, *box)
    bpin.setPlacementStatus(status)


one = take_shapes(first)
two = take_shapes(second)
give_shapes(one[0], two[1], two[2])
give_shapes(two[0], one[1], one[2])
odb.write_db(database, target)
print(f"{target}: {first} and {second} swapped")

#!/usr/bin/env python3
import sys

import odb

source, output = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
database = odb.read_db(database, source)
block = database.getChip().getBlock()

# Tile 1's reset pin is moved onto tile 0's reset net, so one copy serves two partitions 110 um apart.
sink = block.findInst("u_tile1").findITerm("rst_n")
sink.disconnect()
sink.connect(block.findInst("u_tile0").findITerm("rst_n").getNet())
print("u_tile1/rst_n now shares u_tile0's reset copy")
odb.write_db(database, output)

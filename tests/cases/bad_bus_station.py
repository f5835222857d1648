#!/usr/bin/env python3
import sys

import odb

source, output = sys.argv[1], sys.argv[2]
pin = sys.argv[3] if len(sys.argv) > 3 else "u_tile1/bcast_data[5]"
database = odb.dbDatabase.create()
database = odb.read_db(database, source)
block = database.getChip().getBlock()

instance, terminal = pin.split("/", 1)
sink = block.findInst(instance).findITerm(terminal)

# Back from the tile pin through buffers and inverters to the station flop.
net = sink.getNet()
while True:
    driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
    inst = driver.getInst()
    if "station" in inst.getName() and inst.findITerm("D") is not None:
        break
    net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()

# The tile pin is moved onto the flop's data input, so this bit skips its station.
sink.disconnect()
sink.connect(inst.findITerm("D").getNet())
print(f"{pin} now bypasses {inst.getName()}")
odb.write_db(database, output)

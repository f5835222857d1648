#!/usr/bin/env python3
# Bypasses the broadcast station register of tile 1 in a top netlist: the register becomes an inverter
# from its data input to its inverted output, so the tile sees the bus one cycle early.
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tb"))
from latency_netlist import FLOP, Netlist  # noqa: E402


# Escaped names end at a space.
def spaced(net):
    return net + " " if net.startswith("\\") else net


source, target = Path(sys.argv[1]), Path(sys.argv[2])
netlist = Netlist(source)
text = source.read_text()

# The register that drives the tile's bcast_valid pin, through buffers and inverters.
drivers = {}
for name, (master, pins) in netlist.instances.items():
    for pin in ("Y", "QN", "Q"):
        if pin in pins:
            drivers[pins[pin]] = name
net = netlist.instances["u_tile1"][1]["bcast_valid"]
name = drivers[net]
while not FLOP.match(netlist.instances[name][0]):
    name = drivers[netlist.instances[name][1]["A"]]
master, pins = netlist.instances[name]
if "QN" not in pins:
    sys.exit(f"{name} ({master}) has no QN pin")

statement = re.compile(re.escape(master) + r"\s+" + re.escape(name) + r"\s*\(.*?\);", re.S)
replacement = f"INVx1_ASAP7_75t_L {spaced(name)} (.A({spaced(pins['D'])}), .Y({spaced(pins['QN'])}));"
text, count = statement.subn(lambda _: replacement, text)
if count != 1:
    sys.exit(f"found {count} statements of {name}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"bypassed {name} ({master}), the broadcast station register of u_tile1")

#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]).resolve(), Path(sys.argv[2])
levels = ["knn_top", "knn_tile", "knn_selector"]
shutil.rmtree(target, ignore_errors=True)


def link_all(case, skip=()):
    for level in levels:
        for file in [Path("layout/final.v"), *[Path("parasitics") / f"{c}.spef" for c in ("SS", "FF")]]:
            if (level, file.as_posix()) in skip:
                continue
            link = target / case / level / file
            link.parent.mkdir(parents=True, exist_ok=True)
            link.symlink_to(source / level / file)


# SPEF GAP
# The tile's parasitics lose one net that has a load, so every tile copy has one loaded net without them.
link_all("gap", skip={("knn_tile", "parasitics/SS.spef")})
text = (source / "knn_tile/parasitics/SS.spef").read_text()
start = text.index("*D_NET")
while True:
    end = text.index("*END", start) + len("*END\n")
    section = text[start:end]
    connections = section.split("*CONN", 1)[1].split("*CAP", 1)[0].split("*RES", 1)[0]
    if sum(line.startswith(("*I ", "*P ")) for line in connections.splitlines()) >= 2:
        break
    start = text.index("*D_NET", end)
(target / "gap/knn_tile/parasitics/SS.spef").write_text(text[:start] + text[end:])
print(f"gap: {section.split()[1]} left out of the tile parasitics")

# MISSING NETLIST
link_all("no_selector", skip={("knn_selector", "layout/final.v")})
print("no_selector: the selector netlist left out")

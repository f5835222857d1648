#!/usr/bin/env python3
import re
import sys

import odb

LIMIT_PCT = 35.0

database = odb.dbDatabase.create()
database = odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

counts = {"L": 0, "R": 0, "SL": 0}
for inst in block.getInsts():
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())
    if found and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        counts[found.group(1)] += 1

total = sum(counts.values())
share = 100.0 * counts["SL"] / total if total else 0.0
print(f"cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%, limit {LIMIT_PCT:.0f}%)")
sys.exit(0 if share <= LIMIT_PCT else 1)

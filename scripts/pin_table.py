#!/usr/bin/env python3
import re
import sys

BEGIN = ".. pin order begin"
END = ".. pin order end"

rows = []
with open(sys.argv[1]) as order:
    for line in order:
        if re.match(r"^\s*(#|$)", line):
            continue
        group, anchor, offset, pitch, *pins = line.split()
        rows.append((group, anchor, f"{float(offset):g} um", f"{float(pitch):g} um", " ".join(f"``{p}``" for p in pins)))

headers = ("group", "anchor", "offset", "pitch", "pins, west to east")
widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(5)]
rule = "  ".join("=" * w for w in widths)
table = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
table += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
table.append(rule)

with open(sys.argv[2]) as document:
    text = document.read()
start = text.index(BEGIN) + len(BEGIN)
stop = text.index(END)
text = text[:start] + "\n\n" + "\n".join(table) + "\n\n" + text[stop:]
with open(sys.argv[2], "w") as document:
    document.write(text)

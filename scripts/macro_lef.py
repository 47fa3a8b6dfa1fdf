#!/usr/bin/env python3
"""Writes a run-time copy of a macro's LEF whose M4 supply stripes stop short of the pin edge.

usage: macro_lef.py SOURCE.lef OUT.lef CLEARANCE_UM
"""
import re
import sys

source, target, clearance = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text).group(1))

out = []
pin = layer = None
moved = 0
for line in text.splitlines(keepends=True):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
        pin = None
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and pin in ("VDD", "VSS") and layer == "M4":
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        if x0 < clearance or x1 > width - clearance:
            x0, x1 = max(x0, clearance), min(x1, width - clearance)
            line = re.sub(r"RECT .*;", f"RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;", line)
            moved += 1
    out.append(line)

open(target, "w").write("".join(out))
print(f"{target}: {moved} supply stripes kept {clearance} um from the edges")

#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence check: the named output port becomes an inner wire,
and instances of the named physical cells (taps) are left out.
drop_ports.py IN OUT PORT [CELL..]"""
import re
import sys

source, target, port = sys.argv[1:4]
cells = set(sys.argv[4:])
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("drop_ports.py: no module header in " + source)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"drop_ports.py: {source} has no port {port}")
kept = ", ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
if count != 1:
    sys.exit(f"drop_ports.py: found {count} declarations of {port}")

removed = 0
if cells:
    instance = re.compile(r"^\s*(" + "|".join(map(re.escape, cells)) + r")\s+\S+\s*\(.*?\);\s*$\n?", re.M | re.S)
    text, removed = instance.subn("", text)

open(target, "w").write(text)
print(f"drop_ports.py: {port} is inner, {removed} physical cells left out")

#!/usr/bin/env python3
"""Final DEF with one placed cell of the start moved by a number of sites along its row."""
import re
import sys
from pathlib import Path

SITE_DBU = 54


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: move_cell.py LAYOUT.def INSTANCE SITES")
    layout, name, sites = Path(sys.argv[1]), sys.argv[2], int(sys.argv[3])
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ \+ PLACED \( )(-?\d+)( -?\d+ \) \S+ ;)$", re.M)
    text = layout.read_text()
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"move_cell.py: {len(found)} placed instances named {name} in {layout}")
    moved = pattern.sub(lambda match: match.group(1) + str(int(match.group(2)) + sites * SITE_DBU) + match.group(3), text)
    # A new file, so that a copy sharing its data with the build is left alone
    layout.unlink()
    layout.write_text(moved)
    print(f"move_cell.py: {name} moved by {sites} sites in {layout}")


if __name__ == "__main__":
    main()

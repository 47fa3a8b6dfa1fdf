#!/usr/bin/env python3
"""Liberty view with one clock pin's minimum pulse width moved: every value of PIN's high-pulse table raised by PS."""
import re
import sys
from pathlib import Path

from replace import replace_file


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: move_width.py VIEW.lib PIN PS")
    view, pin, step = Path(sys.argv[1]), sys.argv[2], float(sys.argv[3])
    text = view.read_text()
    start = text.find(f"pin ({pin}) {{")
    if start < 0:
        sys.exit(f"move_width.py: {view} has no pin {pin}")
    arc = text.find("timing_type : min_pulse_width;", start)
    table = re.compile(r"rise_constraint \(width_template\) \{\s*values \((.*?)\);", re.S).search(text, arc)
    if arc < 0 or not table or text.find("pin (", start + 1, table.start()) >= 0:
        sys.exit(f"move_width.py: pin {pin} of {view} has no pulse-width table")
    moved = re.sub(r"-?[0-9.]+(?:e[-+]?[0-9]+)?", lambda number: f"{float(number.group(0)) + step:.4f}", table.group(1))
    replace_file(view, text[:table.start(1)] + moved + text[table.end(1):], ".moved")
    print(f"move_width.py: the high pulse width of {pin} in {view} moved by {step:+g} ps")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Liberty view with one arc's table moved: every value of PIN's first setup table (or, with 'width', of its
high-pulse width table) raised by PS."""
import re
import sys
from pathlib import Path

from replace import replace_file

ARCS = {"setup": ("setup_rising", "check_template", "setup table"),
        "width": ("min_pulse_width", "width_template", "high pulse width")}


def main():
    if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and sys.argv[4] not in ARCS):
        sys.exit("usage: move_arc.py VIEW.lib PIN PS [setup|width]")
    view, pin, step = Path(sys.argv[1]), sys.argv[2], float(sys.argv[3])
    timing_type, template, label = ARCS[sys.argv[4] if len(sys.argv) == 5 else "setup"]
    text = view.read_text()
    start = text.find(f"pin ({pin}) {{")
    if start < 0:
        sys.exit(f"move_arc.py: {view} has no pin {pin}")
    arc = text.find(f"timing_type : {timing_type};", start)
    table = re.compile(rf"rise_constraint \({template}\) \{{\s*values \((.*?)\);", re.S).search(text, arc)
    if arc < 0 or not table or text.find("pin (", start + 1, table.start()) >= 0:
        sys.exit(f"move_arc.py: pin {pin} of {view} has no {label}")
    moved = re.sub(r"-?[0-9.]+(?:e[-+]?[0-9]+)?", lambda number: f"{float(number.group(0)) + step:.4f}", table.group(1))
    replace_file(view, text[:table.start(1)] + moved + text[table.end(1):], ".moved")
    print(f"move_arc.py: the {label} of {pin} in {view} moved by {step:+g} ps")


if __name__ == "__main__":
    main()

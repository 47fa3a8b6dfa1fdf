#!/usr/bin/env python3
"""Write the design description of one speed grade: design.json with core_clk at the grade's period, which the
functional constraints' grade table gives."""
import argparse
import json
import pathlib
import re
import sys


def grade_period_ns(sdc, grade):
    found = {}
    current = None
    for line in sdc.read_text().splitlines():
        match = re.fullmatch(r"\s*(\d+)\s*\{\s*", line)
        if match:
            current = match.group(1)
            continue
        match = re.fullmatch(r"\s*set\s+core_period\s+([0-9.]+)\s*", line)
        if match and current:
            found[current] = float(match.group(1)) / 1000
    if grade not in found:
        sys.exit(f"grade_design.py: {sdc} has no core_period for grade {grade} (grades: {', '.join(sorted(found)) or 'none'})")
    return found[grade]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, help="speed grade in MHz")
    parser.add_argument("--sdc", type=pathlib.Path, default=pathlib.Path("constraints/pmi_engine_func.sdc"))
    parser.add_argument("design", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    period = grade_period_ns(args.sdc, args.grade)
    design = json.loads(args.design.read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design.py: {args.design} has {len(clocks)} core_clk entries")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.out}: grade {args.grade}, core_clk {period} ns")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Final DEF with LVT cells swapped for their SLVT twins until the SLVT share passes a figure."""
import os
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^(\s*-\s+\S+\s+)(\S+_ASAP7_75t_)(L|SL|R)(\s.*)$", re.S)
SPARE = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: slvt_swap.py LAYOUT.def SHARE_PCT")
    layout = Path(sys.argv[1])
    share = float(sys.argv[2])
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    kit_lef = flow_home / "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
    twins = set(re.findall(r"^MACRO\s+(\S+_ASAP7_75t_)SL\s*$", kit_lef.read_text(), re.M))
    if not twins:
        sys.exit(f"slvt_swap.py: no SLVT cells in {kit_lef}")

    lines = layout.read_text().splitlines(keepends=True)
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS"))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))

    # Logic cells by flavour
    total = 0
    slvt = 0
    candidates = []
    for index in range(start + 1, end):
        match = COMPONENT.match(lines[index])
        if not match or match.group(2).startswith(SPARE):
            continue
        total += 1
        if match.group(3) == "SL":
            slvt += 1
        elif match.group(3) == "L" and match.group(2) in twins:
            candidates.append(index)
    wanted = int(total * share / 100.0) + 1 - slvt
    if wanted <= 0 or wanted > len(candidates):
        sys.exit(f"slvt_swap.py: {share}% can't be reached from {slvt} SLVT and {len(candidates)} LVT cells")

    # Every n-th candidate, so that the swap spreads over the whole block
    step = len(candidates) / wanted
    for count in range(wanted):
        index = candidates[int(count * step)]
        match = COMPONENT.match(lines[index])
        lines[index] = match.group(1) + match.group(2) + "SL" + match.group(4)

    # A new file and a rename, so that a copy sharing its data with the build is left alone
    swapped = layout.with_name(layout.name + ".swap")
    swapped.write_text("".join(lines))
    os.replace(swapped, layout)
    print(f"slvt_swap.py: {wanted} cells to SLVT, {slvt + wanted} of {total} "
          f"({100.0 * (slvt + wanted) / total:.1f}%) in {layout}")


if __name__ == "__main__":
    main()

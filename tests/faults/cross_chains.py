#!/usr/bin/env python3
"""Final netlist with the first links of two scan chains swapped."""
import re
import sys
from pathlib import Path

from replace import replace_file

STITCH_LINE = re.compile(r"^scan chain (\d+): \d+ flops, from (\S+) to (\S+)$")


def first_flops(stitch_log):
    chains = {}
    for line in Path(stitch_log).read_text().splitlines():
        match = STITCH_LINE.match(line)
        if match:
            chains[int(match.group(1))] = match.group(2).replace("\\", "")
    return chains


def scan_input(text, name):
    """Span of the net on the SI pin of instance NAME."""
    header = re.search(r"^\s*SDFH\w+\s+\\?" + re.escape(name) + r"\s*\(", text, re.M)
    if not header:
        sys.exit(f"cross_chains.py: no scan flop {name} in the netlist")
    end = text.index(";", header.end())
    pin = re.compile(r"\.SI\s*\(\s*([^()]*?)\s*\)").search(text, header.end(), end)
    if not pin:
        sys.exit(f"cross_chains.py: {name} has no SI connection")
    return pin.span(1)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: cross_chains.py NETLIST.v STITCH.log CHAIN CHAIN")
    netlist = Path(sys.argv[1])
    chains = first_flops(sys.argv[2])
    first, second = int(sys.argv[3]), int(sys.argv[4])
    if first == second or first not in chains or second not in chains:
        sys.exit(f"cross_chains.py: chains {first} and {second} are not two chains of the stitch report")

    text = netlist.read_text()
    spans = sorted([scan_input(text, chains[first]), scan_input(text, chains[second])])
    (a_start, a_end), (b_start, b_end) = spans
    net_a, net_b = text[a_start:a_end], text[b_start:b_end]
    crossed = text[:a_start] + net_b + text[a_end:b_start] + net_a + text[b_end:]

    replace_file(netlist, crossed, ".cross")
    print(f"cross_chains.py: SI of {chains[first]} and {chains[second]} swapped ({net_a}, {net_b}) in {netlist}")


if __name__ == "__main__":
    main()

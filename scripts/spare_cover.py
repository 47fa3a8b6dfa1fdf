#!/usr/bin/env python3
"""Spare cluster sites by a greedy cover of the placed registers.

Every register must lie within the reach (Manhattan) of every cell of its nearest cluster. A cluster's
cells spread around its site by up to the margin, so a site covers the registers within reach minus margin.
Sites are the centres of map tiles that are neither blocked nor full and have room for a cluster. A register
that no such site reaches (a few lie in the soft pin channels between the eigenvector RAMs) is covered from
the free sites of the channel it lies in, where the map shows that channel is not full. No site lies in a
keep-out box.
"""
import argparse
import csv
import re
import sys

CONTROL_UNITS = ["u_regs", "u_ctrl", "u_ingress", "u_egress", "u_stall", "u_cov_seq"]


def read_registers(path):
    registers = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}: cannot read '{line.rstrip()}'")
            registers.append((fields[0], float(fields[1]), float(fields[2])))
    if not registers:
        raise ValueError(f"{path}: no registers")
    return registers


def read_sites(path, min_free):
    """Tile centres outside the macros, halos, blockages and full tiles, and those in the soft pin channels."""
    sites, channel = [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if int(row["full"]):
                continue
            centre = ((float(row["x0"]) + float(row["x1"])) / 2, (float(row["y0"]) + float(row["y1"])) / 2)
            if not int(row["blocked"]) and int(row["free_sites"]) >= min_free:
                sites.append(centre)
            elif int(row["channel_sites"]) >= min_free:
                channel.append(centre)
    if not sites:
        raise ValueError(f"{path}: no usable tile")
    return sites, channel


def read_keepout(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}: cannot read '{line.rstrip()}'")
            boxes.append(tuple(float(value) for value in fields))
    return boxes


def clear_of(site, boxes):
    x, y = site
    return not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def greedy(registers, wanted, sites, radius):
    covers = [{index for index in wanted if abs(registers[index][1] - x) + abs(registers[index][2] - y) <= radius}
              for x, y in sites]
    uncovered = set(wanted)
    chosen = []
    while uncovered:
        best = max(range(len(sites)), key=lambda index: (len(covers[index] & uncovered), -index))
        if not covers[best] & uncovered:
            break
        chosen.append(best)
        uncovered -= covers[best]
    return [sites[index] for index in chosen], uncovered


def cover(registers, sites, channel, radius):
    """Greedy cover from the free tiles; registers that none reaches are covered from the pin channels."""
    everyone = set(range(len(registers)))
    chosen, left = greedy(registers, everyone, sites, radius)
    chosen = [(x, y, 0) for x, y in chosen]
    if left:
        extra, still = greedy(registers, left, channel, radius)
        if still:
            names = sorted(registers[index][0] for index in still)
            raise ValueError(f"{len(still)} registers are out of reach of every usable site, such as {names[0]}")
        chosen += [(x, y, 1) for x, y in extra]

    # Sites whose registers all lie within reach of other sites go, last chosen first
    def reached(site):
        return {index for index, (_, x, y) in enumerate(registers) if abs(x - site[0]) + abs(y - site[1]) <= radius}
    reach = {site: reached(site) for site in chosen}
    for site in reversed(list(chosen)):
        others = set().union(*(reach[other] for other in chosen if other != site))
        if reach[site] <= others:
            chosen.remove(site)
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True, help="register name and centre (um) a line")
    parser.add_argument("--tiles", required=True, help="tile map of the layout (CSV)")
    parser.add_argument("--reach", type=float, default=25.0, help="reach from a register to every cell of its cluster (um)")
    parser.add_argument("--margin", type=float, default=6.0, help="spread of a cluster's cells around its site (um)")
    parser.add_argument("--keepout", help="boxes (um) that no cluster may come near, x0 y0 x1 y1 a line")
    parser.add_argument("--min-free", type=int, default=400, help="free sites a tile needs to take a cluster")
    parser.add_argument("--out", required=True, help="cluster sites, index and centre (um) a line")
    args = parser.parse_args()

    try:
        registers = read_registers(args.registers)
        sites, channel = read_sites(args.tiles, args.min_free)
        if args.keepout:
            boxes = read_keepout(args.keepout)
            usable = len(sites)
            sites = [site for site in sites if clear_of(site, boxes)]
            channel = [site for site in channel if clear_of(site, boxes)]
            print(f"spare cover: {usable - len(sites)} tiles dropped in {len(boxes)} keep-out boxes")
        radius = args.reach - args.margin
        chosen = cover(registers, sites, channel, radius)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL spare cover: {error}")
        return 1

    chosen.sort(key=lambda site: (round(site[1], 3), round(site[0], 3)))
    with open(args.out, "w") as handle:
        for index, (x, y, in_channel) in enumerate(chosen):
            handle.write(f"{index:02d} {x:.3f} {y:.3f} {in_channel}\n")
    print(f"spare cover: {len(registers)} registers, {len(sites)} usable tiles, radius {radius:.1f} um, "
          f"{len(chosen)} clusters, {sum(site[2] for site in chosen)} of them in pin channels")

    # Control areas
    for unit in CONTROL_UNITS:
        members = [(name, x, y) for name, x, y in registers if re.split(r"[.\\]", name)[0] == unit]
        if not members:
            print(f"FAIL spare cover: no register of {unit}")
            return 1
        nearest = {}
        worst = 0.0
        for _, x, y in members:
            distance, index = min((abs(cx - x) + abs(cy - y), index) for index, (cx, cy, _) in enumerate(chosen))
            nearest[index] = nearest.get(index, 0) + 1
            worst = max(worst, distance)
        clusters = ", ".join(f"{index:02d} ({count})" for index, count in sorted(nearest.items()))
        print(f"control area {unit}: {len(members)} registers, nearest clusters {clusters}, "
              f"farthest site {worst:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

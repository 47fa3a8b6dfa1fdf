#!/usr/bin/env python3
"""Compare the port timing of the Liberty views with the routed netlist's own, mode by mode, corner by corner and
point by point.

Each figure is the worst slack of one port, edge and clock, setup or hold, from scripts/handoff_ports.tcl, at the
SDC's slews and loads (point 'sdc') or at one slew and one load between the tables' indices (point 'between'). A
gap is the view's slack less the netlist's: a positive gap is an optimistic view, counted at any size (0.01 ps and
more) and reported with the largest. Any gap over the bound fails, and so does a figure that only one side gives.
The narrowest high and low pulse of each clock, at the netlist's registers and at the view's clock pin, is held to
the same bound, and a clock without both figures on both sides fails.
"""
import argparse
import collections
import pathlib
import sys


class Unreadable(Exception):
    pass


def figures(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        port_figure = fields[0] in ("setup", "hold") and fields[1] in ("input", "output") and fields[3] in ("rise", "fall")
        width_figure = fields[0] == "width" and fields[1] == "clock" and fields[3] in ("high", "low")
        if len(fields) != 6 or not (port_figure or width_figure):
            raise Unreadable(f"{path}:{number}: {line}")
        try:
            found[tuple(fields[:5])] = float(fields[5])
        except ValueError:
            raise Unreadable(f"{path}:{number}: {line}")
    if not found:
        raise Unreadable(f"{path} is empty")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", type=pathlib.Path, required=True,
                        help="folder of ports_MODE_CORNER_VIEW_POINT.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--points", nargs="+", default=["sdc", "between"])
    parser.add_argument("--limit-ps", type=float, default=1.0)
    args = parser.parse_args()

    failures = 0
    compared = 0
    optimistic_all = 0
    most_optimistic_all = 0.0
    table = []
    widths = []
    for mode in args.modes:
        for corner in args.corners:
            for point in args.points:
                try:
                    netlist = figures(args.timing / f"ports_{mode}_{corner}_netlist_{point}.tsv")
                    liberty = figures(args.timing / f"ports_{mode}_{corner}_liberty_{point}.tsv")
                except Unreadable as error:
                    print(f"FAIL {mode} {corner} {point}: {error}")
                    failures += 1
                    table.append((mode, corner, point, None))
                    continue
                worst = collections.defaultdict(lambda: (0.0, None))
                over = collections.Counter()
                optimistic = 0
                most_optimistic = 0.0
                here = 0
                worst_all = (0.0, None)
                for clock in sorted({key[4] for key in netlist if key[0] != "width"}):
                    for sense in ("high", "low"):
                        for where, found in (("netlist", netlist), ("Liberty view", liberty)):
                            if not any(key[0] == "width" and key[3] == sense and key[4] == clock for key in found):
                                print(f"FAIL {mode} {corner} {point} pulse width {sense} of {clock}: no figure from the {where}")
                                failures += 1
                for key in sorted(key for key in set(netlist) & set(liberty) if key[0] == "width"):
                    gap = (liberty[key] - netlist[key]) * 1000
                    widths.append((mode, corner, point, key[4], key[3], netlist[key] * 1000, liberty[key] * 1000, gap))
                    if abs(gap) > args.limit_ps:
                        failures += 1
                        print(f"FAIL {mode} {corner} {point} pulse width {key[3]} of {key[4]}: netlist {netlist[key] * 1000:.2f} ps, "
                              f"Liberty {liberty[key] * 1000:.2f} ps, gap {gap:+.2f} ps")
                for key in sorted(set(netlist) | set(liberty)):
                    if key[0] == "width" and key in netlist and key in liberty:
                        continue
                    check, direction, port, edge, clock = key
                    if key not in netlist or key not in liberty:
                        where = "Liberty view" if key not in liberty else "netlist"
                        print(f"FAIL {mode} {corner} {point} {check} {port} {edge} against {clock}: no figure from the {where}")
                        failures += 1
                        continue
                    compared += 1
                    here += 1
                    gap = (liberty[key] - netlist[key]) * 1000
                    group = (check, direction)
                    if abs(gap) > abs(worst[group][0]):
                        worst[group] = (gap, key)
                    if abs(gap) > abs(worst_all[0]):
                        worst_all = (gap, key)
                    if round(gap, 2) > 0:
                        optimistic += 1
                        most_optimistic = max(most_optimistic, gap)
                    if abs(gap) > args.limit_ps:
                        over[group] += 1
                        failures += 1
                        print(f"FAIL {mode} {corner} {point} {check} {port} {edge} against {clock}: netlist "
                              f"{netlist[key] * 1000:.2f} ps, Liberty {liberty[key] * 1000:.2f} ps, gap {gap:+.2f} ps")
                optimistic_all += optimistic
                for group in sorted(worst):
                    gap, key = worst[group]
                    where = f"{key[2]} {key[3]} against {key[4]}" if key else "none"
                    total = sum(1 for entry in netlist if entry[:2] == group)
                    print(f"worst {mode:5} {corner:4} {point:7} {group[0]:5} {group[1]:6} gap {gap:+7.2f} ps ({where}), "
                          f"{over[group]} of {total} over {args.limit_ps} ps")
                table.append((mode, corner, point, (here, sum(over.values()), worst_all, optimistic, most_optimistic)))
                most_optimistic_all = max(most_optimistic_all, most_optimistic)
    print(f"table mode  corner point   figures  over {args.limit_ps} ps  optimistic (largest)  worst gap")
    for mode, corner, point, row in table:
        if row is None:
            print(f"table {mode:5} {corner:6} {point:7} unread")
            continue
        here, over, (gap, key), optimistic, most = row
        where = f" ({key[0]} {key[2]} {key[3]} against {key[4]})" if key else ""
        print(f"table {mode:5} {corner:6} {point:7} {here:7}  {over:11}  {optimistic:10} ({most:+.2f})  {gap:+.2f} ps{where}")
    print(f"width mode  corner point   clock     sense  netlist ps  Liberty ps  gap ps")
    for mode, corner, point, clock, sense, netlist_slack, liberty_slack, gap in widths:
        print(f"width {mode:5} {corner:6} {point:7} {clock:9} {sense:5} {netlist_slack:10.2f}  {liberty_slack:10.2f}  {gap:+6.2f}")
    over = sum(1 for row in widths if abs(row[-1]) > args.limit_ps)
    print(f"{'FAIL' if over or not widths else 'PASS'} pulse width against the netlist: {len(widths)} figures compared, "
          f"{over} over {args.limit_ps} ps, largest gap {max((abs(row[-1]) for row in widths), default=0):.2f} ps")
    if not widths:
        failures += 1
    print(f"{'FAIL' if failures else 'PASS'} Liberty port arcs against the netlist: {compared} figures compared, "
          f"{failures} over {args.limit_ps} ps or unread, {optimistic_all} optimistic by up to {most_optimistic_all:+.2f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

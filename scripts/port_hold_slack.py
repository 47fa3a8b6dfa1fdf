#!/usr/bin/env python3
"""Hold buffers on the register D pins fed from input ports, and those pins' hold slack at sign-off.

port_hold_slack.py NETLIST SIGNOFF_RUN: a D pin counts when its chain of hold buffers (cells named
holdN) starts at an input port or at a port's input buffer (inputN). Slack is sign-off's at FF in
each mode, from timing/MODE/FF/sta.tsv.
"""
import collections
import pathlib
import re
import statistics
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "CON", "SN")


def port_pins(netlist):
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(netlist.read_text()):
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith(("rd_out", "rdata_out")):
                drivers[net] = name
    found = {}
    for name, (master, pins) in cells.items():
        if not re.match(r"(SDFH|DFF)", master) or "D" not in pins:
            continue
        net = pins["D"]
        buffers = 0
        while net in drivers and re.match(r"hold\d+$", drivers[net]):
            buffers += 1
            net = cells[drivers[net]][1]["A"]
        source = drivers.get(net)
        if source is None or re.match(r"input\d+$", source):
            found[f"{name}/D"] = buffers
    return found


def hold_slacks(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "min", "hold"]:
            slacks[fields[5]] = float(fields[4]) * 1000
    if not slacks:
        raise ValueError(f"{path} has no hold slack")
    return slacks


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: port_hold_slack.py NETLIST SIGNOFF_RUN")
    netlist, run = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    pins = port_pins(netlist)
    if not pins:
        sys.exit(f"port_hold_slack.py: no register D pin of {netlist} is fed from an input port")
    buffered = {pin for pin, count in pins.items() if count}
    per_pin = collections.Counter(pins.values())
    print(f"{len(pins)} D pins from input ports, {len(buffered)} with hold buffers, {sum(pins.values())} hold buffers; "
          f"buffers per pin {dict(sorted(per_pin.items()))}")
    for mode in ("func", "shift"):
        try:
            slacks = hold_slacks(run / "timing" / mode / "FF" / "sta.tsv")
        except ValueError as error:
            sys.exit(f"port_hold_slack.py: {error}")
        timed = {pin: slacks[pin] for pin in pins if pin in slacks}
        untimed = len(pins) - len(timed)
        values = [slack for pin, slack in timed.items() if pin in buffered]
        if not values:
            sys.exit(f"port_hold_slack.py: no buffered pin has a hold slack in {mode}")
        print(f"{mode} at FF: {len(timed)} timed ({untimed} without a hold check), buffered median "
              f"{statistics.median(values):.1f} ps, worst {min(values):.1f} ps; all pins median "
              f"{statistics.median(timed.values()):.1f} ps, worst {min(timed.values()):.1f} ps")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Check the hand-off views against the pin plan and the netlist.

The LEF abstract and the north pin file must place every pin where flow/pins.tcl put it: the north
edge in the order of flow/pins_north.txt, the west edge in the order of pins.tcl's groups. Each
Liberty view must have every port of the netlist with its direction, and mark exactly the clock ports
of the SDCs as clocks. Every mode needs an SDC at each corner. Every failed item prints FAIL and the run exits with 1.
"""
import argparse
import os
import pathlib
import re
import subprocess
import sys

TOP = "pmi_engine"
TOLERANCE_UM = 0.0005


class Unreadable(Exception):
    pass


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def netlist_ports(path):
    text = read(path)
    match = re.search(rf"^module\s+{TOP}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path} has no module {TOP}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        width = (int(high), int(low)) if high else None
        for name in names.split(","):
            for bit in bits(name.strip(), width):
                ports[bit] = direction
    if not ports:
        raise Unreadable(f"{path} declares no ports")
    return ports


def lef_pins(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Unreadable(f"{path} has no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    if not pins:
        raise Unreadable(f"{path} has no pins")
    return float(size.group(1)), float(size.group(2)), pins


def liberty_pins(path):
    """{pin: (direction, is_clock)} of the cell TOP, bus bits included."""
    text = read(path)
    pins = {}
    stack = []
    in_cell = False
    for number, line in enumerate(text.splitlines(), 1):
        bare = re.sub(r'"[^"]*"', '""', line)
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        for _ in range(bare.count("{")):
            stack.append((group.group(1), group.group(2)) if group else ("", ""))
        if group and group.group(1) == "cell":
            in_cell = group.group(2) == TOP
        if in_cell and stack and stack[-1][0] == "pin" and not group:
            attribute = re.match(r"\s*(direction|clock)\s*:\s*(\w+)\s*;", line)
            if attribute:
                name = stack[-1][1]
                direction, clock = pins.get(name, (None, False))
                if attribute.group(1) == "direction":
                    direction = attribute.group(2)
                else:
                    clock = attribute.group(2) == "true"
                pins[name] = (direction, clock)
        elif in_cell and group and group.group(1) == "pin":
            pins.setdefault(group.group(2), (None, False))
        for _ in range(bare.count("}")):
            if not stack:
                raise Unreadable(f"{path}:{number}: unbalanced braces")
            stack.pop()
    if stack:
        raise Unreadable(f"{path}: unbalanced braces")
    if not pins:
        raise Unreadable(f"{path} has no cell {TOP} with pins")
    return pins


def sdc_clock_ports(paths):
    ports = set()
    for path in paths:
        for target in re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?([^\]}]+)\}?\]", read(path), re.M):
            ports.update(target.split())
    if not ports:
        raise Unreadable("the SDCs create no clock on a port")
    return ports


def pin_plan(flow, die_top):
    environment = dict(os.environ, FLOW_DIR=str(flow.resolve()))
    script = pathlib.Path(__file__).with_name("pin_plan.tcl")
    result = subprocess.run(["tclsh", str(script), f"{die_top}"], capture_output=True, text=True, env=environment)
    if result.returncode:
        raise Unreadable(f"pin_plan.tcl failed: {result.stderr.strip()}")
    plan = []
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) != 4:
            raise Unreadable(f"pin_plan.tcl printed '{line}'")
        plan.append((words[0], words[1], float(words[2]), float(words[3])))
    return plan


def north_order(path):
    return [line.strip() for line in read(path).splitlines() if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=pathlib.Path, default=pathlib.Path("views"))
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--flow", type=pathlib.Path, default=pathlib.Path("flow"))
    parser.add_argument("--libraries", nargs="+", default=["slow", "typ", "fast", "shift_slow", "shift_typ", "shift_fast"],
                        help="the Liberty views, as the part of the name after the top's")
    parser.add_argument("--sdcs", nargs="+", default=[f"{mode}_{corner}" for mode in ("func", "shift")
                                                      for corner in ("slow", "typ", "fast")])
    args = parser.parse_args()

    failures = []

    def check(ok, text):
        if not ok:
            failures.append(text)
            print(f"FAIL {text}")
        return ok

    try:
        ports = netlist_ports(args.netlist)
        width, height, lef = lef_pins(args.views / f"{TOP}.lef")
        plan = pin_plan(args.flow, height)
        north_file = north_order(args.flow / "pins_north.txt")
        sdcs = [args.views / f"{TOP}_{name}.sdc" for name in args.sdcs]
        for path in sdcs:
            read(path)
        clocks = sdc_clock_ports(sdcs)
        libraries = {name: liberty_pins(args.views / f"{TOP}_{name}.lib") for name in args.libraries}
        pin_lines = read(args.views / f"{TOP}_north_pins.txt").splitlines()
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1

    # LEF pins against the netlist's ports
    signals = {name: pin for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        check(False, f"LEF: port {name} of the netlist has no pin")
    for name in sorted(set(signals) - set(ports)):
        check(False, f"LEF: pin {name} is no port of the netlist")
    for name in sorted(set(ports) & set(signals)):
        check(signals[name]["direction"] == ports[name],
              f"LEF: {name} is {signals[name]['direction']}, the netlist's port is {ports[name]}")

    # LEF pins against the plan
    north, west = [], []
    for name, layer, x, y in plan:
        pin = signals.get(name)
        if pin is None:
            continue
        if not check(len(pin["shapes"]) == 1, f"LEF: {name} has {len(pin['shapes'])} shapes, not one"):
            continue
        shape_layer, x1, y1, x2, y2 = pin["shapes"][0]
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        check(shape_layer == layer, f"LEF: {name} is on {shape_layer}, planned on {layer}")
        if abs(y - height) < TOLERANCE_UM:
            north.append((centre[0], name))
            check(abs(y2 - height) < TOLERANCE_UM and abs(centre[0] - x) < TOLERANCE_UM,
                  f"LEF: {name} at x {centre[0]:.3f} reaching {y2:.3f}, planned at x {x:.3f} on the north edge")
        elif abs(x) < TOLERANCE_UM:
            west.append((centre[1], name))
            check(abs(x1) < TOLERANCE_UM and abs(centre[1] - y) < TOLERANCE_UM,
                  f"LEF: {name} at y {centre[1]:.3f} from x {x1:.3f}, planned at y {y:.3f} on the west edge")
        else:
            check(False, f"pins.tcl plans {name} on neither the north nor the west edge")
    planned = {name for name, *_ in plan}
    for name in sorted(set(signals) - planned):
        check(False, f"pins.tcl places no {name}")

    lef_north = [name for _, name in sorted(north)]
    check(lef_north == north_file, "LEF: the north pins, west to east, are not in the order of pins_north.txt")
    plan_west = [name for name, _, x, y in sorted(plan, key=lambda entry: entry[3]) if abs(x) < TOLERANCE_UM]
    lef_west = [name for _, name in sorted(west)]
    check(lef_west == plan_west, "LEF: the west pins, south to north, are not in the order of pins.tcl")

    # North pin file against the LEF
    entries = [line.split() for line in pin_lines if line.strip() and not line.startswith("#")]
    check(pin_lines[:1] and pin_lines[0].startswith("# Generated by"), "pin file: the first line is no generator stamp")
    check([entry[0] for entry in entries] == north_file, "pin file: the pins are not in the order of pins_north.txt")
    for entry in entries:
        if not check(len(entry) == 5, f"pin file: '{' '.join(entry)}' is not 'pin layer x y width'"):
            continue
        name, layer, x, y, size = entry[0], entry[1], *map(float, entry[2:])
        pin = signals.get(name)
        if not check(pin is not None and len(pin["shapes"]) == 1, f"pin file: {name} has no single LEF shape"):
            continue
        shape_layer, x1, y1, x2, y2 = pin["shapes"][0]
        check(layer == shape_layer and abs(x - (x1 + x2) / 2) < TOLERANCE_UM and abs(y - (y1 + y2) / 2) < TOLERANCE_UM
              and abs(size - (x2 - x1)) < TOLERANCE_UM, f"pin file: {name} differs from the LEF")

    # Liberty views against the netlist's ports and the clocks
    for corner, pins in libraries.items():
        for name in sorted(set(ports) - set(pins)):
            check(False, f"{corner} Liberty: port {name} is missing")
        for name in sorted(set(pins) - set(ports)):
            check(False, f"{corner} Liberty: pin {name} is no port of the netlist")
        for name in sorted(set(ports) & set(pins)):
            direction, clock = pins[name]
            check(direction == ports[name], f"{corner} Liberty: {name} is {direction}, the netlist's port is {ports[name]}")
            check(clock == (name in clocks), f"{corner} Liberty: {name} is {'' if clock else 'not '}marked as a clock")

    print(f"{'FAIL' if failures else 'PASS'} views in {args.views}: {len(ports)} ports, {len(lef_north)} north and "
          f"{len(lef_west)} west pins, Liberty {' '.join(libraries)}, {len(sdcs)} SDCs, clocks {' '.join(sorted(clocks))}; "
          f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

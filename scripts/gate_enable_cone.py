#!/usr/bin/env python3
"""Registers in the enable cone of each macro clock gate of a flat netlist, and whether a stall register is among them."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

STALL_REGISTERS = ["u_stall.hold_q", "u_egress.need", "u_cov_seq.in_need"]
KIT_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]


class CheckError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.gate = False
        self.memory = False


def kit_libraries():
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for vt in ["LVT", "SLVT"]:
        for group in KIT_GROUPS:
            found = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {vt} SS library in {lib_dir}")
            files.append(found[0])
    return lib_dir, files


# Liberty: pin directions, clock pins and the kind of each cell
HEADER = re.compile(r"^\s*(cell|pin|bus|pg_pin)\s*\(\s*\"?([^\")]+)\"?\s*\)")
ATTRIBUTE = re.compile(r"^\s*(direction|clock|clock_gating_integrated_cell)\s*:\s*\"?(\w+)\"?")
SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(")
MEMORY = re.compile(r"^\s*memory\s*\(")


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    with opener(path, "rt") as stream:
        for line in stream:
            header = HEADER.match(line)
            if header:
                kind, name = header.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                    pin = None
                else:
                    pin = re.sub(r"\[.*$", "", name)
                continue
            if cell is None:
                continue
            if SEQUENTIAL.match(line):
                cell.sequential = True
                continue
            if MEMORY.match(line):
                cell.memory = True
                continue
            attribute = ATTRIBUTE.match(line)
            if not attribute:
                continue
            key, value = attribute.groups()
            if key == "clock_gating_integrated_cell":
                cell.gate = True
                cell.sequential = True
            elif pin is None:
                continue
            elif key == "direction":
                cell.directions[pin] = value
            elif key == "clock" and value == "true":
                cell.clock_pins.add(pin)


# Verilog netlist, one flat module
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(")
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
CONSTANT = re.compile(r"^\d*'[bhdo][0-9a-fA-FxXzZ_]+$")


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_top(text):
    # split on commas outside braces and parentheses
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def split_statements(text):
    # split on semicolons outside escaped names, which end at white space
    statements, start, index = [], 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(text[start:index].strip())
            start = index + 1
        index += 1
    statements.append(text[start:].strip())
    return [statement for statement in statements if statement]


def connections(body):
    # .PIN(expression) pairs; escaped names end at white space, so parentheses are counted outside them
    pairs = []
    position = 0
    while True:
        match = CONNECTION.search(body, position)
        if not match:
            break
        depth, index = 1, match.end()
        while depth:
            if index >= len(body):
                raise CheckError(f"unbalanced connection of pin {match.group(1)}")
            char = body[index]
            if char == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        pairs.append((clean(match.group(1)), body[match.end():index - 1].strip()))
        position = index
    return pairs


class Netlist:
    def __init__(self, path):
        self.vectors = {}
        self.inputs = set()
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.assigns = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
        if not body:
            raise CheckError(f"{path}: no module")
        if re.search(r"\bmodule\b", body.group(1)):
            raise CheckError(f"{path}: more than one module; the check reads a flat netlist")
        self.statements = split_statements(body.group(1))

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_top(expression.strip()[1:-1]):
                result.extend(self.bits(part))
            return result
        if CONSTANT.match(expression) or expression in ("1'b0", "1'b1"):
            return [None]
        name = clean(expression)
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [re.sub(r"\s+", "", name)]

    def parse(self, cells):
        for statement in self.statements:
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in split_top(names):
                    name = clean(name)
                    if msb is not None:
                        self.vectors[name] = (int(msb), int(lsb))
                    if kind == "input":
                        self.inputs.update(self.bits(name))
                continue
        for statement in self.statements:
            if DECLARATION.match(statement):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                left, right = (self.bits(side) for side in assign.groups())
                if len(left) != len(right):
                    raise CheckError(f"assign of unequal widths: {statement[:80]}")
                for target, source in zip(left, right):
                    self.assigns[target] = source
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise CheckError(f"unparsed statement: {statement[:80]}")
            cell_name, name, body = instance.groups()
            cell_name, name = clean(cell_name), clean(name)
            if cell_name not in cells:
                raise CheckError(f"cell {cell_name} of {name} is in no Liberty file read")
            cell = cells[cell_name]
            pins = {}
            for pin, expression in connections(body):
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError(f"{name}: pin {pin} is not a pin of {cell_name}")
                nets = self.bits(expression)
                pins[pin] = nets
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        if net in self.drivers:
                            raise CheckError(f"net {net} has two drivers")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
            self.instances[name] = (cell, pins)


def register_name(instance):
    return instance.split("$", 1)[0]


def enable_cone(netlist, net):
    # registers and ports that reach net through combinational cells alone
    registers, ports = set(), set()
    seen, stack = set(), [net]
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in netlist.assigns:
            stack.append(netlist.assigns[net])
            continue
        if net not in netlist.drivers:
            if net in netlist.inputs:
                ports.add(net)
                continue
            raise CheckError(f"net {net} in an enable cone has no driver")
        instance, _ = netlist.drivers[net]
        cell, pins = netlist.instances[instance]
        if cell.sequential or cell.memory:
            registers.add(instance)
            continue
        for pin, nets in pins.items():
            if cell.directions[pin] == "input":
                stack.extend(nets)
    return registers, ports


def macro_clock_loads(netlist, net):
    # macro clock pins reached from a gate output through buffers and inverters
    reached, seen, stack = [], set(), [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        stack.extend(target for target, source in netlist.assigns.items() if source == net)
        for instance, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[instance]
            if cell.memory and pin in cell.clock_pins:
                reached.append(f"{instance}/{pin}")
            elif not cell.sequential and not cell.memory:
                for out_pin, nets in pins.items():
                    if cell.directions[out_pin] == "output":
                        stack.extend(n for n in nets if n is not None)
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: the kit's SS libraries and the macros' own)")
    parser.add_argument("--stall", nargs="+", default=STALL_REGISTERS, help="stall registers (default: %(default)s)")
    parser.add_argument("--gates", type=int, help="number of macro clock gates that must be found")
    args = parser.parse_args()

    try:
        cells = {}
        if args.liberty:
            lib_dir, files = None, args.liberty
        else:
            lib_dir, files = kit_libraries()
        for path in files:
            read_liberty(path, cells)

        # Macros take their own Liberty from the kit's folder
        netlist = Netlist(args.netlist)
        if lib_dir:
            used = {clean(match.group(1)) for statement in netlist.statements
                    if (match := INSTANCE.match(statement)) and not DECLARATION.match(statement)}
            for name in sorted(used - set(cells)):
                path = os.path.join(lib_dir, f"{name}.lib")
                if os.path.isfile(path):
                    read_liberty(path, cells)
        netlist.parse(cells)

        registers = {register_name(name) for name, (cell, _) in netlist.instances.items() if cell.sequential and not cell.gate}
        missing = [name for name in args.stall if name not in registers]
        if missing:
            raise CheckError(f"stall register not in the netlist: {' '.join(missing)}")

        gates = []
        for name, (cell, pins) in sorted(netlist.instances.items()):
            if not cell.gate:
                continue
            outputs = [net for pin, nets in pins.items() if cell.directions[pin] == "output" for net in nets if net]
            enables = [net for pin, nets in pins.items() if pin not in cell.clock_pins and cell.directions[pin] == "input"
                       and pin.upper() in ("ENA", "EN", "E", "GATE") for net in nets]
            reached = [pin for net in outputs for pin in macro_clock_loads(netlist, net)]
            if reached:
                if len(enables) != 1:
                    raise CheckError(f"{name}: no single enable pin among {' '.join(pins)}")
                gates.append((name, reached, *enable_cone(netlist, enables[0])))
    except (CheckError, OSError) as error:
        print(f"gate_enable_cone: {error}")
        print("GATE ENABLE CONE FAIL")
        return 1

    # One block of lines for each gate
    stall = set(args.stall)
    failed = []
    for name, reached, cone, ports in gates:
        cone_registers = sorted(register_name(instance) for instance in cone)
        hits = [register for register in cone_registers if register in stall]
        verdict = "FAIL" if hits else "ok"
        print(f"{name} -> {' '.join(sorted(reached))}: {len(cone_registers)} registers, {verdict}")
        for register in cone_registers:
            print(f"    {register}{'  (stall)' if register in stall else ''}")
        for port in sorted(ports):
            print(f"    port {port}")
        if hits:
            failed.append(name)

    print(f"macro clock gates: {len(gates)}, with a stall register in the enable cone: {len(failed)}")
    if not gates:
        print("gate_enable_cone: no clock gate reaches a macro clock pin")
    elif args.gates is not None and len(gates) != args.gates:
        print(f"gate_enable_cone: {len(gates)} macro clock gates found, {args.gates} expected")
    elif not failed:
        print("GATE ENABLE CONE PASS")
        return 0
    print("GATE ENABLE CONE FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Macro clock power of the released layout, and its prediction with a clock gate on each macro clock pin."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

PINS = [
    ("u_cov_sb0", "clk"), ("u_cov_sb1", "clk"), ("u_cov_wb0", "clk"), ("u_cov_wb1", "clk"),
    ("u_eig0", "clk"), ("u_eig1", "clk"), ("u_eig2", "clk"),
    ("u_est_buf", "rclk"), ("u_est_buf", "wclk"),
    ("u_iter", "rclk"), ("u_iter", "wclk"),
]
MACRO_CELLS = {
    "u_cov_sb0": "fakeram_256x128", "u_cov_sb1": "fakeram_256x128",
    "u_cov_wb0": "fakeram_256x128", "u_cov_wb1": "fakeram_256x128",
    "u_eig0": "fakeram_256x64", "u_eig1": "fakeram_256x64", "u_eig2": "fakeram_256x64",
    "u_est_buf": "fakeregfile_128x64", "u_iter": "fakeregfile_64x64",
}
# The pin whose activity in the power run is the gate enable ORed with the stall
ACCESS_PIN = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
GATE_SIZES = ["ICGx4_ASAP7_75t_L", "ICGx4DC_ASAP7_75t_L", "ICGx5_ASAP7_75t_L",
              "ICGx5p33DC_ASAP7_75t_L", "ICGx6p67DC_ASAP7_75t_L", "ICGx8DC_ASAP7_75t_L"]


class InputError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise InputError(message)


# Liberty reader

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-!*\[\]:]+|[(){};,:]', text)


def liberty_groups(text):
    """Groups as (kind, arguments, attributes, children)."""
    tokens = liberty_tokens(text)
    position = 0

    def group_body():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            need(position < len(tokens), "Liberty ends inside a group")
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group_body()
                    need(position < len(tokens) and tokens[position] == "}", f"Liberty group {name} is not closed")
                    position += 1
                    children.append((name, arguments, inner_attributes, inner_children))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, arguments)
            else:
                raise InputError(f"unparsed Liberty text near '{name} {tokens[position]}'")
        return attributes, children

    attributes, children = group_body()
    need(position == len(tokens), "unparsed Liberty text after the library group")
    need(children and children[0][0] == "library", "no library group")
    return children[0]


def children_of(group, kind):
    return [child for child in group[3] if child[0] == kind]


def table_values(group):
    values = group[2].get("values")
    need(values is not None, f"table {group[1]} has no values")
    rows = [[float(number) for number in row.split(",")] for row in values]
    index_1 = [float(number) for number in group[2]["index_1"][0].split(",")] if "index_1" in group[2] else None
    index_2 = [float(number) for number in group[2]["index_2"][0].split(",")] if "index_2" in group[2] else None
    return index_1, index_2, rows


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = next((index for index, value in enumerate(axis) if value >= point), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])


def table_at(group, slew, load):
    index_1, index_2, rows = table_values(group)
    if index_1 is None:
        return rows[0][0]
    if len(rows) == 1 and index_2 is None:
        rows = [[value] for value in rows[0]]
    low_1, high_1, part_1 = interpolate(index_1, slew)
    if index_2 is None:
        return rows[low_1][0] + part_1 * (rows[high_1][0] - rows[low_1][0])
    low_2, high_2, part_2 = interpolate(index_2, load)
    top = rows[low_1][low_2] + part_2 * (rows[low_1][high_2] - rows[low_1][low_2])
    bottom = rows[high_1][low_2] + part_2 * (rows[high_1][high_2] - rows[high_1][low_2])
    return top + part_1 * (bottom - top)


def energy_unit_j(library):
    unit = library[2].get("capacitive_load_unit")
    need(unit is not None, "library has no capacitive_load_unit")
    need(library[2].get("voltage_unit", "1V") == "1V", "library voltage unit is not 1V")
    return float(unit[0]) * {"ff": 1e-15, "pf": 1e-12}[unit[1].lower()]


def view_pin_energies(library):
    """Mean energy of a rise and of a fall at every pin of each cell, in joules."""
    unit = energy_unit_j(library)
    cells = {}
    for cell in children_of(library, "cell"):
        pins = {}
        for group in cell[3]:
            members = [group] if group[0] == "pin" else children_of(group, "pin") if group[0] == "bus" else []
            for pin in members:
                rise = fall = 0.0
                found = False
                shared = children_of(group, "internal_power") if group is not pin else []
                for power in shared + children_of(pin, "internal_power"):
                    for kind, table in ((child[0], child) for child in power[3]):
                        _, _, rows = table_values(table)
                        mean = sum(sum(row) for row in rows) / sum(len(row) for row in rows)
                        if kind == "rise_power":
                            rise += mean * unit
                            found = True
                        elif kind == "fall_power":
                            fall += mean * unit
                            found = True
                if group[0] == "bus":
                    bus = group[1][0]
                    for name in pin[1]:
                        pins[name] = (rise, fall, found, bus)
                else:
                    pins[pin[1][0]] = (rise, fall, found, None)
        leakage = float(cell[2].get("cell_leakage_power", "0"))
        leakage_unit = library[2].get("leakage_power_unit", "1uW")
        leakage_w = leakage * {"1uW": 1e-6, "1nW": 1e-9, "1pW": 1e-12, "1mW": 1e-3}[leakage_unit]
        cells[cell[1][0]] = {"pins": pins, "leakage_w": leakage_w}
    return cells


# Inputs

def read_counts(path):
    pattern = re.compile(r"^MACRO_CLOCK pmi_engine_tb\.dut\.(\w+)\.u_count_(\w+) (\w+) total (\d+) enabled (\d+) "
                         r"stall (\d+) both (\d+) unknown (\d+) end_ns ([0-9.]+)$")
    counts = {}
    text = Path(path).read_text()
    need("BENCH PASS" in text.splitlines(), f"{path}: the workload run did not end with BENCH PASS")
    for line in text.splitlines():
        if not line.startswith("MACRO_CLOCK"):
            continue
        match = pattern.match(line)
        need(match is not None, f"{path}: unparsed line: {line}")
        instance, count_pin, pin = match.group(1), match.group(2), match.group(3)
        need(count_pin == pin, f"{path}: monitor {count_pin} reports pin {pin}")
        need((instance, pin) not in counts, f"{path}: {instance}/{pin} counted twice")
        total, enabled, stall, both, unknown = (int(match.group(index)) for index in range(4, 9))
        counts[(instance, pin)] = {"total": total, "enabled": enabled, "stall": stall, "both": both,
                                   "unknown": unknown, "end_ns": float(match.group(9))}
    for key in PINS:
        need(key in counts, f"{path}: no count for {key[0]}/{key[1]}")
    extra = sorted(set(counts) - set(PINS))
    need(not extra, f"{path}: unexpected macro clock pins {extra}")
    return counts


def check_counts(counts, workload_ns, period_ns):
    totals = {entry["total"] for entry in counts.values()}
    need(len(totals) == 1, f"the pins count different totals {sorted(totals)}")
    total = totals.pop()
    need(abs(total - workload_ns / period_ns) <= 1.0,
         f"{total} core_clk edges do not fill the power window of {workload_ns} ns at {period_ns} ns")
    for (instance, pin), entry in counts.items():
        label = f"{instance}/{pin}"
        need(abs(entry["end_ns"] - workload_ns) < 0.01,
             f"{label}: count ends at {entry['end_ns']} ns, the power window at {workload_ns} ns")
        need(entry["enabled"] <= total and entry["stall"] <= total, f"{label}: more enabled or stall cycles than cycles")
        need(entry["both"] <= min(entry["enabled"], entry["stall"]), f"{label}: both exceeds enabled or stall")
        need(entry["enabled"] + entry["stall"] - entry["both"] <= total, f"{label}: enabled or stall exceeds the cycles")
        need(entry["unknown"] <= 16, f"{label}: {entry['unknown']} cycles with an unknown enable or stall")
    return total


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((u_\w+\.u_macro\.[^)]*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if ".u_macro." not in line:
                continue
            match = pattern.match(line.strip())
            need(match is not None, f"{path}: unparsed line: {line.strip()}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    need(activity, f"{path}: no macro pin activity")
    return activity


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        need(header == ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
             f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            need(len(fields) == 6 and line.endswith("\n"), f"{path}:{number}: unparsed line")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed number")
            rows[fields[0]] = (fields[1], *values)
    return rows


def read_hold(path):
    worst, count = {}, {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\tmin\thold\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            need(len(fields) >= 6, f"{path}: unparsed slack line")
            match = re.match(r"^(u_\w+)\.u_macro/", fields[5])
            if match is None:
                continue
            slack = float(fields[4])
            endpoint = fields[5]
            worst.setdefault(match.group(1), {})
            previous = worst[match.group(1)].get(endpoint)
            worst[match.group(1)][endpoint] = slack if previous is None else min(previous, slack)
    return worst


# Clock gate

def gate_energy(library, cell_name, slew_ps, load_ff):
    """Energy of one enabled and one disabled cycle, and leakage, from the VDD tables and from VSS as well."""
    unit = energy_unit_j(library)
    cells = {cell[1][0]: cell for cell in children_of(library, "cell")}
    need(cell_name in cells, f"{cell_name} is not in the clock gate library")
    cell = cells[cell_name]
    energy = {("on", "VDD"): 0.0, ("off", "VDD"): 0.0, ("on", "VSS"): 0.0, ("off", "VSS"): 0.0}
    seen = set()
    for pin_name in ("CLK", "GCLK"):
        pins = [pin for pin in children_of(cell, "pin") if pin[1][0] == pin_name]
        need(pins, f"{cell_name} has no pin {pin_name}")
        for power in children_of(pins[0], "internal_power"):
            when = power[2].get("when", "")
            state = "off" if "!ENA * !SE" in when else "on"
            rail = power[2].get("related_pg_pin", "VDD")
            for table in power[3]:
                if table[0] in ("rise_power", "fall_power"):
                    energy[(state, rail)] += table_at(table, slew_ps, load_ff) * unit
                    seen.add((pin_name, state, rail))
    need(len(seen) == 8, f"{cell_name}: internal power tables missing, found {sorted(seen)}")
    leakage = 0.0
    for group in children_of(cell, "leakage_power"):
        if "when" not in group[2] and group[2].get("related_pg_pin") == "VDD":
            leakage = float(group[2]["value"]) * 1e-12
    return energy, leakage


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--counts", required=True, help="log of the workload run with the macro clock monitor")
    parser.add_argument("--run", required=True, help="folder of the released sign-off run")
    parser.add_argument("--limits", default="signoff/pmi_engine.limits.toml")
    parser.add_argument("--period-ns", type=float, default=0.889, help="core_clk period of the grade")
    parser.add_argument("--gate", default="ICGx4_ASAP7_75t_L")
    parser.add_argument("--gate-slew-ps", type=float, default=20.0)
    parser.add_argument("--gate-load-ff", type=float, default=30.0)
    parser.add_argument("--hold-window-ps", type=float, default=20.0)
    arguments = parser.parse_args()

    try:
        report(arguments)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"FAIL macro clock power: {error}")
        return 1
    return 0


def report(arguments):
    import tomllib
    run = Path(arguments.run)
    figures = json.loads((run / "report.json").read_text())["figures"]
    workload_ns = float(figures["workload_ns"])
    block_mw = float(figures["power_mw"])
    macro_mw_reported = float(figures["macro_power_mw"])
    period_ns = arguments.period_ns
    window_s = workload_ns * 1e-9

    counts = read_counts(arguments.counts)
    total = check_counts(counts, workload_ns, period_ns)
    instances = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    fixed_mw = tomllib.load(open(arguments.limits, "rb"))["power"]["macro_mw"]

    views = {}
    for path in sorted((run / "power").glob("macro*.lib")):
        views.update(view_pin_energies(liberty_groups(path.read_text())))
    for cell in set(MACRO_CELLS.values()):
        need(cell in views, f"no view of {cell} among the sign-off run's macro views")

    # Sum of the instances against the reported total
    instances_mw = sum(row[4] for row in instances.values()) * 1e3
    fixed_total_mw = sum(fixed_mw[cell] for cell in MACRO_CELLS.values())
    need(abs(instances_mw + fixed_total_mw - block_mw) < 0.01,
         f"instances sum to {instances_mw:.3f} mW plus {fixed_total_mw} mW fixed, the report gives {block_mw:.3f} mW")

    # Per pin
    print(f"Power window 0 to {workload_ns} ns, {total} core_clk cycles at {period_ns} ns")
    print()
    print("| pin | now (mW) | enabled | stall | both | cycles | after gating (mW) |")
    print("|---|---:|---:|---:|---:|---:|---:|")
    pin_now, pin_after, unknown_mw = {}, {}, 0.0
    for instance, pin in PINS:
        entry = counts[(instance, pin)]
        cell = MACRO_CELLS[instance]
        rise, fall, found, _ = views[cell]["pins"].get(pin, (0, 0, False, None))
        need(found, f"{cell} view has no clock energy on {pin}")
        clock_rate = activity.get(f"{instance}.u_macro.{pin}")
        need(clock_rate is not None, f"no activity of {instance}.u_macro.{pin}")
        need(abs(clock_rate[0] * window_s / 2 - total) <= 1.0,
             f"{instance}/{pin}: {clock_rate[0] * window_s / 2:.1f} edges in the power run, {total} counted")
        access = activity.get(f"{instance}.u_macro.{ACCESS_PIN[pin]}")
        need(access is not None, f"no activity of {instance}.u_macro.{ACCESS_PIN[pin]}")
        ored = entry["enabled"] + (entry["stall"] if pin != "wclk" else 0) - (entry["both"] if pin != "wclk" else 0)
        need(abs(access[1] * total - ored) <= entry["unknown"] + 0.5,
             f"{instance}/{ACCESS_PIN[pin]} high {access[1] * total:.1f} cycles in the power run, {ored} counted")
        per_cycle = rise + fall
        pin_now[(instance, pin)] = per_cycle * total / window_s * 1e3
        pin_after[(instance, pin)] = per_cycle * entry["enabled"] / window_s * 1e3
        unknown_mw += per_cycle * entry["unknown"] / window_s * 1e3
        print(f"| {instance}/{pin} | {pin_now[(instance, pin)]:.3f} | {entry['enabled']} | {entry['stall']} | "
              f"{entry['both']} | {total} | {pin_after[(instance, pin)]:.3f} |")
    print()

    # Per macro, against the power report
    print("| macro | report (mW) | model (mW) | gap (mW) | gap (%) | fixed (mW) | now (mW) | after gating (mW) |")
    print("|---|---:|---:|---:|---:|---:|---:|---:|")
    residual_mw = 0.0
    macro_now_total = macro_after_total = 0.0
    for instance, cell in MACRO_CELLS.items():
        row = instances.get(f"{instance}.u_macro")
        need(row is not None, f"instances.tsv has no {instance}.u_macro")
        need(row[0] == cell, f"{instance}.u_macro is {row[0]}, expected {cell}")
        internal_mw, switching_mw, leakage_mw = row[1] * 1e3, row[2] * 1e3, row[3] * 1e3
        clock_mw = sum(pin_now[key] for key in pin_now if key[0] == instance)
        clock_after_mw = sum(pin_after[key] for key in pin_after if key[0] == instance)
        data_mw = 0.0
        for name, (rise, fall, found, _) in views[cell]["pins"].items():
            if not found or name in ("clk", "rclk", "wclk"):
                continue
            rate = activity.get(f"{instance}.u_macro.{name}")
            need(rate is not None, f"no activity of {instance}.u_macro.{name}")
            data_mw += (rise + fall) / 2 * rate[0] * 1e3
        model_mw = clock_mw + data_mw + views[cell]["leakage_w"] * 1e3 + switching_mw
        report_mw = internal_mw + switching_mw + leakage_mw
        gap_mw = model_mw - report_mw
        residual_mw += abs(gap_mw)
        now_mw = report_mw + fixed_mw[cell]
        after_mw = now_mw - clock_mw + clock_after_mw
        macro_now_total += now_mw
        macro_after_total += after_mw
        print(f"| {instance} | {report_mw:.4f} | {model_mw:.4f} | {gap_mw:+.5f} | {100 * gap_mw / report_mw:+.3f} | "
              f"{fixed_mw[cell]:.1f} | {now_mw:.3f} | {after_mw:.3f} |")
    print(f"| all nine | | | | | {fixed_total_mw:.1f} | {macro_now_total:.3f} | {macro_after_total:.3f} |")
    need(abs(macro_now_total - macro_mw_reported) < 0.01,
         f"macros sum to {macro_now_total:.3f} mW, the report gives {macro_mw_reported:.3f} mW")
    print()

    # Clock gates, from the library that sign-off read for the LVT sequential cells
    libraries = re.findall(r'"([^"]*SEQ_LVT_TT[^"]*\.lib)"', (run / "power" / "power.tcl").read_text())
    need(libraries, "power.tcl reads no LVT sequential library at TT")
    gate_library = liberty_groups(Path(libraries[0]).read_text())
    frequency = total / window_s

    def gate_power_mw(cell_name, rails):
        energy, leakage = gate_energy(gate_library, cell_name, arguments.gate_slew_ps, arguments.gate_load_ff)
        power = 0.0
        for instance, pin in PINS:
            enabled = counts[(instance, pin)]["enabled"]
            for rail in rails:
                power += (energy[("on", rail)] * enabled + energy[("off", rail)] * (total - enabled)) / window_s
            power += leakage
        return power * 1e3

    gate_mw = gate_power_mw(arguments.gate, ["VDD"])
    gate_both_rails_mw = gate_power_mw(arguments.gate, ["VDD", "VSS"])
    size_range = [gate_power_mw(name, ["VDD"]) for name in GATE_SIZES]
    print(f"Clock gates: 11 {arguments.gate} (assumed; the final size may differ), CLK slew {arguments.gate_slew_ps:.0f} ps, "
          f"GCLK load {arguments.gate_load_ff:.0f} fF, at {frequency / 1e9:.4f} GHz: {gate_mw:.4f} mW "
          f"(VDD tables; {gate_both_rails_mw:.4f} mW with the VSS tables added; "
          f"{min(size_range):.4f} to {max(size_range):.4f} mW over {GATE_SIZES[0]} to {GATE_SIZES[-1]})")
    released_gates = [row for row in instances.values() if row[0].startswith("ICG")]
    if released_gates:
        print(f"Released design's {len(released_gates)} clock gates in the power report: "
              f"{max(row[1] for row in released_gates) * 1e6:.2f} uW internal at most")

    # Macro clock buffers, which the gates replace
    buffers = {instance: row for instance, row in instances.items()
               if re.match(r"^u_\w+_u_macro_clk\d+$", instance)}
    need(len(buffers) == 9, f"{len(buffers)} macro clock buffers in instances.tsv, expected 9")
    buffer_internal_mw = sum(row[1] + row[3] for row in buffers.values()) * 1e3
    buffer_switching_saved_mw = 0.0
    for instance, row in buffers.items():
        macro = re.match(r"^(u_\w+?)_u_macro_clk\d+$", instance).group(1)
        keys = [key for key in PINS if key[0] == macro]
        need(keys, f"clock buffer {instance} has no macro")
        busy = max(counts[key]["enabled"] for key in keys) / total
        buffer_switching_saved_mw += row[2] * 1e3 * (1 - busy)
    print(f"Macro clock buffers: {len(buffers)}, {buffer_internal_mw:.4f} mW internal and leakage, "
          f"{buffer_switching_saved_mw:.4f} mW of their switching saved once their nets follow the enable")

    # Hold repair estimate
    hold_cells = [row for instance, row in instances.items() if instance.startswith("hold")]
    need(hold_cells, "instances.tsv has no hold buffers")
    hold_cell_mw = sum(row[4] for row in hold_cells) / len(hold_cells) * 1e3
    hold_max_mw = max(row[4] for row in hold_cells) * 1e3
    hold = {mode: read_hold(run / "timing" / mode / "FF" / "sta.tsv") for mode in ("func", "shift")}
    near = set()
    for mode, per_macro in hold.items():
        for instance in MACRO_CELLS:
            need(per_macro.get(instance), f"{mode} FF sta.tsv has no hold slack of {instance}")
            near |= {endpoint for endpoint, slack in per_macro[instance].items()
                     if slack * 1e3 < arguments.hold_window_ps}
    hold_repair_mw = len(near) * hold_max_mw
    print(f"Hold repair: {len(near)} macro inputs under {arguments.hold_window_ps:.0f} ps at FF in either mode, "
          f"one buffer each at the released hold buffers' largest {hold_max_mw * 1e3:.3f} uW "
          f"(mean {hold_cell_mw * 1e3:.3f} uW over {len(hold_cells)}): {hold_repair_mw:.4f} mW")
    print()

    # Block total
    saved_mw = sum(pin_now.values()) - sum(pin_after.values())
    predicted_mw = block_mw - saved_mw + gate_mw - buffer_internal_mw - buffer_switching_saved_mw
    upper_mw = (residual_mw + unknown_mw + (max(max(size_range), gate_both_rails_mw) - gate_mw)
                + buffer_internal_mw + hold_repair_mw)
    lower_mw = residual_mw + unknown_mw + (gate_mw - min(size_range)) + buffer_switching_saved_mw
    print("| block | power (mW) |")
    print("|---|---:|")
    print(f"| released, power report | {block_mw:.3f} |")
    print(f"| macro clock pins now | {sum(pin_now.values()):.3f} |")
    print(f"| macro clock pins after gating | {sum(pin_after.values()):.3f} |")
    print(f"| clock gates | {gate_mw:.4f} |")
    print(f"| macro clock buffers removed | {-(buffer_internal_mw + buffer_switching_saved_mw):.4f} |")
    print(f"| predicted after gating | {predicted_mw:.2f} (+{upper_mw:.2f} / -{lower_mw:.2f}) |")
    print()
    print(f"Tolerance: model gap {residual_mw:.4f} mW, unknown cycles {unknown_mw:.4f} mW, gate size and rails "
          f"+{max(max(size_range), gate_both_rails_mw) - gate_mw:.4f} / -{gate_mw - min(size_range):.4f} mW, "
          f"buffers kept +{buffer_internal_mw:.4f} mW, buffer nets -{buffer_switching_saved_mw:.4f} mW, "
          f"hold repair +{hold_repair_mw:.4f} mW")
    print()

    # Hold at FF
    print("| macro | worst input hold at FF, func (ps) | worst input hold at FF, shift (ps) | inputs timed |")
    print("|---|---:|---:|---:|")
    for instance in MACRO_CELLS:
        func = hold["func"][instance]
        shift = hold["shift"][instance]
        func_pin = min(func, key=func.get)
        shift_pin = min(shift, key=shift.get)
        print(f"| {instance} | {func[func_pin] * 1e3:.2f} ({func_pin.split('/')[1]}) | "
              f"{shift[shift_pin] * 1e3:.2f} ({shift_pin.split('/')[1]}) | {len(func)} |")
    print()
    print(f"PASS macro clock power: {block_mw:.2f} mW now, {predicted_mw:.2f} mW predicted after gating")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Predicted workload power of a spare-cell layout: the gating layout's measured power plus the spares' leakage."""
import argparse
import csv
import gzip
import itertools
import json
import re
import sys
from pathlib import Path

CLUSTER = [
    ("TIELOx1_ASAP7_75t_L", 1),
    ("NAND2x1_ASAP7_75t_L", 2),
    ("NOR2x1_ASAP7_75t_L", 2),
    ("AOI22x1_ASAP7_75t_L", 1),
    ("OAI22x1_ASAP7_75t_L", 1),
    ("XOR2x1_ASAP7_75t_L", 1),
    ("INVx2_ASAP7_75t_L", 2),
    ("BUFx4f_ASAP7_75t_L", 1),
    ("ICGx2_ASAP7_75t_L", 1),
    ("SDFHx1_ASAP7_75t_L", 2),
]
UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
TOLERANCE = 0.01

EPILOG = """
Every spare input is tied low and every output is open, so a spare cell only leaks, in the state its inputs
and their functions give. Where that state leaves a cell's own storage open (a spare flop's QN after power-up),
the leakage is the mean over the states that can hold, and the table shows their spread. The default
column is the cell's cell_leakage_power, or where the library has none, its leakage_power group without a
when condition.
"""


def fail(message):
    sys.exit(f"spare_power: {message}")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--clusters", type=int, required=True, help="number of spare clusters")
    parser.add_argument("--config", required=True, help="configuration name of the gating layout, e.g. pmi_engine_eco")
    parser.add_argument("--record", default="runs/signoff.csv", help="sign-off record with the measured figures")
    parser.add_argument("--run", help="sign-off folder of the gating layout, whose figures come before the record's")
    parser.add_argument("--lib", action="append", required=True, help="TT Liberty files, gzipped or not")
    return parser.parse_args()


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def lib_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read().replace("\\\n", " ")
    # Some of the kit's files end simple attributes at the line end, without a semicolon.
    return re.sub(r"^(\s*[A-Za-z_]\w*\s*:[^;{}\n]*?)\s*$", r"\1 ;", text, flags=re.M)


def parse_group(tokens, index):
    """Reads statements up to the closing brace; returns (attributes, groups, next index)."""
    attributes, groups = {}, []
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        if tokens[index + 1] == ":":
            end = tokens.index(";", index + 2)
            attributes[name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
            continue
        if tokens[index + 1] != "(":
            raise ValueError(f"unexpected {tokens[index + 1]!r} after {name}")
        close = tokens.index(")", index + 2)
        arguments = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
        index = close + 1
        if tokens[index] == "{":
            inner, children, index = parse_group(tokens, index + 1)
            groups.append((name, arguments, inner, children))
            index += 1
        elif tokens[index] == ";":
            index += 1
    return attributes, groups, index


def read_cell(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        start = text.find(f'cell ("{name}")')
    if start < 0:
        return None
    open_brace = text.index("{", start)
    depth, position = 0, open_brace
    for match in re.finditer(r"[{}]", text[open_brace:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            position = open_brace + match.end()
            break
    tokens = TOKEN.findall(text[open_brace + 1:position - 1])
    attributes, groups, _ = parse_group(tokens, 0)
    return attributes, groups


def power_unit(text, path):
    match = re.search(r'leakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*([a-zA-Z]+)', text)
    if not match or match.group(2) not in UNITS:
        fail(f"{path} gives no leakage_power_unit that is read here")
    return float(match.group(1)) * UNITS[match.group(2)]


# Boolean functions of Liberty

def evaluate(expression, values):
    """Value of a Liberty function for pin values given as 0 or 1."""
    text = expression.replace("'", " '")
    python = []
    for token in re.findall(r"[A-Za-z_][A-Za-z_0-9\[\]\.]*|[!*&+|^()']|[01]", text):
        if token in ("!",):
            python.append(" not ")
        elif token in ("*", "&"):
            python.append(" and ")
        elif token in ("+", "|"):
            python.append(" or ")
        elif token == "^":
            python.append(" != ")
        elif token == "'":
            fail(f"postfix negation in {expression!r} is not read")
        elif token in "()":
            python.append(token)
        elif token in ("0", "1"):
            python.append(f" {token == '1'} ")
        else:
            if token not in values:
                raise KeyError(token)
            python.append(f" {bool(values[token])} ")
    return bool(eval("".join(python), {"__builtins__": {}}))


def tied_leakage(name, attributes, groups):
    """Leakage with every input low: mean over the states the cell's storage allows, with their spread."""
    pins = {arguments[0]: inner for kind, arguments, inner, _ in groups if kind == "pin"}
    inputs = [pin for pin, inner in pins.items() if inner.get("direction") == "input"]
    outputs = [pin for pin, inner in pins.items() if inner.get("direction") in ("output", "inout")]
    # Each flop or latch holds one free bit in its two complementary variables, each internal pin another.
    storage = [[(arguments[0], 0), (arguments[1], 1)] for kind, arguments, _, _ in groups if kind in ("ff", "latch")]
    storage.extend([(pin, 0)] for pin, inner in pins.items() if inner.get("direction") == "internal")

    if not inputs and not outputs:
        fail(f"{name} shows no pins")
    states = {}
    default = None
    for kind, _, inner, _ in groups:
        if kind != "leakage_power":
            continue
        value = float(inner["value"])
        if "when" in inner:
            states[inner["when"]] = states.get(inner["when"], 0.0) + value
        else:
            default = (default or 0.0) + value
    if "cell_leakage_power" in attributes:
        default = float(attributes["cell_leakage_power"])
    if default is None:
        fail(f"{name} gives no leakage without a condition and no cell_leakage_power")
    if not states:
        return default, default, default, 0, default

    matched = set()
    for bits in itertools.product((0, 1), repeat=len(storage)):
        values = {pin: 0 for pin in inputs}
        for variables, bit in zip(storage, bits):
            values.update((variable, bit ^ invert) for variable, invert in variables)
        for pin in outputs:
            function = pins[pin].get("function", pins[pin].get("state_function"))
            if function is None:
                fail(f"{name} output {pin} has no function")
            values[pin] = int(evaluate(function, values))
        matched.update(when for when in states if evaluate(when, values))
    if not matched:
        fail(f"{name}: no leakage state matches every input low")
    chosen = [states[when] for when in matched]
    return sum(chosen) / len(chosen), min(chosen), max(chosen), len(chosen), default


# Measured figures

def measured(record, config, run):
    figures = {}
    with open(record) as handle:
        for row in csv.DictReader(handle):
            if row["name"] == config:
                figures[row["figure"]] = float(row["value"])
    if not figures:
        fail(f"{record} has no rows of {config}")
    sources = {figure: f"{record}, row {config},{figure}" for figure in figures}
    # The run measured the gating layout as it is now, so its figures come before the record's
    if run:
        report = Path(run) / "report.json"
        run_figures = json.loads(report.read_text())["figures"]
        for figure in ("power_mw", "macro_power_mw"):
            if figure in run_figures:
                figures[figure] = float(run_figures[figure])
                sources[figure] = f"{report}, figures.{figure}"
    missing = [figure for figure in ("power_mw", "macro_power_mw") if figure not in figures]
    if missing:
        fail(f"no measured {' or '.join(missing)} of {config} in {record}"
             + ("" if run else "; give the gating layout's sign-off folder with --run"))
    return figures, sources


def main():
    args = parse_args()
    if args.clusters < 0:
        fail("--clusters must not be negative")
    libraries = []
    for path in args.lib:
        text = lib_text(path)
        libraries.append((path, text, power_unit(text, path)))

    # Leakage of each cell
    rows = []
    for master, count in CLUSTER:
        found = [(path, unit, read_cell(text, master)) for path, text, unit in libraries]
        found = [entry for entry in found if entry[2]]
        if len(found) != 1:
            fail(f"{master} is in {len(found)} of the given libraries, not exactly one")
        path, unit, (attributes, groups) = found[0]
        tied, low, high, states, default = tied_leakage(master, attributes, groups)
        rows.append({"master": master, "count": count, "tied": tied * unit, "low": low * unit, "high": high * unit,
                     "states": states, "default": default * unit, "library": Path(path).name})

    print("Spare cell leakage at TT, every input low (nW)")
    print(f"{'cell':<22s} {'count':>5s} {'tied':>8s} {'states':>6s} {'spread':>17s} {'default':>8s}  library")
    for row in rows:
        spread = f"{row['low'] * 1e9:7.3f}-{row['high'] * 1e9:7.3f}" if row["states"] > 1 else ""
        print(f"{row['master']:<22s} {row['count']:5d} {row['tied'] * 1e9:8.3f} {row['states']:6d} {spread:>17s} "
              f"{row['default'] * 1e9:8.3f}  {row['library']}")
    cells = sum(row["count"] for row in rows)
    cluster = sum(row["count"] * row["tied"] for row in rows)
    cluster_default = sum(row["count"] * row["default"] for row in rows)
    print(f"cluster: {cells} cells, {cluster * 1e9:.3f} nW tied "
          f"({cluster_default * 1e9:.3f} nW at the default leakage)")
    spares_mw = args.clusters * cluster * 1e3
    print(f"spares: {args.clusters} clusters, {args.clusters * cells} cells, {spares_mw:.6f} mW "
          f"({args.clusters * cluster_default * 1e3:.6f} mW at the default leakage)")

    # Prediction
    figures, sources = measured(args.record, args.config, args.run)
    power = figures["power_mw"] + spares_mw
    macro_power = figures["macro_power_mw"]
    print(f"gating layout: power_mw {figures['power_mw']:g} ({sources['power_mw']}), "
          f"macro_power_mw {macro_power:g} ({sources['macro_power_mw']})")
    print(f"predicted: power_mw {power:.4f} ({spares_mw / figures['power_mw']:.4%} over the gating layout), "
          f"macro_power_mw {macro_power:.4f} (macros unchanged)")
    print()
    for figure, value in (("power_mw", power), ("macro_power_mw", macro_power)):
        print("[[goal]]")
        print(f'figure = "{figure}"')
        print(f"min = {value * (1 - TOLERANCE):.3f}")
        print(f"max = {value * (1 + TOLERANCE):.3f}")
        print()


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        fail(f"{type(error).__name__}: {error}")

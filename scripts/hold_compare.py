#!/usr/bin/env python3
"""Hold slack of the flow's parasitic estimates against sign-off's, by pin class, and the margins it asks for."""
import argparse
import math
import pathlib
import sys

import numpy

MODES = ("func", "shift")
ESTIMATES = ("placement", "global_route", "extraction")
CLASSES = {
    "si": "SI",
    "d_logic": "D from a register or logic",
    "d_port": "D from an input port",
    "macro_data": "macro data input",
    "macro_control": "macro address or control",
    "gate_enable": "clock gate enable",
    "reset": "reset, removal",
    "output": "output port",
}
COLUMNS = ["endpoint", "class", "slack_ps", "arrival_ps", "start_arrival_ps", "startpoint", "driver", "path"]
PERCENTILES = (1, 10, 50, 90, 99, 99.9)
MARGINS = range(0, 21)
PASSES = (
    ("clock tree", "placement", "func", "cts_placement_func"),
    ("global route", "global_route", "func", "grt_global_route_func"),
    ("ECO, shift", "extraction", "shift", None),
    ("ECO, func", "extraction", "func", None),
)


class Unreadable(Exception):
    pass


def read_slacks(path):
    """Endpoint rows of one hold_slack.tcl table, keyed by endpoint."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    rows = {}
    ended = False
    header = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if ended:
            raise Unreadable(f"{path}:{number}: text after the end line")
        if line.startswith("# "):
            continue
        if fields == COLUMNS:
            header = True
            continue
        if fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
            if int(fields[1]) != len(rows):
                raise Unreadable(f"{path}:{number}: end line counts {fields[1]}, the table has {len(rows)}")
            ended = True
            continue
        if not header or len(fields) != len(COLUMNS) or fields[1] not in CLASSES or fields[0] in rows:
            raise Unreadable(f"{path}:{number}: {line[:160]}")
        try:
            slack, arrival, start = (float(field) for field in fields[2:5])
        except ValueError:
            raise Unreadable(f"{path}:{number}: {line[:160]}") from None
        rows[fields[0]] = {"class": fields[1], "slack": slack, "arrival": arrival, "start": start,
                           "driver": fields[6], "path": fields[7]}
    if not ended:
        raise Unreadable(f"{path} has no end line")
    if not rows:
        raise Unreadable(f"{path} has no endpoints")
    return rows


def read_signoff(path):
    """Sign-off's own hold and removal slack in ps, keyed by endpoint."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    slacks = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack" or fields[1] != "min":
            continue
        if len(fields) != 7 or fields[2] not in ("hold", "output hold", "removal") or fields[3] not in ("0", "1"):
            raise Unreadable(f"{path}:{number}: {line[:160]}")
        try:
            slacks[fields[5]] = float(fields[4]) * 1000
        except ValueError:
            raise Unreadable(f"{path}:{number}: {line[:160]}") from None
    if not ended or not slacks:
        raise Unreadable(f"{path} stops short")
    return slacks


def distribution(values):
    if not values:
        return "     0" + " " * 64
    array = numpy.array(values)
    figures = [array.mean()] + [numpy.percentile(array, p) for p in PERCENTILES] + [array.max()]
    return f"{len(values):6d}" + "".join(f"{value:8.1f}" for value in figures)


def distribution_header(label):
    return f"{label:<40}{'count':>6}{'mean':>8}" + "".join(f"{'p' + format(p, 'g'):>8}" for p in PERCENTILES) + f"{'max':>8}"


def by_class(differences, classes):
    table = {name: [] for name in CLASSES}
    for endpoint, difference in differences.items():
        table[classes[endpoint]].append(difference)
    return table


def needed_margin(values):
    """Smallest whole margin in ps at which an endpoint left at the margin in the flow still meets hold at sign-off."""
    if not values:
        return None
    return max(0, math.ceil(max(values)))


def percentile_margin(values, percentile):
    if not values:
        return None
    return max(0, math.ceil(numpy.percentile(numpy.array(values), percentile)))


def show(value):
    return "-" if value is None else f"{value}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hold", type=pathlib.Path, required=True, help="folder of hold_slack.tcl's tables")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--window-ps", type=float, default=100.0, help="endpoints under this sign-off slack count")
    args = parser.parse_args()
    window = args.window_ps

    try:
        final = {(estimate, mode): read_slacks(args.hold / f"final_{estimate}_{mode}.tsv")
                 for estimate in ESTIMATES + ("signoff",) for mode in MODES}
        stages = {name: read_slacks(args.hold / f"{name}.tsv") for _, _, _, name in PASSES if name}
        signoff_own = {mode: read_signoff(args.signoff / "timing" / mode / "FF" / "sta.tsv") for mode in MODES}
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1

    failures = 0
    for mode in MODES:
        endpoints = set(final[("signoff", mode)])
        for estimate in ESTIMATES:
            if set(final[(estimate, mode)]) != endpoints:
                print(f"FAIL {mode}: the {estimate} table has other endpoints than sign-off's parasitics")
                failures += 1
        if set(signoff_own[mode]) != endpoints:
            missing = len(endpoints - set(signoff_own[mode])) + len(set(signoff_own[mode]) - endpoints)
            print(f"FAIL {mode}: {missing} endpoints are in only one of sign-off's own timing and the reference")
            failures += 1
    if failures:
        return 1

    reference = {mode: {name: row["slack"] for name, row in final[("signoff", mode)].items()} for mode in MODES}
    classes = {mode: {name: row["class"] for name, row in final[("signoff", mode)].items()} for mode in MODES}
    near = {mode: {name for name, slack in reference[mode].items() if slack < window} for mode in MODES}

    print(f"Hold slack at FF, flow less sign-off, in ps, over the endpoints under {window:g} ps at sign-off")
    print("Reference: the layout tool's timer on sign-off's FF parasitics; a positive difference is optimism.")
    for mode in MODES:
        worst = min(reference[mode].values())
        print(f"{mode}: {len(reference[mode])} endpoints, {len(near[mode])} under {window:g} ps, worst {worst:.1f} ps, "
              f"{sum(1 for s in reference[mode].values() if s < 0)} under 0")

    # Reference against sign-off's own timer
    print()
    print(distribution_header("Reference less sign-off's own timing"))
    for mode in MODES:
        gaps = {name: reference[mode][name] - signoff_own[mode][name] for name in near[mode]}
        print(f"{mode + ', all':<40}{distribution(list(gaps.values()))}")
        for name, values in by_class(gaps, classes[mode]).items():
            if values:
                print(f"{'  ' + CLASSES[name]:<40}{distribution(values)}")

    # Final layout, each estimate
    differences = {}
    for estimate in ESTIMATES:
        for mode in MODES:
            flow = final[(estimate, mode)]
            differences[(estimate, mode)] = {name: flow[name]["slack"] - reference[mode][name] for name in near[mode]}
    print()
    print(distribution_header("Final layout, flow less reference"))
    for (estimate, mode), values in differences.items():
        print(f"{estimate + ', ' + mode + ', all':<40}{distribution(list(values.values()))}")
        for name, class_values in by_class(values, classes[mode]).items():
            if class_values:
                print(f"{'  ' + CLASSES[name]:<40}{distribution(class_values)}")

    # Earlier stages on their own layouts
    stage_differences = {}
    print()
    print(distribution_header("Stage's own layout less final reference"))
    for label, estimate, mode, name in PASSES:
        if not name:
            continue
        stage = stages[name]
        final_rows = final[("signoff", mode)]
        common = [endpoint for endpoint in near[mode] if endpoint in stage]
        same_driver = [endpoint for endpoint in common if stage[endpoint]["driver"] == final_rows[endpoint]["driver"]]
        same_path = [endpoint for endpoint in same_driver if stage[endpoint]["path"] == final_rows[endpoint]["path"]]
        print(f"{label}: {len(common)} of {len(near[mode])} endpoints at the stage, {len(same_driver)} with the same "
              f"driver, {len(same_path)} with the same worst path and cells")
        for criterion, chosen in (("same driver", same_driver), ("same path", same_path)):
            values = {endpoint: stage[endpoint]["slack"] - reference[mode][endpoint] for endpoint in chosen}
            stage_differences[(name, criterion)] = values
            print(f"{'  ' + criterion + ', all':<40}{distribution(list(values.values()))}")
            for class_name, class_values in by_class(values, classes[mode]).items():
                if class_values:
                    print(f"{'    ' + CLASSES[class_name]:<40}{distribution(class_values)}")

    # Margin sweep
    print()
    print("Endpoints under a margin: 'left' would miss at sign-off if left exactly at the margin in the flow")
    print("(difference over the margin); 'met' meet the margin in the flow and miss at sign-off on this layout.")
    print("The stages' columns count the endpoints with the same worst path on their own layout.")
    keys = [(estimate, mode) for estimate in ESTIMATES for mode in MODES]
    stage_keys = [name for _, _, _, name in PASSES if name]
    print(f"{'margin':>6}" + "".join(f"{estimate[:12] + ' ' + mode:>20}" for estimate, mode in keys)
          + "".join(f"{name.split('_')[0] + ' own':>10}" for name in stage_keys))
    print(f"{'ps':>6}" + "".join(f"{'left':>14}{'met':>6}" for _ in keys) + "".join(f"{'left':>10}" for _ in stage_keys))
    for margin in MARGINS:
        cells = []
        for estimate, mode in keys:
            left = sum(1 for value in differences[(estimate, mode)].values() if value > margin)
            flow = final[(estimate, mode)]
            met = sum(1 for name in near[mode] if flow[name]["slack"] >= margin and reference[mode][name] < 0)
            cells.append(f"{left:14d}{met:6d}")
        for name in stage_keys:
            left = sum(1 for value in stage_differences[(name, "same path")].values() if value > margin)
            cells.append(f"{left:10d}")
        print(f"{margin:6d}" + "".join(cells))

    # Margins by pass
    print()
    print("Margin that each pass needs, in ps: the worst difference rounded up, and the 99.9th and 99th percentiles")
    print(f"{'pass':<14}{'basis':<34}{'all':>14}{'SI':>14}{'other':>14}")
    for label, estimate, mode, name in PASSES:
        bases = [("final layout", differences[(estimate, mode)])]
        if name:
            bases.append(("own layout, same path", stage_differences[(name, "same path")]))
        own = {endpoint: final[(estimate, mode)][endpoint]["slack"] - signoff_own[mode][endpoint] for endpoint in near[mode]}
        bases.append(("final layout, sign-off's timer", own))
        for basis, values in bases:
            groups = {"all": list(values.values()),
                      "SI": [v for endpoint, v in values.items() if classes[mode][endpoint] == "si"],
                      "other": [v for endpoint, v in values.items() if classes[mode][endpoint] != "si"]}
            cells = "".join(f"{show(needed_margin(group)) + ' ' + show(percentile_margin(group, 99.9)) + ' ' + show(percentile_margin(group, 99)):>14}"
                            for group in groups.values())
            print(f"{label:<14}{basis:<34}{cells}")
    print("PASS hold comparison: every table read")
    return 0


if __name__ == "__main__":
    sys.exit(main())

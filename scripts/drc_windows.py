#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC runs checked, with each run's judged violations.

Run with $PYTHON_EXE (it needs the klayout module): drc_windows.py RUN_FOLDER... where each folder is
a sign-off run's output with report.json and a drc/ folder. The die is cut into a grid of windows of about 10 um
(20 by 17 here, 340 in all). A window's cut keeps every shape that reaches into it, so its place is the
median centre of the layers that lie within about one window.
"""
import argparse
import json
import pathlib
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0


def window_of(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    columns = max(1, round(die.width() / WINDOW_UM))
    rows = max(1, round(die.height() / WINDOW_UM))
    pitch = (die.width() / columns, die.height() / rows)
    centres = ([], [])
    for index in layout.layer_indexes():
        extent = top.dbbox_per_layer(index)
        if extent.empty():
            continue
        for axis, (low, high) in enumerate(((extent.left, extent.right), (extent.bottom, extent.top))):
            if high - low < 1.5 * pitch[axis]:
                centres[axis].append((low + high) / 2)
    if not centres[0] or not centres[1]:
        raise ValueError(f"{path}: no layer lies within one window")
    middle = [sorted(values)[len(values) // 2] for values in centres]
    return (min(columns - 1, int((middle[0] - die.left) // pitch[0])),
            min(rows - 1, int((middle[1] - die.bottom) // pitch[1])))


def figures(run):
    report = json.loads((run / "report.json").read_text())
    check = report["checks"]["drc"]
    values = {name: figure["value"] for name, figure in check["figures"].items()}
    return check["status"], values["drc_violations"], values["drc_stock_markers"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    checked = {}
    failed = False
    violations = 0
    for run in args.runs:
        try:
            status, judged, stock = figures(run)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {run}: cannot read the drc check of report.json ({error})")
            failed = True
            continue
        cuts = sorted((run / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
        if not cuts:
            print(f"FAIL {run}: no window cuts in {run / 'drc'}")
            failed = True
            continue
        places = {window_of(cut) for cut in cuts}
        if len(places) != len(cuts):
            print(f"FAIL {run}: {len(cuts)} window cuts fall on {len(places)} places of the grid")
            failed = True
        fresh = places - set(checked)
        for place in places:
            checked.setdefault(place, []).append(run.name)
        violations += judged
        print(f"{run}: drc {status}, {len(cuts)} windows ({len(fresh)} not checked by an earlier run), "
              f"{judged} violations, {stock} markers in rules that stock blocks break")
    print(f"{len(checked)} distinct windows of {WINDOW_UM:.0f} um checked over {len(args.runs)} runs, "
          f"{violations} violations in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

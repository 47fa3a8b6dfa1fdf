#!/usr/bin/env python3
"""Compare the hand-off's own timing with the sign-off run, mode by mode and corner by corner."""
import argparse
import json
import math
import pathlib
import sys

CORNERS = {"SS": "slow", "TT": "typ", "FF": "fast"}
SIDES = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


def signoff_figures(run, mode, corner):
    """Worst slack of each kind in ns from the sign-off timing folder, ports apart."""
    path = run / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    figures = {}
    references = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "reference":
            if len(fields) != 4:
                raise Unreadable(f"{path}:{number}: {line}")
            references[fields[1]] = fields[2]
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in SIDES:
                raise Unreadable(f"{path}:{number}: {line}")
            figures[(SIDES[fields[1]], "all")] = float(fields[2])
        elif fields[0] == "slack":
            if len(fields) < 5 or fields[1] not in SIDES or fields[3] not in ("0", "1"):
                raise Unreadable(f"{path}:{number}: {line}")
            kind = fields[2].replace(" ", "_")
            if fields[3] == "1":
                kind = "port_" + kind
            key = (SIDES[fields[1]], kind)
            figures[key] = min(float(fields[4]), figures.get(key, math.inf))
        elif fields[0] == "end":
            ended = True
    if not ended or not figures or not references:
        raise Unreadable(f"{path} stops short")
    return figures, references


def handoff_figures(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    figures = {}
    references = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) == 3 and fields[0] == "reference":
            references[fields[1]] = fields[2]
        elif len(fields) == 3 and fields[0] in SIDES.values():
            figures[(fields[0], fields[1])] = float(fields[2])
        else:
            raise Unreadable(f"{path}:{number}: {line}")
    if not figures or not references:
        raise Unreadable(f"{path} has no slack or no reference register")
    return figures, references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--timing", type=pathlib.Path, required=True, help="folder of the hand-off's MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--report", action="store_true",
                        help="also compare the worst slacks of the finished run's report.json")
    parser.add_argument("--limit-ps", type=float, default=1.0)
    args = parser.parse_args()

    report_figures = {}
    if args.report:
        try:
            report = json.loads((args.signoff / "report.json").read_text())
            report_figures = report["figures"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL cannot read the sign-off report: {error}")
            return 1

    failures = 0
    print(f"{'mode':6} {'corner':6} {'check':8} {'kind':22} {'sign-off ps':>12} {'hand-off ps':>12} {'gap ps':>8}")
    for mode in args.modes:
        for corner in args.corners:
            name = CORNERS[corner]
            try:
                signoff, signoff_references = signoff_figures(args.signoff, mode, corner)
                handoff, handoff_references = handoff_figures(args.timing / f"{mode}_{name}.tsv")
                for side in SIDES.values() if args.report else ():
                    figure = f"{side}_slack_{mode}_{corner}_ns"
                    if figure not in report_figures:
                        raise Unreadable(f"report.json has no {figure}")
                    signoff[(side, "report")] = float(report_figures[figure])
                    handoff[(side, "report")] = handoff.get((side, "all"), math.nan)
            except (Unreadable, ValueError) as error:
                print(f"FAIL {mode} {corner}: {error}")
                failures += 1
                continue
            for clock in sorted(set(signoff_references) | set(handoff_references)):
                ours = handoff_references.get(clock)
                theirs = signoff_references.get(clock)
                same = ours == theirs
                failures += not same
                print(f"{mode:6} {corner:6} reference of {clock}: sign-off {theirs}, hand-off {ours}"
                      + ("" if same else "  FAIL"))
            for key in sorted(set(signoff) | set(handoff)):
                side, kind = key
                ours = handoff.get(key)
                theirs = signoff.get(key)
                if ours is None or theirs is None or math.isnan(ours):
                    where = "hand-off" if ours is None or math.isnan(ours) else "sign-off"
                    print(f"FAIL {mode} {corner} {side} {kind}: no figure in the {where} timing")
                    failures += 1
                    continue
                gap = (ours - theirs) * 1000
                bad = abs(gap) > args.limit_ps
                failures += bad
                print(f"{mode:6} {corner:6} {side:8} {kind:22} {theirs * 1000:12.3f} {ours * 1000:12.3f} {gap:8.3f}"
                      + ("  FAIL" if bad else ""))
    print(f"{'FAIL' if failures else 'PASS'} hand-off timing against sign-off: {failures} gaps over "
          f"{args.limit_ps} ps or unread figures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

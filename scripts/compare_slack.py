#!/usr/bin/env python3
"""Compare the hand-off's own timing with the sign-off run, mode by mode and corner by corner.

With --against, the other side is the project's constraints timed in the same way (MODE_CORNER.tsv of
scripts/handoff_timing.tcl with CONSTRAINTS set) in place of a sign-off run.
"""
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
            references[fields[1]] = (fields[2], float(fields[3]))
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
        if len(fields) == 4 and fields[0] == "reference":
            references[fields[1]] = (fields[2], float(fields[3]))
        elif len(fields) == 3 and fields[0] in SIDES.values():
            figures[(fields[0], fields[1])] = float(fields[2])
        else:
            raise Unreadable(f"{path}:{number}: {line}")
    if not figures or not references:
        raise Unreadable(f"{path} has no slack or no reference register")
    return figures, references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=pathlib.Path, help="the sign-off run's folder")
    parser.add_argument("--against", type=pathlib.Path, help="folder of the constraints' MODE_CORNER.tsv")
    parser.add_argument("--timing", type=pathlib.Path, required=True, help="folder of the hand-off's MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--report", action="store_true",
                        help="also compare the worst slacks of the finished run's report.json")
    parser.add_argument("--limit-ps", type=float, default=1.0)
    args = parser.parse_args()
    if (args.signoff is None) == (args.against is None):
        parser.error("give either --signoff or --against")
    if args.against and args.report:
        parser.error("--report needs a sign-off run")
    other = "sign-off" if args.signoff else "constraints"

    report_figures = {}
    if args.report:
        try:
            report = json.loads((args.signoff / "report.json").read_text())
            report_figures = report["figures"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL cannot read the sign-off report: {error}")
            return 1

    failures = 0
    print(f"{'mode':6} {'corner':6} {'check':8} {'kind':22} {other + ' ps':>12} {'hand-off ps':>12} {'gap ps':>8}")
    for mode in args.modes:
        for corner in args.corners:
            name = CORNERS[corner]
            try:
                if args.signoff:
                    signoff, signoff_references = signoff_figures(args.signoff, mode, corner)
                else:
                    signoff, signoff_references = handoff_figures(args.against / f"{mode}_{name}.tsv")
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
            # Registers on one leaf share their arrival, so two sessions that read the netlist in another
            # order may name different ones. Against the constraints the late arrivals must agree; sign-off
            # reads the same DEF as the hand-off SDCs and must name the same register.
            for clock in sorted(set(signoff_references) | set(handoff_references)):
                ours = handoff_references.get(clock)
                theirs = signoff_references.get(clock)
                if ours is None or theirs is None:
                    print(f"FAIL {mode} {corner} reference of {clock}: {other} {theirs}, hand-off {ours}")
                    failures += 1
                    continue
                if args.against:
                    gap = (ours[1] - theirs[1]) * 1000
                    same = abs(gap) <= args.limit_ps
                    text = (f"{other} {theirs[0]}, hand-off {ours[0]}, late arrivals {theirs[1] * 1000:.3f} and "
                            f"{ours[1] * 1000:.3f} ps")
                else:
                    same = ours[0] == theirs[0]
                    text = f"{other} {theirs[0]}, hand-off {ours[0]}"
                failures += not same
                print(f"{mode:6} {corner:6} reference of {clock}: {text}" + ("" if same else "  FAIL"))
            for key in sorted(set(signoff) | set(handoff)):
                side, kind = key
                ours = handoff.get(key)
                theirs = signoff.get(key)
                if ours is None or theirs is None or math.isnan(ours):
                    where = "hand-off" if ours is None or math.isnan(ours) else other
                    print(f"FAIL {mode} {corner} {side} {kind}: no figure in the {where} timing")
                    failures += 1
                    continue
                gap = (ours - theirs) * 1000
                bad = abs(gap) > args.limit_ps
                failures += bad
                print(f"{mode:6} {corner:6} {side:8} {kind:22} {theirs * 1000:12.3f} {ours * 1000:12.3f} {gap:8.3f}"
                      + ("  FAIL" if bad else ""))
    print(f"{'FAIL' if failures else 'PASS'} hand-off timing against {other}: {failures} gaps over "
          f"{args.limit_ps} ps or unread figures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

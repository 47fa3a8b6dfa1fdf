#!/usr/bin/env python3
"""Macro pin slack of the ECO layout against the released layout, by pin, with each macro's worst."""

import argparse
import sys
from pathlib import Path

RUNS = [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold")]


class InputError(Exception):
    pass


def read_run(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    header, pins, count = None, {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if line.startswith("# macro pin timing"):
            header = dict(field.split(" ", 1) for field in fields[1:])
        elif line.startswith("# pins "):
            count = int(line.split()[2])
        elif fields == ["macro", "pin", "direction", "slack_ps"]:
            continue
        elif len(fields) == 4 and fields[2] in ("input", "output"):
            slack = None if fields[3] == "-" else float(fields[3])
            pins[(fields[0], fields[1])] = (fields[2], slack)
        else:
            raise InputError(f"{path}:{number}: unread line '{line}'")
    if header is None or count is None:
        raise InputError(f"{path}: no header or no pin count, the session did not finish")
    if count != len(pins):
        raise InputError(f"{path}: {len(pins)} pins read, the file counts {count}")
    return float(header["design"].split()[1]), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", type=Path, required=True)
    parser.add_argument("--eco", type=Path, required=True)
    args = parser.parse_args()

    failures = []
    print("macro pin slack, ps: released / ECO, worst pin of each macro; bound = the released design's worst "
          "or the pin's own released slack, whichever is smaller")
    try:
        for mode, tag, check in RUNS:
            design_worst, released = read_run(args.released / f"{mode}_{tag}.tsv")
            _, eco = read_run(args.eco / f"{mode}_{tag}.tsv")
            if set(released) != set(eco):
                missing = sorted(set(released) ^ set(eco))[:5]
                raise InputError(f"{mode} {tag}: the layouts' macro pins differ, for example {missing}")
            print(f"\n{mode} {check} at {tag}, released design worst {design_worst:+.2f}")
            print("macro\tdirection\treleased\tECO\tchange\tlowest margin over bound")
            summary = {}
            for key, (direction, before) in sorted(released.items()):
                after = eco[key][1]
                if before is None and after is None:
                    continue
                if before is None or after is None:
                    failures.append(f"{mode} {tag} {key[0]}/{key[1]}: timed in one layout only ({before} / {after})")
                    continue
                bound = min(design_worst, before)
                margin = after - bound
                if margin < 0:
                    failures.append(f"{mode} {check} {tag} {key[0]}/{key[1]}: {after:+.2f} ps under the bound {bound:+.2f} ps")
                entry = summary.setdefault((key[0], direction), [None, None, None])
                if entry[0] is None or before < entry[0][0]:
                    entry[0] = (before, key[1])
                if entry[1] is None or after < entry[1][0]:
                    entry[1] = (after, key[1])
                if entry[2] is None or margin < entry[2]:
                    entry[2] = margin
            for (macro, direction), (before, after, margin) in sorted(summary.items()):
                print(f"{macro}\t{direction}\t{before[0]:+.2f} ({before[1]})\t{after[0]:+.2f} ({after[1]})\t"
                      f"{after[0] - before[0]:+.2f}\t{margin:+.2f}")
    except InputError as error:
        print(f"FAIL macro pin timing: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"macro pin timing: FAIL, {len(failures)} pins under their bound")
        return 1
    print("macro pin timing: PASS, every macro pin keeps its bound in both modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())

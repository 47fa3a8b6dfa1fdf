#!/usr/bin/env python3
"""Collect the netlist and parasitics that sign-off timed into the hand-off folder, with the GDS.

Sign-off reads the final DEF and extracts it afresh. Its netlist and each corner's SPEF are taken
only if its run read this very DEF and its parasitics equal those the views were made from.
"""
import argparse
import filecmp
import hashlib
import itertools
import json
import pathlib
import shutil
import sys

CORNERS = {"SS": "slow", "TT": "typ", "FF": "fast"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_parasitics(first, second):
    """Equal apart from the *DATE line of the header."""
    with open(first) as one, open(second) as other:
        for left, right in itertools.zip_longest(one, other):
            if left != right and not (left and right and left.startswith("*DATE") and right.startswith("*DATE")):
                return False
    return True


def place(source, target):
    if target.exists() and filecmp.cmp(source, target, shallow=False):
        return
    shutil.copyfile(source, target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--def", dest="layout", type=pathlib.Path, required=True, help="the final DEF")
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--spef", type=pathlib.Path, required=True, help="the parasitics of the views")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    def fail(text):
        sys.exit(f"hand-off: {text}")

    report_path = args.signoff / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing: run the whole sign-off first")
    try:
        report = json.loads(report_path.read_text())
        read = report["inputs"]
    except (ValueError, KeyError) as error:
        fail(f"cannot read {report_path}: {error}")
    # An ECO's run also reads its start, a DEF of the same name, so the path decides before the name does
    same_path = [digest for name, digest in read.items() if pathlib.Path(name) == args.layout]
    same_name = [digest for name, digest in read.items() if pathlib.Path(name).name == args.layout.name]
    if len(same_path) == 1:
        signed = same_path[0]
    elif len(same_name) == 1:
        signed = same_name[0]
    elif not same_name:
        fail(f"the sign-off run read no {args.layout.name}")
    else:
        fail(f"the sign-off run read {len(same_name)} files named {args.layout.name} and none at {args.layout}")
    if signed != sha256(args.layout):
        fail(f"the sign-off run read another {args.layout.name} than {args.layout}: run it again on this layout")

    netlist = args.signoff / "layout" / "final.v"
    needed = [netlist, args.gds, args.spef] + [args.signoff / "parasitics" / f"{corner}.spef" for corner in CORNERS]
    for path in needed:
        if not path.is_file():
            fail(f"{path} is missing")
    for corner in CORNERS:
        if not same_parasitics(args.signoff / "parasitics" / f"{corner}.spef", args.spef):
            fail(f"sign-off's {corner} parasitics differ from {args.spef}, from which the views were made")

    args.out.mkdir(parents=True, exist_ok=True)
    place(netlist, args.out / "pmi_engine.v")
    for corner, name in CORNERS.items():
        place(args.signoff / "parasitics" / f"{corner}.spef", args.out / f"pmi_engine_{name}.spef")
    place(args.gds, args.out / "pmi_engine.gds")

    verdict = report.get("verdict", "?")
    print(f"hand-off: netlist and parasitics of the sign-off run in {args.signoff} (verdict {verdict})")
    if verdict != "PASS":
        failed = [name for name, check in report.get("checks", {}).items() if check.get("status") == "fail"]
        print(f"hand-off: note that the sign-off run did not pass ({', '.join(failed) or 'no check named'})")


if __name__ == "__main__":
    main()

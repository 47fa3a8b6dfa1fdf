#!/usr/bin/env python3
"""Design description of the patched RTL copy: design.json with its RTL files taken from the copy."""
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True, help="folder of the patched copy")
parser.add_argument("design")
parser.add_argument("out")
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
rtl_dir = Path(args.rtl)

# Every RTL file must have its patched twin, and the copy must hold nothing else
files = []
for name in design["files"]:
    source = Path(name)
    if source.parent != Path("rtl") or source.suffix != ".sv":
        sys.exit(f"eco_design.py: {name} is not a file of rtl/")
    copy = rtl_dir / source.name
    if not copy.is_file():
        sys.exit(f"eco_design.py: {copy} is missing from the patched copy")
    files.append(copy.as_posix())

extra = sorted({path.name for path in rtl_dir.glob("*.sv")} - {Path(name).name for name in design["files"]})
if extra:
    sys.exit(f"eco_design.py: the patched copy holds files that design.json does not list: {' '.join(extra)}")

design["files"] = files
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"{args.out}: {len(files)} RTL files from {rtl_dir}")

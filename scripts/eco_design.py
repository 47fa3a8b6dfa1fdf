#!/usr/bin/env python3
"""Design description of a patched copy: design.json with its RTL and testbench files taken from the copy."""
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True, help="RTL folder of the patched copy")
parser.add_argument("--tb", required=True, help="testbench folder of the patched copy")
parser.add_argument("--tests", required=True, help="file of the testbench runs that the copy adds, one a line")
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

# The testbench files come from the copy too
tb_dir = Path(args.tb)
bench = design["bench"]
bench_files = []
for name in bench["files"]:
    source = Path(name)
    if source.parent == Path("tb"):
        copy = tb_dir / source.name
        if not copy.is_file():
            sys.exit(f"eco_design.py: {copy} is missing from the patched copy")
        bench_files.append(copy.as_posix())
    else:
        bench_files.append(name)
bench["files"] = bench_files

# Added runs
added = [line.strip() for line in Path(args.tests).read_text().splitlines() if line.strip() and not line.startswith("#")]
if not added:
    sys.exit(f"eco_design.py: {args.tests} names no run")
for run in added:
    if not run.startswith("+test=") or run in bench["plusargs"]:
        sys.exit(f"eco_design.py: bad or repeated run in {args.tests}: {run}")
bench["plusargs"] = bench["plusargs"] + added
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"{args.out}: {len(files)} RTL files from {rtl_dir}, {len(bench['plusargs'])} testbench runs")

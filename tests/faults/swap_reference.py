#!/usr/bin/env python3
"""Hand-off SDC of one mode and corner given another corner's budget reference registers."""
import re
import sys
from pathlib import Path

from replace import replace_file

REFERENCE = re.compile(r"^set\s+(\w+_reference)\s+\[get_pins\s+\{[^}]+\}\]$", re.M)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: swap_reference.py TARGET.sdc DONOR.sdc")
    target, donor = Path(sys.argv[1]), Path(sys.argv[2])
    donated = {match.group(1): match.group(0) for match in REFERENCE.finditer(donor.read_text())}
    text = target.read_text()
    swapped = REFERENCE.sub(lambda match: donated.get(match.group(1), match.group(0)), text)
    if swapped == text:
        sys.exit(f"swap_reference.py: {donor} names the same reference registers as {target}")
    replace_file(target, swapped, ".new")
    print(f"swap_reference.py: {target} now refers to the registers of {donor}")


if __name__ == "__main__":
    main()

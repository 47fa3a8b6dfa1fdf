#!/usr/bin/env python3
"""SLVT share of the placed standard cells in a DEF, against the specification's 28%."""
import re
import sys

LIMIT_PCT = 28.0

def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_vt_share.py LAYOUT.def")
    counts = {"L": 0, "SL": 0, "R": 0}
    in_components = False
    seen_end = False
    with open(sys.argv[1]) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                seen_end = True
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            # Taps, fillers and decaps carry no logic and are left out
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if flavour:
                counts[flavour.group(1)] += 1
    if not seen_end:
        sys.exit("FAIL no COMPONENTS section in %s" % sys.argv[1])
    total = sum(counts.values())
    if total == 0:
        sys.exit("FAIL no standard cells found")
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print("%s SLVT %d of %d cells, %.1f%% (at most %.0f%%); LVT %d, RVT %d"
          % (verdict, counts["SL"], total, share, LIMIT_PCT, counts["L"], counts["R"]))
    sys.exit(0 if verdict == "PASS" else 1)

if __name__ == "__main__":
    main()

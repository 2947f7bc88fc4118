#!/usr/bin/env python3
"""Flat setup and hold across both levels"""

import argparse
import os
import re
import sys

# Report, check and the line that gives its worst slack
REPORTS = [
    ("flat_timing_slow.rpt", "setup", re.compile(r"^setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps$", re.M)),
    ("flat_timing_fast.rpt", "hold", re.compile(r"^hold WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps$", re.M)),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/amu_top/reports", help="folder of the flat timing reports")
    args = parser.parse_args()

    failures = 0
    for name, check, pattern in REPORTS:
        path = os.path.join(args.reports, name)
        print(f"check-flat-timing: reading {path}", flush=True)
        if not os.path.isfile(path):
            print(f"FAIL  flat {check}: missing report {path}")
            failures += 1
            continue
        with open(path) as handle:
            match = pattern.search(handle.read())
        if not match:
            print(f"FAIL  flat {check}: no WNS line in {path}")
            failures += 1
            continue
        worst, total = float(match.group(1)), float(match.group(2))
        ok = worst >= 0.0
        print(f"{'PASS' if ok else 'FAIL'}  flat {check}: WNS {worst:.1f} ps, TNS {total:.1f} ps")
        failures += not ok
    print(f"check-flat-timing: {len(REPORTS) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

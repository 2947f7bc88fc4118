#!/usr/bin/env python3
"""Hold the hand-off folder to the file table of the integration notes."""
import argparse
import glob
import os
import re
import sys


def listed_files(notes):
    """File patterns in the first column of the first table under the Views heading."""
    lines = open(notes).read().splitlines()
    try:
        start = lines.index("Views")
    except ValueError:
        sys.exit(f"FAIL  hand-off list: no Views section in {notes}")
    borders = [number for number in range(start, len(lines)) if re.match(r"^=+\s+=+\s*$", lines[number])]
    if len(borders) < 3:
        sys.exit(f"FAIL  hand-off list: no file table under Views in {notes}")
    patterns = []
    for line in lines[borders[1] + 1:borders[2]]:
        match = re.match(r"^``([^`]+)``\s+\S", line)
        if match:
            patterns.append(match.group(1))
    if not patterns:
        sys.exit(f"FAIL  hand-off list: no file in the table under Views in {notes}")
    return patterns


def expanded(pattern):
    """Every name of a pattern with braces, one for each choice: a_{b,c}.d gives a_b.d and a_c.d."""
    match = re.search(r"\{([^{}]*)\}", pattern)
    if not match:
        if re.search(r"[{}]", pattern):
            sys.exit(f"FAIL  hand-off list: unbalanced brace in {pattern}")
        return [pattern]
    names = []
    for choice in match.group(1).split(","):
        names += expanded(pattern[:match.start()] + choice + pattern[match.end():])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--notes", required=True)
    parser.add_argument("--handoff", required=True)
    args = parser.parse_args()

    patterns = [name for entry in listed_files(args.notes) for name in expanded(entry)]
    print(f"check-handoff: {len(patterns)} entries listed in {args.notes}")
    failed = 0
    matched = set()
    for pattern in patterns:
        found = sorted(path for path in glob.glob(os.path.join(args.handoff, pattern)) if os.path.isfile(path))
        empty = [path for path in found if os.path.getsize(path) == 0]
        if not found:
            print(f"FAIL  hand-off file: {pattern} is listed but missing")
            failed += 1
        elif empty:
            print(f"FAIL  hand-off file: {os.path.relpath(empty[0], args.handoff)} is empty")
            failed += 1
        else:
            print(f"PASS  hand-off file: {pattern} ({len(found)} file{'s' if len(found) > 1 else ''})")
        matched.update(found)
    for root, _, names in os.walk(args.handoff):
        for name in names:
            path = os.path.join(root, name)
            if path not in matched:
                print(f"FAIL  hand-off file: {os.path.relpath(path, args.handoff)} is not listed")
                failed += 1
    if failed:
        print(f"check-handoff: {failed} problems")
        return 1
    print("check-handoff: every listed file is present, and no other")
    return 0


if __name__ == "__main__":
    sys.exit(main())

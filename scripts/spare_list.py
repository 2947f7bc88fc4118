#!/usr/bin/env python3
"""Spare cell list of a final layout"""

import argparse
import os
import re
import sys

from spares import group_of, is_spare


class ListError(Exception):
    pass


def read_spares(path):
    if not os.path.isfile(path):
        raise ListError(f"missing file {path}")
    units, statements, inside, pending = None, [], False, ""
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    statements.append(pending.strip())
                    pending = ""
    if units is None or not inside:
        raise ListError(f"{path}: no UNITS or no COMPONENTS section")

    spares = []
    for statement in statements:
        match = re.match(r"^-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise ListError(f"{path}: unparsed component: {statement[:60]}")
        name, master = match.groups()
        if not is_spare(name):
            continue
        group, kind = group_of(name)
        if group is None:
            raise ListError(f"{path}: {name} names no group and kind")
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not place:
            raise ListError(f"{path}: {name} is not placed")
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        spares.append((name, master, x, y, place.group(4), group))
    if not spares:
        raise ListError(f"{path}: no spare cells")
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("out", help="spare list to write")
    args = parser.parse_args()

    try:
        print(f"spare-list: reading {args.def_file}", flush=True)
        spares = read_spares(args.def_file)
    except (OSError, ListError) as error:
        print(f"FAIL  spare list: {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("# instance cell x_um y_um orientation group\n")
        handle.write("# x and y are the lower-left corner of the placed cell\n")
        for name, master, x, y, orient, group in sorted(spares, key=lambda spare: (spare[5], spare[0])):
            handle.write(f"{name} {master} {x:.3f} {y:.3f} {orient} {group}\n")
    groups = len({spare[5] for spare in spares})
    print(f"spare-list: wrote {len(spares)} spare cells of {groups} groups to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

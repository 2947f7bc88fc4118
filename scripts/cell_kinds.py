#!/usr/bin/env python3
"""Cells of a placed top by kind, against the synthesized netlist."""

import argparse
import re
import sys

KINDS = [
    ("clock", re.compile(r"^(clkbuf|clkload|clk_|cts_)")),
    ("hold repair", re.compile(r"^(hold|port_hold)\d")),
    ("setup repair", re.compile(r"^(rebuffer|remap|split|clone|gate_clone|sizeup)\d")),
    ("slew and load", re.compile(r"^load_slew\d")),
    ("long wires", re.compile(r"^(max_length|wire)\d")),
    ("ports", re.compile(r"^(input|output)")),
    ("ties", re.compile(r"^tie")),
    ("spares", re.compile(r"^spare_")),
]
PHYSICAL = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_|DECAP_)")


def unescape(name):
    return name.replace("\\", "")


def synthesized_names(path):
    names = set()
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|\w\S*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                names.add(unescape(match.group(2)))
    return names


def placed_cells(path):
    cells = []
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells.append((unescape(match.group(1)), match.group(2)))
    if not inside:
        sys.exit(f"cell-kinds: {path} has no COMPONENTS section")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the top")
    parser.add_argument("--macro", default="amu_bank", help="master of the hardened blocks")
    args = parser.parse_args()

    print(f"cell-kinds: reading {args.synth}")
    synthesized = synthesized_names(args.synth)
    synthesized.discard(args.macro)
    print(f"cell-kinds: reading {args.def_file}")
    counts = {"synthesized": 0}
    counts.update({kind: 0 for kind, _ in KINDS})
    unknown = []
    placed = 0
    for name, master in placed_cells(args.def_file):
        if PHYSICAL.match(name) or master == args.macro:
            continue
        placed += 1
        if name in synthesized:
            counts["synthesized"] += 1
            continue
        for kind, pattern in KINDS:
            if pattern.match(name):
                counts[kind] += 1
                break
        else:
            unknown.append(name)
    for kind, count in counts.items():
        print(f"{kind:16s} {count:7d}")
    print(f"{'placed':16s} {placed:7d}")
    if unknown:
        print(f"cell-kinds: {len(unknown)} cells of no known kind, first {unknown[:5]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compare the top's timing view with flat timing, port by port."""
import argparse
import csv
import re
import sys

GROUPS = [
    ("request inputs", "input", r"req\d_(valid|header|operand)"),
    ("request ready", "output", r"req\d_ready"),
    ("response outputs", "output", r"rsp\d_(valid|payload)"),
    ("response ready", "input", r"rsp\d_ready"),
    ("AHB inputs", "input", r"ahb_"),
    ("AHB outputs", "output", r"ahb_"),
]


def read(path):
    values = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            values[row["port"]] = (row["direction"], row["requirement_ps"])
    if not values:
        sys.exit(f"compare-port-timing: {path} holds no port")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    flat = read(args.flat)
    model = read(args.model)

    problems = []
    if set(flat) != set(model):
        problems.append(f"ports differ: {sorted(set(flat) ^ set(model))[:5]}")
    lines = ["Setup requirement inside the top at SS (ps): flat timing against the top's slow view",
             "",
             f"{'Port group':18} {'Ports':>5} {'Flat worst':>11} {'View worst':>11} {'Largest difference':>19}  Port"]
    lines_unused = []
    for label, direction, pattern in GROUPS:
        names = sorted(n for n, (d, _) in flat.items() if d == direction and re.match(pattern, n))
        if not names:
            problems.append(f"no port in the group {label}")
            continue
        sides = {n: (flat[n][1] == "untimed", model.get(n, ("", "untimed"))[1] == "untimed") for n in names}
        one_side = [n for n, (a, b) in sides.items() if a != b]
        if one_side:
            problems.append(f"{len(one_side)} {label} untimed on one side only, first {one_side[0]}")
            continue
        unused = [n for n, (a, b) in sides.items() if a and b]
        names = [n for n in names if n not in unused]
        if unused:
            lines_unused.append(f"{label}: {len(unused)} ports reach no register either way ({', '.join(unused)})")
        if not names:
            problems.append(f"no timed port in the group {label}")
            continue
        pairs = [(float(flat[n][1]), float(model[n][1]), n) for n in names]
        worst_flat = max(p[0] for p in pairs)
        worst_model = max(p[1] for p in pairs)
        gap = max(pairs, key=lambda p: abs(p[1] - p[0]))
        lines.append(f"{label:18} {len(names):5d} {worst_flat:11.1f} {worst_model:11.1f} {gap[1] - gap[0]:+19.1f}  {gap[2]}")
        print(f"compare-port-timing: {label}: flat {worst_flat:.1f} ps, view {worst_model:.1f} ps, "
              f"largest difference {gap[1] - gap[0]:+.1f} ps at {gap[2]}")
    if lines_unused:
        lines += [""] + lines_unused
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if problems:
        for problem in problems:
            print(f"compare-port-timing: {problem}")
        return 1
    print(f"compare-port-timing: report in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

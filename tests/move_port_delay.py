#!/usr/bin/env python3
"""Move one port's delay in a written constraint file."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", required=True)
    parser.add_argument("--side", choices=["min", "max"], required=True)
    parser.add_argument("--by", type=float, required=True, help="ps, later for a positive value")
    parser.add_argument("source")
    parser.add_argument("moved")
    args = parser.parse_args()

    try:
        lines = open(args.source).read().splitlines(keepends=True)
    except OSError as error:
        sys.exit(f"FAIL  move port delay: {error}")
    pattern = re.compile(r"^(set_(?:input|output)_delay )(-?\d+(?:\.(\d+))?)( .*-%s .*\[get_ports \{%s\}\]\s*)$"
                         % (args.side, re.escape(args.port)))
    found = [number for number, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        sys.exit(f"FAIL  move port delay: {len(found)} -{args.side} delays of {args.port} in {args.source}, expected 1")

    # Keep the decimals that the timer wrote
    match = pattern.match(lines[found[0]])
    decimals = len(match.group(3) or "")
    moved = f"{float(match.group(2)) + args.by:.{decimals}f}"
    lines[found[0]] = match.group(1) + moved + match.group(4)
    with open(args.moved, "w") as out:
        out.writelines(lines)
    print(f"move port delay: {args.port} -{args.side} from {match.group(2)} to {moved} ps in {args.moved}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

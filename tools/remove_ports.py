#!/usr/bin/env python3
"""Remove output ports from a netlist copy"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="structural Verilog from synthesis or layout")
    parser.add_argument("output", help="the copy to write")
    parser.add_argument("--top", required=True, help="module whose ports are removed")
    parser.add_argument("--port", action="append", required=True, help="output port to remove")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    body_end = text.find("endmodule", header.end())

    # Drop the names from the port list
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.port]
    missing = set(args.port) - set(names)
    if missing:
        sys.exit(f"remove_ports: {args.top} has no port {' '.join(sorted(missing))}")
    head = text[: header.start(1)] + ", ".join(kept) + text[header.end(1) : header.end()]

    # Keep each port as an internal wire, so that its drivers still connect
    body = text[header.end() : body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body, count=1)
        if not count:
            sys.exit(f"remove_ports: {port} is not declared as an output of {args.top}")

    with open(args.output, "w") as target:
        target.write(head + body + text[body_end:])
    print(f"remove_ports: {args.top} without {' '.join(args.port)} in {args.output}")


if __name__ == "__main__":
    main()

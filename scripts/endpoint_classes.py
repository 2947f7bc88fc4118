#!/usr/bin/env python3
"""Failing setup endpoints by class"""

import argparse
import csv
import re
import sys

# Classes in the order of the data flow, matched on "STARTPOINT -> ENDPOINT"; the first match wins
CLASSES = [
    ("scan ports in the functional mode", r"scan_(in|en)\S* -> |-> \S*scan_out"),
    ("AHB", r"(^|/| )(ahb_|u_ahb_slave|u_event_pipe|u_config_pipe)"),
    ("request ports", r"^req\d_"),
    ("response ports", r"^rsp\d_ready|u_response_buffer\.(read_select|count)\S* -> |-> (rsp\d_|\S*u_output_arbiter)"),
    ("port buffer to crossbar and links", r"u_port_buffer\S* -> \S*(u_bank_arbiter|^u_bank\d/req_)"),
    ("links into the far banks", r"u_bank_arbiter\S* -> u_bank\d/"),
    ("bank outputs and response links", r"(^|/)u_response\.\S* -> |^u_bank\d/\S* -> \S*u_response_buffer|-> (\S*/)?rsp_(payload|valid)"),
    ("bank input stage", r"(^|/)(link_|req_|rsp_credit|cfg_|rst_n)"),
    ("lock and wait decisions", r"-> \S*(u_wait\.|u_memory\.u_lock|b\d_(parked|match|acquire))"),
    ("same-line loop", r"-> (\S*/)?(near|far)_(data|row|line|word|exec)"),
    ("SRAM read to ALU to write data", r"-> (\S*/)?(u_memory\.|b\d_)"),
]


def classify(start, end):
    """Return the first class whose pattern matches the path."""
    text = f"{start} -> {end}"
    for name, pattern in CLASSES:
        if re.search(pattern, text):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv", nargs="+", help="LEVEL=FILE, failing endpoints written by the period trial")
    args = parser.parse_args()

    unclassified = []
    print("| Level | Class | Endpoints | Worst ps | Total ps | Worst path |")
    print("|---|---|---|---|---|---|")
    for item in args.csv:
        level, _, path = item.partition("=")
        if not path:
            sys.exit(f"endpoint-classes: give LEVEL=FILE, not {item}")
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
        classes = {}
        for row in rows:
            slack = float(row["slack_ps"])
            name = classify(row["startpoint"], row["endpoint"])
            if name is None:
                unclassified.append(f"{level}: {row['startpoint']} -> {row['endpoint']}")
                continue
            entry = classes.setdefault(name, {"count": 0, "total": 0.0, "worst": None})
            entry["count"] += 1
            entry["total"] += slack
            if entry["worst"] is None or slack < float(entry["worst"]["slack_ps"]):
                entry["worst"] = row
        print(f"endpoint-classes: {level}, {len(rows)} failing endpoints in {len(classes)} classes", file=sys.stderr)
        order = [name for name, _ in CLASSES]
        for name in sorted(classes, key=order.index):
            entry = classes[name]
            worst = entry["worst"]
            cells = [name.replace("_ASAP7_75t", "") for name in worst["cells"].split()]
            if len(cells) > 8:
                cells = cells[:4] + ["..."] + cells[-3:]
            count = len(worst["cells"].split())
            path_text = f"{worst['startpoint']} to {worst['endpoint']}, {count} cells: {' '.join(cells)}"
            print(f"| {level} | {name} | {entry['count']} | {float(worst['slack_ps']):.1f} | {entry['total']:.1f} | {path_text} |")
    if unclassified:
        for line in unclassified:
            print(f"endpoint-classes: unclassified {line}", file=sys.stderr)
        sys.exit(f"endpoint-classes: {len(unclassified)} endpoints fit no class")


if __name__ == "__main__":
    main()

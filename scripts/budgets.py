#!/usr/bin/env python3
"""Write the port budgets of both levels beside the top's flat share of each bank port group."""
import argparse
import csv
import re
import sys

# Bank port groups as the flat timing script names them, and the budget that covers each
BANK_GROUPS = [
    ("input", "req", "request link (req_valid, req_header, req_operand)", "request_budget"),
    ("input", "rsp_credit", "credit (rsp_credit)", "control_budget"),
    ("input", "cfg", "configuration (cfg_park_timeout, cfg_handoff_limit)", "control_budget"),
    ("input", "rst_n", "reset (rst_n)", "control_budget"),
    ("input", "scan_in", "scan input (scan_in)", "scan_in_budget"),
    ("output", "rsp", "response link (rsp_valid, rsp_payload)", "response_budget"),
    ("output", "scan_out", "scan output (scan_out)", "scan_out_budget"),
]
TOP_GROUPS = [
    ("request and response ports (req*, rsp*)", "request_budget"),
    ("AHB ports (ahb_*)", "ahb_budget"),
    ("scan ports (scan_en, scan_in, scan_out)", "scan_budget"),
]


def budgets(path):
    values = dict(re.findall(r"^set (\w+) (-?[0-9.]+)\s*$", open(path).read(), re.M))
    if not values:
        sys.exit(f"budgets: no budget found in {path}")
    return {name: float(value) for name, value in values.items()}


def flat(path):
    figures = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            figures[(row["bank"], row["direction"], row["group"])] = float(row["outside_ps"])
    if not figures:
        sys.exit(f"budgets: {path} holds no figure")
    return figures


def orientations(def_path):
    found = {}
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+(u_bank\d)\s+amu_bank\b.*\(\s*-?\d+\s+-?\d+\s*\)\s+(\w+)", line)
            if match:
                found[match.group(1)] = match.group(2)
    if len(found) != 8:
        sys.exit(f"budgets: found {len(found)} bank placements in {def_path}, expected 8")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-sdc", required=True)
    parser.add_argument("--top-sdc", nargs="+", required=True, help="MODE=FILE")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    bank = budgets(args.bank_sdc)
    slow = flat(args.slow)
    fast = flat(args.fast)
    placed = orientations(args.def_path)
    banks = sorted(placed)

    lines = ["Port budgets of amu_bank and amu_top",
             "",
             "Written by scripts/budgets.py from the constraints and the flat timing reports.",
             "Every figure is in ps and counts from the mean clock arrival at the registers of the",
             "level that owns the port. A flat figure is the top's share of the bank port group at",
             "that placement: the longest at SS for the budget, the earliest at FF for the minimum.",
             "",
             "Bank placements: " + ", ".join(f"{name} {placed[name]}" for name in banks),
             ""]
    header = f"{'Bank port group':54} {'Dir':6} {'Budget':>7}  " + " ".join(f"{b[-5:]:>7}" for b in banks) + "  Worst"
    lines += ["Maximum delay outside the bank (SS, func)", header, "-" * len(header)]
    problems = []
    for direction, group, label, budget_name in BANK_GROUPS:
        budget = bank[budget_name]
        values = [slow.get((name, direction, group)) for name in banks]
        if None in values:
            problems.append(f"no flat figure for {direction} {group} at every bank")
            continue
        worst = max(values)
        if worst > budget:
            problems.append(f"{label}: flat {worst:.1f} ps over the budget of {budget:.0f} ps")
        lines.append(f"{label:54} {direction:6} {budget:7.0f}  " + " ".join(f"{v:7.1f}" for v in values)
                     + f"  {worst:6.1f}")

    early = bank["early_input"]
    lines += ["", "Earliest input before the bank's mean clock (FF, func)", header, "-" * len(header)]
    for direction, group, label, budget_name in BANK_GROUPS:
        if direction != "input":
            continue
        values = [fast.get((name, direction, group)) for name in banks]
        if None in values:
            problems.append(f"no fast figure for {group} at every bank")
            continue
        worst = min(values)
        if worst < early:
            problems.append(f"{label}: earliest input {worst:.1f} ps before the limit of {early:.0f} ps")
        lines.append(f"{label:54} {direction:6} {early:7.0f}  " + " ".join(f"{v:7.1f}" for v in values)
                     + f"  {worst:6.1f}")

    lines += ["", f"scan_en has the scan input budget ({bank['scan_in_budget']:.0f} ps). It is held at 0 in func mode, "
              "so flat timing gives it no figure."]
    lines += ["", "Top port budgets by mode (input and output delay outside amu_top)",
              f"{'Top port group':54} " + " ".join(f"{m.split('=')[0]:>7}" for m in args.top_sdc),
              "-" * 72]
    modes = [budgets(entry.split("=", 1)[1]) for entry in args.top_sdc]
    for label, budget_name in TOP_GROUPS:
        lines.append(f"{label:54} " + " ".join(f"{mode[budget_name]:7.0f}" for mode in modes))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for problem in problems:
        print(f"budgets: {problem}")
    if problems:
        return 1
    print(f"budgets: {len(BANK_GROUPS)} bank port groups at {len(banks)} placements written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

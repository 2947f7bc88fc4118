#!/usr/bin/env python3
"""Hold buffers of one level by the paths that they delay."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import Graph, InputError, base_pin, need, read_liberty, read_netlist, table  # noqa: E402
from spares import is_spare  # noqa: E402

TAG = "hold-groups"
HOLD = re.compile(r"^(hold\d+|port_hold\d+_\d+)$")
SCAN_PINS = {"SI", "scan_in"}
SCAN_PORTS = re.compile(r"^scan_out(\[\d+\])?$")
BLOCKS = {"amu_bank"}
ENABLE_PINS = {"SE", "scan_en"}

GROUPS = {
    "amu_bank": ["scan links", "scan links and functional paths", "scan enable", "inputs from the bank's ports",
                 "paths into macro pins", "functional paths inside the bank", "other"],
    "amu_top": ["scan links", "scan links and functional paths", "scan enable", "top to bank", "bank to top",
                "port inputs", "functional paths inside the top", "other"],
}


def log(message):
    print(f"{TAG}: {message}", flush=True)


class Cones:
    """Timing startpoints and endpoints around each hold buffer, through repeaters and logic."""

    def __init__(self, graph):
        self.graph = graph
        self.forward = {}
        self.backward = {}

    def is_block(self, name):
        return self.graph.cell(name) in BLOCKS

    def endpoint(self, name, pin):
        graph = self.graph
        if name == "":
            return ("output port", pin)
        if graph.is_register(name) or graph.is_gate(name):
            return ("register", f"{name}/{pin}")
        if graph.is_macro(name):
            return ("bank" if self.is_block(name) else "macro", f"{name}/{pin}")
        return None

    def endpoints(self, name):
        if name in self.forward:
            return self.forward[name]
        self.forward[name] = frozenset()
        found = set()
        for net in self.graph.outputs[name]:
            for load, pin in self.graph.loads[net]:
                end = self.endpoint(load, pin)
                found |= {end} if end else self.endpoints(load)
        self.forward[name] = frozenset(found)
        return self.forward[name]

    def direct(self, name):
        ends, logic = set(), set()
        for net in self.graph.outputs[name]:
            for load, pin in self.graph.loads[net]:
                end = self.endpoint(load, pin)
                if end:
                    ends.add(end)
                elif self.graph.is_repeater(load):
                    more, gates = self.direct(load)
                    ends |= more
                    logic |= gates
                else:
                    logic.add(load)
        return ends, logic

    def startpoints(self, name):
        if name in self.backward:
            return self.backward[name]
        self.backward[name] = frozenset()
        graph = self.graph
        found = set()
        for _, net in graph.inputs[name]:
            driver, driver_pin = graph.driver.get(net, (None, None))
            if driver is None:
                continue
            if driver == "":
                found.add(("input port", driver_pin))
            elif graph.is_register(driver) or graph.is_gate(driver):
                found.add(("register", driver))
            elif graph.is_macro(driver):
                found.add(("bank" if self.is_block(driver) else "macro", f"{driver}/{driver_pin}"))
            else:
                found |= self.startpoints(driver)
        self.backward[name] = frozenset(found)
        return self.backward[name]


def is_scan(kind, point):
    if kind == "output port":
        return bool(SCAN_PORTS.match(point))
    return base_pin(point.split("/")[-1]) in SCAN_PINS


def classify(level, starts, direct, logic, ends):
    # Take scan links by the pins that the buffer reaches through repeaters, the rest by the whole cones
    if direct and not logic and all(is_scan(*end) for end in direct):
        return "scan links"
    if any(is_scan(*end) for end in direct):
        return "scan links and functional paths"
    functional = [(kind, point) for kind, point in ends if not is_scan(kind, point)]
    if functional and all(base_pin(point.split("/")[-1]) in ENABLE_PINS for _, point in functional):
        return "scan enable"
    if level == "amu_top":
        if any(kind == "bank" for kind, _ in functional):
            return "top to bank"
        if any(kind == "bank" for kind, _ in starts):
            return "bank to top"
        if any(kind == "input port" for kind, _ in starts):
            return "port inputs"
        if starts and ends:
            return "functional paths inside the top"
        return "other"
    if any(kind == "input port" for kind, _ in starts):
        return "inputs from the bank's ports"
    if any(kind == "macro" for kind, _ in functional):
        return "paths into macro pins"
    if starts and ends:
        return "functional paths inside the bank"
    return "other"


def read_slacks(path):
    slacks = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 2:
                    raise ValueError
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not slacks:
        raise InputError(f"{path}: no slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the level")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty of the cells and macros")
    parser.add_argument("--endpoints", help="write each group's endpoints to this file")
    parser.add_argument("--slacks", nargs=2, metavar=("ESTIMATE", "EXTRACTED"),
                        help="endpoint hold slacks (pin and ns a line) from placement estimates and from extraction")
    parser.add_argument("--near", type=float, default=40.0,
                        help="estimate in ps under which an endpoint counts as near")
    args = parser.parse_args()

    try:
        # Read the inputs
        for path in [args.netlist] + args.liberty + (args.slacks or []):
            need(path)
        log(f"reading {args.netlist}")
        netlist = read_netlist(args.netlist)
        if netlist.module not in GROUPS:
            raise InputError(f"{args.netlist}: module {netlist.module} has no group table here")
        log(f"reading {len(args.liberty)} Liberty files")
        cells, _ = read_liberty(args.liberty)
        graph = Graph(netlist, cells)
        cones = Cones(graph)
        level = netlist.module

        holds = sorted(name for name in netlist.instances if HOLD.match(name))
        if not holds:
            raise InputError(f"{args.netlist}: no hold buffer (hold<N>)")
        spares = sum(1 for name in netlist.instances if is_spare(name))
        log(f"{level}: {len(holds)} hold buffers; {spares} spare cells, counted in no group")
        odd = [name for name in holds if not graph.is_repeater(name) or len(graph.outputs[name]) != 1]
        if odd:
            raise InputError(f"{len(odd)} hold buffers are not single-input buffers, "
                             f"first {odd[0]} ({graph.cell(odd[0])})")

        # Trace each buffer back to its chain's driver and on to its endpoints
        groups = defaultdict(lambda: {"buffers": 0, "area": 0.0, "chains": 0, "endpoints": set(),
                                      "behind logic": set(), "drivers": defaultdict(int)})
        for name in holds:
            net = graph.inputs[name][0][1]
            driver = graph.driver.get(net, (None,))[0]
            head = not (driver and HOLD.match(driver))
            while driver and graph.is_repeater(driver):
                driver = graph.driver.get(graph.inputs[driver][0][1], (None,))[0]
            if driver is None:
                raise InputError(f"the chain of {name} has no driver")
            starts = cones.startpoints(name)
            ends = cones.endpoints(name)
            direct, logic = cones.direct(name)
            group = classify(level, starts, direct, logic, ends)
            entry = groups[group]
            entry["buffers"] += 1
            entry["area"] += cells[graph.cell(name)]["area"]
            entry["chains"] += head
            entry["endpoints"] |= direct
            if logic:
                entry["behind logic"] |= ends - direct
            entry["drivers"][driver_kind(graph, cones, driver)] += 1

        # Print the groups
        area_total = sum(entry["area"] for entry in groups.values())
        rows = []
        for group in GROUPS[level]:
            if group not in groups:
                rows.append([group, 0, "0.00", "", 0, 0, 0, ""])
                continue
            entry = groups[group]
            counted = sorted(entry["drivers"].items(), key=lambda item: -item[1])
            drivers = ", ".join(f"{kind} {count}" for kind, count in counted)
            rows.append([group, entry["buffers"], f"{entry['area']:.2f}", f"{100 * entry['area'] / area_total:.1f}%",
                         entry["chains"], len(entry["endpoints"]), len(entry["behind logic"] - entry["endpoints"]),
                         drivers])
        reached = set().union(*(entry["endpoints"] for entry in groups.values()))
        behind = set().union(*(entry["behind logic"] for entry in groups.values())) - reached
        loaded = sorted(point for _, point in reached | behind if is_spare(point.split("/")[0]))
        if loaded:
            raise InputError(f"{len(loaded)} hold buffers reach a spare cell, first {loaded[0]}")
        chains = sum(entry["chains"] for entry in groups.values())
        rows.append(["all", len(holds), f"{area_total:.2f}", "100.0%", chains, len(reached), len(behind), ""])
        table(f"Hold buffers of {level} by group (area in um2, endpoints reached through repeaters alone and "
              f"further behind logic, the chains' drivers past other repeaters)",
              ["Group", "Buffers", "Area", "Share", "Chains", "Endpoints", "Behind logic", "Drivers"], rows)
        unknown = [group for group in groups if group not in GROUPS[level]]
        if unknown:
            raise InputError(f"groups outside the table: {unknown}")

        if args.endpoints:
            with open(args.endpoints, "w") as handle:
                for group in GROUPS[level]:
                    for kind, point in sorted(groups[group]["endpoints"]) if group in groups else []:
                        handle.write(f"{group.replace(' ', '_')}\t{kind.replace(' ', '_')}\t{point}\n")
            log(f"wrote the endpoints to {args.endpoints}")

        if args.slacks:
            compare_slacks(level, groups, *args.slacks, args.near)
    except InputError as error:
        print(f"FAIL  hold groups: {error}")
        return 1
    log("done")
    return 0


def driver_kind(graph, cones, name):
    if name == "":
        return "port"
    if graph.is_register(name):
        return "register"
    if graph.is_gate(name):
        return "clock gate"
    if graph.is_macro(name):
        return "bank" if cones.is_block(name) else "macro"
    return "logic"


def compare_slacks(level, groups, estimate_path, extracted_path, near):
    log(f"reading {estimate_path} and {extracted_path}")
    estimate = read_slacks(estimate_path)
    extracted = read_slacks(extracted_path)
    rows = []
    missing = []
    for group in GROUPS[level]:
        if group not in groups:
            continue
        changes = []
        for _, point in groups[group]["endpoints"]:
            if point in estimate and point in extracted:
                changes.append((extracted[point] - estimate[point], estimate[point], extracted[point], point))
            else:
                missing.append(point)
        if not changes:
            rows.append([group, 0, "", "", 0, "", "", "", "", ""])
            continue
        close = [change for change in changes if change[1] < near * 1e-3]
        worst = min(changes)
        row = [group, len(changes), f"{1e3 * sum(change[0] for change in changes) / len(changes):+.1f}",
               f"{1e3 * worst[0]:+.1f}", len(close)]
        if close:
            row += [f"{1e3 * sum(change[0] for change in close) / len(close):+.1f}", f"{1e3 * min(close)[0]:+.1f}"]
        else:
            row += ["", ""]
        row += [f"{1e3 * min(change[1] for change in changes):.1f}",
                f"{1e3 * min(change[2] for change in changes):.1f}", min(close)[3] if close else worst[3]]
        rows.append(row)
    table(f"Hold slack at the endpoints of each group, extracted against the placement estimate (ps; near: "
          f"endpoints estimated under {near:g} ps)",
          ["Group", "Endpoints", "Mean change", "Worst change", "Near", "Mean near", "Worst near", "Least estimate",
           "Least extracted", "Worst at (near if any)"], rows)
    if missing:
        raise InputError(f"{len(missing)} endpoints have no slack in one of the two tables, first {missing[0]}")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power of one level by kind, unit, clock gate and register-file port."""

import argparse
import gzip
import json
import os
import re
import sys
from collections import defaultdict

from spares import is_spare

TAG = "power-breakdown"
NAME = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"
TOKEN = re.compile(NAME + r"|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PHYSICAL = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_|DECAP_)")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
KIND_NAMES = [
    ("hold buffer", re.compile(r"^(hold\d+|port_hold\d+_\d+)$")),
    ("port buffer", re.compile(r"^(input|output)\d+$|^(input|output)_")),
    ("setup repair", re.compile(r"^(rebuffer|remap|split|clone|gate_clone|sizeup)\d+$")),
    ("slew and load repair", re.compile(r"^load_slew\d+$")),
    ("long wire", re.compile(r"^(max_length|wire)\d+$")),
    ("tie", re.compile(r"^tie")),
]
SCAN_PINS = {"SI", "SE", "scan_in", "scan_en"}

# Units of the bank
# Each named instance belongs to the first unit whose pattern matches it. Clock gates keep the unit of
# their RTL instance for tracing, and their power goes to the clock gates.
BANK_UNITS = [
    ("data array, register files", r"u_memory\.g_data\[\d+\]\.u_sram\.u_macro$"),
    ("lock table register file", r"u_memory\.u_lock\.u_macro$"),
    ("data array, logic", r"u_memory\."),
    ("lock", r"u_lock\."),
    ("ALU", r"u_alu\."),
    ("wait buffer", r"u_wait\."),
    ("response", r"u_response\."),
    ("forwarding registers", r"(near|far)_\w+|u_(near|far)_gate\."),
    ("input stage", r"(reset_n|link_\w+|credit_return|park_timeout|handoff_limit|b[12]_\w+)(\[\d+\])?\$"
                    r"|u_b[12]_gate\."),
]
BANK_ALU_OPERANDS = r"(b2_(read_word|addend|store|add|swap|wide|half|near_word|far_word)|near_data|far_data)$"
BANK_LOCK_INPUTS = (r"(b2_(read_row|near_row|far_row|acquire|exec|parked|match|line|word|host|half|wide)"
                    r"|near_row|far_row|park_timeout|handoff_limit|u_wait\..*)$")
BANK_WAIT_OUTPUTS = r"(u_wait\..*|b2_match)$"

# Units of the top
TOP_UNITS = [
    ("banks (own runs)", r"u_bank\d+$"),
    ("port buffers", r"g_port\[\d+\]\.u_port_buffer\."),
    ("link registers", r"g_bank\[\d+\]\.u_bank_arbiter\.link_\w+(\[\d+\])?\$"),
    ("crossbars and arbiters", r"g_bank\[\d+\]\.u_bank_arbiter\."),
    ("response buffers", r"g_response\[\d+\]\.u_response_buffer\."),
    ("output arbiters", r"g_output\[\d+\]\.u_output_arbiter\."),
    ("AHB slave", r"u_ahb_slave\."),
    ("configuration and event pipes", r"u_(config|event)_pipe\."),
    ("reset", r"(u_reset_sync\.|bank_rst_n)"),
]

LEVELS = {
    "amu_bank": {
        "units": BANK_UNITS,
        # Logic whose loads are all in one unit goes to the unit named here, or to its sources.
        "owners": {
            "data array, register files": "data array, logic",
            "lock table register file": "data array, logic",
            "input stage": "sources",
            "forwarding registers": "sources",
            "output port": "sources",
        },
        "source_owners": {
            "data array, register files": "data array, logic",
            "lock table register file": "data array, logic",
        },
        "home": "input stage",
        "glue": [],
        # The ALU and the lock hold no register. The ALU is the logic driven by its operands alone, and the
        # lock takes the rest of the execute stage that loads several units.
        "source_rules": [("ALU", BANK_ALU_OPERANDS, "all"), ("wait buffer", BANK_WAIT_OUTPUTS, "all"),
                         ("lock", BANK_LOCK_INPUTS, "any")],
        "groups": ["input stage", "forwarding registers", "lock", "ALU", "wait buffer", "response",
                   "data array, logic", "data array, register files", "lock table register file"],
    },
    "amu_top": {
        "units": TOP_UNITS,
        "owners": {
            "link registers": "crossbars and arbiters",
            "banks (own runs)": "sources",
            "output port": "sources",
            "reset": "sources",
        },
        "source_owners": {"banks (own runs)": "response buffers"},
        "home": None,
        "source_rules": [],
        # Glue in amu_top itself: head routing, grants and pops between the port buffers and the arbiters
        "glue": [("crossbars and arbiters", {"crossbars and arbiters", "link registers", "port buffers"}),
                 ("output arbiters", {"output arbiters", "response buffers"})],
        "groups": ["port buffers", "crossbars and arbiters", "link registers", "response buffers",
                   "output arbiters", "AHB slave", "configuration and event pipes", "reset",
                   "banks (own runs)"],
    },
}


class InputError(Exception):
    pass


def log(message):
    print(f"{TAG}: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    return path


def plain(name):
    return name[1:] if name.startswith("\\") else name


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# Netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}

    def direction(self, cells, instance, pin):
        cell = self.instances[instance][0]
        pins = cells[cell]["pins"]
        return pins.get(pin) or pins.get(base_pin(pin))


def read_netlist(path):
    with open(need(path)) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    netlist = Netlist(path)
    statement = []
    for token in TOKEN.findall(text):
        statement.append(token)
        if token in (";", "endmodule"):
            read_statement(netlist, statement)
            statement = []
    if netlist.module is None or not netlist.instances:
        raise InputError(f"{path}: no module with instances")
    if statement:
        raise InputError(f"{path}: unfinished statement at the end: {' '.join(statement[:6])}")
    return netlist


def read_statement(netlist, tokens):
    head = tokens[0]
    text = " ".join(tokens[:8])
    if head == "module":
        netlist.module = plain(tokens[1])
    elif head == "endmodule":
        pass
    elif head in ("input", "output", "inout", "wire"):
        names = tokens[1:-1]
        width = None
        if names and names[0] == "[":
            if len(names) < 5 or names[2] != ":" or names[4] != "]":
                raise InputError(f"{netlist.path}: cannot read declaration '{text}'")
            width = (int(names[1]), int(names[3]))
            names = names[5:]
        for name in (plain(token) for token in names if token != ","):
            if head == "wire":
                continue
            if width is None:
                netlist.ports[name] = head
                continue
            low, high = min(width), max(width)
            for bit in range(low, high + 1):
                netlist.ports[f"{name}[{bit}]"] = head
    elif re.fullmatch(NAME, head) and len(tokens) > 4 and tokens[2] == "(" and tokens[-2] == ")":
        read_instance(netlist, tokens)
    else:
        raise InputError(f"{netlist.path}: cannot read statement '{text}'")


def read_instance(netlist, tokens):
    cell, name = tokens[0], plain(tokens[1])
    pins = {}
    index = 3
    end = len(tokens) - 2
    while index < end:
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != "." or tokens[index + 2] != "(":
            raise InputError(f"{netlist.path}: cannot read a pin of {name} at '{' '.join(tokens[index:index + 5])}'")
        pin = tokens[index + 1]
        index += 3
        nets = []
        while tokens[index] != ")":
            if tokens[index] not in ("{", "}", ","):
                nets.append(plain(tokens[index]))
            index += 1
        index += 1
        if len(nets) == 1:
            pins[pin] = nets[0]
        else:
            for bit, net in enumerate(reversed(nets)):
                pins[f"{pin}[{bit}]"] = net
    netlist.instances[name] = (cell, pins)


# Liberty

def read_liberty(paths):
    cells = {}
    units = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(need(path), "rt") as handle:
            read_library(path, handle, cells, units)
    if not cells:
        raise InputError("no Liberty cell read")
    return cells, units


def read_library(path, handle, cells, units):
    stack = []
    cell = None
    voltage = capacitance = None
    pending = ""
    for line in handle:
        line = pending + line.strip()
        if line.endswith("\\"):
            pending = line[:-1]
            continue
        pending = ""
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if group:
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append((kind, argument))
            if kind == "cell":
                cell = {"pins": {}, "area": 0.0, "clock": set(), "energy": defaultdict(list), "library": path}
                cells[argument] = cell
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                cell["pins"].setdefault(argument, None)
            line = line[group.end():]
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?\s*$", line)
        if attribute and stack:
            key, value = attribute.group(1), attribute.group(2).strip()
            where = stack[-1]
            if key == "voltage_unit" and len(stack) == 1:
                number = re.match(r"[\d.]+", value).group(0)
                voltage = float(number) * {"V": 1.0, "mV": 1e-3}[value[len(number):]]
            elif key == "area" and where[0] == "cell":
                cell["area"] = float(value)
            elif key == "direction" and where[0] in ("pin", "bus") and len(stack) == 3:
                cell["pins"][where[1]] = value
            elif key == "clock" and value == "true" and where[0] in ("pin", "bus"):
                cell["clock"].add(where[1])
        load = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
        if load:
            capacitance = float(load.group(1)) * {"pf": 1e-12, "ff": 1e-15}[load.group(2).lower()]
        values = re.match(r"values\s*\(\s*(.*)\)\s*;?", line)
        if values and len(stack) >= 5 and stack[-2][0] == "internal_power" and stack[-3][0] == "pin":
            numbers = [float(number) for number in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", values.group(1))]
            cell["energy"][stack[-3][1]].append((stack[-1][0], numbers))
        for _ in range(line.count("}")):
            if stack:
                closed = stack.pop()
                if closed[0] == "cell":
                    cell = None
    if voltage and capacitance:
        units[path] = voltage * voltage * capacitance


# Sign-off tables

def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise InputError(f"{path}:1: unexpected header '{header}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: total {total} is not the sum of its parts")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def read_activity(path):
    rates = {}
    trailer = 0
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            # Skip the loop that applies the table
            if trailer:
                trailer += line.count("{") - line.count("}")
                continue
            match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\n?', line)
            if match:
                try:
                    rate, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                rates[match.group(1).replace("\\[", "[").replace("\\]", "]")] = (rate, duty)
            elif line.startswith("foreach "):
                trailer = line.count("{") - line.count("}")
                if trailer <= 0:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            elif line.strip():
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if trailer:
        raise InputError(f"{path}: unbalanced braces at the end")
    if not rates:
        raise InputError(f"{path}: no activity")
    return rates


def read_report(path):
    with open(need(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "period_ns", "placed_cells"]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return report


# Connectivity

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                if PHYSICAL.match(name):
                    continue
                raise InputError(f"{netlist.path}: no Liberty for {cell} of {name}")
            for pin, net in pins.items():
                direction = netlist.direction(cells, name, pin)
                if direction == "output":
                    if net in self.driver:
                        raise InputError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                    self.inputs[name].append((pin, net))
                else:
                    raise InputError(f"{netlist.path}: pin {pin} of {cell} has direction {direction}")
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    def cell(self, name):
        return self.netlist.instances[name][0]

    def is_register(self, name):
        cell = self.cells.get(self.cell(name))
        return bool(cell and cell["clock"]) and not self.is_gate(name) and not self.is_macro(name)

    def is_gate(self, name):
        return self.cell(name).startswith("ICG")

    def is_macro(self, name):
        return "_ASAP7_" not in self.cell(name)

    def is_repeater(self, name):
        cell = self.cell(name)
        return bool(BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and len(self.inputs[name]) == 1

    def clock_network(self, root):
        cells = set()
        nets = [root]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads[net]:
                if name and self.is_repeater(name):
                    cells.add(name)
                    nets.extend(self.outputs[name])
                elif name and self.is_gate(name) and pin == "CLK":
                    nets.extend(self.outputs[name])
        return cells

    def clock_source(self, net, tree):
        # Walk back from a clock pin through the tree's repeaters to a gate or a port
        while True:
            name, pin = self.driver.get(net, (None, None))
            if name is None:
                return ("undriven", net)
            if name == "":
                return ("port", pin)
            if self.is_gate(name):
                return ("gate", name)
            if name in tree or self.is_repeater(name):
                net = self.inputs[name][0][1]
                continue
            return ("logic", name)


# Kinds and units

def kind_of(graph, name, clock_tree):
    if PHYSICAL.match(name):
        return "physical"
    if is_spare(name):
        return "spare"
    if name in clock_tree:
        return "clock tree"
    for kind, pattern in KIND_NAMES:
        if pattern.match(name):
            return kind
    if graph.is_macro(name):
        return "macro"
    if graph.is_gate(name):
        return "clock gate"
    if graph.is_register(name):
        return "register"
    if name.startswith("_"):
        return "logic"
    return "other"


def named_unit(level, name):
    for unit, pattern in LEVELS[level]["units"]:
        if re.match(pattern, name):
            return unit
    return None


def role(name):
    return re.sub(r"(\[\d+\])*(\$\S*)?$", "", name)


class Attribution:
    """Units of the logic that carries no RTL name, from the units that it loads and that drive it."""

    def __init__(self, level, graph, kinds):
        self.level = level
        self.config = LEVELS[level]
        self.graph = graph
        self.kinds = kinds
        self.transparent = {name for name, kind in kinds.items()
                            if kind not in ("register", "clock gate", "macro", "clock tree", "physical", "spare")
                            and named_unit(level, name) is None}
        self.role_units = {"input port": "input port"}
        self.sink_memo = {}
        self.source_memo = {}

    def sinks(self, name):
        if name in self.sink_memo:
            return self.sink_memo[name]
        self.sink_memo[name] = frozenset()
        found = set()
        for net in self.graph.outputs[name]:
            for load, pin in self.graph.loads[net]:
                if load == "":
                    found.add("output port")
                elif load in self.transparent:
                    found |= self.sinks(load)
                elif base_pin(pin) in SCAN_PINS or self.kinds.get(load) == "clock tree":
                    continue
                else:
                    found.add(named_unit(self.level, load) or f"unnamed {load}")
        self.sink_memo[name] = frozenset(found)
        return self.sink_memo[name]

    def sources(self, name):
        if name in self.source_memo:
            return self.source_memo[name]
        self.source_memo[name] = frozenset()
        found = set()
        for _, net in self.graph.inputs[name]:
            driver = self.graph.driver.get(net, (None, None))[0]
            if driver is None:
                continue
            if driver == "":
                found.add("input port")
            elif driver in self.transparent:
                found |= self.sources(driver)
            else:
                source = role(driver)
                self.role_units.setdefault(source, named_unit(self.level, driver) or f"unnamed {driver}")
                found.add(source)
        self.source_memo[name] = frozenset(found)
        return self.source_memo[name]

    def unit(self, name):
        config = self.config
        sinks = self.sinks(name)
        sources = self.sources(name)
        units = {config["source_owners"].get(self.role_units[item], self.role_units[item]) for item in sources}
        units.discard("input port")

        # Take the unit of the loads, or of the sources where the loads only register another unit's result
        if not sinks:
            return "scan repeaters", "loads"
        owners = {config["owners"].get(sink, sink) for sink in sinks}
        if len(owners) == 1 and "sources" not in owners:
            return owners.pop(), "loads"
        if len(sinks) == 1:
            sink = next(iter(sinks))
            others = units - {sink, config["home"]}
            if len(others) == 1:
                return others.pop(), "sources"
            if sink in dict(config["units"]):
                return sink, "loads"

        # Take logic that loads several units by what drives it
        for unit, pattern, mode in config["source_rules"]:
            matched = [bool(re.match(pattern, item)) for item in sources]
            if matched and (all(matched) if mode == "all" else any(matched)):
                return unit, "sources"
        if len(units) == 1:
            return units.pop(), "sources"
        for unit, allowed in config["glue"]:
            if sinks <= allowed:
                return unit, "loads"
        return None, "none"


# Tables

def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                    for index, (cell, width) in enumerate(zip(header, widths))))
    print(line)
    for row in rows:
        print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))
    print(line)


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def sign_off_kinds(report, rows, graph, macro_mw):
    figures = report["figures"]
    total = figures["power_mw"]
    keys = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw"),
            ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
            ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]
    lines = [[label, f"{figures[key]:.3f}", share(figures[key], total)] for label, key in keys]
    lines.append(["total (power_mw)", f"{total:.3f}", "100.0%"])
    table(f"Power by kind as sign-off reports it ({report.get('name')}, mW)", ["Kind", "mW", "Share"], lines)

    # Check the figures against the instance table
    macros = [name for name in rows if name in graph.netlist.instances and graph.is_macro(name)]
    macro_view = sum(rows[name][4] for name in macros) * 1e3
    cells = sum(row[4] for name, row in rows.items() if name not in macros) * 1e3
    parts = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    split = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    added = figures["macro_power_mw"] - macro_view
    print(f"instances: {len(rows)} rows, {cells:.3f} mW in cells and {macro_view:.3f} mW in the views of "
          f"{len(macros)} macros")
    print(f"clock + sequential + combinational = {split:.3f} mW against {cells:.3f} mW of cells in the table")
    print(f"macro_power_mw - the macros' views = {added:.3f} mW added by sign-off"
          + (f" ({added / len(macros):.3f} mW a macro)" if macros else ""))
    print(f"internal + switching + leakage = {parts:.3f} mW, + {added:.3f} mW added = {parts + added:.3f} mW "
          f"against power_mw {total:.3f}")
    problems = []
    if abs(split - cells) > 1e-3 * max(cells, 1e-3):
        problems.append("clock, sequential and combinational do not add up to the cells of the table")
    if abs(parts + added - total) > 1e-3 * total:
        problems.append("internal, switching, leakage and the macro addition do not add up to power_mw")
    if macro_mw is not None and macros and abs(added / len(macros) - macro_mw) > 1e-6:
        problems.append(f"sign-off added {added / len(macros):.4f} mW a macro, not the {macro_mw} mW given")
    return macros, added, problems


def unit_tables(level, graph, rows, kinds, report, added):
    # Place each instance in a unit
    attribution = Attribution(level, graph, kinds)
    groups = {}
    how = defaultdict(lambda: defaultdict(int))
    unplaced = defaultdict(list)
    for name in rows:
        kind = kinds.get(name, "physical" if PHYSICAL.match(name) else None)
        if kind is None:
            raise InputError(f"instance {name} of the power table is not in the netlist")
        if kind == "physical":
            group = "physical (taps, fill)"
        elif kind in ("clock tree", "clock gate", "hold buffer", "port buffer", "spare"):
            group = {"clock tree": "clock tree", "clock gate": "clock gates", "hold buffer": "hold buffers",
                     "port buffer": "port (I/O) buffers", "spare": "spare cells"}[kind]
        else:
            group = named_unit(level, name)
            if group:
                how[group]["by name"] += 1
            else:
                group, reason = attribution.unit(name)
                if group is None:
                    sinks = ", ".join(sorted(attribution.sinks(name))) or "scan pins only"
                    unplaced[sinks].append(name)
                    group = "no group"
                else:
                    how[group][f"by {reason}"] += 1
        groups[name] = group
    missing = [name for name in graph.netlist.instances if name not in rows and not PHYSICAL.match(name)]
    if missing:
        raise InputError(f"{len(missing)} instances of the netlist have no row in the power table, "
                         f"first {missing[0]}")

    # Add up the units
    order = LEVELS[level]["groups"] + ["clock tree", "clock gates", "hold buffers", "port (I/O) buffers",
                                       "scan repeaters", "no group", "spare cells", "physical (taps, fill)"]
    repairs = ("setup repair", "slew and load repair", "long wire")
    totals = {group: [0, 0, 0, 0, 0.0, 0.0, 0.0, 0.0] for group in order}
    for name, group in groups.items():
        cell, internal, switching, leakage, total = rows[name]
        entry = totals.setdefault(group, [0, 0, 0, 0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += kinds.get(name) == "register"
        entry[2] += kinds.get(name) == "logic"
        entry[3] += kinds.get(name) in repairs
        entry[4] += internal
        entry[5] += switching
        entry[6] += leakage
        entry[7] += total
    level_total = report["figures"]["power_mw"] * 1e-3
    instances_total = sum(row[4] for row in rows.values())
    lines = []
    for group in order:
        count, registers, logic, repair, internal, switching, leakage, total = totals[group]
        if group == "physical (taps, fill)" and total == 0:
            lines.append([group, count, "", "", "", "0", "0", "0", "0", ""])
            continue
        lines.append([group, count, registers, logic, repair, milliwatts(internal), milliwatts(switching),
                      milliwatts(leakage), milliwatts(total), share(total, level_total)])
    sums = [sum(entry[index] for entry in totals.values()) for index in range(8)]
    grouped = sums[7]
    lines.append(["instances"] + sums[:4] + [milliwatts(value) for value in sums[4:]] + [share(grouped, level_total)])
    if added:
        label = "added by sign-off to the macros" if level == "amu_bank" else "banks, each its own run's power_mw"
        lines.append([label, "", "", "", "", "", "", "", milliwatts(added * 1e-3), share(added * 1e-3, level_total)])
    lines.append(["level (power_mw)", "", "", "", "", "", "", "", milliwatts(level_total), "100.0%"])
    table(f"Power by unit ({level}, mW; logic is synthesized, repair is setup, slew and wire repair)",
          ["Unit", "Cells", "Regs", "Logic", "Repair", "Internal", "Switching", "Leakage", "Total", "Share"], lines)
    if abs(grouped - instances_total) > 1e-12 + 1e-9 * instances_total:
        raise InputError(f"the units add up to {grouped * 1e3:.6f} mW, "
                         f"the instances to {instances_total * 1e3:.6f} mW")
    print(f"units add up to the instances' {instances_total * 1e3:.3f} mW")

    lines = []
    for group in order:
        if group in how:
            lines.append([group] + [how[group].get(key, 0) for key in ("by name", "by loads", "by sources")])
    table("Instances placed in their unit by name, by the units they load, or by the units that drive them",
          ["Unit", "Name", "Loads", "Sources"], lines)

    if unplaced:
        print()
        print(f"{sum(len(names) for names in unplaced.values())} instances fall into no group:")
        for sinks, names in sorted(unplaced.items(), key=lambda item: -len(item[1])):
            power = sum(rows[name][4] for name in names)
            print(f"  {len(names):6d}  {milliwatts(power)} mW  loading {sinks}  (first {names[0]})")
    return groups


def kind_table(rows, kinds, level_total):
    totals = defaultdict(lambda: [0, 0.0])
    for name, row in rows.items():
        kind = kinds.get(name, "physical")
        totals[kind][0] += 1
        totals[kind][1] += row[4]
    order = ["register", "clock gate", "macro", "logic", "setup repair", "slew and load repair", "long wire", "tie",
             "hold buffer", "port buffer", "clock tree", "other", "spare", "physical"]
    lines = [[kind, totals[kind][0], milliwatts(totals[kind][1]), share(totals[kind][1], level_total)]
             for kind in order if kind in totals]
    table("Instances by cell kind (mW)", ["Kind", "Cells", "Total", "Share"], lines)


def flavour_table(rows, level_total):
    # Leakage and total by threshold voltage, from the cell name's suffix
    totals = defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in rows.items():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", row[0])
        flavour = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[match.group(1)] if match else "macros and blocks"
        if is_spare(name):
            flavour = "spare cells (LVT)"
        totals[flavour][0] += 1
        totals[flavour][1] += row[3]
        totals[flavour][2] += row[4]
    lines = [[flavour, totals[flavour][0], milliwatts(totals[flavour][1]), milliwatts(totals[flavour][2]),
              share(totals[flavour][2], level_total)]
             for flavour in ["LVT", "RVT", "SLVT", "macros and blocks", "spare cells (LVT)"] if flavour in totals]
    table("Instances by threshold voltage (mW)", ["Flavour", "Cells", "Leakage", "Total", "Share"], lines)


def gate_tables(level, graph, rows, activity, clock_tree, root):
    # Trace each clock pin back to a gate or the clock port
    flops = [name for name in graph.netlist.instances if graph.is_register(name) and not is_spare(name)]
    clocked = defaultdict(list)
    undecided = []
    for name in flops + [name for name in graph.netlist.instances if graph.is_macro(name)]:
        cell = graph.cells[graph.cell(name)]
        for pin in sorted(cell["clock"]):
            net = graph.netlist.instances[name][1].get(pin)
            if net is None:
                continue
            source = graph.clock_source(net, clock_tree)
            if source[0] == "port" and source[1] == root:
                clocked["ungated"].append((name, pin))
            elif source[0] == "gate":
                clocked[source[1]].append((name, pin))
            else:
                undecided.append((name, pin, source))
    if undecided:
        name, pin, source = undecided[0]
        raise InputError(f"{len(undecided)} clock pins reach neither {root} nor a clock gate, first {name}/{pin} "
                         f"from {source[0]} {source[1]}")
    flop_set = set(flops)
    behind = [name for key, pins in clocked.items() if key != "ungated" for name, _ in pins]
    gated = sum(1 for name in behind if name in flop_set)
    ungated = sum(1 for name, _ in clocked["ungated"] if name in flop_set)
    macro_pins_gated = len(behind) - gated
    macro_pins = sum(len(pins) for pins in clocked.values()) - len(flops)
    gated_power = sum(rows[name][4] for name in behind if name in flop_set)
    ungated_power = sum(rows[name][4] for name, _ in clocked["ungated"] if name in flop_set)
    print()
    print(f"Clock-gate coverage: {gated} of {len(flops)} registers ({share(gated, len(flops))}) are clocked "
          f"through a clock gate, {ungated} straight from the tree")
    print(f"register power: {milliwatts(gated_power)} mW behind gates, {milliwatts(ungated_power)} mW ungated; "
          f"macro clock pins behind a gate: {macro_pins_gated} of {macro_pins}")

    by_unit = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for key, pins in clocked.items():
        for name, _ in pins:
            if name in flop_set:
                entry = by_unit[named_unit(level, name) or "no unit"]
                entry[key == "ungated"] += 1
                entry[2 + (key == "ungated")] += rows[name][4]
    lines = [[unit, gated_count, ungated_count, milliwatts(gated_mw), milliwatts(ungated_mw)]
             for unit, (gated_count, ungated_count, gated_mw, ungated_mw) in sorted(by_unit.items())]
    table("Registers by unit, behind a clock gate or not (mW)",
          ["Unit", "Gated", "Ungated", "Gated mW", "Ungated mW"], lines)

    lines = []
    clock_rate = activity.get(root, (None, None))[0]
    weighted = 0.0
    for gate in sorted(key for key in clocked if key != "ungated"):
        rates = [activity.get(f"{gate}.{pin}") for pin in ("CLK", "GCLK", "ENA")]
        if None in rates:
            raise InputError(f"no activity for the pins of {gate}")
        (clk, _), (gclk, _), (_, enable) = rates
        if clk <= 0:
            raise InputError(f"{gate}.CLK does not toggle in the workload")
        registers = sum(1 for name, _ in clocked[gate] if name in flop_set)
        weighted += registers * gclk / clk
        power = sum(rows[name][4] for name, _ in clocked[gate])
        lines.append([gate, registers, f"{gclk / clk:.3f}", f"{enable:.3f}", milliwatts(power)])
    if lines:
        table("Clock gates: registers, share of cycles open (GCLK over CLK toggles), enable duty, "
              "register power (mW)", ["Gate", "Regs", "Open", "ENA duty", "Regs mW"], lines)
        print(f"gated registers see the clock in {weighted / gated:.3f} of the cycles on average "
              f"(the clock toggles at {clock_rate:.5g} /s)")
    return clocked


def macro_table(graph, rows, activity, energy_units):
    macros = sorted(name for name in graph.netlist.instances
                    if graph.is_macro(name) and {"rclk", "wclk"} <= set(graph.cells[graph.cell(name)]["pins"]))
    lines = []
    sums = defaultdict(float)
    for name in macros:
        cell = graph.cells[graph.cell(name)]
        joules = energy_units.get(cell["library"])
        if joules is None:
            raise InputError(f"{cell['library']} gives no voltage or capacitance unit, so its energy is unknown")
        # Charge each clock edge and keep the edges of enabled cycles
        ports = []
        for clock, enable in (("rclk", "ren_in"), ("wclk", "wen_in")):
            tables = cell["energy"].get(clock, [])
            values = {value for _, numbers in tables for value in numbers}
            if not tables or len(values) != 1:
                raise InputError(f"{graph.cell(name)}/{clock}: the energy per edge is not one value "
                                 f"({sorted(values)})")
            edge = values.pop() * joules
            clock_activity = activity.get(f"{name}.{clock}")
            enable_activity = activity.get(f"{name}.{enable}")
            if clock_activity is None or enable_activity is None:
                raise InputError(f"no activity for {name}.{clock} or {name}.{enable}")
            power = edge * clock_activity[0]
            kept = power * enable_activity[1]
            ports.append((edge, power, enable_activity[1], kept))
        cell_row = rows[name]
        clock_power = sum(port[1] for port in ports)
        kept_power = sum(port[3] for port in ports)
        sums["view"] += cell_row[4]
        sums["clock"] += clock_power
        sums["kept"] += kept_power
        lines.append([name, milliwatts(cell_row[4]), milliwatts(clock_power), share(clock_power, cell_row[4]),
                      f"{ports[0][2]:.3f}", f"{ports[1][2]:.3f}", milliwatts(kept_power),
                      milliwatts(clock_power - kept_power)])
    if not lines:
        print()
        print("Register files: none at this level")
        return None
    edge_pj = ports[0][0] * 1e12
    table(f"Register files: clock-pin power ({edge_pj:.3f} pJ an edge on rclk and on wclk) and the part that gating "
          f"each port by its enable would leave (mW, estimate)",
          ["Macro", "View", "Clock pins", "Share", "ren duty", "wen duty", "Gated", "Saved"], lines)
    print(f"register files: {milliwatts(sums['clock'])} mW of {milliwatts(sums['view'])} mW in their views is on the "
          f"clock pins ({share(sums['clock'], sums['view'])}); gating each port by its enable would leave "
          f"{milliwatts(sums['kept'])} mW and save {milliwatts(sums['clock'] - sums['kept'])} mW")
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off report.json of the level")
    parser.add_argument("--instances", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off activity/activity.tcl")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the level")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty of the cells and macros")
    parser.add_argument("--clock", default="fab_clk", help="clock port")
    parser.add_argument("--macro-mw", type=float, help="power that sign-off adds to each macro (limits' macro_mw)")
    parser.add_argument("--bank-report", help="the bank's report.json, to check the top's macro power")
    args = parser.parse_args()

    try:
        # Read the inputs
        for path in [args.report, args.instances, args.activity, args.netlist] + args.liberty:
            need(path)
        log(f"reading {args.instances}")
        rows = read_instances(args.instances)
        log(f"reading {args.activity}")
        activity = read_activity(args.activity)
        log(f"{len(rows)} instances with power, {len(activity)} pins and ports with activity")
        log(f"reading {args.report}")
        report = read_report(args.report)
        log(f"reading {args.netlist}")
        netlist = read_netlist(args.netlist)
        if netlist.module not in LEVELS:
            raise InputError(f"{args.netlist}: module {netlist.module} has no unit table here")
        log(f"{netlist.module}: {len(netlist.instances)} instances, {len(netlist.ports)} port bits")
        log(f"reading {len(args.liberty)} Liberty files")
        cells, energy_units = read_liberty(args.liberty)

        # Sort the instances by kind
        graph = Graph(netlist, cells)
        clock_tree = graph.clock_network(args.clock)
        prefixes = defaultdict(int)
        for name in clock_tree:
            prefixes[re.sub(r"_*\d.*$", "", name)] += 1
        log(f"clock tree from {args.clock}: {len(clock_tree)} repeaters, named "
            + ", ".join(f"{prefix}* {count}" for prefix, count in sorted(prefixes.items())))
        kinds = {name: kind_of(graph, name, clock_tree) for name in netlist.instances}
        for name in rows:
            kinds.setdefault(name, "physical" if PHYSICAL.match(name) else None)
        others = [name for name, kind in kinds.items() if kind == "other"]
        if others:
            raise InputError(f"{len(others)} instances of no known kind, first {others[:3]}")

        # Print the tables
        macros, added, problems = sign_off_kinds(report, rows, graph, args.macro_mw)
        if args.bank_report:
            bank = read_report(args.bank_report)
            expected = bank["figures"]["power_mw"] * len(macros)
            print(f"{len(macros)} banks x {bank['figures']['power_mw']:.3f} mW = {expected:.3f} mW "
                  f"against macro_power_mw {report['figures']['macro_power_mw']:.3f}")
            if abs(expected - report["figures"]["macro_power_mw"]) > 1e-3 * expected:
                problems.append("the top's macro power is not its banks' power")
        kind_table(rows, kinds, report["figures"]["power_mw"] * 1e-3)
        flavour_table(rows, report["figures"]["power_mw"] * 1e-3)
        unit_tables(netlist.module, graph, rows, kinds, report, added)
        gate_tables(netlist.module, graph, rows, activity, clock_tree, args.clock)
        sums = macro_table(graph, rows, activity, energy_units)
        if sums and netlist.module == "amu_bank":
            level = report["figures"]["power_mw"] * 1e-3
            print(f"clock pins of the register files: {share(sums['clock'], level)} of the bank's power_mw; "
                  f"with the {added:.3f} mW that sign-off adds, the register files take "
                  f"{share(sums['view'] + added * 1e-3, level)}")
    except InputError as error:
        print(f"FAIL  power breakdown: {error}")
        return 1
    if problems:
        for problem in problems:
            print(f"FAIL  power breakdown: {problem}")
        return 1
    log("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())

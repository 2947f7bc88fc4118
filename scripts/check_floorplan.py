#!/usr/bin/env python3
"""Floorplan and spare cell check"""

import argparse
import os
import re
import sys

from spares import (FLOPS, KINDS, REASON, ROW_UM, TIE_LOW, PlanError, group_of, is_spare, kind_matches,
                    read_plan)

ROTATED = {"E", "W", "FE", "FW"}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}
PASSTHROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF|ICG)")
CLOCK_PORT = "fab_clk"
REACH_UM = {"bank": 20.0, "top": 30.0}


class ParseError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    for key in ("target_utilization", "utilization_limit", "macro_halo", "pin_layer", "max_routing_layer",
                "macro_master", "scan_chains", "aspect_ratio"):
        if key not in settings:
            raise ParseError(f"{path}: no setting {key}")
    return settings


def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    name, pin = fields[1], None
                    pins[name] = {}
                elif fields[0] == "SIZE" and name and pin is None:
                    match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                    if match:
                        sizes[name] = (float(match.group(1)), float(match.group(2)))
                elif fields[0] == "PIN" and name and len(fields) > 1:
                    pin = fields[1]
                    pins[name][pin] = {"use": "SIGNAL", "direction": None, "box": None}
                elif fields[0] == "OBS" and name:
                    pin = "OBS"
                elif fields[0] == "END" and len(fields) > 1 and pin and fields[1] == pin:
                    pin = None
                elif fields[0] == "END" and len(fields) == 1 and pin == "OBS":
                    pin = None
                elif fields[0] in ("USE", "DIRECTION") and pin and pin != "OBS" and len(fields) > 1:
                    pins[name][pin][fields[0].lower()] = fields[1].rstrip(";")
                elif fields[0] == "RECT" and pin and pin != "OBS":
                    x1, y1, x2, y2 = (float(v) for v in fields[1:5])
                    box = pins[name][pin]["box"]
                    if box:
                        x1, y1, x2, y2 = min(x1, box[0]), min(y1, box[1]), max(x2, box[2]), max(y2, box[3])
                    pins[name][pin]["box"] = (x1, y1, x2, y2)
    if not sizes:
        raise ParseError("no cell sizes in the LEF files")
    return sizes, pins


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
        found[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip().startswith("-")]
    return found


def transform(rect, origin, orient):
    (x1, y1, x2, y2), (x, y) = rect, origin
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "E": lambda a, b: (b, -a),
            "W": lambda a, b: (-b, a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
            "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}[orient]
    points = [turn(a, b) for a, b in corners]
    xs = [p[0] + x for p in points]
    ys = [p[1] + y for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    dbu = int(units.group(1))
    design = {"dbu": dbu, "die": tuple(int(v) for v in die.groups())}

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise ParseError(f"{path}: no ROW")
    design["rows"] = [tuple(int(v) for v in row) for row in rows]

    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in parts:
            raise ParseError(f"{path}: no {name} section")

    design["components"] = {}
    for statement in parts["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not match:
            raise ParseError(f"{path}: unreadable component: {statement[:60]}")
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
            "status": place.group(1) if place else None,
        }

    design["pins"] = {}
    for statement in parts["PINS"]:
        match = re.match(r"-\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not match:
            raise ParseError(f"{path}: unreadable pin: {statement[:60]}")
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "rect": None,
               "direction": direction.group(1) if direction else None}
        if layer and place:
            rect = tuple(int(layer.group(i)) for i in range(2, 6))
            pin["layer"] = layer.group(1)
            pin["rect"] = transform(rect, (int(place.group(2)), int(place.group(3))), place.group(4))
        design["pins"][match.group(1)] = pin

    design["nets"] = {}
    design["routed_layers"] = set()
    for statement in parts["NETS"]:
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise ParseError(f"{path}: unreadable net: {statement[:60]}")
        head = statement.split("+", 1)[0]
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    return design


def layer_number(name):
    match = re.match(r"^M(\d+)$", name or "")
    if not match:
        raise ParseError(f"not a metal layer: {name}")
    return int(match.group(1))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["location"]
    return x, y, x + round(width * dbu), y + round(height * dbu)


def check_outline(design, settings, sizes):
    dbu = design["dbu"]
    x1, y1, x2, y2 = design["die"]
    width, height = (x2 - x1) / dbu, (y2 - y1) / dbu
    ratio = width / height
    aspect = float(settings["aspect_ratio"])
    ok = width > height and abs(ratio - aspect) <= 0.5
    return ok, f"die {width:.3f} x {height:.3f} um, ratio {ratio:.2f} (about {aspect}), short edge to the west"


def check_utilization(design, settings, sizes):
    dbu = design["dbu"]
    heights = sorted({row[1] for row in design["rows"]})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    boxes = [(x, y, x + nx * sx, y + max(ny * sy, pitch)) for x, y, nx, ny, sx, sy in design["rows"]]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    used = spare_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            raise ParseError(f"no LEF size for {master}")
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        used += width * height
        if is_spare(name):
            spare_area += width * height
    utilization = used / core_area
    target = float(settings["target_utilization"])
    limit = float(settings["utilization_limit"])
    ok = target - 0.03 <= utilization <= limit
    return ok, (f"{100 * utilization:.1f}% of a {core_area:.0f} um2 core, {100 * spare_area / core_area:.1f}% of it "
                f"spares (target {100 * target:.0f}% at RTL freeze, at most {100 * limit:.0f}% placed)")


def macro_names(design, settings):
    return sorted(name for name, c in design["components"].items() if c["master"] == settings["macro_master"])


def check_orientation(design, settings, sizes):
    names = macro_names(design, settings)
    bad = [f"{name} {ORIENT_NAMES.get(design['components'][name]['orient'], '?')}"
           for name in names if design["components"][name]["orient"] not in ("N", "FN", "S", "FS")]
    counts = {}
    for name in names:
        orient = ORIENT_NAMES.get(design["components"][name]["orient"], "?")
        counts[orient] = counts.get(orient, 0) + 1
    summary = ", ".join(f"{count} {orient}" for orient, count in sorted(counts.items()))
    if bad:
        return False, f"rotated: {'; '.join(bad)}"
    return bool(names), f"{len(names)} macros, {summary}" if names else "no macros found"


def check_keepouts(design, settings, sizes):
    dbu = design["dbu"]
    halo = round(float(settings["macro_halo"]) * dbu)
    die = design["die"]
    macros = {}
    for name in macro_names(design, settings):
        component = design["components"][name]
        if component["location"] is None:
            return False, f"{name} is not placed"
        macros[name] = component_box(component, sizes, dbu)
    problems = []
    for name, box in macros.items():
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append(f"{name} outside the die")
        for other, other_box in macros.items():
            if name < other and overlaps(box, other_box):
                problems.append(f"{name} overlaps {other}")
    zones = {name: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for name, b in macros.items()}
    intruders = 0
    for name, component in design["components"].items():
        if name in macros or component["location"] is None:
            continue
        box = component_box(component, sizes, dbu)
        for macro, zone in zones.items():
            if overlaps(box, zone):
                intruders += 1
                if intruders <= 5:
                    problems.append(f"{name} inside the keep-out of {macro}")
    if intruders > 5:
        problems.append(f"{intruders} cells inside keep-outs in all")
    if problems:
        return False, "; ".join(problems)
    return True, f"{len(macros)} macros inside the die, apart, with {settings['macro_halo']} um clear of cells"


def check_pins(design, settings, sizes):
    die = design["die"]
    layer = settings["pin_layer"]
    problems = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if pin["rect"] is None:
            problems.append(f"{name} not placed")
            continue
        if pin["layer"] != layer:
            problems.append(f"{name} on {pin['layer']}")
        if pin["rect"][0] != die[0]:
            edge = "east" if pin["rect"][2] == die[2] else "south" if pin["rect"][1] == die[1] else \
                "north" if pin["rect"][3] == die[3] else "inside"
            problems.append(f"{name} on the {edge} edge")
    if problems:
        shown = "; ".join(problems[:5]) + (f"; {len(problems)} in all" if len(problems) > 5 else "")
        return False, shown
    return count > 0, f"{count} signal pins on the west edge on {layer}"


def check_layers(design, settings, sizes):
    top = layer_number(settings["max_routing_layer"])
    high = sorted(name for name in design["routed_layers"] if re.match(r"^M\d+$", name) and layer_number(name) > 6)
    ok = top <= 6 and not high
    detail = f"settings route signals up to {settings['max_routing_layer']}"
    if high:
        detail += f"; DEF has signal wires on {' '.join(high)}"
    return ok, detail


def trace_loads(design, net, pin_name, loads_by_net):
    """Loads with pin_name on a net, following buffers and inverters"""
    found, inversions, seen = [], [], set()
    stack = [(net, 0)]
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in loads_by_net.get(current, []):
            if instance == "PIN":
                continue
            master = design["components"].get(instance, {}).get("master", "")
            if pin == pin_name and master.startswith(("SDFH", "ICG")):
                found.append(instance)
                inversions.append(parity)
            elif pin == "A" and PASSTHROUGH.match(master):
                output = design["output_net"].get((instance, "Y"))
                if output:
                    stack.append((output, parity ^ master.startswith(("INV", "CKINV"))))
    return found, inversions, seen


def index_nets(design):
    design["output_net"] = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            design["output_net"][(instance, pin)] = net


def check_chains(design, settings, sizes, chains_file):
    index_nets(design)
    nets = design["nets"]
    pin_net = {pin: net for net, members in nets.items() for instance, pin in members if instance == "PIN"}
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    spares = {name for name in flops if is_spare(name)}
    flops -= spares
    if not flops:
        return False, "no scan flops"
    problems, lengths, covered, orders = [], [], set(), []
    for i in range(int(settings["scan_chains"])):
        source, sink = f"scan_in[{i}]", f"scan_out[{i}]"
        if source not in pin_net or sink not in pin_net:
            problems.append(f"chain {i}: no {source} or {sink}")
            continue
        net, order = pin_net[source], []
        while True:
            loads, _, seen = trace_loads(design, net, "SI", nets)
            loads = [load for load in loads if load in flops or load in spares]
            if len(loads) > 1:
                problems.append(f"chain {i}: forks after {order[-1] if order else source}")
                break
            if not loads:
                if not any(("PIN", sink) in nets.get(n, []) for n in seen):
                    problems.append(f"chain {i}: ends after {len(order)} flops short of {sink}")
                else:
                    lengths.append(len(order))
                break
            flop = loads[0]
            if flop in spares:
                problems.append(f"chain {i}: spare flop {flop} on the chain")
                break
            if flop in covered:
                problems.append(f"chain {i}: {flop} twice")
                break
            covered.add(flop)
            order.append(flop)
            net = design["output_net"].get((flop, "QN"))
            if net is None:
                problems.append(f"chain {i}: {flop} QN drives nothing")
                break
        orders.append(order)
    missing = flops - covered
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain")
    if chains_file:
        recorded = {}
        with open(chains_file) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 3 and not line.startswith("#"):
                    recorded.setdefault(int(fields[0]), []).append(fields[2])
        for i, order in enumerate(orders):
            names = [name for name in recorded.get(i, []) if not name.startswith("scan_")]
            if [n.replace("\\", "") for n in names] != [n.replace("\\", "") for n in order]:
                problems.append(f"chain {i}: differs from {os.path.basename(chains_file)}")
    outside = f"{len(spares)} spare flops outside the chains ({REASON})"
    if problems:
        return False, "; ".join(problems[:6]) + f"; {outside}"
    return True, (f"{len(lengths)} chains of {', '.join(str(n) for n in lengths)} flops, all {len(flops)} covered; "
                  f"{outside}")


def check_scan_enable(design, settings, sizes):
    nets = design["nets"]
    pin_net = {pin: net for net, members in nets.items() for instance, pin in members if instance == "PIN"}
    if "scan_en" not in pin_net:
        return False, "no scan_en"
    loads, inversions, _ = trace_loads(design, pin_net["scan_en"], "SE", nets)
    targets = {n for n, c in design["components"].items() if c["master"].startswith(("SDFH", "ICG"))}

    # Skip the spares by name, since their SE is tied low on purpose
    skipped = {name for name in targets if is_spare(name)}
    targets -= skipped
    missing = targets - set(loads)
    inverted = sum(inversions)
    aside = f"{len(skipped)} spare flops skipped by name (SE tied low)"
    if missing or inverted:
        return False, (f"{len(missing)} scan flops or clock gates off scan_en, {inverted} behind an odd inversion; "
                       f"{aside}")
    return True, f"{len(loads)} scan flops and clock gates on the scan_en tree; {aside}"

# Spare cell groups

def spare_cells(design):
    return {name: c for name, c in design["components"].items() if is_spare(name)}


def cell_pins(pins, master, direction):
    if master not in pins:
        raise ParseError(f"no LEF pins for {master}")
    return sorted(pin for pin, entry in pins.get(master, {}).items()
                  if entry["direction"] == direction and entry["use"] not in ("POWER", "GROUND"))


def shown(problems, limit=5):
    return "; ".join(problems[:limit]) + (f"; {len(problems)} in all" if len(problems) > limit else "")


def check_spare_mix(design, plan):
    groups, _ = plan
    members, problems = {group: {} for group in groups}, []
    for name, component in spare_cells(design).items():
        group, kind = group_of(name)
        if group is None or kind not in KINDS:
            problems.append(f"{name} is no spare kind")
            continue
        members.setdefault(group, {})[kind] = component["master"]
    for group in sorted(members):
        kinds = members[group]
        missing = [kind for kind in KINDS if kind not in kinds]
        wrong = [f"{kind} {master}" for kind, master in sorted(kinds.items()) if not kind_matches(kind, master)]
        if group not in groups:
            problems.append(f"group {group} is not in the plan")
        if missing:
            problems.append(f"group {group} lacks {' '.join(missing)}")
        if wrong:
            problems.append(f"group {group} has {', '.join(wrong)}")
    if problems:
        return False, shown(problems)
    count = sum(len(kinds) for kinds in members.values())
    return True, f"{len(members)} groups of {len(KINDS)} LVT cells, {count} spare cells"


def tie_nets(design, groups):
    nets = {}
    for group in groups:
        net = design["output_net"].get((f"spare_{group}_{TIE_LOW}", "L"))
        if net:
            nets[group] = net
    return nets


def check_spare_ties(design, plan, pins):
    groups, _ = plan
    ties = tie_nets(design, groups)
    problems, count = [], 0
    for group in sorted(groups):
        if group not in ties:
            problems.append(f"group {group}: its tie-low cell drives no net")
    for name, component in sorted(spare_cells(design).items()):
        group, kind = group_of(name)
        if group not in ties:
            continue
        inputs = cell_pins(pins, component["master"], "INPUT")
        if kind in FLOPS:
            inputs = [pin for pin in inputs if pin != "CLK"]
        for pin in inputs:
            count += 1
            net = design["output_net"].get((name, pin))
            if net is None:
                problems.append(f"{name}/{pin} unconnected")
            elif net != ties[group]:
                problems.append(f"{name}/{pin} on {net}, not on the group's tie-low {ties[group]}")
    if problems:
        return False, shown(problems)
    if not count:
        return False, "no spare inputs found"
    return True, f"{count} spare inputs on their group's tie-low net ({len(ties)} nets), flops' D, SI and SE included"


def check_spare_outputs(design, plan, pins):
    groups, _ = plan
    problems, count = [], 0
    for name, component in sorted(spare_cells(design).items()):
        group, kind = group_of(name)
        for pin in cell_pins(pins, component["master"], "OUTPUT"):
            count += 1
            net = design["output_net"].get((name, pin))
            if net is None:
                continue
            loads = [(instance, other) for instance, other in design["nets"][net] if (instance, other) != (name, pin)]
            if kind == TIE_LOW:
                loads = [(instance, other) for instance, other in loads if group_of(instance)[0] != group]
            for instance, other in loads:
                problems.append(f"{name}/{pin} loads {'port ' + other if instance == 'PIN' else instance + '/' + other}")
    if problems:
        return False, shown(problems)
    if not count:
        return False, "no spare outputs found"
    return True, f"none of {count} spare outputs loaded (each tie-low loads only its own group's inputs)"


def net_drivers(design, pins, net):
    drivers = []
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                drivers.append((instance, pin))
            continue
        master = design["components"].get(instance, {}).get("master")
        if pins.get(master, {}).get(pin, {}).get("direction") == "OUTPUT":
            drivers.append((instance, pin))
    return drivers


def trace_clock(design, pins, net):
    """Steps from a clock net back to the clock port, or the reason it does not get there"""
    buffers = gates = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = net_drivers(design, pins, net)
        if len(drivers) != 1:
            return None, f"{net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance == "PIN":
            if pin == CLOCK_PORT:
                return (buffers, gates), None
            return None, f"{net} comes from port {pin}"
        master = design["components"][instance]["master"]
        if PASSTHROUGH.match(master):
            net, buffers = design["output_net"].get((instance, "A")), buffers + 1
        elif master.startswith("ICG"):
            net, gates = design["output_net"].get((instance, "CLK")), gates + 1
        else:
            return None, f"{net} is driven by {instance} ({master})"
        if net is None:
            return None, f"{instance} has no input net"
    return None, f"{net} is on a loop"


def check_spare_clocks(design, plan, pins):
    problems, depths = [], []
    flops = sorted(name for name in spare_cells(design) if group_of(name)[1] in FLOPS)
    for name in flops:
        net = design["output_net"].get((name, "CLK"))
        if net is None:
            problems.append(f"{name}/CLK unconnected")
            continue
        depth, reason = trace_clock(design, pins, net)
        if depth is None:
            problems.append(f"{name}/CLK: {reason}")
        else:
            depths.append(depth)
    if problems:
        return False, shown(problems)
    if not flops:
        return False, "no spare flops found"
    buffers = max(depth[0] for depth in depths)
    gates = max(depth[1] for depth in depths)
    where = (f"through up to {buffers} buffers or inverters and {gates} clock gate{'s' if gates != 1 else ''}"
             if buffers or gates else f"on {CLOCK_PORT} itself")
    return True, f"{len(flops)} spare flops clocked from {CLOCK_PORT}, {where}"


def check_spare_places(design, plan):
    _, planned = plan
    dbu = design["dbu"]
    spares = spare_cells(design)
    problems, worst = [], (0.0, "")
    for name in sorted(set(spares) - set(planned)):
        problems.append(f"{name} is not in the plan")
    for name, (master, x, y, orient) in sorted(planned.items()):
        component = spares.get(name)
        if component is None:
            problems.append(f"{name} is missing")
            continue
        if component["location"] is None or component["status"] != "FIXED":
            problems.append(f"{name} is {(component['status'] or 'unplaced').lower()}, not fixed")
            continue
        if component["master"] != master:
            problems.append(f"{name} is {component['master']}, planned {master}")
        offset = max(abs(component["location"][0] / dbu - x), abs(component["location"][1] / dbu - y))
        if offset > ROW_UM + 1e-9:
            problems.append(f"{name} {offset:.3f} um from its planned point")
        if component["orient"] != orient:
            problems.append(f"{name} {ORIENT_NAMES.get(component['orient'])}, planned {ORIENT_NAMES.get(orient)}")
        worst = max(worst, (offset, name))
    if problems:
        return False, shown(problems)
    if not planned:
        return False, "no spare cells in the plan"
    largest = f"{worst[0]:.3f} um at {worst[1]}" if worst[0] > 0 else "none off its point"
    return True, (f"{len(planned)} planned cells fixed within {ROW_UM} um of their points ({largest}), "
                  f"none missing or extra")


def cell_point(component, box, size, dbu):
    """A point of a cell's own frame, placed"""
    lx, ly = box
    width, height = size
    x, y = (value / dbu for value in component["location"])
    local = {"N": (lx, ly), "S": (width - lx, height - ly), "FN": (width - lx, ly), "FS": (lx, height - ly),
             "E": (ly, width - lx), "W": (height - ly, lx), "FE": (ly, lx), "FW": (height - ly, width - lx)}
    dx, dy = local[component["orient"]]
    return x + dx, y + dy


def reach_points(design, level, sizes, pins, macro_master):
    points, registers, gates, macro_pins = [], 0, 0, 0
    dbu = design["dbu"]
    for name, component in design["components"].items():
        master = component["master"]
        if is_spare(name):
            continue
        if REGISTER.match(master):
            if component["location"] is None:
                raise ParseError(f"register {name} is not placed")
            width, height = sizes[master]
            points.append((cell_point(component, (width / 2, height / 2), sizes[master], dbu), name))
            registers += 1
            gates += master.startswith("ICG")
        elif level == "bank" and master == macro_master:
            for pin, entry in sorted(pins[master].items()):
                if entry["use"] in ("POWER", "GROUND") or (name, pin) not in design["output_net"]:
                    continue
                if entry["box"] is None:
                    raise ParseError(f"{master} pin {pin} has no shape")
                x1, y1, x2, y2 = entry["box"]
                points.append((cell_point(component, ((x1 + x2) / 2, (y1 + y2) / 2), sizes[master], dbu),
                               f"{name}/{pin}"))
                macro_pins += 1
    what = f"{registers} registers ({gates} of them clock gates)"
    if level == "bank":
        what = f"{registers} registers ({gates} of them clock gates) and {macro_pins} macro signal pins"
    return points, what


def check_spare_reach(design, plan, level, sizes, pins, macro_master):
    groups, _ = plan
    limit = REACH_UM[level]
    points, what = reach_points(design, level, sizes, pins, macro_master)
    if not points:
        return False, "no registers found"
    centres = sorted(groups.items())
    far, worst = [], None
    for (x, y), name in points:
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy, _) in centres)
        if worst is None or distance > worst[0]:
            worst = (distance, name, group)
        if distance > limit + 1e-9:
            far.append(name)
    detail = f"worst {worst[0]:.1f} um ({worst[1]} to group {worst[2]})"
    if far:
        return False, (f"{len(far)} of {len(points)} points beyond {limit:g} um of every group centre, {detail}, "
                       f"first {far[0]}; points are {what}")
    return True, f"{what} within {limit:g} um (Manhattan) of a group centre, {detail}"


def main():
    parser = argparse.ArgumentParser()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("def_file", help="placed or routed DEF of the level")
    parser.add_argument("--level", choices=["bank", "top"], default="bank")
    parser.add_argument("--items", choices=["all", "spares"], help="items to check (the top has the spare items only)")
    parser.add_argument("--plan", help="spare group plan (default: spare_groups.txt beside the DEF)")
    parser.add_argument("--settings", default=os.path.join(root, "flow", "amu_bank", "settings.tcl"),
                        help="bank layout settings (Tcl)")
    parser.add_argument("--chains", help="chain order written by the stitching step (default: beside the DEF)")
    parser.add_argument("--lef", nargs="*", help="LEF files for cell sizes (default: the ASAP7 platform's)")
    args = parser.parse_args()
    if args.items is None:
        args.items = "all" if args.level == "bank" else "spares"
    if args.level == "top" and args.items == "all":
        parser.error("the top has the spare items only")
    if args.plan is None:
        args.plan = os.path.join(os.path.dirname(args.def_file), "spare_groups.txt")
    if args.chains is None:
        beside = os.path.join(os.path.dirname(args.def_file), "scan_chains.txt")
        args.chains = beside if os.path.exists(beside) else None

    try:
        settings = read_settings(args.settings) if args.level == "bank" else {"macro_master": None}
        lefs = args.lef
        if not lefs:
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
            lefs = [os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
            if settings["macro_master"]:
                lefs.append(os.path.join(platform, settings["macro_master"] + ".lef"))
        sizes, pins = read_lef(lefs)
        print(f"check: reading {args.def_file}", flush=True)
        design = read_def(args.def_file)
        index_nets(design)
        print(f"check: reading {args.plan}", flush=True)
        plan = read_plan(args.plan)
    except (OSError, ParseError, PlanError, ValueError) as error:
        print(f"FAIL  input: {error}")
        return 2

    checks = []
    if args.items == "all":
        checks += [
            ("outline", lambda: check_outline(design, settings, sizes)),
            ("utilization", lambda: check_utilization(design, settings, sizes)),
            ("macro orientation", lambda: check_orientation(design, settings, sizes)),
            ("macro keep-outs", lambda: check_keepouts(design, settings, sizes)),
            ("pins", lambda: check_pins(design, settings, sizes)),
            ("routing layers", lambda: check_layers(design, settings, sizes)),
            ("scan chains", lambda: check_chains(design, settings, sizes, args.chains)),
            ("scan enable", lambda: check_scan_enable(design, settings, sizes)),
        ]
    checks += [
        (f"{args.level} spare mix", lambda: check_spare_mix(design, plan)),
        (f"{args.level} spare ties", lambda: check_spare_ties(design, plan, pins)),
        (f"{args.level} spare outputs", lambda: check_spare_outputs(design, plan, pins)),
        (f"{args.level} spare clocks", lambda: check_spare_clocks(design, plan, pins)),
        (f"{args.level} spare places", lambda: check_spare_places(design, plan)),
        (f"{args.level} spare reach", lambda: check_spare_reach(design, plan, args.level, sizes, pins, settings["macro_master"])),
    ]
    failed = 0
    for name, check in checks:
        try:
            ok, detail = check()
        except (OSError, ParseError, KeyError, ValueError) as error:
            ok, detail = False, f"cannot check: {error}"
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
    print(f"check: {failed} of {len(checks)} checks failed" if failed else f"check: all {len(checks)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

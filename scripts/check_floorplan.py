#!/usr/bin/env python3
"""Bank floorplan check"""

import argparse
import glob
import os
import re
import sys

ROTATED = {"E", "W", "FE", "FW"}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}
PASSTHROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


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


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        raise ParseError("no cell sizes in the LEF files")
    return sizes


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
        }

    design["pins"] = {}
    for statement in parts["PINS"]:
        match = re.match(r"-\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not match:
            raise ParseError(f"{path}: unreadable pin: {statement[:60]}")
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "rect": None}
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
    used = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            raise ParseError(f"no LEF size for {master}")
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = used / core_area
    target = float(settings["target_utilization"])
    limit = float(settings["utilization_limit"])
    ok = target - 0.03 <= utilization <= limit
    return ok, (f"{100 * utilization:.1f}% of a {core_area:.0f} um2 core "
                f"(target {100 * target:.0f}% at RTL freeze, at most {100 * limit:.0f}% placed)")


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
            loads = [load for load in loads if load in flops]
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
    if problems:
        return False, "; ".join(problems[:6])
    return True, f"{len(lengths)} chains of {', '.join(str(n) for n in lengths)} flops, all {len(flops)} covered"


def check_scan_enable(design, settings, sizes):
    nets = design["nets"]
    pin_net = {pin: net for net, members in nets.items() for instance, pin in members if instance == "PIN"}
    if "scan_en" not in pin_net:
        return False, "no scan_en"
    loads, inversions, _ = trace_loads(design, pin_net["scan_en"], "SE", nets)
    targets = {n for n, c in design["components"].items() if c["master"].startswith(("SDFH", "ICG"))}
    missing = targets - set(loads)
    inverted = sum(inversions)
    if missing or inverted:
        return False, f"{len(missing)} scan flops or clock gates off scan_en, {inverted} behind an odd inversion"
    return True, f"{len(loads)} scan flops and clock gates on the scan_en tree"


def main():
    parser = argparse.ArgumentParser()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("def_file", help="placed DEF of the bank")
    parser.add_argument("--settings", default=os.path.join(root, "flow", "amu_bank", "settings.tcl"),
                        help="layout settings (Tcl)")
    parser.add_argument("--chains", help="chain order written by the stitching step (default: beside the DEF)")
    parser.add_argument("--lef", nargs="*", help="LEF files for cell sizes (default: the ASAP7 platform's)")
    args = parser.parse_args()
    if args.chains is None:
        beside = os.path.join(os.path.dirname(args.def_file), "scan_chains.txt")
        args.chains = beside if os.path.exists(beside) else None

    try:
        settings = read_settings(args.settings)
        lefs = args.lef
        if not lefs:
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
            lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
            lefs.append(os.path.join(platform, settings["macro_master"] + ".lef"))
        sizes = read_lef_sizes(lefs)
        print(f"check: reading {args.def_file}", flush=True)
        design = read_def(args.def_file)
    except (OSError, ParseError, ValueError) as error:
        print(f"FAIL  input: {error}")
        return 2

    checks = [
        ("outline", lambda: check_outline(design, settings, sizes)),
        ("utilization", lambda: check_utilization(design, settings, sizes)),
        ("macro orientation", lambda: check_orientation(design, settings, sizes)),
        ("macro keep-outs", lambda: check_keepouts(design, settings, sizes)),
        ("pins", lambda: check_pins(design, settings, sizes)),
        ("routing layers", lambda: check_layers(design, settings, sizes)),
        ("scan chains", lambda: check_chains(design, settings, sizes, args.chains)),
        ("scan enable", lambda: check_scan_enable(design, settings, sizes)),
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

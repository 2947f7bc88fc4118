#!/usr/bin/env python3
"""Floorplan targets of both levels"""

import argparse
import os
import re
import sys

from spares import is_spare

SLVT_LIMIT = 0.35
UTILIZATION_BAND = 0.03
CHANNEL_LIMIT_UM = 12.0
BANKS = 8
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}


class CheckError(Exception):
    pass


def log(message):
    print(f"check-targets: {message}", flush=True)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    for key in ("target_utilization", "utilization_limit", "macro_master"):
        if key not in settings:
            raise CheckError(f"{path}: no setting {key}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def transform(rect, origin, orient):
    x1, y1, x2, y2 = rect
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "E": lambda a, b: (b, -a),
            "W": lambda a, b: (-b, a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
            "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}[orient]
    points = [turn(a, b) for a, b in ((x1, y1), (x2, y2))]
    xs = [p[0] + origin[0] for p in points]
    ys = [p[1] + origin[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path, sizes):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    log(f"reading {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    design = {"dbu": int(units.group(1)), "die": tuple(int(v) for v in die.groups())}
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise CheckError(f"{path}: no ROW")
    design["rows"] = [tuple(int(v) for v in row) for row in rows]

    parts = {}
    for match in re.finditer(r"^(COMPONENTS|PINS)\s+(\d+)\s*;(.*?)^END\s+\1", text, re.M | re.S):
        statements = [s.strip() for s in match.group(3).split(";") if s.strip()]
        if len(statements) != int(match.group(2)):
            raise CheckError(f"{path}: {match.group(1)} holds {len(statements)} entries, {match.group(2)} declared")
        parts[match.group(1)] = statements
    for name in ("COMPONENTS", "PINS"):
        if name not in parts:
            raise CheckError(f"{path}: no {name} section")

    design["components"] = {}
    for statement in parts["COMPONENTS"]:
        match = re.match(r"^-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not match:
            raise CheckError(f"{path}: unparsed component: {statement[:60]}")
        master = match.group(2)
        if master not in sizes:
            raise CheckError(f"{path}: no LEF size for {master}")
        component = {"master": master, "orient": None, "box": None}
        if place:
            width, height = sizes[master]
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(place.group(2)), int(place.group(3))
            component["orient"] = place.group(4)
            component["box"] = (x, y, x + round(width * design["dbu"]), y + round(height * design["dbu"]))
        design["components"][match.group(1)] = component

    design["pins"] = {}
    for statement in parts["PINS"]:
        match = re.match(r"^-\s+(\S+)", statement)
        if not match:
            raise CheckError(f"{path}: unparsed pin: {statement[:60]}")
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        rect = None
        if layer and place:
            rect = transform(tuple(int(layer.group(i)) for i in range(2, 6)),
                             (int(place.group(2)), int(place.group(3))), place.group(4))
        design["pins"][match.group(1)] = {"use": use.group(1) if use else "SIGNAL", "rect": rect}
    return design


def microns(design, value):
    return value / design["dbu"]


def edge_of(design, rect):
    x1, y1, x2, y2 = design["die"]
    edges = []
    if rect[0] <= x1:
        edges.append("west")
    if rect[2] >= x2:
        edges.append("east")
    if rect[1] <= y1:
        edges.append("south")
    if rect[3] >= y2:
        edges.append("north")
    return edges[0] if len(edges) == 1 else "corner" if edges else "inside"


# Checks

def vt_counts(design):
    counts, spares = {}, 0
    for name, component in design["components"].items():
        match = re.search(r"_ASAP7_75t_(\w+)$", component["master"])
        if not match or PHYSICAL.match(component["master"]):
            continue
        if is_spare(name):
            spares += 1
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts, spares


def check_slvt(bank, top):
    (bank_counts, bank_spares), (top_counts, top_spares) = vt_counts(bank), vt_counts(top)
    bank_total, top_total = sum(bank_counts.values()), sum(top_counts.values())
    if not bank_total or not top_total:
        return False, "no standard cells found"
    slvt = BANKS * bank_counts.get("SL", 0) + top_counts.get("SL", 0)
    total = BANKS * bank_total + top_total
    share = slvt / total
    # The cap holds at each level and over the whole die
    shares = [share, bank_counts.get("SL", 0) / bank_total, top_counts.get("SL", 0) / top_total]
    return max(shares) <= SLVT_LIMIT, (f"{100 * share:.1f}% of {total} cells (limit {100 * SLVT_LIMIT:.0f}% each); "
                                 f"bank {100 * bank_counts.get('SL', 0) / bank_total:.1f}% of {bank_total}, "
                                 f"top {100 * top_counts.get('SL', 0) / top_total:.1f}% of {top_total}; "
                                 f"spare cells counted apart, {bank_spares} in the bank and {top_spares} in the top")


def core_area(design):
    heights = sorted({row[1] for row in design["rows"]})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    boxes = [(x, y, x + nx * sx, y + max(ny * sy, pitch)) for x, y, nx, ny, sx, sy in design["rows"]]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return microns(design, core[2] - core[0]) * microns(design, core[3] - core[1])


def check_utilization(bank, sizes, synth_area, settings):
    area = core_area(bank)
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
               for c in bank["components"].values() if not PHYSICAL.match(c["master"]))
    spares = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                 for name, c in bank["components"].items() if is_spare(name))
    placed = used / area
    target = float(settings["target_utilization"])
    limit = float(settings["utilization_limit"])
    detail = f"{100 * placed:.1f}% of a {area:.0f} um2 core, {100 * spares / area:.1f}% of it spares"
    if synth_area is not None:
        detail += f", {100 * synth_area / area:.1f}% synthesized before scan"
    ok = target - UTILIZATION_BAND <= placed <= limit
    return ok, (f"{detail} (target {100 * target:.0f}% at RTL freeze, "
                f"{100 * (target - UTILIZATION_BAND):.0f}% to {100 * limit:.0f}% once placed)")


def bank_instances(top):
    banks = {}
    for name, component in top["components"].items():
        match = re.match(r"^u_bank(\d+)$", name)
        if match and component["master"] == "amu_bank":
            banks[int(match.group(1))] = component
    if sorted(banks) != list(range(BANKS)):
        raise CheckError(f"banks found: {' '.join(f'u_bank{i}' for i in sorted(banks)) or 'none'}")
    for index, bank in banks.items():
        if bank["box"] is None:
            raise CheckError(f"u_bank{index} is not placed")
    return banks


def check_channels(top):
    banks = bank_instances(top)
    widths, problems = [], []
    for column in (0, 1):
        members = sorted((banks[i]["box"], i) for i in range(column, BANKS, 2))
        for (lower, below), (upper, above) in zip(members, members[1:]):
            width = microns(top, upper[1] - lower[3])
            widths.append((width, f"u_bank{below}-u_bank{above}"))
            if width > CHANNEL_LIMIT_UM or width < 0:
                problems.append(f"u_bank{below} to u_bank{above} {width:.2f} um")
    if problems:
        return False, "; ".join(problems) + f" (at most {CHANNEL_LIMIT_UM} um)"
    widest = max(widths)
    return True, (f"{len(widths)} channels, {min(widths)[0]:.2f} to {widest[0]:.2f} um "
                  f"(widest {widest[1]}, at most {CHANNEL_LIMIT_UM} um)")


def check_channels_plain(top):
    banks = bank_instances(top)
    channels = []
    for column in (0, 1):
        members = sorted(banks[i]["box"] for i in range(column, BANKS, 2))
        for lower, upper in zip(members, members[1:]):
            channels.append((max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1]))
    inside = []
    for name, component in top["components"].items():
        box = component["box"]
        if box is None or component["master"] == "amu_bank":
            continue
        for channel in channels:
            if box[0] < channel[2] and channel[0] < box[2] and box[1] < channel[3] and channel[1] < box[3]:
                inside.append(name)
                break
    if inside:
        return False, f"{len(inside)} cells in the channels, first {inside[0]}"
    return True, f"no cells in the {len(channels)} channels beside the banks"


def check_bank_pins(bank):
    x1, y1, x2, y2 = bank["die"]
    spine_edge = "west" if x2 - x1 > y2 - y1 else "south"
    problems, count = [], 0
    for name, pin in bank["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        edge = edge_of(bank, pin["rect"]) if pin["rect"] else "unplaced"
        if edge != spine_edge:
            problems.append(f"{name} {edge}")
    if not count:
        return False, "no signal pins"
    if problems:
        return False, f"{len(problems)} of {count} pins off the {spine_edge} edge: {'; '.join(problems[:5])}"
    return True, f"{count} signal pins on the {spine_edge} (spine-facing short) edge"


def check_top_pins(top):
    rules = [(re.compile(r"^(req|rsp)\d_"), "south"), (re.compile(r"^ahb_"), "north")]
    problems, counts = [], {"south": 0, "north": 0}
    for name, pin in top["pins"].items():
        for pattern, side in rules:
            if pattern.match(name):
                edge = edge_of(top, pin["rect"]) if pin["rect"] else "unplaced"
                counts[side] += 1
                if edge != side:
                    problems.append(f"{name} {edge}")
    if not counts["south"] or not counts["north"]:
        return False, f"found {counts['south']} request and response pins, {counts['north']} AHB pins"
    if problems:
        return False, f"{len(problems)} pins on the wrong edge: {'; '.join(problems[:5])}"
    return True, f"{counts['south']} request and response pins south, {counts['north']} AHB pins north"


def check_orientation(top):
    banks = bank_instances(top)
    problems, seen = [], []
    for index in range(BANKS):
        orient = ORIENT_NAMES.get(banks[index]["orient"], banks[index]["orient"])
        wanted = "MY" if index % 2 == 0 else "R0"
        seen.append(f"{index}:{orient}")
        if orient != wanted:
            problems.append(f"u_bank{index} {orient}, not {wanted}")
    if problems:
        return False, "; ".join(problems)
    return True, f"west column MY, east column R0 ({' '.join(seen)})"


def check_rows(top):
    banks = bank_instances(top)
    levels = sorted({bank["box"][1] for bank in banks.values()})
    problems, placed = [], []
    for index in range(BANKS):
        row = levels.index(banks[index]["box"][1])
        placed.append(f"{index}:{row}")
        if row != index // 2:
            problems.append(f"u_bank{index} in row {row}, not {index // 2}")
    xs = {index % 2: set() for index in range(BANKS)}
    for index in range(BANKS):
        xs[index % 2].add(banks[index]["box"][0])
    if len(xs[0]) != 1 or len(xs[1]) != 1 or min(xs[1]) <= min(xs[0]):
        problems.append("columns not aligned, or the east column is not east")
    if problems:
        return False, "; ".join(problems)
    return True, f"bank b in row b/2 from the south ({' '.join(placed)})"


def read_synth_area(path):
    if not path:
        return None
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        match = re.search(r"^area\s+([\d.]+)\s*$", handle.read(), re.M)
    if not match:
        raise CheckError(f"{path}: no area line")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--bank-def", default="build/amu_bank/layout/8_detail_place.def")
    parser.add_argument("--top-def", default="build/amu_top/layout/8_place.def")
    parser.add_argument("--synth-area", default="build/amu_bank/synth/amu_bank.area.rpt",
                        help="synthesized bank area, shown beside the placed figure (empty to leave out)")
    parser.add_argument("--settings", default=os.path.join(root, "flow", "amu_bank", "settings.tcl"))
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
        lefs.append(os.path.join(platform, settings["macro_master"] + ".lef"))
        sizes = read_lef_sizes(lefs)
        synth_area = read_synth_area(args.synth_area)
        bank = read_def(args.bank_def, sizes)

        # Size the bank instances at the top by the bank's own die
        x1, y1, x2, y2 = bank["die"]
        sizes["amu_bank"] = (microns(bank, x2 - x1), microns(bank, y2 - y1))
        top = read_def(args.top_def, sizes)
    except (OSError, CheckError, ValueError) as error:
        print(f"FAIL  input: {error}")
        return 1

    checks = [
        ("SLVT share", lambda: check_slvt(bank, top)),
        ("bank utilization", lambda: check_utilization(bank, sizes, synth_area, settings)),
        ("channel width", lambda: check_channels(top)),
        ("channels plain", lambda: check_channels_plain(top)),
        ("bank pin side", lambda: check_bank_pins(bank)),
        ("top pin sides", lambda: check_top_pins(top)),
        ("bank orientation", lambda: check_orientation(top)),
        ("bank rows", lambda: check_rows(top)),
    ]
    failures = 0
    for name, check in checks:
        try:
            ok, detail = check()
        except (CheckError, KeyError, ValueError) as error:
            ok, detail = False, f"cannot check: {error}"
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        failures += not ok
    print(f"check-targets: {len(checks) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Top pin and bank placement check"""

import argparse
import re
import sys

SOUTH = re.compile(r"^(req\d_|rsp\d_|fab_clk$|fab_rst_n$|scan_)")
NORTH = re.compile(r"^ahb_")
LAYER_PITCH = {"M3": 0.144, "M5": 0.144, "M7": 0.192}
ORIENTATION = {0: "FN", 1: "N"}


class ParseError(Exception):
    pass


def read_macro_size(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"MACRO\s+{name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ParseError(f"{path}: no SIZE for {name}")
    return float(match.group(1)), float(match.group(2))


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    banks = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise ParseError(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"-\s+u_bank(\d+)\s+amu_bank\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             components.group(1)):
        banks[int(match.group(1))] = (int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4))

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ParseError(f"{path}: no PINS section")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\w+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not layer or not place:
            raise ParseError(f"{path}: pin {name.group(1)} has no layer or placement")
        pins[name.group(1)] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
    return die, banks, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="top DEF with pins and banks placed")
    parser.add_argument("--bank-lef", required=True, help="abstract of the bank")
    args = parser.parse_args()

    failures = []

    def result(ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
        if not ok:
            failures.append(item)

    try:
        bank_width, _ = read_macro_size(args.bank_lef, "amu_bank")
        die, banks, pins = read_def(args.def_file)
    except (OSError, ParseError) as error:
        print(f"FAIL  top pins: {error}")
        return 1
    print(f"top-pins: {len(pins)} pins and {len(banks)} banks in {args.def_file}")

    # Banks in two columns, the west one mirrored
    wrong = [f"u_bank{index} {banks[index][2]}" for index in sorted(banks)
             if banks[index][2] != ORIENTATION[index % 2]]
    result(len(banks) == 8 and not wrong, "bank orientation",
           f"{len(banks)} banks, west column FN (MY) and east column N" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))
    if len(banks) != 8:
        return 1
    west_edge = max(banks[index][0] + bank_width for index in banks if index % 2 == 0)
    east_edge = min(banks[index][0] for index in banks if index % 2 == 1)
    print(f"top-pins: spine from {west_edge:.3f} to {east_edge:.3f} um")

    # Each pin within the spine, on its edge and layer
    for side, pattern, edge_y in (("south", SOUTH, die[1]), ("north", NORTH, die[3])):
        chosen = {name: pin for name, pin in pins.items() if pattern.match(name)}
        outside = [name for name, (layer, x, y) in chosen.items()
                   if not west_edge <= x <= east_edge or abs(y - edge_y) > 0.5]
        layers = [name for name, (layer, x, y) in chosen.items() if layer not in LAYER_PITCH]
        result(len(chosen) > 0 and not outside, f"{side} pins in the spine",
               f"{len(chosen)} pins" + (f", {len(outside)} outside, first {sorted(outside)[:3]}" if outside else ""))
        result(not layers, f"{side} pin layers",
               "M3, M5 and M7" + (f"; {len(layers)} elsewhere, first {sorted(layers)[:3]}" if layers else ""))

        # Same-layer neighbours at least the layer's pin pitch apart
        close = []
        for layer_name, pitch in LAYER_PITCH.items():
            positions = sorted((x, name) for name, (layer, x, y) in chosen.items() if layer == layer_name)
            for (left, left_name), (right, right_name) in zip(positions, positions[1:]):
                if right - left < pitch - 1e-6:
                    close.append(f"{left_name} and {right_name} on {layer_name}")
        result(not close, f"{side} pin spacing",
               "0.144 um on M3 and M5, 0.192 um on M7" + (f"; {len(close)} pairs closer, first {close[0]}" if close else ""))

    unplaced = [name for name in pins if not SOUTH.match(name) and not NORTH.match(name)]
    result(not unplaced, "pin groups", "every pin is a south or a north pin" + (f"; others: {unplaced[:3]}" if unplaced else ""))

    print(f"top-pins: {'every item passed' if not failures else f'{len(failures)} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

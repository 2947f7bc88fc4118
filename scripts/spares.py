"""Spare cell groups"""

import os
import re

PREFIX = "spare_"
NAME = re.compile(r"^spare_(\d\d)_(\w+)$")
FLAVOUR = "_ASAP7_75t_L"
REASON = "spare cells, on no chain by design"
ROW_UM = 0.27

# Kinds of a group and the masters that each may take
KINDS = {
    "nand2_0": r"NAND2x", "nand2_1": r"NAND2x",
    "nor2_0": r"NOR2x", "nor2_1": r"NOR2x",
    "xor2_0": r"XOR2x", "xor2_1": r"XOR2x",
    "inv_0": r"INVx", "inv_1": r"INVx",
    "nand3": r"NAND3x", "nand4": r"NAND4x", "nor3": r"NOR3x",
    "aoi21": r"AOI21x", "oai21": r"OAI21x", "buf": r"BUFx",
    "flop_0": r"SDFHx", "flop_1": r"SDFHx",
    "tiehi": r"TIEHIx", "tielo": r"TIELOx",
}
FLOPS = ("flop_0", "flop_1")
TIE_LOW = "tielo"

ORIENTS = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R270": "E", "R90": "W", "MYR90": "FE", "MXR90": "FW"}


class PlanError(Exception):
    pass


def is_spare(name):
    return name.replace("\\", "").startswith(PREFIX)


def group_of(name):
    match = NAME.match(name.replace("\\", ""))
    return (match.group(1), match.group(2)) if match else (None, None)


def kind_matches(kind, master):
    return bool(re.match(KINDS[kind], master)) and master.endswith(FLAVOUR)


def orient_name(orient):
    return ORIENTS.get(orient, orient)


def read_plan(path):
    if not os.path.isfile(path):
        raise PlanError(f"missing plan file {path}")
    groups, cells = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            try:
                if fields[0] == "group" and len(fields) == 5 and re.fullmatch(r"\d\d", fields[1]):
                    entry = (float(fields[2]), float(fields[3]), fields[4])
                    if fields[1] in groups:
                        raise PlanError(f"{where}: group {fields[1]} given twice")
                    groups[fields[1]] = entry
                    continue
                if fields[0] == "cell" and len(fields) == 6 and orient_name(fields[5]) in ORIENTS.values():
                    entry = (fields[2], float(fields[3]), float(fields[4]), orient_name(fields[5]))
                    if fields[1] in cells:
                        raise PlanError(f"{where}: cell {fields[1]} given twice")
                    cells[fields[1]] = entry
                    continue
            except ValueError:
                pass
            raise PlanError(f"{where}: unparsed line: {line.rstrip()}")
    if not groups:
        raise PlanError(f"{path}: no group line")
    return groups, cells


def read_components(path):
    """Instance and master of every component of a DEF"""
    if not os.path.isfile(path):
        raise PlanError(f"missing file {path}")
    components, inside = [], False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1), match.group(2)))
    raise PlanError(f"{path}: no COMPONENTS section")


def spare_flops(path):
    return sorted(name for name, master in read_components(path) if is_spare(name) and master.startswith("SDFH"))

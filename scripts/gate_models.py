"""Gate-level helpers for the check scripts"""

import glob
import gzip
import os
import re
import shutil
import subprocess

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
OWN_MODELS = {"ICGx2_ASAP7_75t_L"}


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


def run(command, log_path, timeout, tag, cwd=None):
    print(f"{tag}: running {os.path.basename(command[0])}, log in {log_path}", flush=True)
    try:
        with open(log_path, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s (see {log_path})")
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        with open(log_path, errors="replace") as handle:
            tail = handle.read().splitlines()[-15:]
        for line in tail:
            print(f"  | {line}")
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode} (see {log_path})")


def netlist_masters(path):
    masters = set()
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(", line)
            if match and match.group(1) != "module":
                masters.add(match.group(1))
    if not masters:
        raise CheckError(f"{path}: no cell instances")
    return masters


def write_cell_models(masters, models, work, timeout, tag):
    flavors = sorted({match.group(1) for match in (re.search(r"_ASAP7_75t_(\w+)$", m) for m in masters) if match})
    unknown = [flavor for flavor in flavors if flavor not in FLAVORS]
    if unknown:
        raise CheckError(f"cells of unknown flavour {' '.join(unknown)}")
    library_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for flavor in flavors:
        found = sorted(glob.glob(os.path.join(library_dir, f"asap7sc7p5t_*_{FLAVORS[flavor]}_SS_nldm_*.lib*")))
        found = [path for path in found if "FAKE" not in path]
        if not found:
            raise CheckError(f"no SS Liberty for {FLAVORS[flavor]} in {library_dir}")
        libraries.extend(found)

    # Unpack the compressed libraries, since the reader takes plain text
    commands = []
    for library in libraries:
        if library.endswith(".gz"):
            plain = os.path.join(work, os.path.basename(library)[:-3])
            if not os.path.exists(plain):
                with gzip.open(library, "rb") as source, open(plain + ".part", "wb") as target:
                    shutil.copyfileobj(source, target)
                os.replace(plain + ".part", plain)
            library = plain
        commands.append(f"read_liberty -ignore_miss_func {library}")
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], models + ".log", timeout, tag)

    with open(need(models)) as handle:
        defined = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    missing = sorted(master for master in masters
                     if master.endswith(tuple(f"_ASAP7_75t_{f}" for f in flavors))
                     and master not in defined and master not in OWN_MODELS)
    if missing:
        raise CheckError(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")
    print(f"{tag}: {len(defined)} cell models from {len(libraries)} libraries", flush=True)

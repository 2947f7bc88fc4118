#!/usr/bin/env python3
"""Testbench run on a wrong copy of the sources"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

TOP = "amu_tb"
COPIED = ["rtl", "tb", "sim"]
RESULT = re.compile(r"^BENCH (PASS|FAIL)\b(.*)$")


def log(message):
    print(f"bench-faults: {message}", flush=True)


def source_files(root):
    models = ["sim/amu_regfile_monitor.sv", "sim/ICGx2_ASAP7_75t_L.sv", "sim/fakeregfile_128x64.sv"]
    files = [os.path.join(root, name) for name in models + ["rtl/amu_pkg.sv"]]
    for folder in ["rtl/lib", "rtl/bank", "rtl/top"]:
        files += sorted(os.path.join(root, folder, name) for name in os.listdir(os.path.join(root, folder))
                        if name.endswith(".sv"))
    files += [os.path.join(root, "tb", "amu_ref_pkg.sv"), os.path.join(root, "tb", "amu_tb.sv")]
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy of the sources")
    parser.add_argument("--fault", required=True, help="patch for patch -p1 that makes the copy wrong")
    parser.add_argument("--test", required=True, help="the testbench's +test= value")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()
    command = os.environ.get("BENCH_SIM", "")
    if not command:
        print("FAIL  bench faults: no simulator command given (BENCH_SIM)")
        return 2
    name = os.path.basename(args.fault)

    # Copy the sources and apply the fault without fuzz
    copy = os.path.join(args.work, "src")
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    for folder in COPIED:
        if not os.path.isdir(os.path.join(args.source, folder)):
            print(f"FAIL  bench faults: {args.source}/{folder} is missing")
            return 2
        shutil.copytree(os.path.join(args.source, folder), os.path.join(copy, folder))
    if not os.path.isfile(args.fault):
        print(f"FAIL  bench faults: {args.fault} is missing")
        return 2
    result = subprocess.run(["patch", "-p1", "-F0", "-N", "--no-backup-if-mismatch", "-r", "-", "-d", copy,
                             "-i", os.path.abspath(args.fault)], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print(f"FAIL  bench faults: {name} does not apply to {args.source}")
        return 2
    log(f"{name} applied to a copy of {args.source}")

    # Run the testbench
    files = source_files(os.path.abspath(copy))
    for path in files:
        if not os.path.isfile(path):
            print(f"FAIL  bench faults: {path} is missing")
            return 2
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    words = [word.format(filelist=os.path.abspath(file_list), top=TOP) for word in shlex.split(command)]
    words += [f"+test={args.test}", "+period_ns=1"]
    log_path = os.path.join(args.work, "sim.log")
    log(f"running +test={args.test}, log in {log_path}")
    try:
        with open(log_path, "w") as handle:
            subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout,
                           cwd=args.work)
    except subprocess.TimeoutExpired:
        print(f"FAIL  bench faults: the simulator timed out after {args.timeout} s (see {log_path})")
        return 2
    except OSError as error:
        print(f"FAIL  bench faults: cannot run the simulator ({words[0]}): {error}")
        return 2

    # Report the testbench's verdict
    verdicts = []
    failures = []
    with open(log_path, errors="replace") as handle:
        for line in handle:
            match = RESULT.match(line.strip())
            if match:
                verdicts.append(match.group(1))
                if match.group(1) == "FAIL" and match.group(2).startswith(" cycle"):
                    failures.append(match.group(2).strip())
    if failures:
        for failure in failures[:5]:
            print(f"FAIL  {name}: {failure}")
        return 1
    if verdicts == ["PASS"]:
        print(f"PASS  {name}: +test={args.test} passed on the wrong copy (see {log_path})")
        return 0
    print(f"FAIL  bench faults: no testbench verdict in {log_path}")
    return 2


if __name__ == "__main__":
    sys.exit(main())

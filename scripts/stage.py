#!/usr/bin/env python3
"""Stage runner"""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def digest(paths, command):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for name in sorted(set(paths)):
        path = pathlib.Path(name)
        files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
        for file in files:
            if not file.exists():
                sys.exit(f"stage: input {file} is missing")
            hasher.update(str(file).encode())
            hasher.update(file.read_bytes())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True, help="file that records the inputs of the last good run")
    parser.add_argument("--inputs", nargs="*", default=[], help="files or folders whose content decides a rerun")
    parser.add_argument("--outputs", nargs="*", default=[], help="files that must exist after the run")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command given")

    # Skip when nothing changed
    stamp = pathlib.Path(args.stamp)
    wanted = digest(args.inputs, command)
    outputs_there = all(pathlib.Path(name).exists() for name in args.outputs)
    if stamp.exists() and stamp.read_text().strip() == wanted and outputs_there:
        print(f"stage: {stamp.stem} is up to date")
        return 0

    # Run and record
    print(f"stage: running {stamp.stem}", flush=True)
    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage: {stamp.stem} failed with exit code {result.returncode}")
        return result.returncode
    missing = [name for name in args.outputs if not pathlib.Path(name).exists()]
    if missing:
        print(f"stage: {stamp.stem} left no {' '.join(missing)}")
        return 1
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

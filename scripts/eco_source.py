#!/usr/bin/env python3
"""Patched copy of the sources"""

import argparse
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "tests", "sim"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch for patch -p1, from the project's root")
    parser.add_argument("--out", required=True, help="folder that receives the patched copy")
    args = parser.parse_args()

    # Copy the sources into a fresh folder beside the target
    out = pathlib.Path(args.out)
    fresh = out.with_name(out.name + ".new")
    shutil.rmtree(fresh, ignore_errors=True)
    fresh.mkdir(parents=True)
    for name in COPIED:
        shutil.copytree(name, fresh / name)
    print(f"eco source: copied {' '.join(COPIED)} to {fresh}", flush=True)

    # Apply without fuzz, so a patch whose context has moved fails
    patch = pathlib.Path(args.patch).resolve()
    if not patch.is_file():
        print(f"FAIL  eco patch: {args.patch} is missing")
        return 1
    result = subprocess.run(["patch", "-p1", "-F0", "-N", "--no-backup-if-mismatch", "-r", "-", "-d", str(fresh),
                             "-i", str(patch)], capture_output=True, text=True)
    for line in result.stdout.splitlines() + result.stderr.splitlines():
        print(f"  | {line}")
    if result.returncode != 0:
        print(f"FAIL  eco patch: {args.patch} does not apply (patch exit code {result.returncode})")
        return 1
    touched = [line[6:].split("\t")[0] for line in patch.read_text().splitlines() if line.startswith("+++ b/")]
    print(f"PASS  eco patch: {len(touched)} files patched ({' '.join(touched)})")

    # Replace the old copy only once the new one is whole
    shutil.rmtree(out, ignore_errors=True)
    fresh.rename(out)
    print(f"eco source: patched copy in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

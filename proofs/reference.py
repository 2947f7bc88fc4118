#!/usr/bin/env python3
"""Sources of an earlier release"""

import argparse
import os
import subprocess
import sys

RELEASES = {"1.1": "62f0165", "1.2": "438beb4"}
FOLDERS = ("rtl", "sim")
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def log(message):
    print(f"reference: {message}", flush=True)


def git(*arguments):
    result = subprocess.run(["git", "-C", ROOT, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"reference: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare the copies with the release instead of writing")
    parser.add_argument("--release", choices=sorted(RELEASES), default="1.1", help="release to copy")
    options = parser.parse_args()
    release = RELEASES[options.release]
    target = os.path.join(HERE, "release_" + options.release.replace(".", "_"))

    # List the release's sources
    paths = [path for path in git("ls-tree", "-r", "--name-only", release, "--", *FOLDERS).split("\n") if path]
    paths = [path for path in paths if path.endswith((".sv", ".v"))]
    if not paths:
        raise SystemExit(f"reference: no sources under {' '.join(FOLDERS)} at {release}")

    # Write or compare each file
    stale = []
    for path in paths:
        text = git("show", f"{release}:{path}")
        copy = os.path.join(target, path)
        if options.check:
            if not os.path.isfile(copy) or open(copy).read() != text:
                stale.append(path)
            continue
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as handle:
            handle.write(text)
        log(f"wrote {os.path.relpath(copy, ROOT)}")

    # Flag copies that the release does not hold
    for folder, _, files in os.walk(target):
        for name in files:
            path = os.path.relpath(os.path.join(folder, name), target)
            if path != "README.rst" and path not in paths:
                stale.append(path)

    if stale:
        for path in stale:
            log(f"differs from {release}: {path}")
        sys.exit(1)
    log(f"{len(paths)} files {'match' if options.check else 'taken from'} {release}")


if __name__ == "__main__":
    main()

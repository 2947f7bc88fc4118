#!/usr/bin/env python3
"""CI steps side by side"""

import argparse
import contextlib
import os
import signal
import subprocess
import sys
import time

# Steps in order of priority: make target, threads, make variables that pin them, steps it waits for
# Synthesis, equivalence and the bank's stages from the clock tree on run on 8 threads, the bank's placement
# and the four-state simulator on 4, and a proof on 2 (base case and induction). A step that shares a
# prerequisite with another waits for the step that builds it, so that no stage is built twice at once.
STEPS = [
    ("prove-release", 2, [], []),
    ("mutants", 5, ["SIGNOFF_CORES=5"], []),
    ("synth", 8, [], []),
    ("bank_detail_place", 4, [], ["synth"]),
    ("early", 4, ["SIGNOFF_CORES=4"], ["bank_detail_place"]),
    ("check-top-pins", 8, [], ["bank_detail_place"]),
    ("equiv-bank", 8, [], ["synth"]),
    ("check-floorplan", 1, [], ["bank_detail_place"]),
    ("flow-check-faults", 1, [], ["bank_detail_place"]),
    ("lock", 1, [], []),
    ("design", 2, ["SIGNOFF_CORES=2"], []),
    ("check-own-faults", 4, [], []),
    ("prove-release-faults", 2, [], []),
    ("prove-grade", 2, [], []),
    ("prove-grade-faults", 2, [], []),
]
REPORT_EVERY = 120


def say(text):
    print(f"ci: {text}", flush=True)


class Failed(Exception):
    pass


class Step:
    def __init__(self, target, threads, variables, after, logs):
        self.target, self.threads, self.variables, self.after = target, threads, variables, after
        self.log = os.path.join(logs, f"{target}.log")
        self.process = None
        self.started = 0.0

    def start(self):
        say(f"started {self.target} on {self.threads} thread{'s' if self.threads > 1 else ''}")
        with open(self.log, "w") as handle:
            self.process = subprocess.Popen(["make", "-j1", "--no-print-directory", self.target, *self.variables],
                                            stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                            start_new_session=True)
        self.started = time.monotonic()

    def seconds(self):
        return time.monotonic() - self.started

    def print_log(self):
        say(f"log of {self.target} ({self.log})")
        with open(self.log, errors="replace") as handle:
            for line in handle:
                sys.stdout.write(line)
        sys.stdout.flush()

    def stop(self):
        # Stop the whole process group, and kill what is left of it after 10 s
        with contextlib.suppress(ProcessLookupError):
            os.killpg(self.process.pid, signal.SIGTERM)
        end = time.monotonic() + 10
        while self.alive() and time.monotonic() < end:
            time.sleep(0.2)
        with contextlib.suppress(ProcessLookupError):
            os.killpg(self.process.pid, signal.SIGKILL)
        self.process.wait()

    def alive(self):
        self.process.poll()
        try:
            os.killpg(self.process.pid, 0)
        except ProcessLookupError:
            return False
        return True


def check_table(steps, cores):
    names = [step.target for step in steps]
    for step in steps:
        if step.threads > cores:
            raise Failed(f"{step.target} takes {step.threads} threads, more than the {cores} cores")
        unknown = [name for name in step.after if name not in names]
        if unknown:
            raise Failed(f"{step.target} waits for unknown steps: {' '.join(unknown)}")


def run(steps, cores, timeout):
    waiting, running, passed = list(steps), [], []
    began = last_report = time.monotonic()
    try:
        while waiting or running:
            # Start each step whose steps are done, while its threads fit
            free = cores - sum(step.threads for step in running)
            for step in list(waiting):
                if all(name in passed for name in step.after) and step.threads <= free:
                    step.start()
                    waiting.remove(step)
                    running.append(step)
                    free -= step.threads
            if not running:
                raise Failed(f"steps that can never start: {' '.join(step.target for step in waiting)}")

            # Collect the steps that ended
            time.sleep(1)
            for step in list(running):
                code = step.process.poll()
                if code is None and step.seconds() > timeout:
                    seconds = step.seconds()
                    step.stop()
                    running.remove(step)
                    step.print_log()
                    raise Failed(f"{step.target} timed out after {seconds:.0f} s")
                if code is None:
                    continue
                running.remove(step)
                step.print_log()
                if code < 0:
                    raise Failed(f"{step.target} was killed by signal {-code} after {step.seconds():.0f} s")
                if code != 0:
                    raise Failed(f"{step.target} failed with exit code {code} after {step.seconds():.0f} s")
                passed.append(step.target)
                say(f"{step.target} passed in {step.seconds():.0f} s")

            # Report progress now and then
            if time.monotonic() - last_report >= REPORT_EVERY:
                last_report = time.monotonic()
                names = ", ".join(step.target for step in running)
                say(f"{last_report - began:.0f} s, {len(passed)} passed, running {names}")
    except Failed as error:
        say(f"FAIL {error}")
        for step in running:
            step.stop()
            say(f"stopped {step.target} after {step.seconds():.0f} s (log in {step.log})")
        running.clear()
        if waiting:
            say(f"not started: {' '.join(step.target for step in waiting)}")
        return passed, False
    finally:
        for step in running:
            step.stop()
    say(f"every step ended in {time.monotonic() - began:.0f} s")
    return passed, True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cores", type=int, required=True, help="threads that the steps may take at once")
    parser.add_argument("--timeout", type=int, required=True, help="seconds after which a step fails")
    parser.add_argument("--logs", required=True, help="folder of the steps' logs")
    arguments = parser.parse_args()

    steps = [Step(target, threads, variables, after, arguments.logs) for target, threads, variables, after in STEPS]
    try:
        check_table(steps, arguments.cores)
    except Failed as error:
        say(f"FAIL {error}")
        return 1
    os.makedirs(arguments.logs, exist_ok=True)

    # Stop every step when CI itself is stopped
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(f"ci: stopped by signal {number}"))

    say(f"{len(steps)} steps on {arguments.cores} cores, load average {os.getloadavg()[0]:.1f}")
    passed, ok = run(steps, arguments.cores, arguments.timeout)
    say(f"load average {os.getloadavg()[0]:.1f}")
    say(f"{len(passed)} passed, {0 if ok else 1} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

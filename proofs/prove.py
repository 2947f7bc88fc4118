#!/usr/bin/env python3
"""Sequential equivalence against release 1.1"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TWO_STATE = os.path.join(HERE, "two_state.v")
SIDES = ("reference", "revised")
ASYNC_CELLS = "t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre t:$sr t:$adlatch t:$dlatchsr"
CLOCKED_CELLS = "t:$mem_v2 t:$dff %u t:$dffe %u t:$sdff %u t:$sdffe %u t:$sdffce %u t:$ff %u"
SBY_STATUS = ("PASS", "FAIL", "UNKNOWN", "TIMEOUT", "ERROR")


class ProofError(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def log(module, message):
    print(f"prove {module}: {message}", flush=True)


def run(command, logfile, timeout, cwd):
    with open(logfile, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ProofError(f"{command[0]} ran past {timeout} s (see {logfile})")
    return result.returncode


def side_script(side, module, sources, black_boxes, declockgate, threads):
    boxes = "".join(f" --blackboxed-module {name}" for name in black_boxes)
    lines = [f"read_slang --threads {threads}{boxes} {' '.join(sources)} --top {module}", f"hierarchy -top {module}"]
    lines += [f"select -assert-min 1 {module}/t:{name}" for name in black_boxes]

    # Elaborate in two states
    lines += [
        "proc",
        "opt_expr -keepdc",
        f"techmap -map {TWO_STATE} t:$eqx t:$nex",
        "flatten",
        "setundef -zero",
        "opt_expr -keepdc",
        "opt_clean",
        "opt_mem",
        "opt_clean",
        "memory_collect",
        f"select -assert-none {ASYNC_CELLS}",
    ]

    # Turn every gated clock into an enable
    # The pass does not look at the latch's polarity, so a latch that is open while the clock is high is
    # refused here.
    lines += [
        "select -assert-none t:$dlatch r:EN_POLARITY=1 %i",
        f"tee -q -o {side}.latches select -list t:$dlatch",
    ]
    if declockgate:
        lines += ["formalff -declockgate", "opt_clean", "select -assert-none t:$dlatch"]
    lines.append(f"tee -q -o {side}.clocks select -list {CLOCKED_CELLS} %x1:+[CLK,WR_CLK,RD_CLK] w:* %i")

    # Cut each black box at its pins, so that its inputs are compared and its outputs shared
    if black_boxes:
        lines += [f"expose -evert {module}/t:{name}" for name in black_boxes]
        lines += [f"select -assert-none {module}/t:{name}" for name in black_boxes]

    lines += [
        f"tee -q -o {side}.inputs select -list {module}/i:*",
        f"tee -q -o {side}.outputs select -list {module}/o:*",
        f"rename {module} {side}",
        f"write_rtlil {side}.il",
    ]
    return "\n".join(lines) + "\n"


def read_list(path, prefix):
    if not os.path.isfile(path):
        raise ProofError(f"missing {path}")
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if not line.startswith(prefix + "/"):
                raise ProofError(f"{path}: unparsed line '{line}'")
            names.append(line[len(prefix) + 1:])
    return names


def prepare_side(side, arguments, sources, work):
    exact = bool(arguments.gate_model) and side == "reference"
    script = os.path.join(work, f"{side}.ys")
    with open(script, "w") as handle:
        handle.write(side_script(side, arguments.module, sources, arguments.black_box, not exact, arguments.threads))
    logfile = os.path.join(work, f"{side}.log")
    if run(["yosys", "-q", "-l", logfile, script], os.path.join(work, f"{side}.yosys.out"), arguments.timeout, work):
        errors = [line.strip() for line in open(logfile) if "ERROR" in line]
        raise ProofError(f"{side}: elaboration failed: {errors[-1] if errors else 'see ' + logfile}")

    # Check that one clock is left
    latches = read_list(os.path.join(work, f"{side}.latches"), arguments.module)
    clocks = read_list(os.path.join(work, f"{side}.clocks"), arguments.module)
    inputs = read_list(os.path.join(work, f"{side}.inputs"), arguments.module)
    outputs = read_list(os.path.join(work, f"{side}.outputs"), arguments.module)
    if exact:
        log(arguments.module, f"latch model: {count(len(latches), 'clock gate')}, each with its latch, "
            f"{count(len(clocks), 'clock')}")
        return set(inputs), set(outputs)
    if len(clocks) != 1:
        raise ProofError(f"{side}: clocks left after the gates were replaced: {' '.join(clocks) or 'none'}")
    if clocks[0] not in inputs:
        raise ProofError(f"{side}: the clock {clocks[0]} is not an input")
    arguments.clock = clocks[0]
    log(arguments.module, f"{side}: {count(len(latches), 'clock gate')} replaced by register enables, "
        f"clock {clocks[0]}, {count(len(inputs), 'input')}, {count(len(outputs), 'output')}")
    return set(inputs), set(outputs)


def build_miter(arguments, ports, work):
    (reference_inputs, reference_outputs), (revised_inputs, revised_outputs) = ports
    if reference_outputs != revised_outputs:
        raise ProofError(f"outputs differ: {' '.join(sorted(reference_outputs ^ revised_outputs))}")
    missing = reference_inputs - revised_inputs
    if missing:
        raise ProofError(f"inputs of release 1.1 that the revised module lacks: {' '.join(sorted(missing))}")

    # Give the reference each new input, unused, so that the proof covers every value of it
    added = sorted(revised_inputs - reference_inputs)
    lines = ["read_rtlil reference.il", "read_rtlil revised.il"]
    for name in added:
        lines.append(f"add -input {name} {width_of(work, name)} reference")
    lines += [
        "miter -equiv -flatten -make_assert reference revised miter",
        "hierarchy -top miter",
        "write_rtlil miter.il",
        "delete t:$dlatch",
        "dffunmap",
        "write_smt2 -wires names.smt2",
    ]
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    logfile = os.path.join(work, "miter.log")
    if run(["yosys", "-q", "-l", logfile, script], os.path.join(work, "miter.yosys.out"), arguments.timeout, work):
        raise ProofError(f"miter failed (see {logfile})")
    if added:
        log(arguments.module, f"new inputs, free in the proof: {' '.join(added)}")


def width_of(work, name):
    with open(os.path.join(work, "revised.il")) as handle:
        for line in handle:
            match = re.match(r"^\s*wire (?:width (\d+) )?.*input \d+ \\(\S+)$", line)
            if match and match.group(2) == name:
                return int(match.group(1) or 1)
    raise ProofError(f"no width for input {name} in revised.il")


def read_names(work):
    names = {"gold": {}, "gate": {}, "inputs": {}}
    with open(os.path.join(work, "names.smt2")) as handle:
        for line in handle:
            match = re.match(r"^; yosys-smt2-input (\S+) (\d+)", line)
            if match:
                names["inputs"][match.group(1)] = int(match.group(2))
            match = re.match(r"^; yosys-smt2-(register|memory|wire) (gold|gate)\.(\S+) (\d+)", line)
            if match:
                kind, side, name, width = match.groups()
                if kind == "memory":
                    width = line.split()[3:5]
                names[side].setdefault(name, (kind, width))
                if kind != "wire":
                    names[side][name] = (kind, width)
    return names


def high(entry, name):
    # One-bit signals are Booleans in the model
    if entry[0] == "memory" or int(entry[1]) != 1:
        raise ProofError(f"{name} is not a one-bit signal")
    return f"[gold.{name}]"


def write_constraints(arguments, work):
    # Pair every state element with the same name on the other side, register, memory or wire
    names = read_names(work)
    pairs = []
    unpaired = []
    for name in sorted(set(names["gold"]) | set(names["gate"])):
        gold, gate = names["gold"].get(name), names["gate"].get(name)
        if all(side is None or side[0] == "wire" for side in (gold, gate)):
            continue
        if gold is None or gate is None or gold != gate and (gold[1] != gate[1] or "memory" in (gold[0], gate[0])):
            unpaired.append(f"{'gold' if gate is None else 'gate' if gold is None else 'both'}.{name}")
            continue
        pairs.append((name, gold[0], gate[0]))
    if not pairs:
        raise ProofError("no state of the two sides matched by name")
    memories = sum(1 for _, kind, _ in pairs if kind == "memory")
    renamed = sum(1 for _, kind, other in pairs if "wire" in (kind, other))
    memory_nouns = "memory" if memories == 1 else "memories"
    log(arguments.module, f"{count(len(pairs), 'state element')} paired by name ({memories} {memory_nouns}, "
        f"{renamed} with a wire of the other side), {len(unpaired)} unpaired")
    with open(os.path.join(work, "unpaired.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in unpaired))
    for name in unpaired[:4]:
        log(arguments.module, f"unpaired: {name}")
    if len(unpaired) > 4:
        log(arguments.module, f"unpaired: {len(unpaired) - 4} more in unpaired.txt")

    # Compare some state only while it is valid
    conditions = dict(item.split("=", 1) for item in arguments.compare_when)
    used = set()
    equal = []
    for name, _, _ in pairs:
        term = f"(= [gold.{name}] [gate.{name}])"
        for target, condition in conditions.items():
            if name == target or name.endswith("." + target):
                prefix = name[:len(name) - len(target)]
                if prefix + condition not in names["gold"]:
                    raise ProofError(f"no signal {prefix + condition} for {name}")
                term = f"(or (not {high(names['gold'][prefix + condition], prefix + condition)}) {term})"
                used.add(target)
        equal.append(term)
    for target in sorted(set(conditions) - used):
        raise ProofError(f"--compare-when names no paired state: {target}")

    # Start both sides from the same state, in reset if asked
    start = ["initial"] + [f"assume (= [gold.{name}] [gate.{name}])" for name, _, _ in pairs]
    for signal in arguments.reset:
        if signal not in names["gold"]:
            raise ProofError(f"no reset signal {signal}")
        start.append(f"assume {high(names['gold'][signal], signal)}")

    # Hold tied inputs in every step
    always = ["always"]
    for item in arguments.tie:
        name, value = item.split("=", 1)
        if f"in_{name}" not in names["inputs"]:
            raise ProofError(f"--tie names no input: {name}")
        width = names["inputs"][f"in_{name}"]
        constant = ("true" if int(value) else "false") if width == 1 else f"#b{int(value):0{width}b}"
        always.append(f"assume (= [in_{name}] {constant})")

    # Keep out a case that the revised side answers differently on purpose, named by the reference side's signals
    for condition in arguments.assume:
        signals = re.findall(r"\[([^\]]+)\]", condition)
        if not signals:
            raise ProofError(f"--assume names no signal: {condition}")
        for signal in signals:
            side, _, name = signal.partition(".")
            known = name in names["gold"] if side == "gold" else signal in names["inputs"]
            if not known:
                raise ProofError(f"--assume names no signal of the reference side or input: {signal}")
        always.append(f"assume {condition}")
        log(arguments.module, f"assumed in every step: {condition}")

    with open(os.path.join(work, "start.smtc"), "w") as handle:
        handle.write("\n".join(start + always) + "\n")
    with open(os.path.join(work, "invariant.smtc"), "w") as handle:
        handle.write("\n".join(start + always + [f"assert {term}" for term in equal]) + "\n")


def run_sby(arguments, work, name, mode, depth, constraints, multiclock="off"):
    config = os.path.join(work, f"{name}.sby")
    with open(config, "w") as handle:
        handle.write(f"""[options]
mode {mode}
depth {depth}
timeout {arguments.timeout}
multiclock {multiclock}
smtc {constraints}

[engines]
smtbmc z3

[script]
read_rtlil miter.il
hierarchy -top miter

[files]
miter.il
{constraints}
""")
    folder = os.path.join(work, name)
    logfile = os.path.join(work, f"{name}.out")
    started = time.monotonic()
    run(["sby", "-f", "-j", str(arguments.threads), "-d", folder, config], logfile, arguments.timeout + 120, work)
    seconds = time.monotonic() - started
    status_file = os.path.join(folder, "status")
    if not os.path.isfile(status_file):
        raise ProofError(f"{name}: no status from sby (see {logfile})")
    words = open(status_file).read().split()
    status = words[0] if words and words[0] in SBY_STATUS else None
    if status is None:
        raise ProofError(f"{name}: unparsed status '{' '.join(words)}' (see {logfile})")
    return status, seconds, open(logfile).read()


def last_step(text, pattern):
    steps = [int(step) for step in re.findall(pattern, text)]
    return steps[-1] if steps else None


def prove(arguments, work):
    status, seconds, text = run_sby(arguments, work, "prove", "prove", arguments.depth, "invariant.smtc")
    if status != "PASS":
        return status, seconds, text
    if not re.search(r"induction: .*Temporal induction successful", text) or \
            not re.search(r"basecase: .*Status: passed", text):
        raise ProofError("sby passed without a base case and an induction step in its log")
    step = last_step(text, r"induction: .*Trying induction in step (\d+)")
    if step is None:
        raise ProofError("no induction step in the log of sby")
    log(arguments.module, f"PASS in {seconds:.1f} s: base case of {count(arguments.depth, 'step')}, "
        f"induction closed at step {step} of {arguments.depth} (k = {arguments.depth - step})")
    return status, seconds, text


def expect_counterexample(arguments, work):
    status, seconds, text = prove(arguments, work)
    if status != "FAIL":
        raise ProofError(f"expected a counterexample, got {status} after {seconds:.1f} s")
    trace = re.search(r"summary: .*trace.*?: (\S+\.vcd)", text)
    failed = re.findall(r"basecase: ##\s+\S+\s+(Assert.*failed.*)", text)
    step = last_step(text, r"basecase: .*Checking assertions in step (\d+)")
    if trace is None or step is None:
        raise ProofError(f"proof failed without a counterexample trace (see {work}/prove.out)")
    log(arguments.module, f"counterexample in {seconds:.1f} s, base case fails at step {step}: "
        f"{failed[0] if failed else 'see trace'}")

    # Find the shortest difference at the ports
    if not arguments.port_depth:
        return
    status, seconds, text = run_sby(arguments, work, "ports", "bmc", arguments.port_depth, "start.smtc")
    if status != "FAIL":
        raise ProofError(f"no difference at the ports within {arguments.port_depth} steps ({status})")
    step = last_step(text, r"engine_0: .*Checking assertions in step (\d+)")
    if step is None or not re.search(r"engine_0: .*Assert failed in miter", text):
        raise ProofError(f"port check failed without a trace (see {work}/ports.out)")
    log(arguments.module, f"ports differ at step {step}, found in {seconds:.1f} s")


def check_gate_model(arguments, work):
    # Start with the clock low, so that no edge samples the solver's choice of a previous step
    with open(os.path.join(work, "start.smtc"), "a") as handle:
        handle.write(f"initial\nassume (not [in_{arguments.clock}])\n")
    status, seconds, text = run_sby(arguments, work, "gate_model", "bmc", arguments.gate_model, "start.smtc", "on")
    if status != "PASS" or not re.search(r"engine_0: .*Status: passed", text):
        raise ProofError(f"the enable model differs from the latch model: {status} after {seconds:.1f} s "
                         f"(see {work}/gate_model.out)")
    log(arguments.module, f"PASS in {seconds:.1f} s: the latch model and the enable model agree for "
        f"{arguments.gate_model} half cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("module")
    parser.add_argument("sources", nargs="+", help="paths from the repository root, in compile order")
    parser.add_argument("--reference", default=os.path.join(HERE, "release_1_1"))
    parser.add_argument("--replace", action="append", default=[], metavar="PATH=FILE",
                        help="read FILE in place of the revised PATH")
    parser.add_argument("--black-box", action="append", default=[], metavar="MODULE")
    parser.add_argument("--reset", action="append", default=[], metavar="SIGNAL",
                        help="start with SIGNAL high, an input or a wire of the module")
    parser.add_argument("--tie", action="append", default=[], metavar="INPUT=VALUE",
                        help="hold INPUT at VALUE in every step")
    parser.add_argument("--compare-when", action="append", default=[], metavar="STATE=CONDITION",
                        help="keep STATE equal only while CONDITION, of the same instance, is high")
    parser.add_argument("--assume", action="append", default=[], metavar="CONDITION",
                        help="hold CONDITION, an SMT-LIB term over [gold.NAME] and [in_NAME], in every step")
    parser.add_argument("--work", required=True)
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--port-depth", type=int, default=0,
                        help="with --expect-counterexample, also look for a difference at the ports this deep")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=2,
                        help="threads of the elaboration and of sby, which runs the base case and induction side by side")
    parser.add_argument("--expect-counterexample", action="store_true")
    parser.add_argument("--gate-model", type=int, default=0, metavar="STEPS",
                        help="compare the revised module's latch model with its enable model instead, for STEPS "
                        "half cycles")
    arguments = parser.parse_args()

    module = arguments.module
    started = time.monotonic()
    try:
        # Collect both sides' sources
        replace = dict(item.split("=", 1) for item in arguments.replace)
        unknown = set(replace) - set(arguments.sources)
        if unknown:
            raise ProofError(f"--replace names no source: {' '.join(sorted(unknown))}")
        revised = [os.path.join(ROOT, replace.get(path, path)) for path in arguments.sources]
        reference = revised if arguments.gate_model else \
            [os.path.join(arguments.reference, path) for path in arguments.sources]
        missing = [path for path in reference + revised + [TWO_STATE] if not os.path.isfile(path)]
        if missing:
            raise ProofError(f"missing sources: {' '.join(missing)}")
        for tool in ("yosys", "sby", "yosys-smtbmc", "z3"):
            if shutil.which(tool) is None:
                raise ProofError(f"{tool} not found")

        work = os.path.abspath(os.path.join(arguments.work, module))
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        log(module, f"work folder {work}")
        for path in (path for path in revised if os.path.relpath(path, ROOT) not in arguments.sources):
            log(module, f"revised source replaced by {os.path.relpath(path, ROOT)}")

        # Elaborate both sides, then pair them
        ports = [prepare_side(side, arguments, files, work) for side, files in zip(SIDES, (reference, revised))]
        build_miter(arguments, ports, work)
        write_constraints(arguments, work)

        if arguments.gate_model:
            check_gate_model(arguments, work)
        elif arguments.expect_counterexample:
            expect_counterexample(arguments, work)
        else:
            log(module, f"proving with smtbmc and z3, depth {arguments.depth}")
            status, seconds, _ = prove(arguments, work)
            if status != "PASS":
                raise ProofError(f"{status} after {seconds:.1f} s (see {work}/prove.out)")
    except ProofError as error:
        log(module, f"FAIL: {error}")
        sys.exit(1)
    log(module, f"done in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()

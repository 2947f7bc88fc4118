#!/usr/bin/env python3
"""Scan shift simulation of a placed netlist"""

import argparse
import os
import re
import sys

from gate_models import FLAVORS, CheckError, need, netlist_masters, run, write_cell_models
from spares import REASON, PlanError, is_spare, spare_flops

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 4
CLOCK_GATE = "ICGx2_ASAP7_75t_L"
MACRO = "fakeregfile_128x64"
EXTRA_CYCLES = 256


def log(message):
    print(f"scan-shift: {message}", flush=True)


# Chain order files

def read_bank_chains(path):
    chains = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chains.setdefault(int(fields[0]), []).append(fields[2])
    lengths = {}
    for chain in range(CHAINS):
        names = chains.get(chain)
        if not names or names[0] != f"scan_in[{chain}]" or names[-1] != f"scan_out[{chain}]":
            raise CheckError(f"{path}: chain {chain} missing or not from scan_in[{chain}] to scan_out[{chain}]")
        no_spares(path, chain, names)
        lengths[chain] = len(names) - 2
    return lengths


def no_spares(path, chain, names):
    spares = [name for name in names if is_spare(name)]
    if spares:
        raise CheckError(f"{path}: spare flop {spares[0]} on chain {chain} ({len(spares)} spares in all)")


def outside_chains(level, bank_def, top_def):
    """Spare flops, which the chain lengths leave out"""
    try:
        bank = len(spare_flops(bank_def))
        if level == "bank":
            return f"{bank} spare flops outside the chains ({REASON}), not counted as scanned"
        top = len(spare_flops(top_def))
    except PlanError as error:
        raise CheckError(str(error))
    return (f"{top + 8 * bank} spare flops outside the chains, {top} in the top and 8 x {bank} in the banks "
            f"({REASON}), not counted as scanned")


def read_top_chains(path, bank_lengths):
    chains, current = {}, None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"^chain\s+(\d+)\s*$", line)
            if match:
                current = int(match.group(1))
                chains[current] = []
            elif line.startswith(" ") and current is not None:
                chains[current].append(line.strip())
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    lengths, parts = {}, {}
    for chain in range(CHAINS):
        names = chains.get(chain)
        if not names or names[0] != f"scan_in[{chain}]" or names[-1] != f"scan_out[{chain}]":
            raise CheckError(f"{path}: chain {chain} missing or not from scan_in[{chain}] to scan_out[{chain}]")
        no_spares(path, chain, names)
        banks = [name for name in names[1:-1] if re.match(r"^u_bank\d+$", name)]
        own = len(names) - 2 - len(banks)
        if banks != [f"u_bank{index}" for index in range(8)]:
            raise CheckError(f"{path}: chain {chain} passes the banks as {' '.join(banks) or 'none'}")
        lengths[chain] = own + len(banks) * bank_lengths[chain]
        parts[chain] = f"{own} top flops and 8 x {bank_lengths[chain]} in the banks"
    return lengths, parts


# Netlist from the placed layout

def write_netlist(def_file, lefs, netlist, work, layout_tool, timeout):
    for path in lefs + [def_file]:
        need(path)
    script = os.path.join(work, os.path.basename(netlist) + ".tcl")
    with open(script, "w") as handle:
        for lef in lefs:
            handle.write(f"read_lef {{{lef}}}\n")
        handle.write(f"read_def {{{def_file}}}\n")
        handle.write(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {{{netlist}}}\n")
    run([layout_tool, "-no_init", "-no_splash", "-exit", script], netlist + ".log", timeout, "scan-shift")
    need(netlist)


# Harness

def module_ports(path, module):
    with open(need(path)) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                               match.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise CheckError(f"{path}: no ports on {module}")
    return ports


def write_harness(path, module, ports, clock, cycles, seed, trace):
    for name in (clock, "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise CheckError(f"{module} has no port {name}")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name == clock:
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    joined = ",\n    ".join(connections)
    with open(path, "w") as handle:
        handle.write(f"""// Scan shift harness
`timescale 1ns/1ps

module scan_shift_tb;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [{CHAINS - 1}:0] scan_in = '0;
  wire [{CHAINS - 1}:0] scan_out;
  int trace;
  logic [31:0] pattern = 32'd{seed};

  {module} u_dut (
    {joined}
  );

  always #5 clock = ~clock;

  // Sample the chain ends, then drive the next bits, at each falling edge
  initial begin
    trace = $fopen("{trace}", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 17);
      pattern = pattern ^ (pattern << 5);
      scan_in = pattern[{CHAINS - 1}:0];
      $fwrite(trace, "%b %b\\n", scan_in, scan_out);
      if (cycle % 2000 == 0) $display("scan-shift: cycle %0d of {cycles}", cycle);
    end
    $fclose(trace);
    $finish;
  end

endmodule
""")


# Comparison

def read_trace(path, cycles):
    inputs, outputs = [[] for _ in range(CHAINS)], [[] for _ in range(CHAINS)]
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(rf"^([01]{{{CHAINS}}}) ([01xXzZ]{{{CHAINS}}})$", line.strip())
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            for chain in range(CHAINS):
                inputs[chain].append(match.group(1)[CHAINS - 1 - chain])
                outputs[chain].append(match.group(2)[CHAINS - 1 - chain].lower())
    if len(inputs[0]) != cycles:
        raise CheckError(f"{path}: {len(inputs[0])} cycles traced, {cycles} expected")
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def measure(bits_in, bits_out, longest):
    """Delays at which the output repeats the input, plain or inverted"""
    inverted = bits_in.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(1, longest + 1):
        tail = bits_out[delay:]
        if bits_in[:len(tail)] == tail:
            found.append((delay, False))
        elif inverted[:len(tail)] == tail:
            found.append((delay, True))
    return found


def compare(chain, bits_in, bits_out, expected, longest, detail):
    window = len(bits_out) - expected
    found = measure(bits_in, bits_out, longest)
    invert = expected % 2 == 1
    label = f"chain {chain}: {expected} flops expected ({detail})"
    if "x" in bits_out[expected:] or "z" in bits_out[expected:]:
        return False, f"{label}, scan_out[{chain}] unknown after the chain length"
    if found == [(expected, invert)]:
        return True, (f"{label}, {window} bits out match {expected} edges later"
                      f"{', inverted' if invert else ', not inverted'}")
    if not found:
        return False, f"{label}, no delay up to {longest} edges reproduces the pattern"
    seen = ", ".join(f"{delay}{' inverted' if inv else ''}" for delay, inv in found[:4])
    return False, f"{label}, pattern comes out after {seen}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["bank", "top"])
    parser.add_argument("--bank-def", default="build/amu_bank/layout/8_detail_place.def")
    parser.add_argument("--bank-chains", default="build/amu_bank/layout/scan_chains.txt")
    parser.add_argument("--top-def", default="build/amu_top/layout/8_place.def")
    parser.add_argument("--top-chains", default="build/amu_top/layout/scan_chains.txt")
    parser.add_argument("--bank-lef", default="build/amu_bank/abstract/amu_bank.lef")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--layout-tool", default="openroad", help="reads the DEF and writes the netlist")
    parser.add_argument("--seed", type=int, default=1, help="pattern seed, not 0")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in FLAVORS]
    lefs.append(os.path.join(platform, "lef", f"{MACRO}.lef"))
    work = os.path.join(args.work, args.level)
    os.makedirs(work, exist_ok=True)

    try:
        bank_lengths = read_bank_chains(args.bank_chains)
        if args.level == "bank":
            expected = bank_lengths
            details = {chain: "bank chain order" for chain in range(CHAINS)}
        else:
            expected, details = read_top_chains(args.top_chains, bank_lengths)
        log(f"{args.level}: chain lengths from the order files: {' '.join(str(expected[c]) for c in range(CHAINS))}")
        spares = outside_chains(args.level, args.bank_def, args.top_def)
        log(f"{args.level}: {spares}")

        # Write the netlists, each bank copy as the placed bank
        bank_netlist = os.path.join(work, "amu_bank.v")
        log(f"writing the bank netlist from {args.bank_def}")
        write_netlist(args.bank_def, lefs, bank_netlist, work, args.layout_tool, args.timeout)
        netlists = [bank_netlist]
        module = "amu_bank"
        if args.level == "top":
            top_netlist = os.path.join(work, "amu_top.v")
            log(f"writing the top netlist from {args.top_def}, with u_bank0 to u_bank7 as that bank netlist")
            write_netlist(args.top_def, lefs + [args.bank_lef], top_netlist, work, args.layout_tool, args.timeout)
            netlists.append(top_netlist)
            module = "amu_top"

        masters = set()
        for netlist in netlists:
            masters |= netlist_masters(netlist)
        models = os.path.join(work, "cells.v")
        write_cell_models(masters, models, work, args.timeout, "scan-shift")

        # Build and run the simulation
        longest = max(expected.values())
        cycles = 2 * longest + EXTRA_CYCLES
        trace = os.path.abspath(os.path.join(work, "trace.txt"))
        if os.path.exists(trace):
            os.remove(trace)
        harness = os.path.join(work, "scan_shift_tb.sv")
        write_harness(harness, module, module_ports(netlists[-1], module), "fab_clk", cycles, args.seed, trace)
        # The macro model reports to the monitor package, which must be compiled first
        sources = [models, os.path.join(ROOT, "sim", f"{CLOCK_GATE}.sv"), os.path.join(ROOT, "sim", "amu_regfile_monitor.sv"),
                   os.path.join(ROOT, "sim", f"{MACRO}.sv")]
        sources += netlists + [harness]
        build = os.path.join(work, "obj")
        log(f"building the simulation of {module} ({len(masters)} cell types)")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "--Mdir", build, "-j", "4",
                   "-CFLAGS", "-O1", "-o", "scan_shift"]
        run(command + sources, os.path.join(work, "build.log"), args.timeout, "scan-shift")
        log(f"shifting {cycles} cycles with scan_en high")
        run([os.path.join(build, "scan_shift")], os.path.join(work, "run.log"), args.timeout, "scan-shift")
        bits_in, bits_out = read_trace(trace, cycles)
    except CheckError as error:
        print(f"FAIL  {args.level} scan shift: {error}")
        return 1

    failures = 0
    for chain in range(CHAINS):
        ok, message = compare(chain, bits_in[chain], bits_out[chain], expected[chain],
                              cycles - EXTRA_CYCLES // 2, details[chain])
        print(f"{'PASS' if ok else 'FAIL'}  {args.level} {message}")
        failures += not ok
    print(f"scan-shift: {args.level}: {spares}")
    print(f"scan-shift: {args.level}: {CHAINS - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

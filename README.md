# Linaria-AMU

Linaria-AMU is the atomic completer of a CXL pooled-memory switch. It executes
PCIe AtomicOps (FetchAdd, Swap and CAS on 32-bit and 64-bit words) from sixteen
hosts on a 64 KB shared window held in on-die SRAM, and parks a CAS that finds
its lock held until the line is handed over. Four request ports feed eight bank
partitions through a 4x8 crossbar, an 8x4 crossbar returns the responses, and
an AHB-Lite slave holds the configuration and counters.

The block is delivered as one hard macro in ASAP7, `amu_top`, with the bank
partition `amu_bank` hardened once and placed eight times in two columns
around a spine. It runs on one clock, `fab_clk`. The specification asks for
0.9 GHz, and releases 1.3 to 2.0 are built for a 1.0 GHz speed grade.
Release 2.0 is revision 2 of the function (an owner's failed acquire is a
plain failed CAS, and `ID` reads 0x414D5502) built from its RTL, with 28
groups of spare cells in each bank and 28 at the top for later metal-only
changes, and is signed off at 1.000 ns. Release 1.4 made revision 2 as an ECO
of six cells on release 1.3's routed layout.

![Routed top level](doc/images/amu_top_routed.png)

The picture shows the routed top of release 2.0 with the spare cell groups
marked in green, from run 35 (`make signoff` on a clean checkout of commit
8537fe9).

## Targets

| Target | Specification | Release 1.1, revision 1, run 19 (62f0165, signed off at 0.9 GHz) | Release 2.0, revision 2, run 35 (8537fe9, signed off at 1.0 GHz) |
|---|---|---|---|
| Setup at SS, bank / top / flat | 0.9 GHz at SS | +55.4 / +12.5 / +4.6 ps at 1.111 ns | +24.9 / +13.4 / +17.4 ps at 1.000 ns |
| Hold at FF, bank / top / flat | at SS and FF | +16.7 / +18.2 / +17.5 ps | +9.2 / +10.6 / +9.3 ps |
| Setup / hold uncertainty | 35 ps / 10 ps | in every constraint file | in every constraint file |
| Request input and response output delay | 555 ps | constrained, met at sign-off | constrained, met at sign-off |
| AHB input and output delay | 445 ps | constrained, met at sign-off | constrained, met at sign-off |
| Clock insertion, flat at SS | 590 ps max | 454.4 ps (falling edge, skew 36.7 ps) | 399.6 ps (falling edge, skew 55.6 ps) |
| Partition utilization | 53% at RTL freeze | 53% outline, 59.3% routed | 53% outline (166.320 x 66.960 um, fixed at RTL freeze), 57.0% routed (0.7 points spares) |
| Channel width | 12 um max | 10.8 um | 10.8 um |
| SLVT share | 35% of cells max | 0.3% (bank 0%, top 1.3%) | 2.7% (bank 0%, top 14.7%) |
| Static IR drop | 3% flat, 2.0% top and 1.0% bank | 1.02% top, 0.22% bank, 1.24% flat (estimate) | 0.92% top, 0.19% bank (estimate) |
| Latency, every bank | at most 12 cycles, equal | 9 cycles in all eight banks | 9 cycles in all eight banks |
| Throughput | 4 atomics per cycle (3.6 G/s) | 4.000 per cycle | 4.000 per cycle (4.0 G/s) |
| Power on the sign-off workload | none | 499.2 mW (estimate) | 186.3 mW, 0.6 mW of it spares (estimate) |
| Placed cells | about 170,000 | 212,549 | 172,056 (167,520 and 4,536 spares) |

Bank and top slacks are sign-off's, on extracted parasitics with 5% OCV and
the banks timed by their views at the top. Flat timing, insertion, SLVT share
and channel width come from the project's own checks, latency and throughput
from the testbench. The register file has a typical-only view, so timing
through the register files, the power and the IR drop are estimates. Its
delays and its setup and hold checks are derated by 10% at every corner. Each
register file is counted as 1.2 mW for IR.

## Releases

| Release | Built from | Run | Top die | Main figures |
|---|---|---|---|---|
| 2.0, revision 2 with spares | 8537fe9 | 35 | 397.0 x 304.6 um, 120,913 um2 | revision 2 in the RTL, 28 spare groups in the bank and 28 at the top; bank on its RTL-freeze outline, 166.320 x 66.960 um; register file checks derated to 55 ps; period 1.000 ns; power 186.3 mW; top setup +13.4 ps, hold +10.6 ps; flat setup +17.4 ps, hold +9.3 ps; insertion 399.6 ps; static drop 0.92% top, 0.19% bank; 172,056 cells placed; bank and top mutants 90% |
| 2.0 as first built, withdrawn | 16cb5c5 | 34 | 386.6 x 313.2 um, 121,096 um2 | as run 35 but with the bank on release 1.2's resized outline (161.136 x 69.120 um) and the register file checks at their typical 50 ps; power 186.8 mW; top setup +29.0 ps, hold +8.9 ps; flat setup +21.6 ps, hold +8.7 ps; insertion 388.2 ps |
| 1.4, revision 2, ECO, built from its own commit | c2600ad | 32 | 386.6 x 313.2 um, 121,096 um2 | ECO of release 1.3: 1 cell added in the bank, 5 at the top, none moved; period 1.000 ns; top setup +28.1 ps, hold +9.5 ps; flat setup +17.2 ps, hold +10.0 ps; insertion 398.3 ps; 172,430 cells placed; bank mutants 90% on revision 2's draw with the register file checks (83.3% in run 30, from b152707) |
| 1.3, 1.0 GHz, not signed off | 5eb5c3f | 29 | 386.6 x 313.2 um, 121,096 um2 | period 1.000 ns; power 185.8 mW; top setup +27.9 ps, hold +9.5 ps; flat setup +17.2 ps, hold +10.0 ps; insertion 398.3 ps; static drop 0.96% top, 0.15% bank; 172,417 cells placed; bank mutants 83.3% (open) |
| 1.2, not signed off | 438beb4 | 24 | 386.6 x 313.2 um, 121,096 um2 | power 175.0 mW; top setup +55.9 ps, hold +10.1 ps; flat setup +36.8 ps, hold +10.7 ps; insertion 391.9 ps; static drop 0.80% top, 0.15% bank; 165,294 cells placed; bank mutants 83.3% (open) |
| 1.1 | 62f0165 | 19 | 397.0 x 304.6 um, 120,913 um2 | power 499.2 mW; top setup +12.5 ps, hold +18.2 ps; flat setup +4.6 ps, hold +17.5 ps; insertion 454.4 ps; static drop 1.02% top, 0.22% bank; 212,549 cells placed |
| 1.0 | 109f7ed, released at 2d01150 | 13 | 397.0 x 375.8 um, 149,211 um2 | top setup +36.6 ps, hold +18.3 ps; flat setup +53.6 ps, hold +17.5 ps; insertion 472.9 ps; static drop 0.65% top, 0.22% bank; 215,729 cells placed |

Each release is built from its own commit, and its run record in
[runs/](runs/README.rst) gives what changed, its figures and its open items:
"Frozen bank outline and derated register file checks" and "Release 2.0: revision 2 on a new base with spare cells" (2.0), "Release 1.4: register file checks and sign-off", "Release 1.4: revision 2 as an ECO", "Release 1.3: closing at 1.000 ns", "Power and area recovery" (1.2), "Compact
top" (1.1) and "Closure on the fixed outline" (1.0). On later commits
`TOP_OUTLINE=wide` still builds release 1.0's outline in place of the default
`compact`, but the top's sign-off configuration holds the compact die's supply
feed points and die-area goal.

Release 1.4 is rebuilt from its own commit. Check out c2600ad and run `make
signoff`, which builds release 1.3's layouts, applies that commit's
`eco/revision_2.patch` to a copy of the sources and makes the ECO on the
routed databases; `make release` and `make handoff` then give release 1.4's
bars and views. Later commits hold revision 2 in `rtl/` and no longer carry
the patch, the ECO's level scripts or its sign-off configurations.

## Open items

Only `SIGNOFF PASS` at every level counts as signed off. Release 2.0 is the
signed-off release of revision 2 at 1.000 ns: run 35 gave `SIGNOFF PASS` at
`amu_bank` and `amu_top` from a clean checkout of 8537fe9, the own checks
passed, and `make release` and `make handoff` passed on that build. The bank
stands on its RTL-freeze outline (166.320 x 66.960 um), and the register
file's setup and hold checks are derated with its delays. Run 34 (16cb5c5)
had signed off the same function on a bank resized after RTL freeze and with
those checks at their typical values, and is withdrawn. `signoff/pending` is
empty. Release 1.4 (run 32) signed off the same function as an ECO, and
release 1.1 stays the signed-off release of revision 1 at 0.9 GHz (run 19).
Releases 1.2 and 1.3 were left open on the bank's mutant draw of their frozen
testbench (83.3%, 85% required) and on the top's `levels` row that followed
from it.

These weaknesses are known and stay open:

- The register file (`fakeregfile_128x64`) has a typical timing view only,
  with its delays and its setup and hold checks derated by 10% at every
  corner (55 ps for its 50 ps checks), so every figure through it is an
  estimate.
- The top's slow view asks up to 12.6 ps (run 35) more than flat timing at
  some request inputs, because the router's timer gives multi-input
  AND-OR gates more delay than the static timer. The views are left as written.
- At the top of release 1.3, scan links lost up to 12.7 ps of hold from the
  global-route estimate to extraction, beyond their 12 ps margin. The least
  extracted scan link keeps 15.3 ps.
- The port registers stand in no region. Every region or column tried at the
  south end overflowed global routing or traded one port class for another.
- The Murphi models check deadlock only, and the pipeline model leaves out
  releases by FetchAdd, which the lock rules model checks.
- Revision 2's testbench does not check the data macros' write masks
  against the operation, so mutants that write a word back with its own value
  survive (3 of the bank's 30).
- The hand-off constraints are timed against the project's in single
  precision, so their check rests on both sessions doing the same arithmetic.
- Some release proofs hold `scan_en` low or start in reset
  ([Release proofs](proofs/README.rst) lists which), and the bank's and the
  top's proofs leave out revision 2's own case by an assumption.
- The proofs read release 1.2's model of the register file, because the
  formal front end cannot elaborate the monitor package that the model now
  reports to.
- The top's clock stage weights each bank by 4,915 clock pins when it aims
  the port registers at the flat mean arrival, where a bank now has 4,971
  with its spare flops.
- The spare check has no list of spares in use, so a change that uses a
  spare gate will fail its tie and output items until one is added.
- The top's setup slack fell from +29.0 ps (run 34) to +13.4 ps (run 35), on
  the path from bank 7's response buffer to output port 1's register. Why it
  lost margin on the frozen outline was not traced.
- The top's repair times the bank outputs at their budgets, but not the
  inputs, whose flat shares stay well inside their budgets without it.

## Building and testing

[Tools](tools/README.rst) lists the installed tools that you need, their
versions and the tool that runs each step. You also need the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` and the installed sign-off command
`signoff`, which CI and every sign-off target run. The proofs need Yosys (with
its built-in `read_slang`), SymbiYosys and z3, and `make model` needs the
Debian package `rumur`. Every result goes to `build/`, which is never committed.

The test command, which CI (`.ci/run`) runs, is:

    make ci

It checks the lock files and runs the testbench, coverage and mutants through
sign-off. It synthesizes and places the
bank, stopping on an unmatched constraint, an unconstrained endpoint, an
illegal macro or an open supply, and proves that netlist equal to its RTL. It
runs sign-off's early checks on both levels, holds the placed bank and the
top's pins to their floorplan and scan targets, runs every own check on its
bad input, and proves each module changed since release 1.1 equal to the
release before, on a bad copy too. The steps run side by side within 15
cores, each on a pinned number of threads. Each step's log is kept in
`build/ci/` and printed whole when the step ends, and the first step that
fails, crashes or runs past its time-out stops the others and fails the run.
The [Implementation plan](doc/plan.rst) gives the time and the thread plan
under Release 2.0.

| Command | Result |
|---|---|
| `make signoff` | both levels to GDS from a clean checkout, sign-off of both and the own checks (`SIGNOFF_ARGS=--record` rewrites the figures that later runs are held to) |
| `make release` | sign-off's release bars on both levels of the last build, with nothing open |
| `make handoff` | the views that the integration notes list, in `build/handoff`, failing if one is missing, a constraint file does not read alone or times differently from the project's constraints, or a flat share misses its budget |
| `make model` | the Murphi models, outside CI |
| `make bench`, `make mutants` | the testbench, and its mutation and coverage runs, through sign-off |
| `make synth`, `make bank_layout`, `make top_layout` | synthesis, and floorplan to placement of each level |
| `make prove-release`, `make prove-grade` | the proofs against releases 1.1 and 1.2 |
| `make help` | every other target |

The RTL is in `rtl/`, with the models of the register file and clock gate in
`sim/`, the testbench and reference model in `tb/`, the constraints by level
and mode in `constraints/` and the layout scripts in `flow/`. `scripts/` holds
the project's checks, whose bad inputs are in `tests/cases/`, `signoff/` and
`designs/` the sign-off configurations.

## Documents

- [Linaria-AMU interface](doc/interface.rst): ports, operations, locks, registers, reset and test
- [Implementation plan](doc/plan.rst): pipeline, timing, clocking, floorplan and power, with the sizes derived
- [Integration notes](doc/integration.rst): views, pins, port budgets, clock and power for the chip
- [Design review](doc/design_review.rst): findings, fixes and the tests that cover them
- [Lock and pipeline models](doc/models.rst): the Murphi models and what they leave out
- [Runs](runs/README.rst): the table of runs and the record of each
- [Tools](tools/README.rst): the tools that run each step, with their versions
- [Release proofs](proofs/README.rst): the proofs of the changed modules against the release before

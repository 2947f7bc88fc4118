# Linaria-AMU

Linaria-AMU is the atomic completer of a CXL pooled-memory switch. It executes
PCIe AtomicOps (FetchAdd, Swap and CAS on 32-bit and 64-bit words) from sixteen
hosts on a 64 KB shared window held in on-die SRAM, and parks a CAS that finds
its lock held until the line is handed over. Four request ports feed eight bank
partitions through a 4x8 crossbar, an 8x4 crossbar returns the responses, and
an AHB-Lite slave holds the configuration and counters. It is built in ASAP7
and runs on one clock, `fab_clk`: the specification asks for 0.9 GHz, and
release 1.3 is built for a 1.0 GHz speed grade.

![Routed top level](doc/images/amu_top_routed.png)

The picture shows the routed top of release 1.1, the eight banks in two
columns around the spine, from the layout that `make signoff` built from
commit 62f0165. Release 1.1 is the release that is signed off, and the
figures of the targets table below are its own. Releases 1.2 and 1.3 (the
1.0 GHz grade) are built and recorded but not signed off (see below).

## Releases

| Release | Built from | Run | Top die | Main figures |
|---|---|---|---|---|
| 1.3, 1.0 GHz, not signed off | 5eb5c3f | 29 | 386.6 x 313.2 um, 121,096 um2 | period 1.000 ns; power 185.8 mW; top setup +27.9 ps, hold +9.5 ps; flat setup +17.2 ps, hold +10.0 ps; insertion 398.3 ps; static drop 0.96% top, 0.15% bank; 172,417 cells placed; bank mutants 83.3% (open) |
| 1.2, not signed off | 438beb4 | 24 | 397.0 x 304.6 um, 120,913 um2 | power 175.0 mW; top setup +55.9 ps, hold +10.1 ps; flat setup +36.8 ps, hold +10.7 ps; insertion 391.9 ps; static drop 0.80% top, 0.15% bank; 165,294 cells placed; bank mutants 83.3% (open) |
| 1.1 | 62f0165 | 19 | 397.0 x 304.6 um, 120,913 um2 | power 499.2 mW; top setup +12.5 ps, hold +18.2 ps; flat setup +4.6 ps, hold +17.5 ps; insertion 454.4 ps; static drop 1.02% top, 0.22% bank; 212,549 cells placed |
| 1.0 | 109f7ed, released at 2d01150 | 13 | 397.0 x 375.8 um, 149,211 um2 | top setup +36.6 ps, hold +18.3 ps; flat setup +53.6 ps, hold +17.5 ps; insertion 472.9 ps; static drop 0.65% top, 0.22% bank; 215,729 cells placed |

Each release is built from its own commit. On later commits `TOP_OUTLINE=wide`
still builds release 1.0's outline, but the top's sign-off configuration holds
the compact die's supply feed points and die-area goal.

## Release 1.1

Release 1.1 recovers the top's area with a compact outline. The RTL, the bank,
the constraints, the testbench and every target of the specification are
those of release 1.0. The port pins stand within the spine on the south edge,
the AHB slave sits at the spine's north end, and the strips across the die
above and below the banks are gone, so the die shrinks from 149,211 to 120,913
um2. The top's registers now lead the banks' by a skew derived from the hold
into the top and the bank's earliest-input budget, so no bank link needs a
hold buffer and the repair after routing adds none (2,394 in release 1.0).

Its figures come from `make signoff SIGNOFF_ARGS=--record` run from a clean
checkout of commit 62f0165 into an empty build folder (run 19 in
[runs/](runs/README.rst)). Commit 69ecd68 made the compact outline the
default, and 62f0165 set the lead of the top's registers over the banks. It
built both levels from the sources to GDS and gave `SIGNOFF PASS` for
`amu_bank` (27 checks) and for `amu_top` (28 checks), and every own check
passed. `signoff run --release` then passed on both levels on that build,
run from commit db983a7 with its recorded figures, and nothing was open (28
and 29 checks; excerpts in [runs/signoff_amu_bank.txt](runs/signoff_amu_bank.txt)
and [runs/signoff_amu_top.txt](runs/signoff_amu_top.txt)). `make handoff` on
the same build produced every view that the [integration notes](doc/integration.rst)
list, and its budget table holds every flat share within the bank's frozen
budgets (the response link at 688.6 of 800 ps, the earliest request input
18.1 ps before the bank's mean clock against 25 ps). `signoff/pending` was
empty for release 1.1.

RTL is frozen at commit 504b8d2. The bank outline, fixed at RTL freeze from
the synthesized area at 53% utilization, is a die of 166.320 x 66.960 um
(11,137 um2), and the top's die is held under 127,000 um2. The specification's
limits and the project's sign-off configuration hold both as goals.

| Target | Specification | Measured |
|---|---|---|
| Clock, bank | 0.9 GHz at SS, hold at SS and FF | setup +55.4 ps, hold +16.7 ps (sign-off, extracted) |
| Clock, top | 0.9 GHz at SS, hold at SS and FF | setup +12.5 ps, hold +18.2 ps (sign-off, banks by their views) |
| Clock, flat across both levels | 0.9 GHz at SS, hold at FF | setup +4.6 ps, hold +17.5 ps (own flat timing, extracted) |
| Throughput | 4 atomics per cycle (3.6 G/s) | 4.000 per cycle (bench `test=workload`) |
| Latency, every bank | at most 12 cycles, equal | 9 cycles for all eight banks (bench `test=latency`) |
| Uniform random throughput | reported | 3.28 per cycle (bench `test=random`) |
| Clock insertion, flat | 590 ps max | 454.4 ps on the falling edge (417.6 to 454.4 ps, skew 36.7 ps); rising edge 393.0 to 428.2 ps (own check, SS, late arrivals, no derate) |
| Partition utilization | 53% at RTL freeze | outline at 53% of the synthesized area; 59.3% routed |
| Channel width | 12 um max | 10.8 um (own check) |
| SLVT share | 35% of cells max | 0.3% (bank 0%, top 1.3%; own check) |
| Static IR drop | 3% flat, shared 2.0% top and 1.0% bank | top 1.02%, bank 0.22%, 1.24% flat |
| Cells | about 170,000 placed; the plan's corrected count is 140,184 synthesized | bank 14,116 synthesized, 21,404 placed; top 27,256 synthesized, 41,317 placed; 212,549 (8 banks and the top) placed in all |
| Setup / hold uncertainty | 35 ps / 10 ps | in every constraint file |

Timing through the register files, the bank's power and so the IR drop rest
on the register file's typical-only view, so those figures are estimates. Each
register file is counted as 1.2 mW for IR. The placed counts include clock and
repair buffers but not taps or fill. Scan, the clock trees, port buffers and
hold repair add the cells between the synthesized and the placed counts;
[runs/compact_top.rst](runs/compact_top.rst) counts them by kind.

### Open items

Nothing is open against the sign-off or the specification's limits. These
weaknesses are known and stay open:

- The register file (`fakeregfile_128x64`) has a typical timing view only. It
  is derated by 10% at every corner, and every figure through it is an
  estimate.
- The Murphi models leave out releases by FetchAdd in the pipeline model
  (the lock rules model checks them), and liveness was not checked: both
  models check deadlock only. [doc/models.rst](doc/models.rst) lists the rest
  of their scope.
- Mutants that survive the testbench, each judged by reading the RTL:
  - bank, a bit of a data macro's write mask forced on: every write that
    leaves a half unchanged writes that half's old value, so no output differs
    (equivalent);
  - bank, the same for the low-half write enable of a high-half 32-bit write
    (equivalent);
  - bank, a bit of the waiter mask forced on: the mask is written to the lock
    table and no decision reads it (unobservable at the ports);
  - bank, the reset value of a response-queue entry, and top, a
    response-queue entry's clock gate left shut in reset, so that the entry
    keeps its old value: every entry is written before it is read
    (equivalent);
  - bank, the reset of the response stage's valid flag: its input is low in
    reset, so it clears one cycle into the 160-cycle minimum reset
    (equivalent);
  - bank, a data macro read whenever the lock macro is read: the read data of
    an unselected macro is never used (equivalent, power only);
  - top, the B2 clock gate of a bank enabled every cycle: the B2 registers
    are read only with their valid flag, which is not behind the gate
    (equivalent, power only);
  - top, the reset of a bank's wait-buffer age matrix: a row is cleared when
    its entry parks, and only rows of parked entries are read (equivalent).
- The top's slow view asks 5 to 22.3 ps more than flat timing at 82 of its
  1,056 timed ports (the largest at `req1_header[7]`), and never less. The
  view is written by the router's timer, which gives multi-input AND-OR gates
  up to 12.5 ps more delay than the static timer that runs flat timing, on the
  same netlist, parasitics and slews ([runs/compact_top.rst](runs/compact_top.rst)).
  The views are left as the router writes them.
- Flat setup leaves 4.6 ps on request inputs into the port registers. Their
  input delay counts from the mean clock arrival of the registers that the
  timing reads, and flat timing includes the banks' registers, which come
  after the top's. The top's own sign-off reads +12.5 ps.
- The top's sign-off setup margin fell from 36.6 ps (run 13) to 12.5 ps, on
  a request input into a port register. Release 1.2 traced it
  ([runs/power_recovery.rst](runs/power_recovery.rst)).
- The port registers and the crossbars have no region: a region for the port
  registers overflowed global routing (run 14), and their pins hold them at
  the south end.

## Release 1.3, a 1.0 GHz speed grade, not signed off

Release 1.3 runs release 1.2's design at a functional period of 1.000 ns (1.0
GHz, 4.0 G atomics/s), against the specification's 1.111 ns. The function, the
cycle counts, the port budgets in time, the uncertainty, the insertion cap,
the drop limits, the SLVT cap, the outlines and pins and the layers stay as
they are. The trial of release 1.2 at 1.000 ns
([runs/release_1_3_trial.rst](runs/release_1_3_trial.rst)) found the bank's
scan outputs, response outputs and adder paths and the top's request and
response ports short, and the plan derives each class's fix. The changes:

- The bank's port budgets were set once from the trial's flat shares plus 80
  ps. Its chains begin and end at the pin edge, its setup repair holds
  `scan_en` at 0, and a swap to SLVT on paths still under the margin stands
  before hold repair (setup repair alone closed the bank, so it has no SLVT
  cell). Its core stays at the RTL-freeze size.
- The top's chains pass the banks first and end on the top flop nearest each
  `scan_out` pin.
- The port buffer's head gate opens only on a load, so `reqP_valid` reaches
  one gate's enable instead of the select of every head bit. It is proved
  sequentially equal to release 1.2 (`make prove-grade`,
  [proofs/README.rst](proofs/README.rst)).
- The clock trunk is kept from repair, the banks' registers are placed at
  their mean clock arrival, the lead over the banks is derived again from flat
  hold at 1.000 ns, and the flow times the request inputs from the flat mean.
- The output registers and the response buffers' read selects are fenced at
  the south end, beside the pins whose `rspP_ready` they take, and the
  counts, which take `rspP_ready` and the bank's `rsp_valid`, stand between.
- The routed top's last setup misses take their SLVT flavour in a scripted
  ECO stage.

The record is [runs/release_1_3.rst](runs/release_1_3.rst).

Its figures come from `make signoff SIGNOFF_ARGS=--record` run from a clean
checkout of commit 5eb5c3f into an empty build folder (run 29 in
[runs/](runs/README.rst)). It built both levels from the sources to GDS, and
every own check passed, flat timing included. Sign-off passed every check of
`amu_bank` but `mutants` (25 of 30 on release 1.2's draw, which the
unchanged bank RTL keeps) and every check of `amu_top` but `levels`, which
follows the bank. Both stand in `signoff/pending`, so sign-off gives SIGNOFF
OPEN for both levels (excerpts in
[runs/signoff_run29_amu_bank.txt](runs/signoff_run29_amu_bank.txt) and
[runs/signoff_run29_amu_top.txt](runs/signoff_run29_amu_top.txt)), and release
1.3 is not signed off. `make handoff` on the same build passed, with every
flat share within the bank's budgets (the response link at 532.5 of 560 ps,
the earliest request input 19.2 ps before the bank's mean clock against 25
ps), and `make release` stopped at the bank. The clean run before it (run 28)
had missed the response budget at bank 7 and is recorded too. `make ci` passed
on 01bceee from a fresh clone with `HOME` unset, in about 21 minutes.

The routed top of run 29 is pictured in
[runs/images/run29_top_routed.png](runs/images/run29_top_routed.png), and the
bank in [runs/images/run29_bank_routed.png](runs/images/run29_bank_routed.png).

| Target | Specification | Release 1.3 goal | Measured (run 29) |
|---|---|---|---|
| Clock, bank | 0.9 GHz at SS, hold at SS and FF | 1.0 GHz | setup +22.1 ps, hold +9.7 ps (sign-off, extracted) |
| Clock, top | 0.9 GHz at SS, hold at SS and FF | 1.0 GHz | setup +27.9 ps, hold +9.5 ps (sign-off, banks by their views) |
| Clock, flat across both levels | 0.9 GHz at SS, hold at FF | 1.0 GHz | setup +17.2 ps, hold +10.0 ps (own flat timing, extracted) |
| Power on the sign-off workload | none | 199 mW max | 185.8 mW: 21.0 mW a bank, 18.1 mW in the top's own cells, 9.6 mW of it leakage (estimate) |
| Top cells, synthesized | none | 21,357 max (trial at 1.000 ns plus 5%) | 19,864 |
| Throughput | 4 atomics per cycle (3.6 G/s) | 4.0 G/s | 4.000 per cycle (bench `test=workload`) |
| Latency, every bank | at most 12 cycles, equal | the same | 9 cycles for all eight banks (bench `test=latency`) |
| Clock insertion, flat | 590 ps max | the same | 398.3 ps on the falling edge (332.9 to 398.3 ps, skew 65.4 ps; own check) |
| SLVT share | 35% of cells max | at each level | 2.4% (bank 0%, top 13.1%; own check) |
| Static IR drop | 3% flat, shared 2.0% top and 1.0% bank | the same | top 0.96%, bank 0.15% |
| Cells | about 170,000 placed | none | bank 14,301 synthesized, 17,605 placed; top 19,864 synthesized, 31,577 placed; 172,417 placed in all |
| Bank outline | fixed at RTL freeze | the same | 161.136 x 69.120 um (11,138 um2) |
| Setup / hold uncertainty | 35 ps / 10 ps | the same | in every constraint file |

Timing through the register files, the power and so the IR drop rest on the
register file's typical-only view, so those figures are estimates. The top
holds 4,857 hold buffers, 1,461 of them on paths from the banks: the lead of
the top's registers came down to keep every bank input within its
earliest-input budget.

### Open items of release 1.3

- The bank's mutant score, as in release 1.2 (see its open items below).
- At the top, scan links dropped up to 12.7 ps from the open timer's
  global-route estimate to extraction, just beyond their 12 ps margin; the
  least extracted scan link keeps 15.3 ps.
- The port registers stand in no region or column: two column layouts cleared
  the request class at global route but failed the response and AHB classes
  ([runs/release_1_3.rst](runs/release_1_3.rst)).
- The proof of the port buffer against release 1.2 holds `scan_en` low and
  starts in reset, as release 1.2's proofs did.

## Release 1.2, not signed off

Release 1.2 recovers power and cells at both levels without changing the
function, the bank outline and pins, the compact die and pins, the
constraints or the budgets. Its changes follow the breakdown of release 1.1
([runs/release_1_1_breakdown.rst](runs/release_1_1_breakdown.rst)):

- Each register file's read and write clocks are gated by the port's enable.
  The register file's view charges every clock edge, enabled or not, which was
  43.5 of each bank's 59.8 mW.
- The top's port buffers, response buffer entries and link registers are
  gated (56 gates), which takes the top from 27,256 to 20,094 synthesized
  cells.
- The scan chains are stitched again by clock leaf after the tree, and scan
  links are repaired with a margin of their own, so that they take 2,517 hold
  buffers in place of 44,831 over the nine blocks.
- The top's register tree is built through the new gates with the trunk off
  the port net, and the insertion delay falls from 454.4 to 391.9 ps. The port
  and output registers are clocked near the flat mean arrival that the ingress
  tiles balance to, and the request bits wait for hold behind their port
  buffers, off the selects.

Each changed module is proved sequentially equal to its release 1.1 RTL (`make
prove-release`, [proofs/README.rst](proofs/README.rst)). The record is
[runs/power_recovery.rst](runs/power_recovery.rst).

Its figures come from `make signoff SIGNOFF_ARGS=--record` run from a clean
checkout of commit 438beb4 into an empty build folder (run 24 in
[runs/](runs/README.rst)). It built both levels from the sources to GDS, and
every own check passed. Sign-off passed every check of `amu_bank` but
`mutants`, and every check of `amu_top` but `levels`, which fails while the
bank's report is not a pass, so release 1.2 is not signed off. Both items stand in
`signoff/pending`, where sign-off then gives SIGNOFF OPEN for both levels
(excerpts in [runs/signoff_run24_amu_bank.txt](runs/signoff_run24_amu_bank.txt)
and [runs/signoff_run24_amu_top.txt](runs/signoff_run24_amu_top.txt)). `make release` stopped
at the bank, whose release bars allow nothing open and fail on its mutants,
and `make handoff` on the same build produced every view
that the [integration notes](doc/integration.rst) list. Its budget table
holds every flat share within the bank's frozen budgets (the response link at
471.9 of 800 ps, the earliest request input 15.0 ps before the bank's mean
clock against 25 ps).

RTL changed from the release 1.1 freeze (commit 504b8d2) only where the
breakdown asked for it. The bank outline, fixed at RTL freeze from the
synthesized area at 53% utilization, is a die of 166.320 x 66.960 um
(11,137 um2), and the top's die is held under 127,000 um2. The
specification's limits and the project's sign-off configuration hold both as
goals, with the release's power and cell goals.

| Target | Specification | Measured (run 24) |
|---|---|---|
| Clock, bank | 0.9 GHz at SS, hold at SS and FF | setup +39.4 ps, hold +10.7 ps (sign-off, extracted) |
| Clock, top | 0.9 GHz at SS, hold at SS and FF | setup +55.9 ps, hold +10.1 ps (sign-off, banks by their views) |
| Clock, flat across both levels | 0.9 GHz at SS, hold at FF | setup +36.8 ps, hold +10.7 ps (own flat timing, extracted) |
| Power on the sign-off workload | release goal: 449 mW max (10% below release 1.1's 499.2 mW) | 175.0 mW: 19.9 mW a bank, 15.6 mW in the top's own cells (estimate) |
| Top cells, synthesized | release goal: about 21,000 max | 20,094 |
| Throughput | 4 atomics per cycle (3.6 G/s) | 4.000 per cycle (bench `test=workload`) |
| Latency, every bank | at most 12 cycles, equal | 9 cycles for all eight banks (bench `test=latency`) |
| Uniform random throughput | reported | 3.28 per cycle (bench `test=random`) |
| Clock insertion, flat | 590 ps max | 391.9 ps on the falling edge (344.6 to 391.9 ps, skew 47.3 ps); rising edge 326.2 to 372.6 ps (own check, SS, late arrivals, no derate) |
| Partition utilization | 53% at RTL freeze | outline at 53% of the synthesized area; 55.8% routed |
| Channel width | 12 um max | 10.8 um (own check) |
| SLVT share | 35% of cells max | 1.7% (bank 0%, top 9.3%; own check) |
| Static IR drop | 3% flat, shared 2.0% top and 1.0% bank | top 0.80%, bank 0.15%, 0.95% flat |
| Cells | about 170,000 placed; the plan's corrected count is 140,184 synthesized | bank 14,128 synthesized, 16,908 placed; top 20,094 synthesized, 30,030 placed; 165,294 (8 banks and the top) placed in all |
| Setup / hold uncertainty | 35 ps / 10 ps | in every constraint file |

Release 1.1's hold figures were +16.7 ps in the bank, +18.2 ps at the top and
+17.5 ps flat. Each now falls on a scan link, repaired to its own margin (8
ps in the bank, 12 ps at the top), which bought 4,545 fewer hold buffers in
each bank and 5,954 fewer at the top. The bank's setup fell from +55.4 ps to
+39.4 ps on `scan_out[3]` in the functional mode, where a chain now ends at
the last flop of a clock leaf, for the same buffers.

Timing through the register files, the power and so the IR drop rest on the
register file's typical-only view, so those figures are estimates. Each
register file is counted as 1.2 mW for power and IR on top of its view. The
placed counts include clock and repair buffers but not taps or fill.

### Open items of release 1.2

- The bank's mutant score is 83.3% (25 of 30 caught) against sign-off's 85%,
  on the new draw that the release's RTL gives, so the bank's `mutants` check
  and with it the top's `levels` check fail. The testbench is held in the
  specification's lock during this release and cannot gain a test. The
  survivors, each judged by reading the RTL:
  - bit 32 of data macro 6's write mask forced on: a write that leaves a half
    unchanged writes that half's old value (equivalent, not proved);
  - a bit of the waiter mask's park term forced on: no decision reads the
    mask (unobservable at the ports);
  - the clock of a data macro's write gate inverted: the write moves half a
    cycle earlier with the same data, which a zero-delay simulation cannot
    see. It is the only survivor in logic added for power, and the enable
    model of the release proofs cannot represent it, so it has no proof;
  - the reset of the wait buffer's age matrix, and a bit of a response-queue
    entry's reset value: neither is read before it is written (equivalent).
  
  At the top, the mutants check passes. Its survivors include a register
  file's read-gate enable forced on, which restores release 1.1's ungated
  clock and is equal to it by the wrapper's proof.
- The release proofs hold `scan_en` low for the port buffer, the response
  buffer and the top, and start the arbiter, the port buffer and the top in
  reset. With `scan_en` high their gated registers load on every edge, where
  release 1.1 held them, which the scan multiplexers of the layout make
  irrelevant, and before the first reset a gated link register keeps its
  power-up value ([proofs/README.rst](proofs/README.rst)).
- The port and output registers have no region. Three inclusive regions at
  the south end overflowed global routing (run 22); the port registers spread
  over the first two rows, 30 to 128 um north of their pins, and most output
  registers stand in the second row (median 129 um).
- The port and output registers stand 15.9 ps before the flat mean at SS on
  average. The clock stage estimates the flat mean on global routes, about 10
  ps below extraction, and stops within half a buffer step of its estimate.
- At the lower lead over the banks, 698 hold buffers went onto paths from the
  banks into the top, which took none in release 1.1.
- The top's slow view asks up to 14.3 ps more than flat timing on request
  inputs (`req1_operand[113]`), because the router's timer gives multi-input
  AND-OR gates more delay than the static timer that runs flat timing. The
  views are left as the router writes them.

## Documents

- [Interface specification](doc/interface.rst): ports, operations, statuses,
  ordering, locks, registers, configuration timing, reset and test.
- [Implementation plan](doc/plan.rst): pipeline, memories, timing, clocking,
  floorplan, power and test, with the sizes derived.
- [Design review](doc/design_review.rst): the review findings, their fixes and
  the tests that cover them.
- [Lock and pipeline models](doc/models.rst): the Murphi models and what they
  leave out.
- [Integration notes](doc/integration.rst): views, floorplan, port budgets,
  clock, power, reset and test for the chip.
- [Tools](tools/README.rst): the tools that run each step and their versions.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels (`rtl/bank`, `rtl/top`) and the wrappers (`rtl/lib`) |
| `sim/` | simulation models of the register file and the clock gate |
| `tb/` | the top-level testbench and the reference model |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan and placement scripts of both levels |
| `tools/` | synthesis, equivalence, layout and simulation includes |
| `scripts/` | own checks and the stage runner |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions read by sign-off |
| `runs/` | the table of runs and their records |
| `proofs/` | proofs of the changed modules against release 1.1, with release 1.1's sources |
| `tests/cases/` | bad inputs that each own check and proof must fail on |

## Building and testing

You need the installed tools listed in [tools/README.rst](tools/README.rst),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
sign-off command `signoff`. The proofs need Yosys (with its built-in
`read_slang`), SymbiYosys and z3. Only a `SIGNOFF PASS` from `signoff` counts
as signed off. `build/` holds every result and is never committed.

The test command, which CI runs, is:

    make ci

It takes about 24 minutes, 11 of them in the proofs. It checks the lock
files, runs the testbench, coverage and the mutants through sign-off,
synthesizes and places the bank (stopping on an unmatched constraint, an
unconstrained endpoint, an illegal macro or an open supply), proves the bank
netlist equal to its RTL, runs sign-off's early checks on both levels, holds
the placed bank to its floorplan and scan targets, holds the top's pins to
the spine, their layers and pitches, runs every own check on its bad
input, proves each module that release 1.2 changed equal to its release
1.1 RTL and each module that release 1.3 changed equal to its release 1.2
RTL, each proof also on a bad copy. `make signoff` builds both levels to GDS from a clean
checkout, the top on the outline that `TOP_OUTLINE` names (`compact`, the
default, or `wide`), and runs sign-off and the own checks (`SIGNOFF_ARGS=--record`
rewrites the figures that later runs are held to); `make release` applies
sign-off's release bars to that build; `make handoff` collects the hand-off
views and the budgets, and fails if a file that the integration notes list is
missing or a flat share misses its budget. `make help` lists the other targets. `make model`
runs the Murphi models, which need the Debian package `rumur` and stay outside
CI.

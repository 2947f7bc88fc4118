# Linaria-AMU

Linaria-AMU is the atomic completer of a CXL pooled-memory switch. It executes
PCIe AtomicOps (FetchAdd, Swap and CAS on 32-bit and 64-bit words) from sixteen
hosts on a 64 KB shared window held in on-die SRAM, and parks a CAS that finds
its lock held until the line is handed over. Four request ports feed eight bank
partitions through a 4x8 crossbar, an 8x4 crossbar returns the responses, and
an AHB-Lite slave holds the configuration and counters. It is built in ASAP7
and runs on one clock, `fab_clk`, at 0.9 GHz.

![Routed top level](doc/images/amu_top_routed.png)

The picture shows the routed top, the eight banks in two columns around the
spine, from the layout that `make signoff` built from commit 109f7ed.

## Release 1.0

Release 1.0 is the commit that carries this README. Its figures come from
`make signoff` run from a clean checkout of commit 109f7ed into an empty build
folder (run 13 in [runs/](runs/README.rst)). It built both levels from the
sources to GDS and gave `SIGNOFF PASS` for `amu_bank` (27 checks) and for
`amu_top` (28 checks), and every own check passed. `signoff run --release`
then passed on both levels on that build, run from commit e84cef1 with its
recorded figures, and nothing was open (28 and 29 checks; excerpts in
[runs/signoff_amu_bank.txt](runs/signoff_amu_bank.txt) and
[runs/signoff_amu_top.txt](runs/signoff_amu_top.txt)). `make handoff` on the
same build produced every view that the [integration notes](doc/integration.rst)
list. Commits after 109f7ed change only documents, run records, the recorded
figures and the hand-off check. `signoff/pending` is empty.

RTL is frozen at commit 504b8d2. The bank outline, fixed at RTL freeze from
the synthesized area at 53% utilization, is a die of 166.320 x 66.960 um
(11,137 um2), which the specification's limits hold as a goal.

| Target | Specification | Measured |
|---|---|---|
| Clock, bank | 0.9 GHz at SS, hold at SS and FF | setup +55.4 ps, hold +16.7 ps (sign-off, extracted) |
| Clock, top | 0.9 GHz at SS, hold at SS and FF | setup +36.6 ps, hold +18.3 ps (sign-off, banks by their views) |
| Clock, flat across both levels | 0.9 GHz at SS, hold at FF | setup +53.6 ps, hold +17.5 ps (own flat timing, extracted) |
| Throughput | 4 atomics per cycle (3.6 G/s) | 4.000 per cycle (bench `test=workload`) |
| Latency, every bank | at most 12 cycles, equal | 9 cycles for all eight banks (bench `test=latency`) |
| Uniform random throughput | reported | 3.28 per cycle (bench `test=random`) |
| Clock insertion, flat | 590 ps max | 393.6 to 442.2 ps, skew 48.6 ps (own check) |
| Partition utilization | 53% at RTL freeze | outline at 53% of the synthesized area; 59.3% routed |
| Channel width | 12 um max | 10.8 um (own check) |
| SLVT share | 35% of cells max | 0.7% (bank 0%, top 3.6%; own check) |
| Static IR drop | 3% flat, shared 2.0% top and 1.0% bank | top 0.65%, bank 0.22%, 0.88% flat |
| Cells | about 170,000 placed; the plan's corrected count is 140,184 synthesized | bank 14,116 synthesized, 21,404 placed; top 27,256 synthesized, 44,497 placed; 215,729 (8 banks and the top) placed in all |
| Setup / hold uncertainty | 35 ps / 10 ps | in every constraint file |

Timing through the register files, the bank's power and so the IR drop rest
on the register file's typical-only view, so those figures are estimates. Each
register file is counted as 1.2 mW for IR. The placed counts include clock and
repair buffers but not taps or fill. Scan, the clock trees, port buffers and
hold repair add the cells between the synthesized and the placed counts.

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
- The top's slow view asks 5 to 18.3 ps more than flat timing at 84 of its
  1,056 timed ports (the largest at `req0_operand[103]`, whose rising setup
  arc is 18 ps above flat timing while its falling arc agrees within 1 ps).
  The view is never optimistic, and the cause was not found.
- The top's logic spreads up the spine and is not fenced into the south block
  that the plan drew.
- Hold rests on a repair after routing at the top, because the global-route
  estimate places the spine's clock at the bank pins 30 ps late at FF (see
  [runs/closure.rst](runs/closure.rst)).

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
| `tests/cases/` | bad inputs that each own check must fail on |

## Building and testing

You need the installed tools listed in [tools/README.rst](tools/README.rst),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
sign-off command `signoff`. Only a `SIGNOFF PASS` from `signoff` counts as
signed off. `build/` holds every result and is never committed.

The test command, which CI runs, is:

    make ci

It checks the lock files, runs the testbench, coverage and the mutants through sign-off,
synthesizes and places the bank (stopping on an unmatched constraint, an
unconstrained endpoint, an illegal macro or an open supply), proves the bank
netlist equal to its RTL, runs sign-off's early checks on both levels, holds
the placed bank to its floorplan and scan targets, and runs every own check
on its bad input. `make signoff` builds both levels to GDS from a clean
checkout and runs sign-off and the own checks (`SIGNOFF_ARGS=--record`
rewrites the figures that later runs are held to); `make release` applies
sign-off's release bars to that build; `make handoff` collects the hand-off
views and the budgets, and fails if a file that the integration notes list is
missing. `make help` lists the other targets. `make model`
runs the Murphi models, which need the Debian package `rumur` and stay outside
CI.

Release 1.4: register file checks and sign-off
==============================================

Run 30 left release 1.4 (revision 2, made as an ECO of release 1.3) open on
one item: the bank's mutant draw of the patched RTL caught 25 of 30 against a
bar of 85%, and the top's ``levels`` check followed it. This run adds two
checks of what the register files see to revision 2's testbench, signs the
release off again from a clean checkout, and brings CI and the delivered
constraints to their targets. No layout changed: the ECO databases are made by
the same scripts from the same base, and release 1.3's RTL, testbench and
scripts are as they were.

Run 31 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
35ce52c into an empty build folder, and ``make release`` and ``make handoff``
ran on that build at e8e8aa6. The testbench's allowance for waiters that time
out was then narrowed (below), and run 32 is the same sequence from a clean
checkout of c2600ad. Run 32 is the sign-off of release 1.4.

Checks of the register files
----------------------------

Two of run 30's five survivors change state that the plan defines and that no
port shows: a waiter-mask bit forced on (mutant 17) and the clock of data
macro 1's write gate inverted (mutant 20), which moves every write of that
macro to the falling edge. The patch now gives the macro model a monitor
package, and revision 2's testbench checks both in every run, on RTL and on
netlists (see the plan, sections "Memories", "Clocking" and "Checks of the
register files"):

- every rising edge at a register file's read or write clock pin must fall on
  a rising edge of ``fab_clk``, in all 72 models;
- every lock-table write of every bank is compared, in order for each line,
  with the entry that the reference model expects after the operation: held
  bit, owner, waiter mask, hand-off count, lock word position and size, and a
  write mask that covers exactly the line's half of the row;
- the reset sweep writes only zeros with every bit enabled, only from the
  fifth edge after ``fab_rst_n`` falls to the fourth after it rises, and a
  reset of full length clears all 128 rows of each lock table.

The plan now gives the entry's bit layout, what each operation writes and the
sweep's edges, which it did not before.

Two things had to be settled while the checks were brought up. A time-out is
decided at an edge, but the reference model learns of it only when its
response is presented, and a park only when a later response of its port
shows it. Comparing the waiter mask at the model's moment therefore failed in
the time-out test ("time-outs under continuous lock writes") on writes where a
waiter's time-out came after the write. The testbench now accepts a waiter's
bit either way when the model has dropped that waiter and its time-out
response came three or more cycles after the write, the least distance from a
decision to its response, which every run also checks. In run 31 the bit was
accepted either way whatever the model held, so the mask bit of a waiter that
later timed out went unchecked; from c2600ad (run 32) a waiter that the model still
holds must be set, and a copy that drops the waiter bits of hosts 8 to 15
fails the ``timeouts`` run (bank 0 line 100 written with waiters 0x02fe,
expected 0x03fe). The reset window was first taken from the ports'
reset, which the banks follow two cycles later, and failed the reset test; it
is now the bank's own, exactly.

Every lock-table write is checked in every run. The runs of the ECO bank's
bench in run 31, on RTL:

=================  ======  ============
Run                Writes  Sweep writes
=================  ======  ============
workload           0       1,280
latency            0       1,280
random, seed 1     1,209   1,280
random, seed 2     1,261   1,280
locks              1,066   1,280
owner              593     1,280
timeouts           1,089   1,280
errors             58      1,280
ahb                288     1,280
hotline            58      1,280
reset              237     33,200
=================  ======  ============

The gate-level runs on the bank's synthesized and routed netlists, where all
eight banks are the netlist, checked the same writes from each of their four
start states, except in the reset run (222 writes), whose traffic before each
reset is drawn again there.

``make check-own-faults`` runs revision 2's testbench on three wrong copies of
the patched sources, and each fails on the new checks:

=========================================  ==========  =====================================================
Wrong copy                                 Run         First failure
=========================================  ==========  =====================================================
waiter bit 1 forced on (mutant 17)         locks       bank 1 line 40 entry written with waiters 0x0002,
                                                       expected 0x0000
write clock of data macro 1 inverted       latency     write clock rose at 1.000 ns, the fabric clock last
(mutant 20)                                            rose at 0.500 ns, in every bank
hand-off count not incremented             locks       bank 1 line 40 entry written with count 0, expected 1
=========================================  ==========  =====================================================

The draw
--------

The patched RTL, the seed and the keep list are unchanged, so the draw is
run 30's. Verdicts of run 30's survivors before and after:

======  ==============================================  ========  ==========
Mutant  Change                                          Run 30    Run 31
======  ==============================================  ========  ==========
3       write-mask bit of data macro 6 forced on        survived  survived
17      waiter-mask bit 1 forced on                     survived  caught
20      write-gate clock of data macro 1 inverted       survived  caught
21      age matrix's reset of a row dropped             survived  set aside
22      a response queue entry's reset value, one bit   survived  survived
======  ==============================================  ========  ==========

Mutant 17 is now caught in the ``errors`` run and mutant 20 in the
``latency`` run, both by the new checks. Sign-off set mutant 21 aside by its
rule for memories (as in run 30a, though not in run 30) and drew mutant 32 in
its place, the low-half write enable forced on, which survives. The draw
catches 27 of 30 (90%, 85% required) and 18 of 20 in control logic (70%
required). The ``amu_bank_eco:mutants`` and ``amu_top_eco:levels`` rows left
the pending list.

The survivors left (a mask bit over data written back with its own value, a
response queue entry's reset value that is always overwritten before it is
read, the age matrix's row reset that allocation rewrites, the low-half write
enable forced on over the same value) leave every stored word and every port
unchanged. They stay with that reason. The testbench does not check the data
macros' write masks against the operation, which would reach mutants 3 and
32.

The top's draw of revision 2 is unchanged at 27 of 30 and 18 of 20, with the
same survivors as run 30. Mutant 25 there (a bit of a wait entry's swap reset
value) was proved equivalent in an earlier CI log but survives now: its proof
no longer finishes within sign-off's limit on this machine.

Sign-off
--------

The layouts of run 31 equal run 30's bit for bit (final DEF and netlist of
all four levels), since no layout input changed. Run 31 gave SIGNOFF OPEN at
``amu_bank`` and ``amu_top`` on their pending rows only, as in run 30, and
SIGNOFF PASS at both ECO levels: 28 checks passed at the bank and 29 at the
top, the goals, ``frozen`` and ``levels`` among them. The own checks passed
on the base and again on the ECO's final files (scan shift through every
chain, the four-state reset on the patched RTL and netlist, the targets, flat
timing at +17.2 ps setup and +10.0 ps hold, insertion 398.3 ps against 590 ps).
Sign-off's figures equal run 30's, so ``runs/signoff.csv`` did not change:

===================  =============  =============
Figure               Bank ECO       Top ECO
===================  =============  =============
setup slack at SS    +22.1 ps       +28.1 ps
hold slack at FF     +9.7 ps        +9.5 ps
power                20.958 mW      185.78 mW
mutants              27 of 30       27 of 30
===================  =============  =============

The power figures rest on the register file's typical-only view and are
estimates. The excerpts are in ``signoff_run31_amu_bank_eco.txt`` and
``signoff_run31_amu_top_eco.txt``.

``make release`` on run 31's build gave SIGNOFF PASS at both ECO levels with
the release bars (29 and 30 checks passed), and ``make handoff`` passed (see
below).

Run 32, from c2600ad with the narrowed waiter allowance, built the same
layouts again (final DEF and netlist of all four levels equal to runs 30 and
31) and gave the same verdicts: SIGNOFF OPEN at ``amu_bank`` and ``amu_top``
on their pending rows only, SIGNOFF PASS at ``amu_bank_eco`` (28 checks) and
``amu_top_eco`` (29 checks), and the own checks passed twice. The bank's draw
gave the same verdicts as run 31 (27 of 30, 18 of 20), the top's 27 of 30 and
18 of 20, and every lock-table count of the table above was the same. Its
excerpts are ``signoff_run32_amu_bank_eco.txt`` and
``signoff_run32_amu_top_eco.txt``. ``make release`` on run 32's build gave
SIGNOFF PASS at both ECO levels with the release bars (29 and 30 checks
passed).

CI
--

``make ci`` now runs its steps side by side (``scripts/ci.py``): each step
starts when the steps it waits for have passed and its pinned threads fit in
15 cores, its log is kept in ``build/ci`` and printed whole when it ends, and
the first failure, crash or time-out stops the others and fails the run. No
check was dropped. The proofs run on 2 threads each, the base's mutant run on
5, synthesis and the layout steps on 8 and then revision 2's mutant run on the
same 8. A stale patch (``ECO_PATCH=tests/cases/eco_patch_stale_context.patch``)
stopped the run at ``eco-source`` with the others stopped and exit code 2.

``.ci/run`` passed from a fresh clone of e8e8aa6 with ``HOME`` unset in 852 s
(14.2 minutes), against 1,465 s before and the 20-minute aim, on a machine
otherwise idle. The release proofs on their 2 threads set that time (851 s);
the two mutant runs took 521 s and 496 s beside them. On e11583f, the commit
that records these runs, it passed in 567 s.

Hand-off constraints
--------------------

The delivered constraints were resolved at one corner for each mode and moved
port slack by up to 3.4 ps at the other corner. The register that the port
budgets count from is a different one at SS, TT and FF in both levels and both
modes, so one file can be exact at one corner only. Read at another corner,
one file was off by up to 3.37 ps (bank, functional file of SS read at FF),
measured once on run 30's layouts with a script that was not kept.
The hand-off now holds one file for each level, mode and corner (12 files),
each resolved at its own corner as the project's constraints are.

``make handoff-sdc`` times every file against the project's constraints at its
corner, port by port (277 ports in the bank and 1,088 at the top, worst setup
and hold of each) and on the worst setup and hold overall, and fails on a
difference beyond the rounding of the written values (0.000151 ps). A copy with
the hold budget of ``req_valid`` moved by 1 ps fails it (``make
handoff-sdc-faults``, run by ``make handoff``).

On run 31's build ``make handoff`` wrote the 12 files, and each timed equal
to the project's constraints at its corner, worst slacks and every port, with
a largest difference of 0.000000 ps. The 1 ps fault failed (1.000006 ps on
``req_valid``'s hold at FF in the bank's functional file), each file read
alone at its corner in a clean session, every flat share was within its
budget and the latency was 9 cycles in every bank.

On run 32's build ``make handoff`` passed the same way: all 12 files equal to
the project's constraints to 0.000000 ps, the 1 ps fault caught (1.000006 ps),
every file read alone at its corner, every flat share within its budget, and
9 cycles of latency in all eight banks.

What failed or was not checked
------------------------------

- Release 1.3's own rows stay open (``amu_bank:mutants`` at 83.3% and the top's
  ``levels``), since its testbench is held by the lock.
- The data macros' write masks are not checked against the operation, so
  mutants that write a word back with its own value survive (mutants 3 and
  32).
- A waiter that the reference model has dropped for a time-out is accepted
  either way in a write whose time-out response came three or more cycles
  later. The model learns of time-outs and parks only from responses, so the
  check cannot be exact there without the edge of the decision.
- Sign-off's set-aside analysis does not repeat under load: mutant 21 was a
  survivor in run 30 and set aside in runs 31 and 32, and the top's mutant 25,
  once proved equivalent, now survives. Both draws pass either way.
- The step table of ``scripts/ci.py`` repeats prerequisites of the Makefile by
  hand.
- The register file has a typical-only view, so timing through it, the power
  and the drop are estimates.
- The gap-2 owner check rests on a random read in a two-state simulation
  (release 1.4's record).
- The timer computes the hand-off slacks in single precision, which at the
  10 ns shift period resolves about 0.001 ps, above the 0.000151 ps limit. The
  check passes because both sessions do the same arithmetic on the same values.
- The file names alone tie each hand-off constraint file to its corner. The
  check does not read the corner written in the file's header.

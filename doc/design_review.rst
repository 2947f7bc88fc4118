Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan and requirements
alone. Each finding below was shown with a concrete failing case, and the plan
was corrected. The last column names the test or run that covers it. Bench
runs are named by their plusargs (``test=locks`` is ``+test=locks``), and the
Murphi models are described in the section on models.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A release searches the wait buffer in B1, a waiter times out before the
       release reaches B3, and the line is handed to the freed waiter or freed
       with another waiter still parked. A second release one cycle behind a
       hand-off hands the line twice.
     - serious
     - B1 passes a match vector, and B3 masks it with the entries still live
       and picks the oldest. A hand-off wins over a time-out of the same entry.
     - Murphi pipeline model (time-outs as free events); ``test=timeouts``
       (a release swept cycle by cycle across a waiter's deadline);
       ``test=locks`` (back-to-back releases with two waiters)
   * - R2
     - The lock table and window hold random data after power-up or scan
       shift, so a free line looks held.
     - serious
     - Every bank writes zero to all rows of its nine macros in reset, and the
       minimum reset length covers the sweep.
     - ``test=reset`` (scan shift, reset of the minimum length, then an
       acquire and a window read in the first cycle); gate simulation from
       random memories
   * - R3
     - With the credit registered at the bank pin the credit loop is 5 cycles,
       so 4 buffer entries give 4 responses in 5 cycles, and Q = W + 7 cuts
       throughput with the wait buffer full.
     - moderate
     - D = 5 + 2s and Q = W + 8 + 2s, derived in the plan.
     - ``test=hotline`` (one completion per cycle at one bank with a full wait
       buffer)
   * - R4
     - With uniformly random banks the arbiters see only port heads and carry
       about 3.3 per cycle.
     - serious
     - None in hardware, since the arbitration is given. The throughput run
       spreads each cycle's requests over four banks, and the random figure is
       reported beside it.
     - ``test=workload`` (FIGURE atomics_per_cycle); ``test=random``
   * - R5
     - Lines 2k and 2k+1 share a lock-table row. Forwarding matched on the line
       gives the second line a stale row.
     - moderate
     - Lock forwarding matches on the row and merges per 32-bit entry.
     - Murphi pipeline model (two lines on one row); ``test=locks``
       (interleaved lines 2k and 2k+1, and the model's counterexample)
   * - R6
     - A configuration write in mid-traffic cannot be tied to acceptance time,
       because queueing time is unbounded.
     - moderate
     - Each value takes effect where it is used, at a stated delay. A request in
       flight may see either value, and a parked CAS keeps its deadline.
     - ``test=ahb`` (every configuration register written in mid-traffic)
   * - R7
     - Timed-out entries that wait for a free lock-write cycle fill the wait
       buffer under continuous lock writes.
     - minor
     - A time-out frees its entry at once and the waiter mask is rebuilt at
       every lock write.
     - ``test=timeouts`` (time-outs under continuous lock writes, then a
       park)
   * - R8
     - Port outputs from synchronously reset flops keep their value after reset
       is asserted, gated flops see no edge in reset, and the synchronizer
       cannot be a scan flop.
     - moderate
     - The synchronizer is kept out of the chains, its registered output gates
       the ports, and every clock-gate enable includes reset.
     - ``test=reset``; the four-state reset simulation (``make
       reset-xcheck``)
   * - R9
     - With a hand-off limit of 127 the 7-bit count wraps and parking opens
       again.
     - minor
     - The count saturates at 127.
     - ``test=locks`` (hand-off count saturating at 127)
   * - R10
     - The bank and top areas were underestimated.
     - moderate
     - The plan carries the new sizes, and the outline is fixed at RTL freeze
       from the synthesized area.
     - first synthesis of both levels, recorded in runs/
   * - R11
     - Turned macros have their M4 stripes parallel to M5, so many get no via.
     - moderate
     - Superseded by S4: macros are never turned, so M5 straps cross the M4
       stripes.
     - the bank's grid; sign-off's grid and macros checks on the routed
       bank
   * - R12
     - Registers that drive SRAM pins are about 30 ps short of hold at FF, and
       the north banks' insertion delay is close to the cap.
     - minor
     - Hold buffers on those nets, off the B3 data path; a clock budget of
       330 ps plus 230 ps.
     - hold at FF in every sign-off timing run; the insertion-delay check
       (``make insertion-delay``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A release with a hand-off and another waiter's time-out on the same
       bank cycle make three responses, and two expiring deadlines make more,
       while the response path takes two.
     - serious
     - At most one time-out completes per cycle and none in a cycle with a
       hand-off. An expired CAS stays parked until its response is given and
       can still be handed the line.
     - ``test=timeouts`` (a release on another waiter's deadline, two
       deadlines in one cycle); Murphi pipeline model
   * - S2
     - A 64-bit acquire parks on a 32-bit lock word, and the release writes
       its 64-bit swap value over unrelated data.
     - serious
     - An acquire parks only on an exact match of word, half and size. Every
       overlapping write counts for release and for the tracked value.
     - ``test=locks`` (acquires of another size or half, a 32-bit release
       of a 64-bit lock word); Murphi lock model
   * - S3
     - ``fab_rst_n`` falling in the setup window of a running tile changes
       ``reqP_ready`` and ``rspP_valid`` asynchronously.
     - moderate
     - Reset assertion is synchronized too, and the port gating comes from the
       registered synchronized signal.
     - ``test=reset`` (reset in each cycle of a request transfer); timing
       sign-off of the ready and valid outputs
   * - S4
     - Turning the SRAMs by 90 degrees puts their gates across the rest of the
       die, which a FinFET process does not allow, and abstract checks do not
       show it.
     - serious
     - The unturned arrangement in facing pairs is the base floorplan, and
       only R0, MX, MY and R180 are allowed.
     - CI floorplan check (macro orientation)
   * - S5
     - ``ahb_hreadyout`` forced high in reset completes and loses transfers with
       an OKAY response.
     - moderate
     - A responder that runs through reset gives the two-cycle ERROR response,
       and ``ahb_hreadyout`` is high only with no transfer pending.
     - ``test=reset`` (AHB transfer in each cycle of reset)
   * - S6
     - The throughput pattern (port P to bank (t + 2P) mod 8) uses each bank
       every second cycle and never runs back-to-back operations on one line.
     - moderate
     - Port P goes to bank (floor(t/64) + 2P) mod 8 with runs on one line, and
       each active bank is checked for one completion per cycle.
     - ``test=workload``

Review of the compact top (release 1.1)
---------------------------------------

The plan for the compact top was reviewed from the requirements and the plan
alone. Four findings hold, and one was rejected.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Claimed: a locked top outline would stop the compact die from signing
       off. Rejected, because only the bank's die area is locked. Sign-off's
       record check holds one set of figures, though.
     - rejected
     - The default outline switches in the same change as the compact top's
       recorded sign-off run. Release 1.0 is built from its own commit after
       that.
     - run 19, the clean ``make signoff`` with the record check passing
   * - C2
     - With no south block and pins spread 20 um beyond the spine on each side,
       about 280 wires a side must turn towards the spine in a 2.16 um strip,
       because the banks take M1 to M6 and M7 runs north and south only.
     - moderate
     - Every south pin stands within the spine's 60 um, on slots of M3 and M5
       at 0.144 um and M7 at 0.192 um.
     - global route of runs 15 and 16 with no overflow left at the south end;
       ``check-top-pins`` in CI
   * - C3
     - The smaller die loses bump sites at the same power, and an outer bump
       row a full pitch inside the edge gives about four times the drop
       between rows there.
     - moderate
     - The bump rows are placed again, the outer ones 12.28 um inside the south
       and north edges, and the grid stage's drop estimate is read before
       placement.
     - grid-stage estimate (0.30%) and the top's static IR drop in sign-off
       (limit 2.0%)
   * - C4
     - Balancing the top's registers to the banks moves the hold shortage onto
       the top-to-bank links: a top register into bank 0 with a short wire
       meets 20 ps of skew, 10 ps of uncertainty and about 20 ps of variation.
     - moderate
     - The lead of the top's registers over the banks is derived from both
       directions' hold at FF, in the flow mode that covers functional and
       shift paths, and any delay goes on the top's side (the trunk).
     - flat hold and setup of runs 16 and 17; hold buffers against release
       1.0's count (runs/compact_top.rst)
   * - C5
     - Narrowing the spine below 60 um contradicts the plan's own track count,
       and 0.144 um is not on the M7 track grid (0.064 um pitch).
     - minor
     - The spine stays 60 um, and M7 pins stand 0.192 um apart.
     - the plan's spine derivation; ``check-top-pins`` (pin pitch by layer)

Release 1.2: power and area recovery
------------------------------------

The plan for the power release was reviewed from the requirements and the plan
alone. Four findings hold, and two hold in part.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The hand-off names no single clock arrival. It gives the insertion
       delay (454.4 ps) while flat timing counts the port budgets from the
       flat mean and port 0's register is clocked earlier, so a tile that
       balances to the insertion delay costs the request inputs about 60 ps.
       The claimed case, tiles balanced to the 590 ps cap, does not arise.
     - moderate, in part
     - The integration notes name the flat mean as the arrival that the
       tiles balance to, with the top run's own mean and the port registers'
       arrival range beside it. The clock stage brings the port and output
       registers to the flat mean.
     - flat timing and the top's sign-off of run 24; the arrival table in the
       integration notes
   * - P2
     - The top's 7,917 hold buffers were not traced to their groups, and the
       lead of the top's registers was set before the bank's tree changed.
     - moderate, in part
     - Hold buffers counted by group at both levels before any change (scan
       links took 4,829 in each bank and 6,199 at the top, no link endpoint
       took any). Chains stitched by clock leaf, with a margin for each group
       from the measured drop. The lead is set after the bank's final tree.
     - run record "Release 1.1 power and cell breakdown"; the hold buffer
       table of run 24
   * - P3
     - Nothing compares the changed RTL with release 1.1: a gate enable that
       misses a write passes the testbench that this release may not change.
     - serious
     - Each changed module is proved sequentially equal to its release 1.1
       version at its ports, with the gates modelled by their enables,
       on smtbmc with z3 where a 64-bit sum is in the cone. A proof that does
       not close fails.
     - ``make prove-release`` and ``make prove-release-faults``
   * - P4
     - Sign-off counts 1.2 mW for each register file, so macro enables were
       said not to move the figure, and the banks must give most of the cut.
     - minor
     - The breakdown shows that the view also charges every clock edge at
       both ports (43.5 mW a bank), which does move the figure: each port's
       clock is gated by its enable. The fixed 10.8 mW a bank stays.
     - power by kind and unit in the breakdown record and in run 24
   * - P5
     - Operand isolation of the ALU would put a gate into the one-cycle loop
       while its operand registers are already gated.
     - minor
     - Dropped: the ALU takes 0.27 mW of the bank's 59.8 mW.
     - the bank's power by unit in the breakdown record
   * - P6
     - Gating the port and response buffers explains only part of the trial's
       7,573 fewer cells, so a target of 20,000 cells is not derived.
     - minor
     - The reduction is broken down by cell type (hold multiplexers and their
       inverters of 3,880 gated bits) and the target is at most 21,000 cells.
     - the top's ``synth_cells`` goal in sign-off; the cell table of run 24

Release 1.3: the 1.000 ns speed grade
-------------------------------------

The speed grade's plan was reviewed from the requirements, the plan and
release 1.2's records. All five findings hold, and the plan was corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bank's ``scan_out`` keeps its 900 ps budget in the functional mode,
       which leaves 65 ps inside the bank at 1.000 ns, and the top's
       ``scan_out`` is driven from bank 7, about 270 um from its pin. The
       bank's setup repair leaves ``scan_en`` free and chases these first.
     - serious
     - Bank chains begin in the leaf nearest ``scan_in`` and end on the flop
       nearest ``scan_out``; top chains pass the banks first and end on the
       top flop nearest each ``scan_out`` pin. The scan ports are budgeted
       with the rest, and the bank's setup repair holds ``scan_en`` at 0.
     - the trial's class table; sign-off setup of both levels in both modes
       and the scan shift simulation in the release 1.3 record
   * - G2
     - The bank would be closed against its 1.111 ns budgets, with 165 ps
       inside for the response outputs where the flat share is 472 of
       800 ps, and SLVT would go onto the output registers, on the side
       where release 1.2 already put 698 hold buffers.
     - serious
     - The bank's budgets were set once from the trial's flat shares plus 80
       ps, before any fix went into the bank; the earliest input stays at
       -25 ps; the lead is derived again from flat hold once the bank's views
       are final.
     - the budget table of the hand-off; the lead's derivation in the plan
       and the integration notes
   * - G3
     - Hold was held to release 1.2's figures, which the repair margins (8,
       12 and 20 ps) and the measured drops (up to 6.0 and 10.3 ps) do not
       guarantee, and a flop swapped to SLVT launches about 4 ps earlier.
     - moderate
     - Hold must be positive at sign-off, with each group's margin kept and
       the drop from estimate to extraction measured again at 1.000 ns.
       Every flavour swap is made before hold repair.
     - the hold buffer and drop tables of the release 1.3 record
   * - G4
     - A power goal scaled from the whole 175.0 mW scales 86.4 mW for the
       register files and 9.6 mW of leakage, which do not change with the
       clock.
     - moderate
     - The goal is 199 mW: 79.0 mW scaled to 87.8 mW, plus the 96.0 mW that
       does not scale, plus 8% for the flavour mix and repair. Leakage is
       recorded by level and flavour.
     - the ``power_mw`` goal in sign-off; the power by kind and flavour in
       the release 1.3 record
   * - G5
     - Synthesis reads the functional constraints, so a shorter period gives
       new cell counts, and the 21,000-cell goal leaves little room.
     - minor
     - The cell goal is the trial synthesis at 1.000 ns plus 5% (21,357).
     - the ``synth_cells`` goal in sign-off; the trial synthesis in the
       record "Trial at 1.000 ns"

Release 1.4: a functional ECO, revision 2
-----------------------------------------

The plan for revision 2 as an ECO on release 1.3's routed databases was
reviewed from the requirements, the plan and release 1.3's sources and records.
The reviewer traced revision 2's rule through owner and non-owner acquires, one
and two cycles after a take or a hand-off, a hand-off against a time-out and the
hand-off limit, and found it correct. All five findings were held, and the plan
was corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The gap tests use host 0 for the winner and the refused CAS, and end
       with releases that clear the entry to owner 0. A change that reads the
       owner from the register file's read data instead of the forwarded
       entry gives the same results at gap 1, and nothing re-acquires one
       cycle after a hand-off.
     - moderate
     - The directed owner tests use an owner whose host differs from the
       stale owner field, at gaps 1 and 2 after a take and at gap 1 after a
       hand-off, for the new owner and for the old owner refused.
     - the patched testbench's owner run, on RTL and netlists, in the ECO's
       sign-off
   * - E2
     - The bank's bench is the top testbench with the top's RTL. With the
       locked testbench or the base top, the ECO bank fails ``bench`` on the
       owner and ``ID`` checks, and the top's ``levels`` with it.
     - moderate
     - Both ECO design descriptions take the RTL and the bench files from
       the patched copy.
     - the ``bench`` checks of ``amu_bank_eco`` and ``amu_top_eco``
   * - E3
     - The own checks in ``make signoff`` read the base's final folders and
       the base RTL, so the ECO would pass on release 1.3's figures.
     - moderate
     - The ECO writes its own build folders, and the own checks run a second
       time on its final files and flat reports, with the reset check on the
       patched copy.
     - the second pass of the own checks in ``make signoff``, in the release
       1.4 record
   * - E4
     - CI is about 21 minutes against its 20-minute aim, and the patched RTL
       would get a bench without mutants or coverage.
     - minor
     - CI runs the ECO's lock, design, bench, mutants and coverage once on
       the patched copy, and the bank's identical bench only in the top's
       run. The measured time is in the plan.
     - the CI run of the release 1.4 landing
   * - E5
     - Both Murphi models answer an owner's acquire with status 2, so ``make
       model`` checks a decision that revision 2 no longer makes, and the
       pipeline model does not check the forwarding hazard of E1.
     - minor
     - Both models take revision 2 in the patch, and an owner read from the
       register file at gap 1 is one of the counterexamples that become
       tests.
     - ``make model`` on the patched copy, in the release 1.4 record

Release 2.0: revision 2 on a new base with spare cells
------------------------------------------------------

The plan of release 2.0 was reviewed the same way, with release 1.4's sources
and records. The review worked the merge against the lock, the scan and
clock flow with spare flops, the groups' placement against the built bank
core and macro row, and revision 2's own change redone with the planned
mix. All five findings were held, and the plan was corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare flop whose clock pin sits on the group's tie-low net leaves
       42 register clock pins in a bank and 54 at the top that no clock
       reaches. Sign-off's constrained check and the early run fail, the
       insertion check finds sinks without an arrival, and the restitch after
       the tree, which groups scan flops by the net on their clock pin, makes
       each tie net a leaf and stitches the spares into a chain that cannot
       shift.
     - serious
     - Each spare flop's clock pin is on ``fab_clk`` before the tree is
       built, so it is a balanced sink. D, scan input and scan enable stay
       tied low, and both stitches and the scan-enable check skip the spares
       by name.
     - sign-off's ``constrained`` and ``clocks`` checks, the insertion and
       scan shift checks on release 2.0's layouts, and the floorplan check's
       case of a spare flop without a clock
   * - S2
     - The plan placed the bank's groups on the core estimated at RTL freeze
       (162.4 x 62.6 um) with one unbroken macro row. The built core is
       156.816 x 64.8 um, with a logic bay 19.6 um wide and 33.6 um tall
       between the lock macro and data pair 0, and a register at the bay's
       floor is about 27 um from the nearest planned group.
     - serious
     - The points are found by query of the real core, macros and free rows,
       with groups in that bay and in the input stage's bay, and the reach
       is a Manhattan distance.
     - the floorplan check's reach item on both levels, and its case of a
       register out of reach
   * - S3
     - After the merge the register file model uses the monitor package,
       which the base sign-off configurations, four release proofs and the
       scan shift check do not read. The owner run was only in the ECO's
       design descriptions, and taking release 1.4's RTL as the proofs'
       reference compares the same files.
     - serious
     - The merge carries every reader, the base descriptions take the
       owner run, and the bank's and top's proofs keep release 1.1 as
       reference with an assumption that leaves out revision 2's case. The
       formal front end cannot elaborate the monitor's queues, so the proofs
       read release 1.2's model of the register file on the revised side.
     - the merge landing's CI (lock, bench, mutants, proofs), the owner run
       in the bank's bench list, and ``make prove-fault-amu_top_id_read``
   * - S4
     - Revision 2's top change took two five-input ANDs over ten address
       flops and changes two read-data bits from 0 and 1. With the first mix
       the decode uses ten of twelve gates over four levels and the two bits
       need two XOR2 where a group had one.
     - moderate
     - Every group has a NAND4 and a second XOR2, and two groups stand beside
       the AHB slave.
     - the floorplan check of each group's mix
   * - S5
     - The plan asked for SIGNOFF PASS at both levels and also let the
       mutant rows stay pending on a miss, which gives SIGNOFF OPEN. The
       expected 27 of 30 is one above the bar, and a set-aside mutant has
       varied between runs.
     - minor
     - Release 2.0 is signed off only on SIGNOFF PASS. A miss leaves it open
       on those rows with the draw recorded.
     - the verdicts of both levels in the release 2.0 run record

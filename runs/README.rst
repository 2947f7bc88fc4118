Runs
====

Each row is one run of the flow, with the stage it reached. Setup slack is at
SS (0.63 V, 100 C) with 5% OCV and 35 ps of uncertainty, hold slack at FF.
Slacks before the clock tree use ideal clocks. Figures that rest on the
register file's typical-only view are estimates. A record of each run that
decided something is linked in the last column.

``signoff.csv`` beside this file is written by ``signoff run --record``, and
sign-off's record check holds later runs within 2% of it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - b5e6982
     - amu_bank
     - synthesis
     - +9 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 14,108
     - 4,964
     - :doc:`first_synthesis`
   * - 1
     - b5e6982
     - amu_top
     - synthesis
     - +9 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 27,264
     - 3,976
     - :doc:`first_synthesis`
   * - 2
     - b5e6982
     - amu_bank
     - global route after placement
     - +114
     - 0
     - not run
     - 1 track
     - not run
     - 17,506 placed
     - 5,560 cells and macros
     - :doc:`first_placement`
   * - 2
     - b5e6982
     - amu_top
     - global route after placement
     - +23
     - 0
     - not run
     - 96 tracks, no edge short
     - not run
     - 37,743 placed
     - 94,075 with the banks
     - :doc:`first_placement`
   * - 3
     - 6a9a4a2
     - amu_bank
     - routed, signed off (SIGNOFF PASS)
     - +141 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0
     - 20,178 and 9 macros
     - 3,361 of cells, 10,148 core
     - :doc:`routed_bank`
   * - 4
     - 24043df
     - amu_top
     - routed, flat timing
     - +6.3 (flat, extracted)
     - 0
     - +6.7 (flat)
     - 41 edges over the reserve at global route
     - 0
     - 38,544 and 8 banks
     - 149,211 die (397.0 x 375.8 um)
     - :doc:`routed_top`
   * - 5
     - a8fbbf4
     - amu_top
     - routed, flat timing
     - +18.8 (flat, extracted)
     - 0
     - +6.7 (flat)
     - 29 tracks over the reserve, no edge short
     - 0
     - 38,744 and 8 banks
     - 149,211 die (397.0 x 375.8 um)
     - :doc:`routed_top`
   * - 6
     - a6655cb
     - amu_bank
     - routed with the new port budgets, signed off (SIGNOFF PASS)
     - +61 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 20,381 and 9 macros
     - 3,368 of cells, 10,148 core
     - :doc:`rebudget_and_grid`
   * - 7
     - a6655cb, with 10 and 5 ps setup margins
     - amu_top
     - routed on the new grid, flat timing
     - -11.9 (flat, extracted)
     - -15.4
     - +8.4 (flat)
     - 80 edges at global route, none after repair
     - 0
     - not recorded
     - 149,211 die (397.0 x 375.8 um)
     - :doc:`rebudget_and_grid`
   * - 8
     - a6655cb
     - amu_top
     - routed, flat timing, sign-off (28 checks passed, pending rows left over)
     - +22.0 (flat), +17.9 (sign-off)
     - 0
     - +8.7 (flat), +3.4 (sign-off)
     - 80 edges at global route, none after repair
     - 0
     - 37,200 and 8 banks
     - 149,211 die (397.0 x 375.8 um)
     - :doc:`rebudget_and_grid`
   * - 9
     - af45fe2
     - both
     - ``make signoff`` from a clean checkout: both levels to GDS, SIGNOFF PASS at both, own checks passed
     - bank +61, top +17.9 (sign-off), +22.0 (flat)
     - 0
     - bank +7.6, top +3.4 (sign-off), +8.7 (flat)
     - as runs 6 and 8
     - 0
     - 20,381 and 9 macros; 37,200 and 8 banks
     - as runs 6 and 8
     - :doc:`rebudget_and_grid`, ``signoff_amu_bank.txt``, ``signoff_amu_top.txt``
   * - 10
     - 8fe5b28
     - amu_bank
     - routed with the pin columns between M5 tracks and a 20 ps hold margin, sign-off (all but ``record``, whose cell area moved 3.5%)
     - +55.4 (sign-off)
     - 0
     - +16.7 (sign-off)
     - 0
     - 0
     - 21,404 and 9 macros
     - 3,486 of cells, 10,148 core
     - :doc:`closure`
   * - 11
     - a02d923, with a 20 ps hold margin
     - amu_top
     - routed on the widened supply vias, flat timing
     - +29.8 (flow), +53.4 (flat)
     - 0
     - +5.1 (flow, extracted), +4.9 (flat)
     - none after repair
     - 0
     - 42,103 and 8 banks
     - 149,211 die (397.0 x 375.8 um)
     - :doc:`closure`
   * - 12
     - b08e8f5
     - amu_top
     - routed with the hold repair after routing, views, sign-off (all but ``levels`` and ``record``, which read the bank's run 10 and the old cell area)
     - +36.6 (sign-off), +53.6 (flat)
     - 0
     - +18.3 (sign-off), +17.5 (flat)
     - none after repair
     - 0
     - 44,497 and 8 banks
     - 149,211 die (397.0 x 375.8 um)
     - :doc:`closure`
   * - 13
     - 109f7ed
     - both
     - ``make signoff`` from a clean checkout: both levels to GDS, SIGNOFF PASS at both, own checks passed; release bars passed on the same build
     - bank +55.4, top +36.6 (sign-off), +53.6 (flat)
     - 0
     - bank +16.7, top +18.3 (sign-off), +17.5 (flat)
     - as runs 10 and 12
     - 0
     - 21,404 and 9 macros; 44,497 and 8 banks
     - as runs 10 and 12
     - :doc:`closure`, ``signoff_amu_bank.txt``, ``signoff_amu_top.txt``
   * - 14
     - 2d7f258
     - amu_top
     - compact outline, regions for the port, link, response and AHB registers, global route
     - -200 (placement, ideal clocks)
     - not read
     - +11.4 into the top, +66.4 into the banks (FF, placement estimate)
     - 51,641 track edges
     - not run
     - not read
     - 120,913 die (397.0 x 304.6 um)
     - :doc:`compact_top`
   * - 15a
     - 2d7f258, with the 45 ps lead
     - amu_top
     - regions for the link, response and AHB registers, global route
     - not read
     - not read
     - not read
     - 77 track edges, 101% at the tightest gcell
     - not run
     - 6,994 hold buffers before routing
     - 120,913 die
     - :doc:`compact_top`
   * - 15b
     - 2d7f258, with the 45 ps lead
     - amu_top
     - no region, global route
     - not read
     - not read
     - not read
     - 18 track edges, 104%
     - not run
     - 7,496 hold buffers before routing
     - 120,913 die
     - :doc:`compact_top`
   * - 15c
     - 2d7f258, with the 45 ps lead
     - amu_top
     - regions for the link and AHB registers, global route
     - not read
     - not read
     - not read
     - 20 track edges, 105%
     - not run
     - 8,546 hold buffers before routing
     - 120,913 die
     - :doc:`compact_top`
   * - 16
     - 44daa0e
     - amu_top
     - compact outline routed with the trunk delay, flat timing, views, sign-off (all but ``levels``, which read an old bank report, and ``record``)
     - +20.8 (sign-off), +4.3 (flat)
     - 0
     - +18.2 (sign-off), +17.5 (flat)
     - 73 track edges at global route, none after routing
     - 0
     - 41,499 and 8 banks
     - 120,913 die
     - :doc:`compact_top`
   * - 17
     - 69ecd68
     - both
     - ``make signoff`` from a clean checkout, stopped after the bank passed, because the hand-off's budget table failed on run 16's layout
     - not read
     - not read
     - not read
     - as run 16
     - not read
     - as run 16
     - 120,913 die
     - :doc:`compact_top`
   * - 18
     - 62f0165
     - amu_top
     - compact outline with a 25 ps lead target (18.4 ps reached), routed, flat timing and budgets
     - +18.8 (flow, extracted), +4.6 (flat)
     - 0
     - +18.9 (flow, extracted), +17.5 (flat); links 22.4 and 51.9 (flat)
     - none after routing
     - 0
     - 41,317 and 8 banks
     - 120,913 die
     - :doc:`compact_top`
   * - 19
     - 62f0165
     - both
     - ``make signoff`` from a clean checkout: both levels to GDS, SIGNOFF PASS at both, own checks passed
     - bank +55.4, top +12.5 (sign-off), +4.6 (flat)
     - 0
     - bank +16.7, top +18.2 (sign-off), +17.5 (flat)
     - as run 18
     - 0
     - 21,404 and 9 macros; 41,317 and 8 banks
     - 120,913 die (397.0 x 304.6 um)
     - :doc:`compact_top`, ``signoff_amu_bank.txt``, ``signoff_amu_top.txt``
   * - 20
     - 4c431d6
     - amu_bank
     - register-file clock gates, routed, sign-off's ``power`` and ``slack``
     - +59.0 (sign-off)
     - 0
     - +13.8 (sign-off)
     - none
     - 0
     - 4,980 hold buffers before routing
     - 11,137 die
     - :doc:`power_recovery`
   * - 21
     - 171df03
     - amu_bank
     - chains stitched again by clock leaf, scan links repaired at 8 ps, routed, sign-off (all but ``mutants`` and ``record``)
     - +39.4 (sign-off, ``scan_out[3]``)
     - 0
     - +10.7 (sign-off)
     - none
     - 0 after one reroute of four nets
     - 690 and 231 hold buffers before and at global route
     - 11,137 die
     - :doc:`power_recovery`
   * - 22a
     - c67f189 with the flow changes not yet committed: trunk as a sink of the register tree, gated nets listed, port and output region over the first row
     - amu_top
     - global route
     - not read
     - not read
     - -215.4 before repair (SS)
     - 102,169 tracks
     - not run
     - 8,611 hold buffers when repair stopped at its cap
     - 120,913 die
     - :doc:`power_recovery`
   * - 22b to 22e
     - c67f189 with the flow changes not yet committed, each change of the record in turn
     - amu_top
     - global route
     - +22.3 (flow, 22e)
     - 0
     - +12.1 (flow)
     - none without a port region; 13,125 and 15,947 tracks with the sized regions
     - not run
     - 6,508 functional hold buffers on placement estimates (22c), 3,460 on global routes (22d)
     - 120,913 die
     - :doc:`power_recovery`
   * - 23
     - bc53792
     - amu_top
     - routed, flat timing, views, sign-off (all but ``levels``, on the bank's mutants, and ``record``)
     - +55.9 (sign-off), +36.8 (flat)
     - 0
     - +10.1 (sign-off), +10.7 (flat)
     - none after routing
     - 0
     - top 175.0 mW
     - 120,913 die
     - :doc:`power_recovery`
   * - 24
     - 438beb4
     - both
     - ``make signoff`` from a clean checkout: both levels to GDS, every check passed but the bank's ``mutants`` and the top's ``levels``, own checks passed
     - bank +39.4, top +55.9 (sign-off), +36.8 (flat)
     - 0
     - bank +10.7, top +10.1 (sign-off), +10.7 (flat)
     - none
     - 0
     - 16,908 and 9 macros; 30,030 and 8 banks; 175.0 mW
     - 120,913 die (397.0 x 304.6 um)
     - :doc:`power_recovery`, ``signoff_run24_amu_bank.txt``, ``signoff_run24_amu_top.txt``
   * - 25
     - 0c1b85b
     - amu_bank
     - routed at 1.000 ns, views, sign-off ``timing``, ``clocks`` and ``sdc``
     - +0.3 (sign-off)
     - 0
     - +9.2 (sign-off)
     - none
     - 0
     - 892 hold buffers, no SLVT
     - 11,168 die (outline grown, see run 26)
     - :doc:`release_1_3`
   * - 25a to 25i
     - f6373e8 to c8f5a41
     - amu_top
     - routed at 1.000 ns, flat timing (working builds)
     - flat -137.8 (25a) to +13.4 (25i)
     - flat -7,973 (trial) to 0
     - flat +9.4 (25b, 25e, 25i)
     - none after routing
     - 0
     - port buffer's head gate changed in 25e
     - 120,913 die
     - :doc:`release_1_3`
   * - 26
     - c8f5a41
     - both
     - ``make signoff`` from a clean checkout, stopped in the top's sign-off: top setup -0.6 (sign-off), bank outline goal missed
     - flat -28.8
     - flat -397.9
     - not read
     - none
     - 0
     - not counted
     - bank 11,168 die
     - :doc:`release_1_3`
   * - 27a to 27c
     - 34522a0 to a067a41
     - amu_top
     - routed, flat timing (working builds)
     - flat +16.1
     - 0
     - flat +9.4; earliest bank input -30.4 ps
     - none
     - 0
     - not counted
     - 120,913 die
     - :doc:`release_1_3`
   * - 28a
     - 51251ac
     - both
     - routed, flat timing (working build)
     - flat +19.2
     - 0
     - flat +7.9; earliest bank input -21.0 ps
     - none
     - 0
     - 17,605 and 9 macros; 30,981 and 8 banks
     - bank 11,138 die; 120,913 die
     - :doc:`release_1_3`
   * - 28
     - 8bda614
     - both
     - ``make signoff`` from a clean checkout at 1.000 ns: both levels to GDS, SIGNOFF OPEN at both levels (bank ``mutants``, top ``levels``), own checks passed; ``make handoff`` missed the response budget at bank 7 (619.4 of 560 ps)
     - bank +22.1, top +17.5 (sign-off), +19.2 (flat)
     - 0
     - bank +9.7, top +7.4 (sign-off), +7.9 (flat)
     - 73 edges 74 tracks over after repair, free tracks left
     - 0
     - 17,605 and 9 macros; 30,981 and 8 banks; 185.6 mW
     - bank 11,138 die; 121,096 die (386.6 x 313.2 um)
     - :doc:`release_1_3`
   * - 29a
     - 5eb5c3f
     - amu_top
     - routed, flat timing (working build), counts left free
     - flat +17.2
     - 0
     - flat +10.0; earliest bank input -19.2 ps
     - 63 edges 64 tracks over after repair, free tracks left
     - 0
     - 31,577 and 8 banks
     - 121,096 die
     - :doc:`release_1_3`
   * - 29
     - 5eb5c3f
     - both
     - ``make signoff`` from a clean checkout at 1.000 ns: both levels to GDS, every check passed but the bank's ``mutants`` and the top's ``levels`` (SIGNOFF OPEN with the pending list), own checks passed; ``make handoff`` passed, ``make release`` stopped at the bank
     - bank +22.1, top +27.9 (sign-off), +17.2 (flat)
     - 0
     - bank +9.7, top +9.5 (sign-off), +10.0 (flat)
     - 63 edges 64 tracks over after repair, free tracks left
     - 0
     - 17,605 and 9 macros; 31,577 and 8 banks; 185.8 mW
     - bank 11,138 die; 121,096 die (386.6 x 313.2 um)
     - :doc:`release_1_3`, ``signoff_run29_amu_bank.txt``, ``signoff_run29_amu_top.txt``
   * - 30a
     - 2792c13 to 457bb3e
     - both
     - revision 2 as an ECO on run 29's routed databases (working build): gate change placed and routed at each level, views, flat timing, own checks, sign-off's logic, timing, layout and deck groups
     - bank +22.1, top +28.1 (sign-off), +17.2 (flat)
     - 0
     - bank +9.7, top +9.5 (sign-off), +10.0 (flat)
     - start's 5 and 63 edges, none on the ECO's nets
     - 0
     - 1 and 5 cells added, none moved
     - as run 29
     - :doc:`release_1_4`
   * - 30
     - b152707
     - both
     - ``make signoff`` from a clean checkout into an empty build folder: release 1.3 rebuilt bit for bit, then revision 2 as an ECO of both levels, sign-off of all four (SIGNOFF OPEN on the pending list only: both banks' ``mutants``, both tops' ``levels``), own checks passed twice; ``make handoff`` passed, ``make release`` stopped at the ECO bank; a first try on 1e8c451 failed the ECO's ``design`` check (no patched synthesis)
     - bank +22.1, top +28.1 (sign-off), +17.2 (flat)
     - 0
     - bank +9.7, top +9.5 (sign-off), +10.0 (flat)
     - start's 5 and 63 edges, none on the ECO's nets
     - 0
     - 17,606 and 9 macros; 31,582 and 8 banks; 185.8 mW
     - as run 29
     - :doc:`release_1_4`, ``signoff_run30_amu_bank_eco.txt``, ``signoff_run30_amu_top_eco.txt``
   * - 31
     - 35ce52c
     - both
     - ``make signoff`` from a clean checkout into an empty build folder, with the register file checks in revision 2's testbench: layouts equal to run 30's, SIGNOFF PASS at ``amu_bank_eco`` and ``amu_top_eco`` (bank mutants 27 of 30), SIGNOFF OPEN at the base's two on its pending rows, own checks passed twice; ``make release`` and ``make handoff`` on e8e8aa6 passed
     - bank +22.1, top +28.1 (sign-off), +17.2 (flat)
     - 0
     - bank +9.7, top +9.5 (sign-off), +10.0 (flat)
     - start's 5 and 63 edges, none on the ECO's nets
     - 0
     - 17,606 and 9 macros; 31,582 and 8 banks; 185.8 mW
     - as run 29
     - :doc:`release_1_4_signoff`, ``signoff_run31_amu_bank_eco.txt``, ``signoff_run31_amu_top_eco.txt``
   * - 32
     - c2600ad
     - both
     - ``make signoff`` from a clean checkout into an empty build folder, with the narrowed waiter allowance of the lock-table check: layouts equal to run 31's, SIGNOFF PASS at ``amu_bank_eco`` and ``amu_top_eco``, SIGNOFF OPEN at the base's two on its pending rows, own checks passed twice; ``make release`` and ``make handoff`` on c2600ad passed; the sign-off of release 1.4
     - bank +22.1, top +28.1 (sign-off), +17.2 (flat)
     - 0
     - bank +9.7, top +9.5 (sign-off), +10.0 (flat)
     - start's 5 and 63 edges, none on the ECO's nets
     - 0
     - 17,606 and 9 macros; 31,582 and 8 banks; 185.8 mW
     - as run 29
     - :doc:`release_1_4_signoff`, ``signoff_run32_amu_bank_eco.txt``, ``signoff_run32_amu_top_eco.txt``
   * - 33a
     - 588f4de's spare stage on 645b5f3's RTL
     - both
     - spare groups at both levels on release 1.3's RTL, from synthesis to the routed views; the pin channels' groups moved beside the read data outputs after a first build lost 45 ps on a macro's write data; both sign-offs open only on release 1.3's pending rows
     - bank +25.5, top +32.9 (sign-off), +19.8 (flat)
     - 0
     - bank +8.8, top +9.5 (sign-off), +8.5 (flat)
     - bank 2, top 42 tracks after repair
     - 0
     - 27 and 28 groups; 186.37 mW
     - as run 29
     - :doc:`spare_groups`
   * - 33
     - ce22be9
     - both
     - ``make signoff`` from a clean checkout into an empty build folder: revision 2 in the RTL, 28 spare groups in the bank and 28 at the top, SIGNOFF PASS at ``amu_bank`` (mutants 27 of 30) and ``amu_top``, own checks passed in 2,745 s; ``make release`` passed, ``make handoff`` failed on bank 4's response link share (582.0 ps against its 560 ps budget)
     - bank +14.7, top +34.0 (sign-off), +25.4 (flat)
     - 0
     - bank +8.2, top +9.0 (sign-off), +8.7 (flat)
     - bank 1, top 6 tracks after repair
     - 0
     - 17,840 with 504 spares and 9 macros; 30,406 with 504 spares and 8 banks; 186.75 mW
     - as run 29
     - :doc:`release_2_0`, ``signoff_run33_amu_bank.txt``, ``signoff_run33_amu_top.txt``
   * - 34
     - 16cb5c5
     - both
     - ``make signoff`` from a clean checkout into an empty build folder, with the top's repair timing the bank outputs at their budgets: bank equal to run 33's, SIGNOFF PASS at ``amu_bank`` and ``amu_top``, own checks passed in 2,637 s; ``make release`` and ``make handoff`` passed on the same build (response link shares at most 488.8 ps of 560 ps); the sign-off of release 2.0
     - bank +14.7, top +29.0 (sign-off), +21.6 (flat)
     - 0
     - bank +8.2, top +8.9 (sign-off), +8.7 (flat)
     - bank 1, top 6 tracks after repair
     - 0
     - 17,840 with 504 spares and 9 macros; 31,118 with 504 spares and 8 banks; 186.77 mW
     - as run 29
     - :doc:`release_2_0`, ``signoff_run34_amu_bank.txt``, ``signoff_run34_amu_top.txt``
   * - 35a
     - e1caefd
     - amu_bank
     - bank on the frozen outline (166.320 x 66.960 um) with the register file checks derated; detailed routing left 15 violations at pins of data macros 2 and 6, and extraction stopped on 4 shorts to the supply stripes
     - +1.4 (flow, routed)
     - 0
     - +7.3 (flow, routed)
     - 18 tracks over the adjusted capacity, all with free tracks
     - 15
     - not counted
     - 11,137
     - :doc:`frozen_outline`
   * - 35b
     - a4f20e6
     - both
     - the route stage holds the M5 track inside each violating register-file pin while it routes those nets again: bank routed clean; bank sign-off ``slack`` +12.6 ps, flat timing +2.3 ps on data macro 5's write data
     - bank +12.6 (sign-off), top +16.0 (flow), +2.3 (flat)
     - 0
     - bank +8.5 (sign-off), top +11.6 (flow), +8.6 (flat)
     - as run 35a
     - 0
     - not counted
     - 11,137 and 120,913
     - :doc:`frozen_outline`
   * - 35c
     - 8537fe9
     - both
     - a setup repair after the bank's hold repair at global route: bank +30.9 ps at global route, +16.9 ps routed (flow)
     - bank +16.9, top +16.2 (flow), +17.4 (flat)
     - 0
     - bank +6.7, top +11.0 (flow), +9.3 (flat)
     - bank 17 tracks over the adjusted capacity after repair
     - 0
     - bank 17,603 with 504 spares and 9 macros
     - 11,137 and 120,913
     - :doc:`frozen_outline`
   * - 35
     - 8537fe9
     - both
     - ``make signoff`` from a clean checkout into an empty build folder: bank on its RTL-freeze outline, register file checks derated, SIGNOFF PASS at ``amu_bank`` and ``amu_top``, own checks passed in 3,484 s; the sign-off of release 2.0
     - bank +24.9, top +13.4 (sign-off), +17.4 (flat)
     - 0
     - bank +9.2, top +10.6 (sign-off), +9.3 (flat)
     - bank 17, top 395 tracks over the adjusted capacity after repair, all with free tracks
     - 0
     - 17,603 with 504 spares and 9 macros; 31,232 with 504 spares and 8 banks; 186.33 mW
     - 11,137 and 120,913
     - :doc:`frozen_outline`, ``signoff_run35_amu_bank.txt``, ``signoff_run35_amu_top.txt``

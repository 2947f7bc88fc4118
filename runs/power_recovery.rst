Power and area recovery
=======================

Release 1.2 recovers power and cells at both levels without changing the
function, the pins, the constraints or the budgets. It starts from the breakdown of run 19 (run
record "Release 1.1 power and cell breakdown"), which found two large sinks:
the register files' clock pins, which take 43.5 of each bank's 59.8 mW, and
the hold buffers on scan links, 4,829 of the bank's 5,487 and 6,199 of the
top's 7,917. Runs 20 to 23 took the changes one at a time, and run 24 is the
clean ``make signoff`` of the release. The RTL changed from the release 1.1
freeze (commit 504b8d2) only where the breakdown asked for it, and each
changed module is proved sequentially equal to its release 1.1 RTL (``make
prove-release``, see "Release proofs").

Register-file clock gates (run 20)
----------------------------------

The register file's view charges 1.345 pJ at every edge of ``rclk`` and
``wclk``, whether the port is enabled or not. Each wrapper now clocks its macro
through two clock gates, enabled by the port's enable, with ``scan_en`` as test
enable. The reset sweep writes through the write gate, whose enable includes
reset. The clock stage places each gate beside its clock pin, so that the pin
still hangs on a leaf of the register tree.

The bank's sign-off power fell from 59.8 to 19.95 mW, with setup at +59.0 ps
and hold at +13.8 ps (sign-off's ``power`` and ``slack`` checks only, on the
bank of run 20). Note that the register files' figures rest on their
typical-only view and are estimates.

Scan chains by clock leaf (run 21)
----------------------------------

A scan input holds for about -3 ps, so a scan link inside one clock leaf has
about 13 ps of hold at FF, and nearly every link fell under the common 20 ps
repair margin. Two changes put the buffers where the cause is:

- The chains are stitched again after the clock tree, leaf by leaf. A bank's
  4,897 flops sit on 247 leaves, and 243 links cross between leaves.
- Scan links get their own repair margin, from the drop between the repair
  stage's estimate and extracted hold in run 19 (6.0 ps at worst in the bank,
  10.3 ps at the top), so 8 ps in the bank and 12 ps at the top. The hold
  repair first runs with the scan inputs' checks disabled at the functional
  margin (20 ps), then with them.

The bank's repair stage inserted 690 hold buffers against 4,980, and the
global route stage 231 against 330.

The first route of this bank left 12 violations on four nets at the pins of two
register files, where an M4 wire ended on the macro's supply stripe, and the
router's own rounds did not move them. The route stage now takes the wires off
the nets of any violation that is left and routes them again, up to three
times. One round cleared all four.

The bank's sign-off then passed every check but ``mutants`` and ``record``
(the figures changed, and the recorded run is run 24). Setup fell to +39.4 ps,
on ``scan_out[3]`` in the functional mode, because each chain now ends at the
last flop of a leaf rather than beside the pin edge. Hold fell to +10.7 ps on
scan links, which the 8 ps margin allows. Both margins bought the hold
buffers above.

Mutants
~~~~~~~

Sign-off draws its mutants from the RTL, and the changed RTL gave a new draw:
25 of 30 caught (83.3%, against 85% required), one proved equivalent and one set
aside. The survivors are:

======  =============================================================  ============================================
Number  Mutant                                                         Why the testbench cannot see it
======  =============================================================  ============================================
3       bit 32 of data macro 6's write mask stuck at 1                 a low-half write rewrites the upper half with
                                                                       its old value, so the extra bit changes
                                                                       nothing (not proved)
17      bit 1 of the waiter mask's park term stuck at 1                no decision reads the waiter mask
20      the clock of a data macro's write gate inverted                the write moves half a cycle earlier with the
                                                                       same data, which a zero-delay simulation
                                                                       cannot tell apart
21      the reset of the wait buffer's age matrix stuck at 0           the age of a free entry is never read
22      bit 49 of a response-queue entry's reset value inverted        a free entry's data is never read
======  =============================================================  ============================================

Mutant 20 is the only one in logic added for power. It changes timing, not
function, and the enable model of the release proofs cannot represent it, so
it has no proof. The testbench is held in the specification's lock during this
release, so no test can be added, and the item stands open in
``signoff/pending``. Five more random seeds of the testbench did not catch
mutant 3. At the top the mutants check passes. Its survivors include a
register file's read-gate enable forced on, which restores release 1.1's
ungated clock and is equal to it by the wrapper's proof.

The top's clock (run 22)
------------------------

The top's port buffers, response buffer entries and link registers are now
gated (56 gates), and the first top layout with them failed in two ways.

The register tree is built on the port net. The trunk to the banks used to be
one of its sinks, so the tree knew the banks' latency behind it and delayed
every register to meet it. With the gated branches balanced too, the tree grew
from 12 to 14 levels and put the top's registers 44 ps after the banks. The
lead loop then delayed the trunk by five buffers, which took the banks' mean
register arrival to 556 ps at SS, close to the insertion cap (run 22a). That
run also listed the gates' outputs for the tree builder, and in a second run
(22b) that did the same the ungated registers came up to 48 ps before the mean
at FF (the configuration registers at 138 ps against 186 ps), so the gated
branches were not balanced against the rest.

The clock stage now takes the trunk off the port net while the tree is built,
and hangs it on the port again beside the tree's root. The tree is built
through the gates and balances their branches (7 levels), the top's registers
come 77 ps ahead of the banks, and the lead loop delays the register tree by
three buffers to a lead of 17.8 ps at SS (40.5 ps at FF). The banks' mean
register arrival is 369 ps at SS against 439 ps in run 19.

With the trunk beside the tree rather than in it, placement estimates price
the two apart. On them all 1,489 endpoints into the banks had less than the 20
ps margin at FF (-28.1 ps at worst), and hold repair put 6,508 buffers on 2,799
functional endpoints (run 22c). On global routes none of those links is under
the margin. The repair stage now times on global routes, as the clock stage
does.

Port inputs
~~~~~~~~~~~

The remaining functional hold repair was on the request inputs, which have no
earliest arrival: 1,162 endpoints took 3,460 buffers, each at a register's D
pin, behind the input multiplexers. Those buffers also delayed the selects
that ``reqP_valid`` drives, and setup fell to +0.6 ps. The repair stage now
delays each request data bit once behind its port buffer, where the bit has
setup to spare (937 delay cells in three rounds), and leaves the valid and the
header bits that the host check reads to the repair at the registers. Setup
at global route came back to +22.3 ps.

Port registers and the trace of run 19's setup
----------------------------------------------

Run 19's top sign-off setup (+12.5 ps) was ``req0_header[29]`` into port 0's
``head_header[31]``. The register stood at (184.1, 105.6) um, 106 um north of
its pin at (170.1, 0.0) um. The input first passed a 52 ps hold buffer
(``hold23238``, a BUFx4 at 47 um), which hold repair put on the input net for
the register's shorter neighbours, then 414 ps of logic in all, through the
host-enable check. The register's clock came at 375.3 ps, 51.5 ps before the
mean arrival of 426.8 ps that the input budget counts from. The early clock
and the hold buffer together cost about 100 ps, and the wire about 20 ps.

The clock stage now brings the port and output registers to the flat mean, by
delaying their leaves one buffer at a time (one round, 369 ps against a flat
mean of 366 ps at SS in run 22), and the hold delay of the request data now
sits at the port buffer.

Holding the port and output registers at the south end was tried three ways,
judged at global route:

====================================================  =========================  ==================
Region (inclusive, others may share it)               Overflow at global route   Setup at repair
====================================================  =========================  ==================
port and output registers, the whole first row        102,169 tracks             not reached
port and output registers, sized at half density      13,125 tracks              not read
port registers alone, sized at half density           15,947 tracks              -85.0 ps
none (as run 19)                                      none                       +22.3 ps
====================================================  =========================  ==================

Each region drew the crossbar's selects into the first row, and the wires
from the port heads to all eight link regions then crossed the first channel
in the least room. The pictures show the placed spine of run 22a (port
registers light green, output registers pink, link registers green, response
buffers yellow) and of the region for the port registers alone:

.. image:: images/run22a_placed.png
   :width: 200

.. image:: images/run22_port_region_placed.png
   :width: 200

The plan's floorplan section shows run 24's placement, without a region. No region is used. The port registers spread over the
first two rows as in run 19, and the output registers stand in the second
row, beside the output arbiters that feed them from the eight response
buffers.

The lead over the banks (runs 23 and 24)
----------------------------------------

With the banks' tree final, the lead of the top's registers was set again from
flat timing at FF. Run 22e reached 17.8 ps at SS (40.5 ps at FF on global
routes) for a target of 25 ps. Its flat timing put the earliest bank input
25.6 ps before the bank's mean clock, 0.6 ps beyond the frozen budget of 25
ps, while the top's own timing kept 37.8 ps of hold on the paths from the
banks. Moving the top's registers x ps later at FF gives -25.6 + x >= -25 at
the banks and 37.8 - x >= 20 into the top, so x lies between 0.6 and 17.8 ps.
The lead target fell to 12 ps, one buffer step. Run 23 reached 8.3 ps at SS
(32.3 ps at FF), with the earliest bank input at -15.0 ps and the longest
request share into any bank at 135.8 of 500 ps (bank 4). The window now lies
between leads of about 23 and 40 ps at FF, and runs 23 and 24 stand near its middle.
The hold repair put 698 buffers on paths from the banks into the top, where
the global-route estimate read under the 20 ps margin, and none on links into
the banks.

Release 1.2 (run 24)
--------------------

.. image:: images/run24_top_routed.png
   :width: 400

Run 24 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 438beb4 into an empty build folder. Both levels were built from the
sources to GDS, every own check passed, and sign-off passed every check but
the bank's ``mutants`` (83.3%, above) and the top's ``levels``, which fails
while the bank's report is not a pass. Both stand in ``signoff/pending``, so
sign-off gives SIGNOFF OPEN for both levels (excerpts in
``signoff_run24_amu_bank.txt`` and ``signoff_run24_amu_top.txt``) and release
1.2 is not signed off. ``make release`` stopped at the bank, whose release
bars allow nothing open. ``make handoff`` on the same build wrote every view
that the integration notes list, and its budget table keeps every flat share
within the bank's frozen budgets. The response link takes 471.9 of its 800 ps,
and the earliest request input comes 15.0 ps before the bank's mean clock
against the 25 ps allowed. The figures below are sign-off's unless marked. The
register files' power rests on their typical-only view and is an estimate.

=====================================  ===================  ===================
Figure                                 Release 1.1, run 19  Release 1.2, run 24
=====================================  ===================  ===================
power, top (mW)                        499.19               174.98
power, bank (mW)                       59.81                19.92
bank: internal / switching / leakage   46.07 / 1.75 / 1.19  6.43 / 1.51 / 1.19
bank: clock / sequential / comb.       1.28 / 1.78 / 1.22   0.94 / 1.81 / 1.11
bank: macro (views and 10.8 fixed)     55.53                16.07
top's own cells (mW)                   20.73                15.59
top: internal / switching / leakage    12.11 / 8.58 / 0.03  8.12 / 7.40 / 0.07
top: clock / sequential / comb.        3.72 / 8.94 / 8.07   2.41 / 5.81 / 7.37
registers behind a clock gate, bank    87.4%                87.4%, and 18 of 18
                                                            register-file clocks
registers behind a clock gate, top     0%                   82.6%, open 39% of
                                                            the cycles
synthesized cells, bank / top          14,116 / 27,256      14,128 / 20,094
placed cells, bank / top               21,404 / 41,317      16,908 / 30,030
placed cells in all                    212,549              165,294
hold buffers, bank                     5,487                922
hold buffers, top                      7,917                2,685
setup, bank / top (ps)                 +55.4 / +12.5        +39.4 / +55.9
hold, bank / top (ps)                  +16.7 / +18.2        +10.7 / +10.1
flat setup / hold (own check, ps)      +4.6 / +17.5         +36.8 / +10.7
insertion, flat at SS (own check, ps)  454.4                391.9
static drop, top / bank                1.02% / 0.22%        0.80% / 0.15%
global route overflow, router DRC      none, 0              none, 0
SLVT share (own check)                 0.3%                 1.7%
=====================================  ===================  ===================

Placed cells by kind (``scripts/cell_kinds.py`` on the routed DEFs; the
synthesized row counts the synthesized cells that placement kept):

==========================  ============  ============  ============  ============
Kind                        Bank, run 19  Bank, run 24  Top, run 19   Top, run 24
==========================  ============  ============  ============  ============
synthesized                 14,002        14,062        26,970        19,869
clock tree                  344           329           376           465
hold repair                 5,487         922           7,917         2,685
setup repair                1,290         1,305         3,373         3,214
slew, load and long wires   4             13            1,621         2,735
port buffers                277           277           1,060         1,062
placed                      21,404        16,908        41,317        30,030
==========================  ============  ============  ============  ============

The top's synthesis went from 27,256 to 20,094 cells. By cell type:

==============================  ===========  ===========
Cell type                       Release 1.1  Release 1.2
==============================  ===========  ===========
flops                           7,040        7,048
inverters                       7,514        4,205
of which straight after a flop  6,787        3,558
multiplexers, AND-OR, OR-AND    11,469       7,549
clock gates                     0            56
other                           1,233        1,236
==============================  ===========  ===========

The 3,240 gated bits of the response buffer entries each lost a hold
multiplexer and the inverter that fed it (about 6,480 cells), and the 640 gated
data bits of the port buffers' tail entries each lost a multiplexer (about 640);
56 gates and 8 registers came in. That predicts about 20,200 cells, and
synthesis gave 20,094. The heads keep their selects and the link registers had
no hold multiplexer, so their gates save power but no cells.

Hold buffers by group (``scripts/hold_groups.py`` on the routed netlists; the
top's count includes its 1,324 port delay cells):

==================================  ===========  ===========
Group                               Run 19       Run 24
==================================  ===========  ===========
bank: scan links                    4,829        284
bank: inputs from its ports         not split    419
bank: into register-file pins       not split    95
bank: other functional paths        658          124
top: scan links                     6,199        245
top: port inputs                    1,704        1,722
top: bank to top                    0            698
top: top to bank                    0            0
top: other                          14           20
==================================  ===========  ===========

The hold figures of both levels and flat hold fell to the scan links' margin:
the least hold is on scan links (8 ps margin in the bank, 12 ps at the top),
which bought 4,545 fewer buffers in each bank and 5,954 fewer at the top. Over
the nine blocks the scan links take 2,517 hold buffers in place of 44,831. The
bank's setup fell to +39.4 ps on ``scan_out[3]`` in the functional mode, where
a chain now ends at the last flop of a clock leaf. The top's and flat setup
rose, because the port registers are clocked near the flat mean and the
request bits wait for hold behind their port buffers, off the selects.

Release notes
-------------

Against the specification
~~~~~~~~~~~~~~~~~~~~~~~~~

Timing, power, cells, SLVT and drop are in the run 24 table above. The rest
of the specification's targets and the release's goals read:

===========================  =====================================  ================================================
Target                       Specification or goal                  Run 24
===========================  =====================================  ================================================
Power on the sign-off        release goal of 449 mW max, 10%        175.0 mW (estimate)
workload                     below release 1.1's 499.2 mW
Top cells, synthesized       release goal of about 21,000 max       20,094
Throughput                   4 atomics per cycle (3.6 G/s)          4.000 per cycle (bench ``test=workload``)
Latency, every bank          at most 12 cycles, equal               9 cycles for all eight banks
                                                                    (bench ``test=latency``)
Uniform random throughput    reported                               3.28 per cycle (bench ``test=random``)
Clock insertion, flat        590 ps max                             391.9 ps on the falling edge (344.6 to 391.9
                                                                    ps, skew 47.3 ps), rising edge 326.2 to 372.6
                                                                    ps (own check, SS, late arrivals, no derate)
Partition utilization        53% at RTL freeze                      outline at 53% of the synthesized area,
                                                                    55.8% routed
Channel width                12 um max                              10.8 um (own check)
SLVT share                   35% of cells max                       1.7%, with 0% in the bank and 9.3% at the top
Static IR drop               3% flat, shared as 2.0% top and        0.95% flat (estimate)
                             1.0% bank
Setup / hold uncertainty     35 ps / 10 ps                          in every constraint file
===========================  =====================================  ================================================

The bank's floorplan sized its core again from this release's synthesis, so
the bank die is 161.136 x 69.120 um (11,138 um2, core 10,162 um2) against
release 1.1's 166.320 x 66.960 um (11,137 um2, core 10,148 um2). The top's die
follows from the bank and is 386.64 x 313.20 um (121,096 um2) against release
1.1's 397.008 x 304.560 um (120,913 um2). Each register file is counted as
1.2 mW for power and IR on top of its view.

Open items at release
~~~~~~~~~~~~~~~~~~~~~

The bank's ``mutants`` and with it the top's ``levels`` stay open (see
"Mutants" above). The port and output registers have no region (see "Port
registers and the trace of run 19's setup"). The port registers spread 30 to
128 um north of their pins, and most output registers stand in the second row
(median 129 um). The lower lead put 698 hold buffers on paths from the banks
into the top, which took none in release 1.1. The release proofs hold
``scan_en`` low and start some modules in reset, as "Release proofs" lists
under what is not covered. Two further items:

- The port and output registers stand 15.9 ps before the flat mean at SS on
  average. The clock stage estimates the flat mean on global routes, about 10
  ps below extraction, and stops within half a buffer step of its estimate.
- The top's slow view asks up to 14.3 ps more than flat timing on request
  inputs (``req1_operand[113]``), because the router's timer gives
  multi-input AND-OR gates more delay than the static timer that runs flat
  timing. The views are left as the router writes them.

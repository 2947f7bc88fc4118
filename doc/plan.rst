Linaria-AMU implementation plan
===============================

Linaria-AMU is the atomic completer of a CXL pooled-memory switch. It executes
PCIe AtomicOps from sixteen hosts on a 64 KB window held in 72 SRAM macros, in
ASAP7, on one clock at 1.0 GHz, a speed grade above the specification's
0.9 GHz. The behaviour at the ports and registers is
given in the interface specification. This document is the implementation
specification: levels, pipeline, memories, timing, clocking, floorplan, power
and test, with the sizes and margins derived.

Levels
------

The design has two levels. The bank partition is hardened once and placed
eight times. The top holds the crossbars, arbiters, the AHB slave and the reset
synchronizer, and instantiates the banks.

===========================  ====================================================
Item                         Name
===========================  ====================================================
Top level                    ``amu_top``
Bank partition               ``amu_bank``, instances ``u_bank0`` to ``u_bank7``
Clock                        ``fab_clk`` (port and SDC clock, both levels)
Modes                        ``func`` (1.000 ns), ``shift`` (10 ns)
Reset                        ``fab_rst_n`` at the top, ``rst_n`` at the bank
Scan                         ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
===========================  ====================================================

Top pipeline
------------

An uncontended request passes these edges. The latency from request transfer
to response transfer is 9 cycles for every bank, against a bound of 12.

=====  ============================================================================
Edge   Event
=====  ============================================================================
0      request transfer into the two-entry port buffer
1      bank arbiter grant, request in the bank's link register at the south end
2      B0, link register at the bank's pin edge
3      B1, SRAM read address, wait-buffer search
4      B2, read data and lock entry registered
5      B3, operand select, add and compare, lock decision, SRAM write
6      B4, response in the bank's output register
7      response in the top's response buffer for the bank
8      output arbiter, response in the port's output register
9      response transfer
=====  ============================================================================

Each bank arbiter is round-robin over the ports whose oldest request targets
the bank, and a port whose oldest request has waited the aging threshold wins,
the longest-waiting first. Because an arbiter sees only the ports' oldest
requests, four operations per cycle need them on four different banks.

Credits and queue depths
~~~~~~~~~~~~~~~~~~~~~~~~

The bank sends a response only with a credit for the top's response buffer. A
freed entry returns its credit through the loop: bank output register, top
buffer, pop, credit register, bank pin register, next load. That loop is 5
cycles with s register stages each way along the spine set to 0, and 5 + 2s in
general, so the top buffer holds D = 5 + 2s entries for one response per cycle.

The top counts each bank's outstanding operations, from grant until the
response enters the top's buffer, and grants only below Q. An operation holds
its slot for 7 + 2s cycles, and each parked CAS holds one for as long as it
waits, so Q = W + 8 + 2s keeps one grant per cycle with the wait buffer full.
The bank's response queue has Q entries, so it can never overflow.

======  =====  ==================================================
Symbol  Value  Derivation
======  =====  ==================================================
W       12     wait-buffer entries per bank (6 to 12 allowed)
s       0      spine register stages each way
D       5      5 + 2s
Q       20     W + 8 + 2s
======  =====  ==================================================

If placement calls for a register stage each way along the spine (s = 1), the
latency becomes 11 for every bank, D becomes 7 and Q becomes 22.

Bank pipeline
-------------

=====  ========================================================================
Stage  Work
=====  ========================================================================
B0     link register at the pin edge, decode, alignment and opcode checks
B1     read address to one of the eight data macros and to the lock macro,
       wait-buffer search for the line (match vector, host already parked)
B2     SRAM read data and lock entry captured in registers
B3     operand select (read data or the results of the one or two older
       operations on the same word), 64-bit add and compare, lock decision,
       SRAM and lock-table write, result register
B4     response into the output register, or into the response queue when
       the link has no credit or two responses leave in one cycle
=====  ========================================================================

The same-line read-modify-write loop is one cycle, from the B3 result register
to the next operation's operand select. An operation two behind reads the SRAM
at the edge where the older one writes it. That read is never used, because the
B4 result register forwards the value, and the SRAM model returns X for it so
that simulation catches any use.

Lock entries are forwarded in the same way, matched on the lock-table row
(line[7:1]) and merged per 32-bit entry, because two lines share a row.

The wait buffer holds W parked CASes. B1 searches it for the line and passes a
W-bit match vector. B3 masks the vector with the entries that are still live,
removing hand-offs and time-outs since B1 and adding parks by older operations,
and picks the oldest. A stale search can therefore neither hand a line to a
freed entry nor skip a live one. Each entry tracks its lock word's value from
every overlapping write, so a time-out needs no pipeline slot and the bank
keeps one operation per cycle.

A bank produces at most two responses in one cycle: the pipeline operation and
either a hand-off or a time-out. A time-out is therefore deferred in a cycle
with a hand-off, and at most one completes per cycle.

Memories
--------

Every macro is a ``fakeregfile_128x64`` (128 words of 64 bits, one read and
one write port, bit write mask, 8.36 x 33.6 um, every signal pin on one long
edge on M4, typical view only) behind the wrapper ``amu_sram_128x64``.

==========  =====  ===================================================
Use         Count  Mapping
==========  =====  ===================================================
Data        8      macro {line[0], word}, row line[7:1]
Lock table  1      row line[7:1], 32-bit entry line[0]
==========  =====  ===================================================

A lock entry holds the held bit, the owner (4 bits), the waiter mask (16), the
hand-off count (7), the lock word's half index (3) and its size (1), which is
exactly 32 bits.

=======  ==========================================================
Bits     Field
=======  ==========================================================
31       held
30:27    owner host
26:11    waiter mask, bit h for host h
10:4     hand-off count
3:1      lock word position, word (3:2) and half (1)
0        lock word size, 1 for 64 bits
=======  ==========================================================

Only the operation in B3 writes an entry, and only when it takes the line,
parks or releases it. The write enables the line's 32 bits of the row (63:32
for an odd line) and leaves the other line's entry as it was.

==========================  ===================================================
Operation                   Entry written
==========================  ===================================================
take                        held, the host as owner, hand-off count 0, the
                            target word's position and size
park                        the entry as read, with the parking host's waiter
                            bit set
release with a waiter       the oldest waiter as owner and its waiter bit
                            cleared, hand-off count plus 1 (at most 127)
release without a waiter    all 0
==========================  ===================================================

In every write the waiter mask holds exactly the hosts whose CAS is parked on
the line after the operation. A CAS whose time-out is decided at the same edge
still counts, because its entry is freed at that edge. Between writes the mask
goes stale after a time-out. A decision is made in B3, and its response is
presented at the ports three or more cycles later (edges 5 and 8 of the top
pipeline).

The macros have no reset and scan shift writes them at random, so while reset
is asserted each bank writes zero to all 128 rows of its nine macros, one row
a cycle, with all 64 bits enabled. Reset reaches a bank's memories through the
two synchronizer stages, the top's bank reset register and the bank's own, so
the sweep writes at every edge from the fifth after ``fab_rst_n`` falls to the
fourth after it rises, and the pipeline writes no row in that time. The minimum reset of 160 cycles covers the two synchronizer stages,
the reset registers on the way to the banks and the 128-row sweep, with 28
cycles to spare.

Timing
------

The clock period is 1000 ps at SS (0.63 V, 100 C) for setup, and hold is met at
SS and FF. Every path carries 35 ps of setup and 10 ps of hold uncertainty, 5%
on-chip variation on cells and nets, and 10% on the SRAMs, whose only view is
typical. The SRAMs' derate covers their setup and hold checks as well as their
delays, and it makes both checks larger at every corner, so the view's 50 ps
checks are timed as 55 ps. Figures that rest on that view are estimates.

The bank's critical loop runs from the B2 and B3 registers through a 3:1
operand select, the 64-bit adder, the result select and the write data to the
eight macros. Its estimate was 600 to 830 ps of 1111 ps. The SRAM's 218 ps
clock-to-output (240 ps derated) ends in the B2 register, so no SRAM read path
reaches the adder.

The SRAM needs 50 ps of hold (55 ps derated) against a clock-to-output of
about 36 ps at FF, so each register that drives an SRAM pin directly needs
about 30 ps of hold delay. That is inserted as buffers on the address, enable
and mask nets, away from the B3 data path. In run 35 the lock macro's write
enable keeps 51.7 ps of hold slack at FF against the 55 ps requirement.

The layout flow repairs setup at SS and hold at FF with margins above the
uncertainty. Each margin covers what sign-off and flat timing were seen to
lose against the flow's own estimate at its last repair (run 9, global route):

=====  =====  =========  ===============  ========  =========  ===========
Level  Check  Flow (ps)  Flow, extracted  Sign-off  Loss (ps)  Margin (ps)
=====  =====  =========  ===============  ========  =========  ===========
top    setup  +31.1      +23.9            +17.9     13.2       30
bank   setup  +33.6      +37.9            +61.4     none       10
top    hold   +10.0      +5.9             +3.4      6.6        20
bank   hold   +10.3      +9.3             +7.6      2.7        20
=====  =====  =========  ===============  ========  =========  ===========

Flat timing across both levels read +22.0 ps of setup and +8.7 ps of hold in
the same run.

The top's setup margin was set to 30 ps when flat timing first read 10 ps
worse than the flow on two port paths. The hold margin is the larger loss
above, 6.6 ps, rounded up to 10 ps and added to the 10 ps that the repair
aimed at before, so 20 ps at both levels.

The first layout with it (run 10) kept 16.7 ps of hold in the bank at
sign-off, and release 1.0 then needed a hold repair after routing at the top
(2,394 buffers in run 13), because its top registers came 45 ps after the
banks' response registers at FF.

Release 1.2 gives the scan links a margin of their own. Scan links took
4,829 of the bank's 5,487 hold buffers and 6,199 of the top's 7,917 in run 19.
A scan input holds for about -3 ps at FF, so a link within one clock leaf has
about 13 ps of hold, and nearly every link fell under the common 20 ps margin.
The chains are therefore stitched again by clock leaf after the tree (see
Test), and each group's margin comes from how far extraction moved hold below
the repair stage's estimate in run 19, over the endpoints estimated within 10
to 15 ps of the margin:

=====  ===================  =========  ==================  ===========
Level  Group                Endpoints  Worst drop (ps)     Margin (ps)
=====  ===================  =========  ==================  ===========
bank   scan links           4,386      6.0                 8
bank   functional paths     564        7.5                 20
bank   register-file pins   30         1.0                 20
top    scan links           6,310      10.3                12
top    functional paths     1,489      12.7                20
=====  ===================  =========  ==================  ===========

The scan margin is the worst drop rounded up, with about 2 ps kept. The
functional paths keep 20 ps. Each hold repair first runs with the scan
inputs' checks disabled, at the functional margin, and then with them, at the
scan margin, so a scan link never gets the functional margin. After routing
the top's hold stage repairs a functional endpoint under 15 ps and a scan link
under 5 ps, on extracted wires.

The drop was measured again at 1.000 ns, in the open timer at FF, on each
level's repair-stage layout against its extracted final layout (run 29;
endpoints estimated under 40 ps). In the bank the worst drop was 3.2 ps on
scan links and 5.0 ps on functional paths, inside their margins. At the top it
was 12.7 ps on scan links, just above their 12 ps margin, 9.4 ps on port
inputs and 3.7 ps on functional paths, and the least extracted hold was 15.3
ps on scan links, 20.1 ps on port inputs and 29.6 ps from the banks. The open
timer's global-route estimate is not the flow's own, so the top's figures
carry that difference too. Every margin is kept, and hold at sign-off is the
goal.

Each bank link has registers at both ends. The bank registers every input at
its pin and drives every output from a register, and the top's link registers
and response buffers stand beside the bank's pin edge. Hold on the 656
bank-to-top endpoints wants the top's registers early. Hold on the 1,528
top-to-bank endpoints (link, credit, configuration, reset and scan in) wants
them late, against the bank's input budget, which lets an input change 25 ps
before the bank's mean clock. The first compact placement (run 14) measured
both groups at FF on placement estimates, with the top's registers 7 ps after
the banks' mean register arrival at SS: the least hold was 11.4 ps into the
top and 66.4 ps into the banks. Centering the two moves the top's registers 27
ps earlier at FF, which is 45 ps at SS, since the clock tree's delays at SS are
1.64 times those at FF (417 against 254 ps).

The clock stage first set the top's registers 45 ps ahead of the banks' mean
register arrival at SS, on global-route estimates, to within half a buffer
step (10 ps). Where the register tree already comes later than the target, it
delays the trunk to the banks by a buffer beside the root, so every delay
stays on the top's side of the links. Run 16 reached a lead of 37.9 ps and
routed with 30.4 ps of flat hold into the top, but its link registers then
drove the request inputs of banks 4 to 7 up to 27.9 ps before the bank's mean
clock at FF, beyond the 25 ps that the bank's frozen budget allows. Moving the
top's registers x ps later at FF gives -27.9 + x >= -25 at the banks and
30.4 - x >= 20 into the top, so x lies between 2.9 and 10.4 ps, a lead of
about 21 to 33 ps at SS. The target is therefore 25 ps. With buffer steps of
about 18 ps at SS the stage stops at 18.4 ps (run 18), which leaves 22.4 ps of
flat hold into the top and inputs at most 18.1 ps early at the banks. Before
any repair, no link endpoint had less than the 20 ps margin at either corner
(the least at FF was 36.9 ps into the top and 45.3 ps into the banks), so the
repair before routing put no buffer on a link. The same check covers
functional and shift paths, because the flow mode leaves ``scan_en`` free. Its
buffers go to the top's scan inputs (6,106 endpoints under the margin) and the
port inputs (1,215).

Release 1.2 sets the lead again after the bank's tree is final, from flat
timing at FF, where both limits bind. With a lead of 40.5 ps at FF (17.8 ps at
SS, run 22e) the earliest bank input came 25.6 ps before the bank's mean
clock, and the top's own timing kept 37.8 ps of hold on the paths from the
banks. Moving the top's registers x ps later at FF gives -25.6 + x >= -25 and
37.8 - x >= 20, so the lead at FF lies between about 23 and 40 ps. The target
at SS is 12 ps, one buffer step below, which reached 8.3 ps at SS and 32.3 ps
at FF (run 24): the earliest bank input is then 15.0 ps early, and the longest
request share into any bank, banks 6 and 7 included, is 135.8 of its 500 ps.

At 1.000 ns the lead was derived again once the bank's views were final.
The clock stage now places the banks' registers at their mean clock arrival,
which the bank's view stage writes beside the earliest and latest; the middle
of those two had put the banks 15.5 ps early (run 25e). Flat timing at FF then
read the earliest bank input 30.4 ps before the banks' mean clock and 37.0 ps
of hold into the top, at a lead of 29.5 ps at FF (run 27a). Moving the top's
registers x ps later at FF gives -30.4 + x >= -25 and 37.0 - x >= 20, so the
lead at FF lies between 12.5 and 24.1 ps. The stage moves the registers in
buffer steps of about 17 ps, so from the 25.8 ps that its estimate read it
could stop there or take one step more. A target of 14 ps takes the step,
which keeps every bank input within its budget and leaves the hold into the
top near its margin, where the repair pads it. Top-to-bank setup into banks 6
and 7 is not bound by it: the longest request share into any bank is about
110 to 160 ps of its 220 ps budget.

The hold stage after routing stays for whatever the repair before routing
leaves. It repairs against the extracted parasitics only if an endpoint has
less than 15 ps: the 2.5 ps that sign-off read below the flow's extraction in
run 9, rounded up, and 10 ps to keep. In run 18 the least was 18.9 ps, and it
added nothing.

Port budgets of the top are the specification's: 555 ps for the request and
response ports and 445 ps for the AHB ports, counted from the mean clock
arrival at the port registers. The bank's budgets are the project's own. The
bank registers every input at its pin and drives every output from a
register, so the first layouts gave every port 600 ps in and out. They were
budgeted again from flat timing of the first routed top (release 1.0), and
once more for the 1.000 ns grade from the trial's flat timing of release 1.2
(the top's longest share of each port group over all eight banks, plus 80 ps
for a new top layout):

==================================================  =========  ========  =========  ========
Bank ports                                          Flat 1.0   Budget    Flat 1.3   Budget
                                                    (ps)       1.0 (ps)  trial      1.3 (ps)
==================================================  =========  ========  =========  ========
``req_*`` (request link)                            429        500       136        220
``rsp_credit``, ``cfg_*``, ``rst_n``                221        300       123        200
``scan_en``, ``scan_in``                            429        500       383        700
``rsp_valid``, ``rsp_payload`` (response link)      737        800       472        560
``scan_out``                                        842        900       388        480
earliest input, before the mean clock (FF)          13         25        15         25
==================================================  =========  ========  =========  ========

The scan ports are budgeted with the rest. From release 1.3 each top chain
runs from its ``scan_in`` pin straight into bank 0, through the eight banks,
and then through the top's own flops to ``scan_out``, so bank 0's scan input
has the top's 555 ps port budget and about 65 ps of wire ahead of it, and
bank 7's scan output feeds a top flop beside it. The share of 770 ps from
bank 7 to the top's ``scan_out`` in the trial no longer applies. Every input
may change 25 ps before the bank's mean clock, so the bank's hold repair
covers the top's earliest arrivals.

A bank's timing view gives the built bank's own delays, which are shorter
than its budgets, so the top could take more than a budget outside a bank
with every slack met (582.0 ps at bank 4's response link against 560 ps in
run 33). From release 2.0 the top's repair and global route stages time
every bank output as if it left at the end of its budget in the slow corner:
the view's clock-to-output arc is replaced by the bank's mean register
arrival behind its clock pin (the bank's clock report) plus the period less
the setup uncertainty and the budget, divided by the late derate that the
timer applies to it. Sign-off and flat timing keep the built bank's delays,
and ``make handoff`` still checks every share against its budget.

Speed grade of 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 runs the same design at 1.000 ns (1.0 GHz, 4.0 G atomics/s). The
function, every cycle count, the uncertainty, the top's port budgets in time
(555 and 445 ps), the insertion cap, the drop limits, the SLVT cap, the
outlines and pins and the layers stay as they are. The specification's longest
period is 1.111 ns, so the constraints give 1.000 ns and sign-off holds the
design to it.

Release 1.2's routed databases, timed at 1.000 ns without a rebuild (run
record "Trial at 1.000 ns"), fail in these classes. Each fix below is the one
that acts at the cause, with the picoseconds it should give:

======================================  ===========  ================================================  ==============
Class                                   Trial (ps)   Fix                                               Expected (ps)
======================================  ===========  ================================================  ==============
Bank scan ports, functional mode        -67.8        chains end on the flop nearest ``scan_out``;       +400
                                                     output budget from the flat share
Bank outputs (response link)            -21.5        response budget from the flat share (560 ps)      +240
SRAM read to ALU to write data          -29.6        setup repair at 1.000 ns, then SLVT on the        +30 to +90
                                                     paths still under the margin
Lock and wait decisions, same-line      -3.6         as above                                          +30
loop
Top request ports                       -55.2        hold delay off the registers' D pins, setup       +55 to +110
(flat -74.2)                                         repair at 1.000 ns, port registers at the flat
                                                     mean
Top response ports                      -36.0        setup repair at 1.000 ns, the response buffers'   +40
(flat -55.0)                                         count and select registers as port registers
AHB counters                            -7.6         setup repair at 1.000 ns                          +10
======================================  ===========  ================================================  ==============

Bank. The flop that ends a chain stands beside its ``scan_out`` pin, so the
path is its clock-to-output and the port buffer, about 60 ps. The bank's
ports were budgeted again once, before any fix went into the bank, from the
trial's flat shares plus 80 ps for a new top layout (see the budget table
above). Setup repair then runs with ``scan_en`` held at 0, as the top's does,
so that it works on functional paths only. The adder paths had about 80 ps of
slack at 1.111 ns and were never sized for 1.000 ns; repair at the new period
is expected to give about 30 ps, and SLVT on the cells of the paths that are
still under the 10 ps margin about 15% of their cell delay (up to 90 ps on the
26 cells of the worst path). The swap is made after setup repair and before
hold repair, because a faster launch takes hold margin, and the cells are
counted against the 35% cap at each level. On release 1.2's repaired bank at
1.000 ns the swap took 586 cells (3.1%) and the functional setup TNS from
-2,490 to -384 ps, the rest on port paths whose budgets then changed.

Top request ports. At 1.000 ns a request has 410 ps from its pin to its
register, less the setup time. In the trial the worst path spent 111 ps in
three hold buffers that hold repair had put on the register's D pin at 1.111
ns, where the path had setup to spare; those delays belong on the request
bit's own branch behind its port buffer, which the repair already does for
branches with more than 60 ps of setup. Its register was also clocked 48 ps
before the mean arrival that the input delay counts from (early derate
against late). The clock stage brings the port registers to the flat mean,
which is within the 50 ps port skew that sign-off allows at 1.000 ns, and the
setup repair at 1.000 ns works on these paths for the first time.

Top response ports. ``rspP_ready`` reaches the count and select registers of
all eight response buffers through the output arbiter. Those registers
capture a port, so they are port registers too. In the layout the output
registers and the read selects are fenced at the south end beside the pins,
and the counts, which also take the bank's ``rsp_valid``, are left free to
stand between the two (runs 27a to 29).

Flat timing counts the port budgets from the flat mean arrival, 17.4 ps after
the top's own in the trial, so the top's port classes read about 19 ps worse
flat. Clocking the port registers at the flat mean takes that difference away.

Clocking
--------

``fab_clk`` is the only functional clock, and the AHB slave is synchronous to
it. Scan shift uses the same port at 100 MHz.

The clock enters at the south end of the spine. A balanced trunk runs up the
spine to equal branches ending at each bank's clock pin, at the middle of its
pin edge. The insertion delay from the top port to every flop and SRAM clock
pin must stay under 590 ps at SS, measured flat. The budget is 330 ps to the
bank pin and 230 ps inside the bank, with 30 ps to spare. The 18 SRAM clock
pins of a bank (25 fF each) hang on the register tree, not on a tree of their
own, so the SRAMs and their registers share their arrival.

The trunk is built by script: a buffer on the spine between the clock pins of
each row of banks, forks for the south and north pairs of rows, a buffer at
their middle and a root beside the port, on M6 and M7 at double spacing. The
register tree is built with the trunk's root taken off the port net, through
the clock gates of the port, response and link registers, so that the gated
branches are balanced with the rest, and the trunk's root is then hung on the
port net beside the tree's root. The clock stage then brings the top's
registers to the lead over the banks that the timing section derives, with
buffers beside the root: ahead of the register tree where the top's registers
are early, ahead of the trunk where they are late. Last, it brings the port
and output registers to the flat mean arrival (see below) with a buffer ahead
of their loads on each of their leaves, one round at a time.

Until release 1.1 the trunk's root was a sink of the register tree, which then
delayed every register to match the banks' latency behind it. With the gated
branches balanced as well, that tree put the top's registers 44 ps after the
banks, and delaying the trunk to restore the lead took the banks' mean register
arrival to 556 ps at SS (run 22a). Built alone, the tree has 7 levels and the
banks' mean register arrival stays near 370 ps. The insertion delay is measured flat at SS, on late
arrivals without the on-chip variation derate, for each edge from that edge's
own time, and the later edge counts. In run 19 the falling edge is the later
one, at 454.4 ps.

Clock gates (``ICGx2_ASAP7_75t_L`` behind ``amu_clock_gate``) gate the wide
enabled registers of each bank, each register file's read and write clocks,
and at the top each port buffer's head and tail, each response buffer entry
and each bank's link registers. A gate passes or stops whole pulses, so every
rising edge at a register file's clock pin is a rising edge of ``fab_clk``. Every gate of registers that have a reset has
reset in its enable, so they are reset too. The response buffer entries have
no reset, and their gates open only for a write, as their enable did before.
The tail's gate takes registered state only (a free tail behind a valid
head). From the 1.000 ns grade the head's gate opens exactly on a load, the
tail's entry on a grant or an accepted request into a free head, so
``reqP_valid`` reaches that one gate's enable instead of the select of every
head bit; inside the gate the head picks between the tail and the port on
registered state. This is sequentially equal to release 1.2's head, which
loaded on the same two conditions behind a gate that opened on a free head or
a grant (``make prove-grade``). The gate's enable meets the clock gating check
with the port's 555 ps budget, because the gate is clocked ahead of its
leaves. Every gate's test enable is ``scan_en``.

The ingress tiles balance their clock to the flat mean arrival, the mean clock
arrival over every register of both levels, which is the arrival that flat
timing counts the port budgets from. The banks hold about 85% of the
registers, so the flat mean lies close to the banks' mean. The clock stage
estimates it from the banks' and the top's means weighted by their register
counts, and brings the port and output registers to it. The top's own
sign-off counts from the mean over the top's registers alone, which leads
the flat mean by about the lead over the banks. The integration notes give
the three arrivals of the release.

Reset
-----

``fab_rst_n`` passes a two-stage synchronizer on both edges. Its registered
output forces ``reqP_ready`` and ``rspP_valid`` low and drives every reset
inside the top, so those outputs change only after a clock edge, even when
``fab_rst_n`` falls while the ingress tiles are running. The AHB slave keeps a
two-flop responder working through reset that answers any transfer in reset
with the ERROR response. Each bank's ``rst_n`` comes from a top register and is
registered again at the bank's pin, so the banks leave reset two cycles after
the top.

Floorplan
---------

The top is two columns of four banks on either side of a vertical spine.
Banks 0, 2, 4 and 6 form the west column, mirrored about the Y axis, and banks
1, 3, 5 and 7 the east column, unmirrored. Bank b sits in row b/2, counted
from the south, so both banks of a row are the same distance from the port
pins and have the same latency.

Bank outline
~~~~~~~~~~~~

A bank holds 9 x 8.36 x 33.6 = 2,528 um2 of macros. The first synthesis
gave 14,108 cells, of which 4,897 are flops (wait buffer, response queue and
pipeline registers, as counted in advance), and 2,851 um2 of cells once every
flop is counted as its scan twin. The count is below the early estimate of
19,000 cells because the wide registers need little logic beside them, and W
is already at its largest allowed value, so the estimate was corrected rather
than the design padded. At 53% utilization the core is (2,528 + 2,851) /
0.53, about 10,150 um2. With widths in steps of 0.432 um and heights in steps
of 2.16 um, the common multiples of the rows, sites and M4 and M5 tracks, that
gives a core of 162.000 x 62.640 um (10,148 um2) and, with 2.16 um margins, a
die of 166.320 x 66.960 um (11,137 um2) at 2.48:1. This outline was fixed at
RTL freeze. The floorplan takes these figures and does not size the core again
from a later synthesis, and sign-off holds the die's width and height to them.

The corrected cell count is the synthesized one: 14,116 cells a bank and
27,256 at the top, 140,184 in all against the requirements' estimate of about
170,000 (169,000 from 19,000 a bank and 17,000 at the top). Scan, the clock
trees, port buffers and hold repair add cells after synthesis, and the
README's targets table gives the placed counts of the last run beside it.

The short edge (67 um) faces the spine and carries every signal pin, on M4.
In the unmirrored orientation that is the west edge.

Macro arrangement
~~~~~~~~~~~~~~~~~

ASAP7 is a FinFET process with one gate direction, so macros are never turned
by 90 degrees. The nine macros stand unturned in one row along the south long
edge, in facing pairs: an MY macro, whose pins are on its right edge, and an
R0 macro, whose pins are on its left, share a pin channel of about 10 um. The
lock macro stands nearest the pin edge, beside the input stage. The logic
fills the strip along the north edge and the channels, with the ALU at the
middle of the strip.

Each macro is moved west by less than one M5 track pitch so that its column
of M4 pins lies midway between two M5 tracks. The pins are 24 nm squares, and
the macro's M4 supply stripes start 24 nm beside them, so a via pad dropped
onto a pin from an M5 track that crosses it cannot keep its spacing to a
stripe. With no track over the pins, the router reaches every pin on M4 from
the channel.

Spine and die
~~~~~~~~~~~~~

Each bank has 244 link wires, 1,952 for the eight banks. M3, M5 and M7 at
about 60% usable give about 33 vertical tracks per um, so the spine needs 59.2
um and is 60.048 um wide (168.480 to 228.528 um), a multiple of the M5 and M7
pitches beside the bank columns. Channels between banks in a column are plain
and 10.8 um wide, so the banks stand on a row pitch of 77.76 um. The die is
397.008 um wide.

Release 1.1 takes the strips across the die out of release 1.0's outline (a
south block of 49.68 um and a north block of 21.6 um). Its die is 397.008 x
304.56 um (120,913 um2), made of four rows of banks (4 x 66.96 um), three
channels (3 x 10.8 um) and a margin of 2.16 um at each end. Sign-off holds it
to 127,000 um2 as a goal.

The south block's height follows from what has to stand below the banks. Every
request, response, clock, reset and scan pin stands on the south edge within
the spine, so no wire has to turn under a bank, where the banks take M1 to M6
and M7 runs north and south only. The spine's south end between banks 0 and 1
holds 60 x 67 um = 4,020 um2 of rows, against about 1,100 um2 of port logic
(1,708 port and output registers at 0.3645 um2, about 1,000 port buffers and
the crossbar selects), so no block below the banks is needed and its height is
0. The AHB slave stands at the spine's north end between banks 6 and 7, with
its 86 pins on the north edge over the spine, so there is no north block
either.

The pin stage takes pin slots from the track grids across the spine: every
fourth M3 track (0.144 um), every third M5 track (0.144 um) and every third M7
track (0.192 um). Slots within half a strap width and 0.1 um of an M5 or M7
supply strap are left out, because a wire from a pin under a strap would have
to leave its track before the first row. M7 also keeps 1 um clear each side of
the clock trunk, and the clock pin takes the M5 track nearest the trunk. That
leaves 1,058 slots for the 1,002 other south pins (95% used). The pins are
spread evenly over the slots, west to east: ports 0 and 1, reset and scan,
then ports 2 and 3. The AHB pins take M3 and M5 slots over the middle 30 um of
the spine on the north edge.

The top's registers are placed by the data flow, with regions found by
instance name:

================================  ===============================================  ===============
Registers                         Region                                           Size
================================  ===============================================  ===============
bank b's link registers (170)     beside the lower half of bank b's pin edge,      4.05 x 33.48 um
                                  which holds the request pins
bank b's response buffer (419)    beside the upper half, which holds the           9.88 x 33.48 um
                                  response pins
AHB slave (317)                   the spine's north end, between banks 6 and 7     38.1 x 6.75 um
================================  ===============================================  ===============

.. image:: images/amu_top_placed.png
   :width: 300

The picture shows the placed spine of release 2.0 (run 35) between the bank edges:
link registers green, response buffers yellow, port registers light green,
output registers pink, the AHB slave orange and the spare cells blue, with the
other cells grey.

Each region holds its registers at half density, with one site of padding on
each side, and starts 1.08 um from the bank, where the rows end. Only
registers keep their module's name in the flat netlist, and a region keeps
every other cell out, so the selects and enables of each group gather round
it. The port registers have no region: their pins hold them at the south end,
and a region for them (run 14) drew 3,670 nets across the first row of banks,
which global routing could not carry. Release 1.2 tried three inclusive
regions between banks 0 and 1, which let other cells share the rows (run 22):
one for the port and output registers over the whole first row overflowed
global routing by 102,169 tracks, one sized at half density by 13,125, and one
for the port registers alone by 15,947. Each drew the crossbar's selects into
the first row, under the wires from the port heads to all eight link regions.
The crossbars place themselves between the port registers and the link
regions.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells for later metal-only changes. A group
is 18 LVT cells placed together:

==============================  ========================  =====
Cell                            Master                    Count
==============================  ========================  =====
NAND2, NOR2, XOR2, inverter     ``NAND2x1``, ``NOR2x1``,  2 each
                                ``XOR2x1``, ``INVx1``
NAND3, NOR3, AOI21, OAI21       ``x1`` of each            1 each
NAND4                           ``NAND4xp75``             1
buffer for a long net           ``BUFx4``                 1
scan flop                       ``SDFHx1``                2
tie-high, tie-low               ``TIEHIx1``, ``TIELOx1``  1 each
==============================  ========================  =====

The list is kept in ``flow/common/spares.tcl``. NAND4 exists only in xp25 and
xp75 sizes, and the flop is the chains' scan flop at the drive that most chain
flops have, which the stage checks. A group occupies three rows of about
3.1 um and 2.46 um2.

Instances are named ``spare_GG_CELL``, with ``GG`` the group's two-digit
index and ``CELL`` one of ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``,
``xor2_0``, ``xor2_1``, ``inv_0``, ``inv_1``, ``nand3``, ``nand4``, ``nor3``,
``aoi21``, ``oai21``, ``buf``, ``flop_0``, ``flop_1``, ``tiehi`` and
``tielo``. Every gate input, and the D, SI and SE pins of the flops, is tied
to the group's own tie-low net ``spare_GG_low``. Outputs and the tie-high are
left open. The gates, the tie cells and the tie-low nets are held from
repair, so no repair resizes or buffers them or loads their outputs. The flops
are not held, because the tree builder stops at a cell that it may not touch.
Their clock pins are on the net of the ``fab_clk`` port before the clock tree
is built, so the tree balances them with the other registers. No spare flop is
on a scan chain: both stitches at each level skip instances named ``spare_*``
and print how many they left out.

The spare stage runs between global and detailed placement at each level
(``7_spares``). It reads the core, macros, rows and fixed cells of the placed
database, plans group centres, and fixes each group on the free sites nearest
its centre, clear of macros, halos, hard blockages, fences, taps and other
groups. Detailed placement then legalizes the other cells around them.

=====  ============================================  ========================
Level  Planned groups                                Reach of a group centre
=====  ============================================  ========================
bank   two rows along the logic strip at about       20 um to every register
       20 um, at a fifth and at seven tenths of the  and macro signal pin
       strip's height; one in each pin channel
       between facing macros; one beside the lock
       macro's pins; one in the bay between the
       lock macro and data pair 0 and one in the
       input stage
top    two columns a quarter of the spine's width    30 um to every register
       in from its edges, at about 25 um along the
       spine; two among the port registers, at the
       centres of their west and east halves; two
       beside the AHB slave
=====  ============================================  ========================

Where the planned groups leave a target out of reach, the stage adds a group
on the free sites nearest the target that brings most others within reach,
and prints that it did. It plans registers to 1 um within their reach, because
they still move in legalization and repair, and stops if anything is left out.

The groups at the bank's macro pins stand beside the read data outputs, whose
paths keep more than 470 ps of setup slack. Placed at the middle of the pin
column, among the write data inputs, a channel's group took the sites of the
buffers that drive those inputs, and the write data to data macro 4 routed
with 12.3 ps of setup slack against 57.7 ps in release 1.3's layout.

The stage writes ``spare_groups.txt`` in the level's layout folder. Lines
starting with ``#`` are comments, and the other lines are of two kinds:

- ``group GG X Y REASON``: a group's centre in um and why it was placed
  (``row``, ``channel``, ``pins``, ``bay``, ``column``, ``ports``, ``ahb`` or
  ``reach``).
- ``cell INSTANCE MASTER X Y ORIENT``: a spare cell's lower-left corner in um
  with three decimals and its orientation, both as the DEF gives them.

The layouts of release 2.0 (run 35)
have 28 groups in the bank (16
in rows, four in channels, one at the lock macro's pins, two in bays and five
added for the reach) and 28 at the top (24 in columns, two among the port
registers and two at the AHB slave), 504 cells and 69.0 um2 at each level.
The bank's routed cell density is 57.0% of the core, 0.7 points of which are
spares. The top's legalizer utilization is 79.3% (93,442 um2 of placed
cells). On the final layouts the farthest bank register or macro pin lies
18.7 um from a group centre and the farthest top register 27.2 um. The record "Release 2.0" gives the timing, power and hold
buffers against release 1.4, and the record "Spare cell groups" a first
build of the stage on release 1.3's RTL.

.. image:: images/amu_bank_placed.png
   :width: 600

The picture shows the placed bank of release 2.0 with the spare cells in green.

Layers
~~~~~~

The banks route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only.

Power
-----

The bank grid uses M1 and M2 rails along the rows and M5 and M6 straps, with
its supply pins on M6. The macros' M4 supply stripes run horizontally in every
allowed orientation and are strapped from the M5 straps that cross them. The
top adds M7, M8 and M9, joined to the banks' M6 pins through M7, and is fed at
modelled bump points on M9.

The grid was sized for release 1.1's 500 mW on 0.121 mm2, almost all of it
in the banks, and release 1.2 draws 175 mW on it. The
bumps are 16 um pads on a 40 um grid, with the supplies alternating in both
directions. The compact die holds eight rows of ten bumps, 80 against release
1.0's 90, so each bump carries about 12% more current. The rows stand 40 um
apart with the outer ones 12.28 um inside the south and north edges, within
half a pitch, so the banks of the first and last rows keep a row of bumps over
them. The grid stage's drop estimate on the compact outline, before placement,
is 0.30% on VDD and 0.29% on VSS, the same as release 1.0's. M8 and M9 carry nothing but supply, so both hold straps of 1.6 um
in pairs at 5.28 um, the closest that the spacing rule for wide metal allows.
A pad then covers at least two M9 straps of its own net wherever it stands,
and it feeds each of them along the pad's width. The bank's abstract lists each
M6 supply pin as one piece for each M5 strap of its net, which is where the
bank's current rises into M6. The drop analysis draws a block's current at the
middle of each of its supply pin shapes, so whole straps would put each bank's
current (85 mA in release 1.1, 28 mA in release 1.2) on one line through its
centre.

Static IR drop must stay under 3% of the supply, flat. The drops of the two
levels add, so the budget is 2.0% at the top and 1.0% in the bank. Each SRAM
counts as 1.2 mW.

Power on the sign-off workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off counts the top's own cells and each bank's own figure, and adds 1.2
mW for each register file to what the file's view gives. Release 1.1 drew
499.2 mW (run 19), 59.8 mW in each bank. Its breakdown (run record "Release
1.1 power and cell breakdown") shows where, and the changes of release 1.2
follow from it:

=====================================  =============  =========================================
Sink in release 1.1                    Power (mW)     Change
=====================================  =============  =========================================
register-file clock pins, each bank    43.5           each port's clock gated by its enable
register files, fixed 1.2 mW each      10.8           none possible
bank logic, clock tree and gates       4.3            none: 87% of its registers are gated,
                                                      and the ALU takes 0.27 mW, too little
                                                      for operand isolation in its loop
bank leakage at the power corner       1.2            none: RVT would save under 1 mW a bank
top registers, all ungated             8.9 of 20.7    port, response and link registers gated
hold buffers on scan links             bank 4,829,    chains stitched by clock leaf, own
                                       top 6,199      repair margin (see Timing)
=====================================  =============  =========================================

The register file's view charges 1.345 pJ at every edge of ``rclk`` and
``wclk``, enabled or not, which is 4.84 mW a file at 0.9 GHz (5.38 mW at 1.0
GHz). In the workload
a data file reads in 6% and writes in 9% of the cycles, and the lock table
reads in 48% and writes in 3%, so gating each port's clock by its enable
leaves about 4.1 mW of the 43.5 mW in each bank (a 39.5 mW saving, eight
times over). The gates sit beside the clock pins, so each pin still hangs on a
leaf of the register tree. Note that these figures rest on the register
file's typical-only view and are estimates.

The top synthesized to 27,256 cells in release 1.1. Gating the 3,240 bits of
the response buffer entries removes each bit's hold multiplexer and the
inverter that fed it (about 6,480 cells), and gating the 640 data bits of the
port buffers' tail entries removes their multiplexers (about 640). The heads
keep their selects (in release 1.3 a two-way select on registered state) and
the link registers had no hold multiplexer, so their gates save no cells.
With 56 gates and 8 registers added, the expected count is about 20,200, and
synthesis gives 20,094. The goal was at most 21,000.

At 1.000 ns the power goal is at most 199 mW. Of release 1.2's 175.0 mW,
86.4 mW is what sign-off adds for the register files and 9.6 mW is leakage,
neither of which changes with the clock, and 79.0 mW scales with it to 87.8
mW, so 183.8 mW, plus 8% for the flavour mix and the added repair. Run 29
draws 185.8 mW, and its leakage (9.6 mW at TT) is recorded by level and
flavour. The synthesis at 1.000 ns gave 20,340 top cells before the head gate
changed and 19,864 after it, and the goal is the former plus 5%, 21,357
cells.

Test
----

Every flop but the two synchronizer stages is a scan flop. ASAP7 scan flops
have only QN and no reset, so functional flops use the synchronized reset
synchronously. Each bank has four chains. At the top, chain i runs from
``scan_in[i]`` through banks 0 to 7 and then the top's own segment to
``scan_out[i]`` (before release 1.3 the top's segment came first). The chains are first stitched by location after a first
global placement, and stitched again after the clock tree, leaf by leaf: the
leaves are taken along a path over the block by the centre of their flops,
the flops of a leaf follow each other by nearest neighbour, and a chain ends
only between leaves. From release 1.3 a bank chain starts in the leaf nearest
its ``scan_in`` pin and ends on the flop nearest its ``scan_out`` pin, and a
top chain ends on the top flop nearest its ``scan_out`` pin, because in the
functional mode that last link is timed against the port's output budget. A scan link then crosses between clock branches only at
a leaf boundary (about 250 links in a bank and 160 at the top), and the other
links have no skew to repair. Spare flops stay off the chains (see Spare cells). LVT is the base flavour, SLVT is kept under 35% of cells,
and RVT can recover leakage.

Revision 2
----------

Revision 2 changes two combinational functions (see the interface
specification, section "Revisions"). An owner's acquire that fails on its own
held line is a plain failed CAS, and ``ID`` reads 0x414D5502. Release 1.4 made
it as an ECO of six cells on release 1.3's routed databases, from a patch
applied to a copy of the sources (see the run record "Release 1.4: revision 2
as an ECO"). From release 2.0 revision 2 is in ``rtl/``, ``tb/``, ``sim/``,
``model/`` and ``tests/``, and both levels are built from it.

In the bank, the refusal reaches exactly one register, status bit 1 of the
response stage's operation payload, which is 1 only for status 2. Revision 2
ANDs it with the compare of the requesting host and the forwarded owner that
the parking rule already has. At the top, ``ID`` reaches the read data port
combinationally from the registered data-phase address, and revision 2 sets
bit 1 and clears bit 0 when that address is 0.

The common ECO procedures stay for the next change made after masks:
``flow/common/eco_cells.tcl`` (find, add, connect and place cells on a routed
database), ``flow/common/eco_route.tcl`` (route only the changed nets),
``flow/common/eco_picture.tcl`` and ``scripts/eco_source.py``, which applies
a patch in ``eco/`` without fuzz to a copy of the sources.

Release proofs of revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release proofs compare each module changed since release 1.1 with that
release's RTL. Revision 2 changes the answer of two of them on purpose, so
each of those proofs assumes in every step that revision 2's case does not
occur, on the reference side's signals:

- ``amu_bank``: no acquire by the line's owner reaches the lock unit
  (``u_lock.attempt`` with ``u_lock.host`` equal to ``u_lock.owner``);
- ``amu_top``: the AHB slave's data-phase address is not the ``ID`` word.

Everything else is compared with release 1.1 as before. Without its
assumption the top's proof finds the ``ID`` read at step 0
(``make prove-fault-amu_top_id_read``). The register file model now reports to
the monitor package, whose queues the formal front end cannot elaborate
(``read_slang`` stops on the queue index), so the proofs read release 1.2's
model on the revised side. It holds the same storage and read statements, and
the monitor only observes.

Checks of the register files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 2's testbench also checks what the register files see, which the
ports cannot show. The macro model reports to a monitor package
(``sim/amu_regfile_monitor.sv``), which every list of the model names first
(the sign-off configurations, the scan shift check and the testbench faults),
so the checks run in every bench, gate-level and mutant run of both levels.

- The model compares every rising edge at its read and write clock pins with
  the time of the last rising edge of ``fab_clk``, which the testbench sets
  just before the edge (see "Clocking").
- The model passes each lock-table write to the testbench, which finds the
  nine models of each bank by their instance paths and compares every write,
  in order for each line, with the entry that the reference model expects
  after the operation (see "Memories"). The reference model drops a waiter
  when it sees the time-out's response, so a waiter that it has dropped is
  accepted set or clear when that response came three or more cycles after
  the write, since the time-out may then have been decided at or after the
  write's edge. A waiter that the model still holds must be set. A write that no operation explains, an expected write never
  seen, a mask other than one line's half, or a pipeline write in reset
  fails the run.
- The testbench checks that the sweep writes only zeros, only at the edges
  given in "Memories", and that a reset of full length clears all 128 rows of
  every lock table.

The instance paths name the bank and the macro in RTL, in the synthesized
and routed netlists and in the mutant netlists, so no run goes unchecked. The
bank's gate-level runs put its netlist in all eight places. The top's
gate-level runs simulate the banks from their RTL, because the top's netlist
holds them as macros. ``make check-own-faults`` runs the
testbench on three wrong copies of the sources
(``tests/cases/bench_fault_*.patch``): a waiter bit forced on, the write clock
of data macro 1 inverted, and a hand-off count that is not incremented.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

CI (``make ci``) runs its steps side by side on 15 cores: the release proofs
on 2 threads, the mutant and coverage run at the top on 5, synthesis and the
bank's layout steps on 8, and the short checks on the threads left over. The
bank's bench is the top testbench on the same RTL, so it runs once, in the
top's mutant run, and the bank's configuration is held to its lock and design
checks. On 8164820, which records release 2.0 on the bank's frozen outline,
``.ci/run`` passed from a fresh clone with ``HOME`` unset in 765 s (12.8
minutes). The release proofs set the time (765 s, most of it the bank's
proof), and the mutant run took 544 s beside them.

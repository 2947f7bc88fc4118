Integration notes
=================

Linaria-AMU is delivered as one hard macro, ``amu_top``, with its eight
``amu_bank`` partitions inside. You place it with its request and response
ports facing the ingress tiles on the south edge and its AHB port on the north
edge. This page gives what you need to place, connect, time and power it. The
behaviour at the ports is in the interface specification.

Views
-----

``make handoff`` builds both levels from the sources and collects their views
in ``build/handoff``. It fails if a file of this table is missing or empty, or
if the folder holds a file that the table does not list. A name with braces
stands for one file for each name in them, so ``amu_bank_{slow,typical,fast}.lib``
is three files.

===================================================  ==================================================================
File                                                 Content
===================================================  ==================================================================
``budgets.txt``                                      port budgets of the bank by port group, beside the top's flat
                                                     share at each of the eight placements, and the top's port budgets
                                                     by mode
``amu_top/amu_top.lef``                              the top abstract: outline, signal pins, obstructions on M1 to M7,
                                                     supply pins on M8 and M9
``amu_top/amu_top_{slow,typical,fast}.lib``          top timing views
``amu_top/amu_top.gds``                              the top with the eight banks merged in
``amu_top/amu_top.v``                                final netlist, banks as instances
``amu_top/amu_top.spef``                             extracted parasitics of the top
``amu_top/amu_top_func_{slow,typical,fast}.sdc``     constraints of functional mode, one file for each corner
``amu_top/amu_top_shift_{slow,typical,fast}.sdc``    constraints of scan shift, one file for each corner
``amu_top/flat_timing_*``                            flat timing across both levels, setup at SS and hold at FF, with
                                                     the top's share of every bank port
``amu_top/flat_arrivals_*.rpt``                      flat clock arrivals at SS and FF: the flat mean, the top's own
                                                     mean, and the port and output registers
``amu_top/view_against_flat.rpt``                    the slow top view against flat timing at every request, response
                                                     and AHB port
``amu_top/insertion_delay_top.rpt``                  flat clock insertion to every flop and SRAM clock pin
``amu_top/latency_per_bank.txt``                     the testbench's uncontended latency of each bank
``amu_top/amu_top_spares.txt``                       the top's spare cells: instance, cell, lower-left x and y in um,
                                                     orientation and group
``amu_bank/amu_bank.lef``                            the bank abstract, one for both orientations
``amu_bank/amu_bank_{slow,typical,fast}.lib``        bank timing views
``amu_bank/amu_bank.gds``                            the bank layout
``amu_bank/amu_bank.v``                              the bank's final netlist
``amu_bank/amu_bank.spef``                           the bank's parasitics
``amu_bank/amu_bank_func_{slow,typical,fast}.sdc``   the bank's constraints of functional mode, with its port budgets,
                                                     one file for each corner
``amu_bank/amu_bank_shift_{slow,typical,fast}.sdc``  the bank's constraints of scan shift, with its port budgets, one
                                                     file for each corner
``amu_bank/amu_bank_spares.txt``                     the bank's spare cells, in the same form as the top's
===================================================  ==================================================================

The register files (``fakeregfile_128x64``) have a typical timing view only.
It is derated by 10% at every corner, and every figure that passes through a
register file is an estimate: the bank's and the top's timing views, the flat
timing reports, the insertion delay (the SRAM clock pins are sinks of the
tree), the budgets' flat shares of the response link, and the power of each
bank.

In release 2.0 every flat share is within the bank's budgets (run 35): the
response link takes at most 411.9 ps of its 560 ps, at bank 7, the request
link at most 151.8 ps of its 220 ps, the other functional inputs at most 128.7
ps of their 200 ps, and no bank input changes earlier than 18.0 ps before the
bank's mean clock at FF. The top's
repair times every bank output as if it left at the end of its budget (see
the plan, section "Timing"), because a bank's view alone does not keep the
top from taking more than the budget outside a response link.

``make handoff`` delivers the levels that ``make signoff`` built from the
same commit, revision 2 in the RTL (see the interface specification, section
"Revisions"). Release 1.4, release 1.3's layout with the ECO's six cells, is
delivered from its own commit (c2600ad). The budgets are release 1.3's.
The bank stands on its RTL-freeze outline, 166.320 x 66.960 um, as in release
1.1, and the top's die follows from it.

How the top's views are made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each timing view is written from the routed top in a session of its own, with
only that corner's cell libraries and the bank's view of the same corner
loaded, so no corner's delays leak into another's view. The top's extracted
parasitics are read, and the functional constraints are read without their
``set_driving_cell`` lines, because the model would otherwise count the clock
port's driver into every arc. You add your own drivers and loads. The bank
views are made the same way from the routed bank.

The slow view is checked against flat timing: every request, response and AHB
port is timed both ways against an ideal clock edge at the port, with no
outside delay, and ``view_against_flat.rpt`` gives each port group's worst
requirement both ways and the largest difference at any one port. In release
2.0 (run 35) the view asks up to 12.6 ps more than flat timing on the request
inputs (at ``req1_operand[12]``), up to 5.6 ps more on the AHB inputs and under
1 ps more elsewhere, because the timer that writes the view gives multi-input
AND-OR gates more delay than the static timer that runs flat timing.

The abstract blocks M1 to M7 over the whole die, with the signal pins on its
edges, and lists the M8 and M9 supply straps as ``VDD`` and ``VSS`` pins. M8 and M9
carry nothing else, so you can route over the block only where those straps
leave room, and you connect supplies from your M9 bumps or your own M9 straps.

Floorplan
---------

The die is 397.008 x 304.560 um (0.121 mm2). Signals use M1 to M7, and M8 and
M9 carry power only. Every request and response pin (``reqP_*``, ``rspP_*``)
is on the south edge between x = 168.49 and 228.40 um, under the spine between
the bank columns, with ``fab_clk`` (M5, x = 195.708 um), ``fab_rst_n`` and the
scan ports between ports 1 and 2. Ports 0 to 3 follow each other from west to
east. The pins stand on M3 and M5 at 0.144 um and on M7 at 0.192 um, and the
DEF and the abstract give each position. The AHB pins are on the north edge
between x = 183.5 and 213.2 um, on M3 and M5. Release 1.0's die was 397.0 x
375.8 um with the port pins spread over 288 um of the south edge.

Clock and timing
----------------

``fab_clk`` runs at 1.000 ns in functional mode and 10 ns in scan shift. The
specification asks for 1.111 ns (0.9 GHz). The block is built and timed for
1.000 ns, with every cycle count unchanged. The block's clock insertion runs
from the ``fab_clk`` port to every flop and SRAM clock pin. It is measured
flat at SS, on late arrivals without the on-chip variation derate, for each
clock edge from that edge's own time. The figures are in the insertion-delay
report of the hand-off and in the README's targets table, against the cap
of 590 ps.

Balance your port tiles to the flat mean arrival in the table below. It is the
mean clock arrival over every register of both levels, the arrival from which
flat timing counts the port budgets. The port and output registers are clocked
close to it at SS, the port registers 4.3 ps after it on average and the
output registers 0.6 ps before it. The top's own sign-off counts the port
budgets from the mean over the top's registers alone, which comes 16.1 ps
earlier. The figures are from run 35:

==========================================  ==============  ==============
Clock arrival, rising edge, late (ps)       SS              FF
==========================================  ==============  ==============
flat mean, to balance the tiles to          379.8           241.9
mean of the top's own registers             363.7           223.6
port registers (``reqP_`` side)             377.2 to 394.2  230.3 to 244.3
output registers (``rspP_`` side)           376.7 to 392.1  231.0 to 240.0
==========================================  ==============  ==============

The top's registers lead the banks' by 19.0 ps at SS and 21.6 ps at FF. The
lead is set so that the top's link registers change a bank's inputs no
earlier than 25 ps before the bank's mean clock at FF (18.0 ps in run 35),
which is the bank's earliest-input budget.

The port budgets count from the mean clock arrival at the registers:

==================================  =================  ==================
Ports                               Input delay (ps)   Output delay (ps)
==================================  =================  ==================
``reqP_*``, ``rspP_*``              555                555
``ahb_*``                           445                445
every other port, functional mode   555                555
every port, scan shift              5000               5000
==================================  =================  ==================

Each port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF in the
constraints. ``fab_rst_n`` is asynchronous and only feeds the reset
synchronizer, which takes both of its edges.

The constraint files of the hand-off stand alone. Each reads in a timer session
that holds only the level's netlist, the kit's libraries and, for the top, the
bank's timing view. There is one file for each level, mode and corner, and you
time each corner with its own file (``amu_top_func_slow.sdc`` with
``amu_top_slow.lib`` and the kit's SS libraries, and so on). The files were
written by the timer from the project's constraints once these had been
resolved on the routed layout at that corner, so every input and output delay
counts from the clock pin of the register nearest that corner's mean clock
arrival (``-reference_pin``). That register is a different one at SS, TT and FF
in both levels, so a single file can be exact at one corner only. On release
1.4 the functional files of SS, read at TT or FF, move port slack against the
project's constraints by up to 3.4 ps in the bank and 0.7 ps in the top.

``make handoff-sdc`` writes the files again from the layout and times each
level at each corner twice, with the project's constraints and with the
written file alone. It fails unless the worst setup and hold slacks, and the
worst setup and hold slack of the paths from every input and to every output
port, agree within the rounding of the written times. The timer writes times
in ps with four decimals, and a port's slack adds three of them (the period,
the uncertainty and the port's delay), so with the compared slacks kept to six
decimals the limit is 0.000151 ps. On run 35's layouts no slack differed at all.
``make handoff`` also moves one port's hold budget by 1 ps in a copy of a
written file and fails unless the check catches it. ``make check-handoff-sdc``
reads each file at its own corner in a clean session.

To time scan shift, read the kit's sequential libraries with the clock gates'
conditional fall arc from ``CLK`` to ``GCLK`` made unconditional, as the check
does. As shipped, the timer stops the rising clock edge at every clock gate
while ``scan_en`` is held high.

Power
-----

The supplies are ``VDD`` and ``VSS``. The grid is fed at bumps on M9: 16 um
pads on a 40 um grid, with the supplies alternating in both directions, so
every row and column holds both. There are eight rows of ten, at y = 12.28 um
and every 40 um after it (the last 12.28 um inside the north edge), and at
x = 12.8 um and every 40 um after it. The pad centres are listed in
``flow/amu_top/bumps_compact.txt``. Each pad is modelled by feed points 2 um apart on
every M9 strap of its net that it covers. Static IR drop is budgeted at 2.0% in
the top and 1.0% in each bank. Each register file is counted as 1.2 mW.

On the sign-off workload (four requests a cycle, at 1.000 ns) the block draws
186.3 mW, 21.0 mW in each bank and 18.0 mW in the top's own cells, 9.6 mW of
it leakage at TT, with a static drop of 0.92% in the top and 0.19% in the
bank (run 35). These figures
rest on the register file's typical-only view and are estimates. Each
register file's read and write clocks are gated by the port's enable, so the
figure follows the workload's SRAM traffic.

Each M6 supply pin of the bank abstract is listed as one piece for each M5
strap of its net in the bank (87 pieces a strap). A drop analysis that draws
a block's current at the middle of each supply pin shape then spreads it along
the strap, as the bank does. The pieces meet end to end over one strap, so
the top's grid gives every crossing of an M7 strap with a bank supply pin the
full via array of the crossing (4 x 7 cuts), wherever the piece boundaries
fall. If you build your own grid over a bank, size those vias from the whole
crossing in the same way.

Reset and test
--------------

Hold ``fab_rst_n`` low for at least 160 ``fab_clk`` cycles with the clock
running, and apply such a reset after every scan shift, which overwrites the
memories. The scan chains run from ``scan_in[i]`` through banks 0 to 7 and
then the top's own flops to ``scan_out[i]``, about 11,550 flops each.
``scan_en`` must be low in functional mode.

Spare cells
-----------

Both levels hold groups of spare cells for metal-only changes. Each group has
18 LVT cells: two each of NAND2, NOR2, XOR2 and INV, one each of NAND3, NAND4,
NOR3, AOI21, OAI21 and BUF, two scan flops (SDFH), a tie-high and a tie-low
cell. The cells are named ``spare_<group>_<cell>``, such as
``spare_03_nand2_1``, and are fixed in place. Every bank register (clock gates
included) and every signal pin of a bank's register files is within 20 um of
a group centre, measured along x plus y, and every top register within 30 um.
The spare lists of the hand-off give each cell's position.

Every input of a spare gate is tied to its group's tie-low cell, and every
output is left open. The spare flops are sinks of the ``fab_clk`` tree, with
``D``, ``SI`` and ``SE`` tied low, and are on no scan chain. The tie-high
output is open and can drive an input that must be held high.

A metal-only change keeps the cells' base layers and their placement. It
rewires M1 and up within each level's routing layers and the vias between
them, which is M1 to M6 in the bank and M1 to M7 in the top. To use a spare
gate, you first cut each input that you need from the tie-low net, then
connect it and the output into the logic. Inputs that the change does not
use stay on the tie-low net. A spare flop that you use stays off the scan
chains, so scan does not test it.

At 1.000 ns a spare 20 um away from the logic it joins adds a gate and about
20 um of wire to the path. That is more than the bank's worst setup slack of
+24.9 ps at SS (run 35), so the groups serve paths off the critical ones.

Routed top
==========

The top was taken from its placement through the clock tree, repair, global
and detailed routing and fill, with the bank's routed views, from commit
24043df. Setup is at SS in the functional mode and hold at FF.

=======================  ===============  ==============  ================
Stage                    Setup WNS (ps)   Hold WNS (ps)   Cells
=======================  ===============  ==============  ================
Clock tree, no repair    -228.4           -39.8           32,950
Repair                   -75.5            +8.6            33,858
Global route, repaired   -54.8            +10.0           38,544
Routed, extracted        -22.2            +8.5            38,544
=======================  ===============  ==============  ================

The router left no violation. The worst setup endpoint after routing is
``scan_out[0]``, which the layout tool's own estimate puts 22 ps short: the
chains end in ``u_bank7`` at the north-east corner, 350 um from the port, and
the bank's own clock-to-``scan_out`` arc is about 485 ps at SS. Sign-off's timing
check, with its own extraction, reads +19.3 ps there and passes, and the flat
timing reads +24.4 ps. Ending the chains at a south bank would give real
margin.

Setup repair runs with ``scan_en`` held at 0, as in the functional mode,
because with ``scan_en`` timed at 1.111 ns it has to reach the banks about
150 ps before their clock pin, which no repair can meet. Hold repair runs with
``scan_en`` free, so that shift paths get their hold buffers. The
constraints themselves are unchanged.

Flat timing with both levels' netlists and each bank copy's parasitics:

===========================  =======================================
Check                        Result
===========================  =======================================
Setup at SS                  +6.3 ps, on a port buffer's head register
Setup into the banks         +438.5 ps on the request link
Setup out of the banks       +124.5 ps on the response link
Hold at FF                   +6.7 ps
Hold into and out of banks   +33.2 ps and +26.3 ps
Clock insertion, flat        391.0 to 425.1 ps (cap 590 ps), skew 34.1 ps
===========================  =======================================

The top's logic still sits in the spine rather than in the south block, which
stays nearly empty. Not run at this stage: DRC, LVS and IR drop of the top.

First sign-off run
------------------

A whole sign-off run of this layout was stopped after 17 of its checks, once
it had shown three faults. Every check that had finished passed except these:

::

   FAIL  structure  fail unread_input: 22 unread inputs not listed: ahb_haddr[0], ahb_haddr[1], ahb_hsize[0] ...
                    fail undriven: 4 undriven nets and pins: rebuffer30.A, rebuffer31.A, rebuffer32.A, rebuffer33.A
   FAIL  equiv      fail macros: 4 of 1536 macro inputs differ from the synthesised netlist: u_bank0/scan_in[0] ...
   FAIL  rtl        fail macros: 4 of 1536 macro inputs differ from the RTL: u_bank0/scan_in[0] ...

Timing-driven placement had buffered each scan port's load, bank 0's scan
input, before the chains were stitched. The stitch moved the port to the
first top flop and bank 0's input to the last, which left those buffers
without a driver or a load. The stitch now removes such buffers (42 of them).
The unread AHB inputs are the bits that the interface specification ignores,
and are listed with that reason. Bank 0's scan inputs differ from the RTL
because the top's own segment is stitched ahead of bank 0, as the plan orders
the chains. Only scan shift reads them, so the functional comparison holds
them at 0.

The checks that passed in that run were lock, size, design, bench, coverage,
gatesim, grid, lvs, placement, power, macros, crossings, parasitics,
electrical, slack, corners and mutants.

Rebuilt top
-----------

The top was rebuilt from its floorplan with the stitch fix (commit a8fbbf4).
The router again left no violation. Flat timing with both levels' parasitics
gives setup +18.8 ps at SS and hold +6.7 ps at FF, and the worst hold path
out of a bank has 40.2 ps.

Second sign-off run
-------------------

The whole sign-off run of the rebuilt top passed 28 checks, among them
structure, equiv, rtl, slack (setup +18.3 ps, hold +7.9 ps), clocks, drc,
lvs, routing, mutants, coverage and levels. It failed two:

::

   FAIL  ir      fail drop/VDD: 8.2901 % (at most 2), 58 mV at u_bank5 (311.688, 241.224)
                 fail drop/VSS: 10.541 % (at most 2), 73.8 mV at u_bank4 (85.32, 240.84)
   ERROR record  runs/signoff.csv has no row for amu_top

The block draws 499 mW on 0.149 mm2, about 3.3 W/mm2. The bumps stand on a
40 um grid with the supplies alternating by column, so each supply has a bump
only every 80 um across, and each bump feeds one point of a 1.6 um M9 strap.
The earlier estimate of 1.9%, from the layout tool's own analysis with a flat
26 mW per bank, understated both the bank power and the M9 resistance that
sign-off uses. The next step is a denser bump plan, with both supplies in
every column, wider M8 and M9 straps, and source points spread over each
bump's pad. Both items stand in ``signoff/pending``.

The own checks passed on this layout: scan shift through all four chains of
11,551 to 11,560 flops, the four-state reset run, the targets (SLVT 0.8%,
channels 10.8 um, pin sides, orientation, rows) and the flat insertion delay
of 391.9 to 429.8 ps.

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

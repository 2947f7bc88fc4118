Compact top
===========

Runs 14 to 17 took the top from release 1.0's outline (397.0 x 375.8 um) to
the compact one of release 1.1 (397.008 x 304.560 um). The bank, the RTL, the
constraints and the testbench did not change. The outline is selected by the
make variable ``TOP_OUTLINE`` (``compact`` or ``wide``), and each variant ran
in a build folder of its own from the same netlist and bank.

First compact placement (run 14)
--------------------------------

Run 14 placed every south pin within the spine and fenced four groups of
registers: each bank's link registers and response buffer beside its pin edge,
the port and output registers at the south end, and the AHB slave at the north
end. Placement legalized, but global routing overflowed on 51,641 track edges,
almost all vertical (M3, M5 and M7), in a band from y = 20 to 80 um across the
whole spine (the tightest gcell at 144% near (214.3, 44.5) um).

A count of the nets whose pins lie on both sides of a horizontal line in the
spine showed the cause:

================  ===========  ===========
Line (um)         Run 13       Run 14
================  ===========  ===========
y = 20            1,002        1,895
y = 42            1,215        3,661
y = 50            1,237        3,673
y = 70            1,174        3,374
y = 120           1,489        1,534
================  ===========  ===========

The port region (38 x 35 um at the south end) kept every other cell out, so the
crossbar selects, enables and port buffers gathered above it, in the first row
of banks, and the nets between them and the port registers all crossed that
row. The spine gives about 2,600 vertical tracks there at the global router's
25% reduction.

Run 14 also measured hold at FF on placement estimates after the clock tree,
with the top's registers 7 ps after the banks' mean register arrival at SS:

=================  ==================================  ==========
Group              Endpoints under 100 ps              Least (ps)
=================  ==================================  ==========
bank to top        3,241                               11.4
top to bank        1,429                               66.4
top scan inputs    7,034                               -2.8
port inputs        4,350                               -40.0
=================  ==================================  ==========

The plan's timing section derives the lead of 45 ps at SS from the first two
rows.

Regions at global route (run 15)
--------------------------------

Three region sets were placed and routed globally, each with the 45 ps lead:

====  ==============================  ==============  ===============  ==================
Run   Regions                         Overflow        Tightest gcell   Hold buffers
                                      (track edges)                    before routing
====  ==============================  ==============  ===============  ==================
14    link, response, ports, AHB      51,641          144%             not reached
15a   link, response, AHB             77              101%             6,994
15b   none                            18              104%             7,496
15c   link, AHB                       20              105%             8,546
====  ==============================  ==============  ===============  ==================

Release 1.0 left 67 overflowed edges at the same stage and routed with no
violation. Run 15a keeps the registers in the places that the data flow gives
them and routes like release 1.0, so it was taken. The port registers need no
region, since their pins hold them at the south end. In run 15a the register
tree came 19 ps after the banks, which the clock stage could not mend by
delaying the tree, so it now delays the trunk to the banks instead where the
outline allows it.

Routed compact top (run 16)
---------------------------

Run 16 is run 15a with the trunk delay. The clock stage added two buffers ahead
of the trunk and left the top's registers 37.9 ps ahead of the banks at SS.
No link endpoint had less than the 20 ps hold margin before repair at either
corner (48.3 ps into the top and 34.9 ps into the banks at FF), so the repair
before routing buffered only scan and port inputs. Detailed routing closed with
no violation. After extraction the least hold at FF was 18.6 ps, above the 15
ps margin of the stage after routing, which added nothing.

The figures against release 1.0:

=========================================  =========================  =========================
Item                                       Run 13 (release 1.0)       Run 16
=========================================  =========================  =========================
Die                                        397.0 x 375.8 um,          397.008 x 304.560 um,
                                           149,211 um2                120,913 um2
Hold buffers added after routing           2,394                      0
Hold buffers in all                        10,091                     8,088
Bank response register to top (FF, flat)   231 ps to 271 ps,          238 ps to 259 ps,
                                           29.2 ps of hold            30.4 ps of hold
Top link register to bank (FF, flat)       238 ps to 280 ps,          219 ps to 280 ps,
                                           64.4 ps of hold            42.1 ps of hold
Flat setup (SS) / hold (FF)                +53.6 / +17.5 ps           +4.3 / +17.5 ps
Insertion, rising edge (SS, late)          393.6 to 442.2 ps          393.1 to 443.9 ps
Insertion, falling edge (SS, late)         411.6 to 472.9 ps          425.0 to 472.0 ps
Top cells placed                           44,497                     41,499
  synthesized cells kept                   27,005                     27,068
  clock                                    379                        377
  setup repair                             3,849                      3,307
  hold repair                              10,091                     8,088
  slew and load repair                     2,253                      1,594
  long wires                               9                          5
  port buffers                             911                        1,060
  ties                                     0                          0
=========================================  =========================  =========================

``scripts/cell_kinds.py`` counts the cells by kind from the final DEF and the
synthesized netlist. The flat hold of +17.5 ps is inside a bank in both runs.
The flat setup of +4.3 ps is on request inputs into the port registers. Their
input delay counts from the mean clock arrival of the registers that the
timing reads, and read flat that mean takes in the banks' registers, which now
come about 38 ps after the top's: the worst path's 555 ps of input delay
starts at 444.8 ps, while its port register is clocked at 391 ps. The top's
own timing counts from the top's registers alone.

The slow view of the top asks 5 to 22.1 ps more than flat timing at 84 of its
1,056 timed ports, as in release 1.0, and never less. At ``req1_header[6]``
the difference is in the view's setup arc itself: its rising table gives -3.95
ps at zero slew on both indices, where flat timing reads -26 ps. The
interpolation of the table is therefore not the cause, and the cause inside
the writer of the timing model was not found.

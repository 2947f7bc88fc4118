Release 1.1 power and cell breakdown
====================================

Release 1.1 (commit 62f0165) was signed off in run 19, the clean build of both
levels. This record breaks that run's power, clock gating and hold buffers down
by kind and by RTL unit, so that the next release starts from measured figures.
Nothing was rebuilt. The figures come from run 19's own files:

- ``report.json``, ``power/instances.tsv``, ``activity/activity.tcl`` and
  ``power/macro0.lib`` (the register file's view) of each level's sign-off,
  with ``power/macro1.lib`` (the bank's view) at the top. The ``.release``
  copies of the sign-off folders give the same figures.
- The routed netlists ``amu_bank/final/amu_bank.v`` and
  ``amu_top/final/amu_top.v``, with the TT Liberty of the cells for pin
  directions and areas.
- For the hold comparison, ``amu_bank/layout/11_repair.def``,
  ``amu_bank/final/amu_bank.def`` and ``amu_bank/final/amu_bank.spef``.

``scripts/power_breakdown.py`` prints the power tables and
``scripts/hold_groups.py`` the hold tables. Run them on another build as
follows, where ``LIBS`` holds the TT Liberty files that sign-off's
``power/power.tcl`` lists::

    python3 scripts/power_breakdown.py --report B/signoff/amu_bank/report.json \
      --instances B/signoff/amu_bank/power/instances.tsv \
      --activity B/signoff/amu_bank/activity/activity.tcl \
      --netlist B/amu_bank/final/amu_bank.v --liberty $LIBS --macro-mw 1.2
    python3 scripts/hold_groups.py --netlist B/amu_bank/final/amu_bank.v --liberty $LIBS

At the top, pass ``--bank-report`` with the bank's ``report.json`` instead of
``--macro-mw``. Both scripts stop with a ``FAIL`` line on a missing input or a
line that they cannot read. The power script also stops when its unit rows do
not add up to the instance table. Figures that rest on the register file's
typical-only view are marked as estimates.

Power by kind
-------------

Sign-off's figures add up as follows. At the bank, internal, switching and
leakage power (49.007 mW) are the instance table's total, and sign-off adds
1.2 mW for each of the nine register files (10.800 mW) to reach ``power_mw``.
Clock, sequential and combinational power split the standard cells alone
(4.276 mW), and ``macro_power_mw`` is the register files' views plus that
addition. At the top, ``macro_power_mw`` is exactly 8 x the bank's
``power_mw``. The register files' part of internal power, of ``macro`` and of
``power_mw`` rests on their typical-only view and is an estimate.

===================  ==============  ==============
Sign-off figure      amu_bank (mW)   amu_top (mW)
===================  ==============  ==============
internal             46.069          12.115
switching            1.747           8.585
leakage              1.191           0.031
clock                1.284           3.719
sequential           1.776           8.941
combinational        1.217           8.070
macro                55.531          478.458
power_mw             59.807          499.188
===================  ==============  ==============

Register files (estimate)
-------------------------

The view gives ``rclk`` and ``wclk`` each 1.345 pJ of internal energy on
every rising and falling edge (1 V and 1 pF units), whatever ``ren_in`` and
``wen_in`` do. At the workload's 1.79856e9 clock toggles per second that is
2.419 mW a clock pin and 4.838 mW a register file. The 18 clock pins take
43.543 mW of the register files' 44.731 mW in the views (97.3%), and 72.8% of
the bank's ``power_mw``. With sign-off's addition the register files are 92.8%
of the bank, and across the eight banks 444.2 mW of the top's 499.2 mW.
Every register-file clock pin is driven from the ungated tree.

The enables' duty in the workload gives the part of the clock-pin power that
would remain if each port's clock stopped while its enable is low (energy per
edge times the edges that remain): 4.075 mW of the 43.543 mW, or 39.468 mW
less in each bank. The gates themselves and the 1.2 mW addition are not
counted.

=====================  =========  =========  =================  ==================
Register file          ren duty   wen duty   Clock pins (mW)    Left if gated (mW)
=====================  =========  =========  =================  ==================
data 0 to 7            0.055 to   0.081 to   4.838 each         0.329 to 0.375
                       0.065      0.090
lock table             0.484      0.026      4.838              1.234
all nine                                     43.543             4.075
=====================  =========  =========  =================  ==================

Power by unit
-------------

Registers, clock gates and register files keep their RTL instance names, and
each goes to the unit of its RTL instance (``u_wait`` to the wait buffer, the
bank's own ``link_``, ``b1_`` and ``b2_`` registers to the input stage). The
synthesized logic keeps no hierarchy in its names (``_12345_``), so it and the
repair cells are placed by connectivity. A cell goes to the unit whose
registers it loads. Logic that loads only a pipeline register of another
unit's result goes to the unit that drives it (the read-data select to the
data array, the search compare to the wait buffer), and logic that loads only
the top's link registers goes to the crossbars. The bank's ALU and lock hold no
register, so the ALU is the logic driven only by its operand registers and
the lock is the remaining logic of the execute stage that loads several units.
Repeaters that load only scan pins are counted apart.

==============================  ======  =====  ======  ======  ============  ======
amu_bank unit                   Cells   Regs   Logic   Repair  Power (mW)    Share
==============================  ======  =====  ======  ======  ============  ======
input stage                     1,545   654    796     95      0.903         1.5%
forwarding registers            328     203    124     1       0.181         0.3%
lock                            555     0      497     58      0.067         0.1%
ALU                             870     0      711     159     0.265         0.4%
wait buffer                     5,035   2,148  2,670   217     0.716         1.2%
response                        5,939   1,885  3,685   369     0.336         0.6%
data array, logic               745     7      572     166     0.369         0.6%
data register files (8)         8       0      0       0       39.764        66.5%
lock table register file        1       0      0       0       4.967         8.3%
clock tree                      344     0      0       0       1.254         2.1%
clock gates                     50      0      0       0       0.030         0.1%
hold buffers                    5,487   0      0       0       0.089         0.1%
port (I/O) buffers              277     0      0       0       0.064         0.1%
scan repeaters                  229     0      0       229     0.001         0.0%
no group                        0       0      0       0       0             0
added to the register files                                    10.800        18.1%
bank (``power_mw``)             21,413  4,897  9,055   1,294   59.807        100.0%
==============================  ======  =====  ======  ======  ============  ======

==============================  ======  =====  ======  ======  ============  ======
amu_top unit                    Cells   Regs   Logic   Repair  Power (mW)    Share
==============================  ======  =====  ======  ======  ============  ======
port buffers                    5,678   1,348  3,534   796     3.347         0.7%
crossbars and arbiters          4,978   72     3,255   1,651   2.425         0.5%
link registers                  2,576   1,288  1,288   0       1.991         0.4%
response buffers                10,665  3,352  7,044   269     4.180         0.8%
output arbiters                 5,507   360    3,467   1,680   2.240         0.4%
AHB slave                       1,378   317    1,027   34      0.405         0.1%
configuration and event pipes   712     293    280     139     0.331         0.1%
reset                           49      10     12      27      0.011         0.0%
clock tree                      376     0      0       0       3.719         0.7%
hold buffers                    7,917   0      0       0       0.938         0.2%
port (I/O) buffers              1,060   0      0       0       1.141         0.2%
scan repeaters                  372     0      0       372     0.001         0.0%
no group                        49      0      23      26      0.001         0.0%
banks (own runs)                8                              478.458       95.8%
top (``power_mw``)              41,325  7,040  19,930  4,994   499.188       100.0%
==============================  ======  =====  ======  ======  ============  ======

The register files' rows and the bank's total are estimates. The 49 cells of
no group at the top load several of the configuration and
event pipes, the port buffers, the response path and output ports. The link
registers' logic is one inverter behind each register, since the scan
registers have an inverted output only. Cell counts in the last rows include
the macros.

Clock gating
------------

The clock pin of every register was traced back through the tree's buffers
and inverters to a clock gate or to ``fab_clk``. A gate's open share is its
``GCLK`` toggle rate over its ``CLK`` toggle rate in the workload.

==========================================  ==========  =====  ===========  ==========
Bank clock gates                            Gates       Open   Registers    Power (mW)
==========================================  ==========  =====  ===========  ==========
B1, B2, near and far results                4           0.510  614          0.554
response stage and output register          2           0.510  244          0.184
response queue entries                      20          0.026  1,620        0.052
wait-buffer entries and values              24          0.026  1,800        0.196
ungated                                                 1      619          0.791
==========================================  ==========  =====  ===========  ==========

At the bank 4,278 of 4,897 registers (87.4%) are behind a gate, and a gated
register sees on average 12.3% of the clock edges. The ungated registers are
mostly the wait buffer's counters and age order (348, 0.393 mW) and the input
stage's pin and valid registers (242, 0.365 mW). The top has no clock gate, so
its 7,040 registers (8.941 mW, 43% of the top's own power) are all clocked
every cycle. The largest of them are the response buffers (3,352 registers,
3.804 mW), the port buffers (1.928 mW) and the link registers (1.855 mW).

Hold buffers
------------

Each hold buffer was traced back past other repeaters to its chain's driver
and forward to its endpoints. A buffer belongs to the scan links when every
endpoint that it reaches through repeaters is a scan input, to both groups
when only some are, and otherwise to the group of the first rule that its
startpoints or endpoints meet in the order of the table (a bank pin, then an
input port, then a macro pin). Endpoints are counted where the buffer reaches
them through repeaters alone, and apart where logic stands between.

====================================  =======  ==========  =========  ============
amu_bank group                        Buffers  Area (um2)  Endpoints  Behind logic
====================================  =======  ==========  =========  ============
scan links                            4,829    345.27      4,403      0
scan links and functional paths       132      8.75        138        2,594
scan enable (from its port)           15       1.15        4,947      0
inputs from the bank's ports          375      34.67       186        0
paths into macro pins                 74       4.49        63         144
functional paths inside the bank      62       3.86        110        49
all                                   5,487    398.19      9,835      2,741
====================================  =======  ==========  =========  ============

====================================  =======  ==========  =========  ============
amu_top group                         Buffers  Area (um2)  Endpoints  Behind logic
====================================  =======  ==========  =========  ============
scan links                            6,199    458.79      6,126      0
scan links and functional paths       8        0.61        16         0
scan enable (from its port)           3        0.28        24         0
top to bank                           0        0           0          0
bank to top                           0        0           0          0
port inputs                           1,704    150.96      697        590
functional paths inside the top       3        0.22        3          0
all                                   7,917    610.86      6,866      590
====================================  =======  ==========  =========  ============

Hold buffers are 25.6% of the bank's placed cells (11.4% of its cell area) and
19.2% of the top's (10.7%). Scan links take 86.7% of the bank's hold-buffer
area and 75.1% of the top's.

Hold on placement estimates against extraction
----------------------------------------------

The bank's hold slack at FF was read in OpenROAD's timer (4 threads) from the
release's ``amu_bank_flow.sdc`` with ``clock_tree_built`` set, propagated
clocks, the LVT FF libraries, the register file's Liberty and the platform's
``setRC.tcl``. The placement estimate used ``estimate_parasitics -placement``
with the M5 clock RC, as the repair stage does. OpenROAD cannot read the
router's ``.odb``, so both layouts were read as DEF with the LEFs. The first
pair of columns compares the repair stage's layout (11_repair) with the
extracted final layout, as the repair saw it. The global-route stage added
558 hold buffers in between, so the second pair times the final netlist both
ways, which isolates the parasitics. Only endpoints whose estimate is under
40 ps are counted.

==================================  =========  ===================  ===================  ===========
amu_bank group                      Endpoints  11_repair to final   final to final       Least
                                    near       mean / worst (ps)    mean / worst (ps)    extracted
==================================  =========  ===================  ===================  ===========
scan links                          4,403      +1.7 / -6.4          +0.5 / -9.6          17.8 ps
scan links and functional paths     127        +3.0 / -3.5          +0.9 / -3.5          21.1 ps
inputs from the bank's ports        185        +0.6 / -5.1          -0.8 / -6.8          18.7 ps
paths into macro pins               19         +12.2 / -0.5         +1.5 / -2.0          23.6 ps
functional paths inside the bank    109        +16.2 / -4.2         -1.0 / -7.5          26.0 ps
==================================  =========  ===================  ===================  ===========

The scan-enable endpoints all estimate above 40 ps and are left out. The
near counts are those of the 11_repair estimate (4,366, 122, 172, 9 and 40 on
the final estimate). Over all endpoints the worst drops are larger (down to
-51.3 ps into macro pins), but only where the estimate had more than 40 ps to
spare. The timer reads the 11_repair layout at 13.4 ps least hold on
placement estimates, where the repair stage's own log reads 20.0 ps, so
the first pair of columns carries that difference between the two timers too.

Large and small items
---------------------

The register files' clock pins are the one large sink: 72.8% of the bank's
power in the view (an estimate), and with sign-off's fixed 1.2 mW a file the
register files are 92.8% of the bank and 89.0% of the top. Everything else in
the bank is under 2.2% of its power each, the clock tree (1.254 mW) and the
input stage (0.903 mW) being the largest. Of the top's own 20.730 mW, the
ungated registers take 8.941 mW, the response buffers are the largest unit
(4.180 mW) and the clock tree takes 3.719 mW. Leakage is negligible outside
the register files. In cells, the large items are the hold buffers on scan
links (4,829 at the bank and 6,199 at the top) and the synthesized logic of
the wait buffer and response queue. The hold buffers burn little power (0.089
mW at the bank, 0.938 mW at the top).

Unchecked
---------

- The units of the synthesized logic rest on the connectivity rules above and
  not on synthesis, so the line between the ALU, the lock and their
  neighbours is approximate. The totals of the named registers are exact.
- The activity comes from a run without cell delays, so glitch power is left
  out, as sign-off notes.
- Only the bank's hold was compared, and only in OpenROAD's timer, which
  reads 6.6 ps less than the router's timer at the 11_repair layout. The
  cause of that difference was not traced.
- The gated register-file figures assume that a port's clock stops exactly
  in the cycles whose enable is low, as the enable's duty counts them.

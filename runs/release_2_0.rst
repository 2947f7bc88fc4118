Release 2.0: revision 2 on a new base with spare cells
=======================================================

Release 2.0 builds both levels from revision 2's RTL with spare cell groups,
on release 1.3's outline, pins, floorplan, budgets, period (1.000 ns), clock
and power structure and repair margins. Two runs of ``make signoff
SIGNOFF_ARGS=--record`` were made, each from a clean checkout into an empty
build folder:

- Run 33 (ce22be9) gave SIGNOFF PASS at both levels and the own checks
  passed, in 2,745 s, and ``make release`` passed. ``make handoff`` failed:
  the top took 582.0 ps outside bank 4's response link against its 560 ps
  budget.
- The top's repair and global route stages now time every bank output at
  the end of its budget. Run 34 (16cb5c5) gave SIGNOFF PASS at both levels
  and the own checks passed, in 2,637 s, and ``make release`` and ``make
  handoff`` passed on that build. Run 34 is the sign-off of release 2.0.

The bank of run 34 is bit for bit run 33's (``final/amu_bank.def``), since
nothing ahead of the top's repair changed.

Merge
-----

``eco/revision_2.patch`` was applied to ``rtl/``, ``tb/``, ``sim/``,
``model/`` and ``tests/``, and the tree was compared with the patched copy
that run 32 made from c2600ad (``build/eco/src``)::

    diff -r build/eco/src/rtl rtl      no difference
    diff -r build/eco/src/tb tb        no difference
    diff -r build/eco/src/sim sim      no difference
    diff -r build/eco/src/model model  no difference
    diff -r build/eco/src/tests tests  only the three testbench fault cases,
                                       renamed from eco_fault_* to bench_fault_*

The lock check passed with 0 of 6 locked files missing or changed. The
readers of the register file model were carried with it:

- both sign-off configurations and the scan shift check name
  ``sim/amu_regfile_monitor.sv`` ahead of the model;
- both design descriptions run ``+test=owner``, which only the ECO's
  descriptions ran before;
- the release proofs of ``amu_bank`` and ``amu_top`` keep release 1.1 as
  reference, with an assumption that leaves out revision 2's own case (an
  owner's acquire of its held line, a read of ``ID``). The bank's proof closed
  in 625 s and the top's in 16 s. Without its assumption the top's proof
  found the ``ID`` read at step 0, and the top's proof still finds its bad
  copy with the assumption in place;
- the proofs cannot read the monitor package. Yosys's ``read_slang`` stops
  on the queue index in the model (``Feature unimplemented ... hasFixedRange``),
  so the revised side reads release 1.2's model, which has the same storage
  and read statements. This departs from the plan, which asked for the
  monitor in the proofs' list as well.

``make model`` on the merged tree passed: the lock rules model explored
3,537,968 states in 100 s and the pipeline model 1,750,501 states in 126 s.
The patch, revision 2's two level scripts and the ECO's two sign-off
configurations and design descriptions left main. CI on d724302, the first
commit with revision 2 in the RTL, passed from a fresh clone in 626 s.

Spare groups
------------

=========================================  ==========================  ==========================
Figure                                     Bank                        Top
=========================================  ==========================  ==========================
Groups                                     28: 16 in rows, 4 in pin    28: 24 in two columns,
                                           channels, 1 at the lock     2 among the port
                                           macro's pins, 2 in bays,    registers, 2 beside the
                                           5 added for reach           AHB slave
Spare cells, area                          504, 69.0 um2               504, 69.0 um2
Cells of the function                      17,336                      29,902
Cell density (run 32 to run 33)            56.6% to 57.1% of the core  79.1% at placement in both
Farthest register or macro pin             18.5 um (lock macro         27.2 um (a port buffer's
from a group centre                        ``wmask_in[31]``)           operand register)
Reach required                             20 um                       30 um
=========================================  ==========================  ==========================

``make check-spares`` on the final layouts printed, for the bank::

    PASS  bank spare mix: 28 groups of 18 LVT cells, 504 spare cells
    PASS  bank spare ties: 1036 spare inputs on their group's tie-low net (28 nets), flops' D, SI and SE included
    PASS  bank spare outputs: none of 504 spare outputs loaded (each tie-low loads only its own group's inputs)
    PASS  bank spare clocks: 56 spare flops clocked from fab_clk, through up to 4 buffers or inverters and 0 clock gates
    PASS  bank spare places: 504 planned cells fixed within 0.27 um of their points (none off its point), none missing or extra
    PASS  bank spare reach: 4965 registers (68 of them clock gates) and 1890 macro signal pins within 20 um (Manhattan) of a group centre, worst 18.5 um

and the same items at the top, with the spare flops behind up to 11 clock
buffers and 7,104 registers within 30 um (worst 27.2 um). The bank's function
cells are the flow's count without the spares. The density comes from the
targets check (57.1% of a 10,162 um2 core, 0.7 points of it spares). The
bank's spare stage added a fifth group for reach, where the build on release
1.3's RTL (run 33a, "Spare cell groups") needed four.

.. image:: images/run33_bank_placed.png
   :width: 600

.. image:: images/run33_bank_routed.png
   :width: 600

The placed and routed bank of run 33, with the spare cells in green.

.. image:: images/run33_top_placed.png
   :width: 200

.. image:: images/run33_top_routed.png
   :width: 300

The placed spine of run 33 (spare cells blue, among the coloured register
groups) and the routed top (spare cells green).

Budgets of the response link
----------------------------

The hand-off writes each bank port group's flat share beside its budget. On
run 33's layouts bank 4's response link took 582.0 ps and bank 6's 545.4 ps
of their 560 ps, while both sign-offs and flat timing passed (+25.4 ps). The
worst path left ``u_bank4/rsp_valid`` through five buffers along 175 um of
the spine to a count register of response buffer 4 at the south end::

    u_bank4/output2532/Y (BUFx2_ASAP7_75t_L)        57.2  509.4
    load_slew5458/Y (BUFx2_ASAP7_75t_R)             85.5  598.7
    rebuffer337/Y (BUFx2_ASAP7_75t_L)               69.5  676.3
    ...
    g_response[4].u_response_buffer.count[2]$_DFFE_PP_/D  997.4
                                                   244.5   slack (MET)

The path kept 244.5 ps of slack against the built bank, so no repair touched
it. Run 32's top had the same structure at 453.3 ps, and run 33a's reached
554.8 ps at bank 6, so the share moves with each top layout. The bank's views
give the built bank's clock-to-output delay, about 150 ps of the 405 ps that
the budget leaves inside the bank. From 0fd5b18 the top's repair and global
route stages replace that arc, in the slow corner, by the bank's mean
register arrival behind its clock pin plus the period less the setup
uncertainty and the budget, divided by the late derate. On a copy of run 33's
build the repair then closed at +29.1 ps against the budgets, and the flat
shares of run 34 are:

=========================  ======  ======  ======  ======  ======  ======  ======  ======
Response link share (ps)   bank 0  bank 1  bank 2  bank 3  bank 4  bank 5  bank 6  bank 7
=========================  ======  ======  ======  ======  ======  ======  ======  ======
Run 33                     408.0   334.4   403.5   413.0   582.0   452.7   545.4   464.6
Run 34                     388.6   371.3   376.6   376.5   417.3   383.0   488.8   410.9
=========================  ======  ======  ======  ======  ======  ======  ======  ======

Timing, power and hold buffers
------------------------------

=========================================  ===================  ==========  ===================
Figure                                     Release 1.4, run 32  Run 33      Release 2.0, run 34
=========================================  ===================  ==========  ===================
Bank setup / hold at sign-off (ps)         +22.1 / +9.7         +14.7 /     +14.7 / +8.2
                                                                +8.2
Top setup / hold at sign-off (ps)          +28.1 / +9.5         +34.0 /     +29.0 / +8.9
                                                                +9.0
Flat setup / hold (ps)                     +17.2 / +10.0        +25.4 /     +21.6 / +8.7
                                                                +8.7
Flat insertion delay (ps), cap 590         398.3                389.5       388.2
Bank power (mW, estimate)                  20.96                21.11       21.11
Top power on the workload (mW, estimate)   185.78               186.75      186.77
Spares' power (mW, estimate)               none                 0.64        0.071 a level, 0.64
                                                                            in all
Hold buffers, bank / top                   1,053 / 4,857        1,029 /     1,029 / 3,198
                                                                3,180
Placed cells, bank / top (spares in)       17,606 / 31,582      17,840 /    17,840 / 31,118
                                                                30,406
Cell area, bank / top (um2)                3,226 / 4,894        3,278 /     3,278 / 4,881
                                                                4,844
Static drop, top / bank (estimate)         0.96% / 0.15%        1.02% /     1.00% / 0.15%
                                                                0.15%
Bank mutants, top mutants                  27 of 30, 27 of 30   same        27 of 30, 27 of 30
=========================================  ===================  ==========  ===================

Run 32's figures are its ECO levels. Setup and hold are positive at both
levels and flat, with release 1.3's repair margins. The bank's worst setup
path is now a scan input link in the functional mode::

    Startpoint: scan_in[2] (input port clocked by fab_clk)
    Endpoint: u_wait.count[4][7]$_SDFFE_PP0P_
         0.0604    0.9913 v hold3762/Y (HB3xp67_ASAP7_75t_L)
         0.0572    1.0485 v hold3763/Y (HB3xp67_ASAP7_75t_L)
                   0.0147   slack (MET)

Its delay is four hold buffers on a short link in the bank's northwest
corner, 6 um west of group 08, and no spare is on the path. The same spare
stage on release 1.3's RTL (run 33a) gave +25.5 ps, so the loss comes with
revision 2's new synthesis and placement, not with the groups. No group was
moved in runs 33 and 34. In run 33a the pin channels' groups had stood among the
write data inputs and cost the write data to data macro 4 45 ps, and they were
moved beside the read data outputs before this run.

The hold buffers are counted as the power breakdown counts them, the
repair's ``hold`` cells and the port hold delays. In run 33 the top's repair
stage inserted 1,150 hold buffers in its three passes against 2,283 in run
32's base, from a hold TNS at FF of -30.7 ns against -30.8 ns after the setup
repair. The bank's views changed with revision 2 and the spares, and the
repair stops when every group meets its margin, so fewer buffers were
needed. The cause was not traced further. In run 34 the budget timing added
712 function cells at the top, the buffers and larger drivers that the repair
put on the bank outputs' paths, and cost 5.0 ps of the top's sign-off setup
slack and 3.8 ps of flat setup. The power breakdown
(``scripts/power_breakdown.py`` on run 34's reports) gives the spares 0.071 mW
in each level, 0.070 mW of it in the two spare flops of each group, whose
clock pins toggle every cycle, so 0.64 mW of the 186.77 mW. The repair warns
that each group's tie-low output holds too many pins to be repaired
(37 pins), which is intended: a tie cell drives no edge.

Own checks
----------

``make own-checks`` in run 34's ``make signoff`` passed, as it did in run 33:

- scan shift through every chain, 4 of 4 in the bank and 4 of 4 at the top,
  with 56 spare flops in the bank and 504 in the whole block listed outside
  the chains and not counted as scanned;
- the four-state reset check on the RTL and the netlist (``ID`` reads
  414d5502);
- the targets (SLVT 2.9% of 169,302 function cells, bank 0.0% and top 16.3%,
  spares counted apart; channels 10.8 um and plain; bank utilization 57.1%);
- flat timing (+21.6 ps setup, +8.7 ps hold) and the insertion delay
  (388.2 ps on the falling edge at bank 0's lock macro, skew 64.5 ps, the
  earliest sink a spare flop at 323.7 ps);
- the spare check on both final layouts, as above.

Release and hand-off
--------------------

``make release`` on run 34's build gave SIGNOFF PASS at ``amu_bank`` (28
checks, the record's 19 figures within 2%) and ``amu_top`` (29 checks, 21
figures). ``make handoff`` passed on the same build:

- both spare lists, 504 cells each with instance, cell, location,
  orientation and group;
- the twelve constraint files, each read alone at its corner, and the fault
  of a moved port delay caught;
- every flat share within its budget, the response link at most 488.8 ps of
  560 ps (bank 6) and no input earlier than 22.0 ps before the bank's mean
  clock at FF;
- the insertion report and 9 cycles of latency in every bank;
- every file that the integration notes list, and no other.

On run 33's build ``make release`` passed the same way, and ``make handoff``
failed only on the budgets, as above.

What failed or went unchecked
-----------------------------

- The proofs read release 1.2's register file model, not the monitor
  package, as above.
- The budget timing covers the bank outputs only. The inputs' shares stay
  well inside their budgets (at most 159.4 ps of 200 ps in run 34), but
  nothing in the top's repair holds them there.
- Run 33, whose hand-off failed, is kept as the record of that failure; its
  layouts are not delivered.
- The top's clock stage weights each bank by 4,915 clock pins when it aims
  the port registers at the flat mean arrival. A bank now has 4,971 with its
  56 spare flops, so the weight is about 1% low. The layout was not rebuilt
  with the new count.
- A spare flop is now the earliest clock sink of the block (323.7 ps flat,
  ``spare_08_flop_1`` at the top), since the groups stand in open rows near
  the trunk. The flat skew of 64.5 ps is within every check, but the spares
  are counted in it.
- A change that uses a spare gate will fail ``check-spares`` on its tie and
  output items, because the check has no list of spares in use yet.
- The bank's mutant survivors are release 1.4's (3, 22 and 32), and the
  set-aside mutants changed (21 and 28 in runs 33 and 34). The weaknesses that
  release 1.4 lists stay listed.

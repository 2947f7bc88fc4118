Spare cell groups
=================

Both levels were built from synthesis to their routed views with the spare
stage as it stands in commit 588f4de, on release 1.3's RTL (645b5f3, before
revision 2 was merged), and compared with release 1.3's base layouts of
run 32, which were built from the same RTL. This is run 33a. The bank's global placement is
bit for bit release 1.3's (``7_global_place.def``, sha256 ``f6dc3164``), so the
bank's figures differ only by its spares. The top's global placement reads the
new bank's views and so differs from release 1.3's before its spares are
placed. The pictures in ``doc/images`` were first drawn from this build and are now
those of release 2.0 (runs 33 and 34).

The first bank build put each channel's group at the middle of the pin
column, among the write data inputs. The cells that drive the write data took
the sites around the group, and the routed bank's worst setup path ran to
``u_memory.g_data[4].u_sram.u_macro/wdata_in[30]``::

    32.5   74.6   46.6 1012.6 ^ rebuffer1089/Y (BUFx6f_ASAP7_75t_L)
    5.3   99.9   75.2 1087.8 ^ hold4983/Y (HB1xp67_ASAP7_75t_L)
                       12.3   slack (MET)

``rebuffer1089`` stood beside group 21 in the channel of data pair 2. The
write data of data macro 4 routed with 12.3 ps of setup slack against 57.7 ps
in release 1.3, that of data macro 0 with 28.1 ps against 59.4 ps and the
lock macro's with 22.7 ps against 41.0 ps, while the read data from these
three macros kept over 500 ps. The groups at pins now stand beside the read
data outputs, whose paths keep at least 474.7 ps of setup slack on the routed
bank, and the routed bank's setup slack came back to +19.8 ps.

Bank
----

===============================================  ==================  ==================
Figure                                           Release 1.3         Spares
===============================================  ==================  ==================
Groups, cells, cell area                                             27, 486, 66.5 um2
Placement utilization (legalizer)                55.8%               56.4%
Placed setup WNS / TNS at SS, ideal clock (ps)   -35.3 / -9,035.7    -35.3 / -9,047.6
Placed global route overflow, usage              0, 17.62%           0, 17.70%
Clock tree stage setup WNS at SS (ps)            -82.1               -62.8
Clock tree stage hold WNS at FF (ps)             -44.6               -44.3
Global route overflow, first and repaired        18, 5 tracks        12, 2 tracks
Global route setup WNS at SS, repaired (ps)      +17.7               +6.8
Global route hold WNS at FF, repaired (ps)       +1.8                +3.6
Routed setup WNS at SS (ps)                      +19.0               +19.8
Routed hold WNS at FF (ps)                       +4.7                +6.0
Sign-off setup and hold slack (ps)               +22.1, +9.7         +25.5, +8.8
Clock latency, pin to sinks at SS (ps)           160.6 to 220.5      161.2 to 227.4
Sign-off cell area (um2), power (mW)             3,225.9, 20.96      3,283.1, 21.10
Farthest register, macro pin from a group (um)                       18.7, 18.5
===============================================  ==================  ==================

The release 1.3 placement figures come from the same report stage run on
release 1.3's placed database. The earliest clock sink of the bank is now a
spare flop (``spare_26_flop_0``, 161.2 ps), and the latest register arrives
6.9 ps later than in release 1.3. At the global route stage the repaired
setup slack is 10.9 ps lower, on the write data to the lock macro, whose last
stage is a delay cell that the repair put in as a buffer::

    12.1  224.8  116.9 1117.2 ^ rebuffer4747/Y (HB1xp67_ASAP7_75t_L)
          168.7    3.9 1121.0 ^ u_memory.u_lock.u_macro/wdata_in[7] (fakeregfile_128x64)

The path's cells stand 1.6 um and more from group 17 in the input stage, and
the routed bank recovers the loss. Whether the group made the repair choose
that cell is not known.

Top
---

===============================================  ==================  ==================
Figure                                           Release 1.3         Spares
===============================================  ==================  ==================
Groups, cells, cell area                                             28, 504, 69.0 um2
Placement utilization (legalizer)                79.1%               79.2%
Placed setup WNS / TNS at SS, functional (ps)    -120.1 / -9,281     -178.0 / -24,621
Same, on the same global placement, no spares                        -177.7 / -24,532
Placed global route overflow                     1 track             3 tracks
Clock tree stage setup WNS at SS (ps)            -120.4              -190.4
Global route overflow, first and repaired        2, 64 tracks        2, 42 tracks
Global route setup WNS at SS, repaired (ps)      +5.4                +9.1
Global route hold WNS at FF, repaired (ps)       +12.0               +12.2
Routed setup WNS at SS, after the hold stage     +15.0               +17.0
Routed hold WNS at FF, after the hold stage      +10.0               +10.0
Sign-off setup and hold slack (ps)               +27.9, +9.5         +32.9, +9.5
Flat setup and hold slack (ps)                   +17.2, +10.0        +19.8, +8.5
Flat insertion delay (ps), cap 590 ps            398.3               405.2
Top register clock pins, arrival at SS (ps)      7,048, 332.6 to     7,104, 341.7 to
                                                 389.6               377.1
Sign-off cell area (um2)                         4,893.4             4,875.8
Farthest register from a group (um)                                  27.6
===============================================  ==================  ==================

The top's placement loss comes from its global placement over the new bank's
views, not from its spares: the placement stage run on the same global
placement without the spare stage gave -177.7 ps and -24,532 ps, against
-178.0 ps and -24,621 ps with it. The three placed overflow edges lie on the
clock trunk at x 192.7 to 195.5 um, more than 14 um from any group.

Sign-off
--------

Both base configurations were run whole. ``amu_bank`` gave SIGNOFF OPEN with
27 checks passed and only ``mutants`` open (25 of 30 caught, its pending row),
and ``amu_top`` gave SIGNOFF OPEN with 28 passed and only ``levels`` open,
because the bank's report is open. No check objected to the spares:
``structure`` passed with the spare gates' open outputs, ``equiv`` and ``rtl``
with the spare flops, which no RTL register matches, and ``record`` held every
figure within 2% of ``signoff.csv``. Power rose from 20.96 to 21.10 mW in the
bank and from 185.78 to 186.37 mW at the top. The lock check was not applicable,
because the build's checkout had no locked copy beside it.

What is unchecked
-----------------

``make own-checks`` passed on the final layouts: scan shift through every
chain at both levels, the reset simulation, the targets, flat timing and the
insertion delay. The reach figures were measured on the final DEFs against
the plan files' centres by a script that is not kept. Sign-off ran on the base
configurations only. The ECO levels were not rebuilt, and ``make handoff`` was
not run. The top's clock stage
still weights each bank by 4,915 clock pins, where a bank now has 4,969 with
its 54 spare flops.

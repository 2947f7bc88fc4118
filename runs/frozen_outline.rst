Frozen bank outline and derated register file checks
=====================================================

Release 2.0 was first signed off (run 34) on a bank that did not stand on its
RTL-freeze outline, and with the register file's setup and hold checks at
their typical values. Both levels were laid out again with the two fixes, and
run 35 (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
8537fe9 into an empty build folder) gave SIGNOFF PASS at ``amu_bank`` and
``amu_top`` with the own checks passing, in 3,484 s. Run 35 replaces run 34
as the sign-off of release 2.0.

Bank outline
------------

Release 1.1 froze the bank at a die of 166.320 x 66.960 um (core 162.000 x
62.640 um). From release 1.2 the floorplan sized the core again from each
synthesis and then kept release 1.2's core, so run 34's bank was 161.136 x
69.120 um and the top's die, which is derived from it, 386.64 x 313.20 um.
The sign-off goal on the area alone (11,130 to 11,140 um2) passed on it. The
bank's limits now also bound the width (166.31 to 166.33 um) and the height
(66.95 to 66.97 um), which run 34's figures fail.

The floorplan now takes the frozen core, and the top follows: its die is
397.008 x 304.560 um again, with the spine from 168.480 to 228.528 um. Both
outline goals pass in run 35::

    outline: die 166.320 x 66.960 um, core 162.000 x 62.640 um, ratio 2.59
    area: cells 2864.4 um2 (4897 flops as scan flops), macros 2528.1 um2, utilization 53.1%
    PASS  goals        6 of 6 items passed, 0 s

The macro row keeps its arrangement, packed from the east edge, so the logic
bay between the lock macro and data pair 0 is 5.184 um wider and the logic
strip above the macros 2.16 um lower.

Register file checks
--------------------

The constraints derated the register file's cell delays only (early 0.90,
late 1.10). That scales its arcs but not its setup and hold checks, which the
timer took at the view's 50 ps at every corner. The checks now carry a derate
of 1.10 at both ends, so both grow to 55 ps. Sign-off's effective constraints
show both lines. ``scripts/register_file_checks.tcl`` on run 35's bank gives
the requirements with the derate and with the checks at their typical values,
which is what the constraints gave before the change::

    derated   FF hold  u_memory.u_lock.u_macro/wen_in   requirement  55.00 ps, slack   51.70 ps
    typical   FF hold  u_memory.u_lock.u_macro/wen_in   requirement  50.00 ps, slack   56.70 ps
    derated   SS setup u_memory.g_data[5].u_sram.u_macro/wdata_in[51] requirement  55.00 ps, slack   52.35 ps
    typical   SS setup u_memory.g_data[5].u_sram.u_macro/wdata_in[51] requirement  50.00 ps, slack   57.35 ps

Layout runs
-----------

Run 35a built the bank on the frozen outline with the derate. Detailed
routing left 15 violations at pins of data macros 2 and 6 (MY), where the
router reached a pin from the M5 track inside the macro and its M4 patch lay
on the macro's supply stripe (shorts to ``VSS`` and ``VDD`` on M4). Routing
those nets again, three times, gave the same wires, and extraction stopped on
the shorts::

    [WARNING DRT-9910] 15 violations are left after 4 rounds; this layout does not close.
    [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.

The route stage now holds the M5 track inside each register-file pin that a
violation touches while it routes those nets again, and frees it afterwards.
Run 35b routed clean after two such rounds (11 violations were left after
the first). In runs 35c and 35, whose repair at global route differs, the first
detailed route closed with no violation, so no track was held there. Sign-off's ``slack`` on its bank
gave +12.6 ps of setup and +8.5 ps of hold, but flat timing read +2.3 ps on
the write data into data macro 5. That path ends in two hold buffers, the last
a ``HB1xp67`` driving 5.2 fF with a 99.5 ps slew. The hold repair at global
route, now aiming at 55 ps requirements, had taken the bank's setup from
+32.4 to +7.1 ps. A setup repair after the hold repair (run 35c) gave +30.9
ps at global route with hold unchanged, +16.9 ps routed and +17.4 ps flat.

============================  ========================  ========================
Figure                        Run 34 (16cb5c5)          Run 35 (8537fe9)
============================  ========================  ========================
Bank die                      161.136 x 69.120 um       166.320 x 66.960 um
Top die                       386.64 x 313.20 um        397.008 x 304.560 um
Register file checks          50 ps                     55 ps
Bank setup / hold             +14.7 / +8.2 ps           +24.9 / +9.2 ps
Top setup / hold              +29.0 / +8.9 ps           +13.4 / +10.6 ps
Flat setup / hold             +21.6 / +8.7 ps           +17.4 / +9.3 ps
Clock insertion, flat         388.2 ps, skew 64.5 ps    399.6 ps, skew 55.6 ps
Bank utilization, routed      57.1%                     57.0%
Placed cells (spares)         173,838 (4,536)           172,056 (4,536)
SLVT share                    2.9% (top 16.3%)          2.7% (top 14.7%)
Static drop, top / bank       1.00% / 0.15%             0.92% / 0.19%
Power on the workload         186.8 mW                  186.3 mW
Mutants, bank / top           27 / 27 of 30             27 / 27 of 30
============================  ========================  ========================

Slacks are sign-off's at each level and the own flat check's flat. Power and
drop rest on the register file's typical-only view and are estimates.
Throughput stayed at 4.000 per cycle and every bank at 9 cycles, and DRC, LVS
and the spare checks passed at both levels.

``make release`` passed on run 35's build (bank 28 checks, top 29, each
within 2% of the record), in 1,924 s, and so did ``make handoff``, in 2,517 s
side by side with it. Every flat share is within the bank's budgets::

    response link (rsp_valid, rsp_payload)   output  560   worst 411.9 (bank 7)
    request link (req_valid, ...)            input   220   worst 151.8 (bank 6)
    configuration (cfg_park_timeout, ...)    input   200   worst 128.7 (bank 1)
    earliest input before the bank's mean clock (FF)  -25  worst -18.0 (bank 5)

Every hand-off constraint file timed equal to the project's constraints at its
corner (largest difference 0.000000 ps), and the slow view of the top asks at
most 12.6 ps more than flat timing, at ``req1_operand[12]``.

.. image:: images/run35_top_routed.png
   :width: 400

The routed top of run 35, with the spare groups marked.

Open
----

- The bank's worst hold is a scan link. The register files' write data pins
  now carry hold buffers for 55 ps, and setup into them is repaired once more
  after hold repair; no figure shows whether the hold buffers there could be
  fewer.
- The top's setup fell from +29.0 to +13.4 ps at sign-off. Its worst path
  runs from bank 7's response buffer (``read_select[1]``) through five
  buffers, the widest driving 56 loads, to output port 1's register
  (``rsp_payload[53]``), 938 ps of data path at SS. Why this path lost margin
  against run 34 was not traced.

Trial at 1.000 ns
=================

Release 1.3 closes the design at a functional period of 1.000 ns. Before any
change, release 1.2's routed databases (run 24, built from 438beb4) were timed
again at that period, at each level and flat, without a rebuild. Only the
clock's period changed in the functional constraints; the budgets, margins and
parasitics are run 24's. Both levels were also synthesized again at 1.000 ns.

How it was run
--------------

``flow/amu_top/period_trial.tcl`` reads one level (``TRIAL_LEVEL`` bank, top or
flat) with its extracted parasitics at SS, copies the constraints with the
period given in ``TRIAL_PERIOD`` (ps), and writes every failing setup endpoint
with its startpoint and cells. ``scripts/endpoint_classes.py`` sorts the
endpoints into the classes of the data flow and writes the table below. It
fails on an endpoint that fits no class (``tests/cases/endpoint_classes_unclassified.csv``).
Flat timing (``flow/amu_top/flat_timing.tcl``) was run on the same databases
with the 1.000 ns constraints for the port shares and clock arrivals.

Failing endpoints
-----------------

Setup at SS in the functional mode. Classes with no failing endpoint at a
level are left out: no endpoint failed on the links from the port buffers to
the crossbar, into the banks (banks 6 and 7 included), or in the bank's input
stage.

=====  =================================  =========  ==========  ==========
Level  Class                              Endpoints  Worst (ps)  Total (ps)
=====  =================================  =========  ==========  ==========
bank   scan ports, functional mode        4          -67.8       -198.5
bank   bank outputs (response link)       19         -21.5       -244.1
bank   SRAM read to ALU to write data     40         -29.6       -505.3
bank   lock and wait decisions            6          -2.6        -8.7
bank   same-line loop                     1          -3.5        -3.5
top    request ports                      54         -55.2       -745.4
top    response ports                     24         -36.0       -260.2
top    AHB                                1          -7.6        -7.6
flat   request ports                      146        -74.2       -2701.2
flat   response ports                     78         -55.0       -1114.7
flat   SRAM read to ALU to write data     320        -29.6       -4047.1
flat   lock and wait decisions            48         -2.6        -69.6
flat   same-line loop                     8          -3.6        -28.8
flat   AHB                                2          -7.6        -9.2
=====  =================================  =========  ==========  ==========

The bank had 70 failing endpoints (WNS -67.8 ps, TNS -960.0 ps), the top 79
(-55.2, -1012.7 ps) and flat timing 602 (-74.2, -7972.6 ps). One path of each
class, with the number of cells on it:

- Bank scan port: ``u_response.g_queue[0].stored[49]`` to ``scan_out[3]``, 4
  cells. The chain ends on the last flop of a clock leaf in the middle of the
  bank, and the port keeps its 900 ps output budget, so 65 ps are left inside.
- Bank output: ``u_response.rsp_payload[53]`` to ``rsp_payload[53]``, 4 cells,
  against the 800 ps response budget.
- SRAM read to write data: ``b2_far_word`` to
  ``u_memory.g_data[7].u_sram.u_macro/wdata_in[58]``, 26 cells, the operand
  select, the 64-bit adder and the result select, all LVT.
- Lock and wait decisions: ``b2_far_word`` to
  ``u_wait.g_entry[9].entry_value[30]``, 27 cells, the same adder into the
  wait buffer.
- Same-line loop: ``b2_far_word`` to ``near_data[62]``, 25 cells.
- Top request port: ``req3_valid`` to
  ``g_port[3].u_port_buffer.head_operand[30]``, 12 cells. The valid bit's
  AND, two slew buffers, the load-enable AO22 and its inverter, two rebuffers
  (fanout 41), the input AO32, and then three hold buffers (111 ps) that
  hold repair put on the register's D pin at 1.111 ns, where the path still
  had setup to spare. The capture register's clock came 48 ps before the
  mean arrival that the input delay counts from (312.3 ps early-derated
  against 360.0 ps).
- Top response port: ``rsp1_ready`` to ``g_response[6].u_response_buffer.count[2]``,
  10 cells, from the south edge to the response buffer of bank 6.
- AHB: ``u_event_pipe.timeout_count[1]`` to ``u_ahb_slave.park_timeouts[31]``,
  26 cells, the 32-bit counter's carry.

The flat request and response classes are about 19 ps worse than the top's,
because flat timing counts the port budgets from the flat mean arrival
(377.9 ps at SS), 17.4 ps after the top's own (360.5 ps). The banks' classes
are the same in all eight copies.

Port shares
-----------

Flat timing at 1.000 ns gave the same shares of the bank ports as at 1.111 ns,
since each counts from the mean clock arrival and not from the period: request
link 135.8 ps, credit 122.5, configuration 122.6, reset 104.4, response link
471.9, scan out 388.4 into the next bank and 770.5 from bank 7 to the top's
``scan_out``, scan in 382.8 at bank 0 from the top's own segment. The earliest
input at FF was 15.0 ps before the bank's mean clock.

Trial synthesis
---------------

Both levels synthesized at 1.000 ns from release 1.2's RTL:

=====  ======================  ======================  ==========
Level  Cells at 1.111 ns        Cells at 1.000 ns       Change
=====  ======================  ======================  ==========
bank   14,137 (4,973.0 um2)    14,278 (4,985.7 um2)    +141
top    20,094 (3,384.1 um2)    20,340 (3,431.0 um2)    +246
=====  ======================  ======================  ==========

The top's count is the sign-off figure (the eight bank instances left out).
The goal of release 1.3 is therefore at most 21,357 synthesized top cells,
20,340 plus 5%.

What was not run
----------------

The trial timed setup only. Hold does not depend on the period, and run 24's
hold figures stand. No trial ran sign-off itself, and the power at 1.000 ns
was not estimated from these databases.

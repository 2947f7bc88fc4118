First placement
===============

The bank and the top were placed from the synthesis of commit b5e6982, with
the flow constraints (``scan_en`` free, 1111 ps), and a quick global route was
run on each. Clocks are ideal. The banks were not timed inside the top,
because their timing views are not written until the bank is routed.

Bank
----

The outline came out at 166.3 x 67.0 um (2.48:1) from the synthesized area at
53%. After scan insertion and repair the placed utilization is 55%. The nine
register files stand unturned on the south edge: the lock table beside the
input stage with its pins to the west, and the data macros in four MY/R0 pairs
around 10 um pin channels. The floorplan check passed all eight items (outline,
utilization, orientation, keep-outs, 278 pins on the west edge on M4, layers,
four chains of 1,224 or 1,225 flops, scan enable).

The worst setup path runs from the B2 forwarding register through the operand
select, the CAS compare and the hand-off select to a data macro's write data:

::

   b2_near_word$_SDFF_PP0_/QN          68.4
   ... 23 cells ...
   rebuffer1710/Y (BUFx6f)            840.1
   u_memory.g_data[0]...wdata_in[31]  911.7   required 1026.0   slack 114.3

Global route left one overflowing track after its extra iterations. The
hottest spot (122%) is where the lock macro's pins meet the logic strip.

Top
---

The die is derived from the bank abstract: 385.5 x 366.7 um, a 61.2 um spine,
11.6 um channels, a 49.7 um south block and a 21.6 um north block. Worst setup
slack was +51.5 ps after placement and +22.9 ps at global route, on the path
from a response buffer's read pointer to a response port's output register.
Global route ended with 96 overflowing tracks, none on an edge short of
tracks. The spine width of about 60 um holds.

A region that fenced the port, arbiter and response-buffer registers into the
south block was tried and dropped: only registers keep their module names in
the flat netlist, so their logic was left outside the fence, and WNS fell to
-983 ps at placement. Without guides the crossbar logic sits in the south half
of the spine.

Not run: clock tree, hold, detailed routing, and timing across the bank
boundary.

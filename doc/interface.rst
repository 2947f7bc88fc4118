Linaria-AMU interface
=====================

Linaria-AMU completes PCIe AtomicOps (FetchAdd, Swap and CAS on 32-bit and
64-bit words) for sixteen hosts against a 64 KB window held in on-die SRAM.
Four ingress ports feed eight banks through a 4x8 request crossbar, and every
accepted request returns exactly one response through a 8x4 response crossbar.
The block runs on one clock, ``fab_clk``, at 1.0 GHz (1.000 ns), a speed grade above
the specification's 0.9 GHz, with the same cycle counts. This document
gives what you see at the ports and registers, fully enough to verify the block
from it.

Parameters
----------

The parameters are fixed in the RTL. The derived ones follow from the loops
described in the plan.

=================================  ========  ======================================
Parameter                          Value     Meaning
=================================  ========  ======================================
W (``WAIT_ENTRIES``)               12        wait-buffer entries per bank
s (``SPINE_STAGES``)               0         register stages each way along the spine
D = 5 + 2s                         5         top response-buffer entries per bank
Q = W + 8 + 2s                     20        bank response-queue depth, and the
                                             outstanding operations allowed per bank
Uncontended latency                9         cycles from request to response handshake
Configuration delay                3         cycles from a register write to its use
Minimum reset length               160       ``fab_clk`` cycles with ``fab_rst_n`` low
=================================  ========  ======================================

Ports
-----

``P`` is 0 to 3. Every port is synchronous to the rising edge of ``fab_clk``.

=====================  =====  ====  =============================================
Port                   Dir    Bits  Content
=====================  =====  ====  =============================================
fab_clk                in     1     clock
fab_rst_n              in     1     reset, active low, asynchronous to ``fab_clk``
reqP_valid             in     1     request valid
reqP_ready             out    1     request ready (from a register)
reqP_header            in     35    opcode[34:32], size[31:30], host[29:26],
                                    tag[25:16], offset[15:0]
reqP_operand           in     128   operand (see Operations)
rspP_valid             out    1     response valid (from a register)
rspP_ready             in     1     response ready
rspP_payload           out    81    status[80:78], host[77:74], tag[73:64],
                                    original value[63:0]
ahb_hsel               in     1     AHB-Lite slave select
ahb_haddr              in     12    byte address
ahb_htrans             in     2     transfer type
ahb_hwrite             in     1     write
ahb_hsize              in     3     size (ignored, see Registers)
ahb_hwdata             in     32    write data
ahb_hready             in     1     previous transfer done
ahb_hrdata             out    32    read data
ahb_hreadyout          out    1     transfer done
ahb_hresp              out    1     error response
scan_en                in     1     scan shift enable, low in functional mode
scan_in                in     4     scan chain inputs
scan_out               out    4     scan chain outputs
=====================  =====  ====  =============================================

A transfer takes place on a request or response port at every rising edge at
which valid and ready are both high. A source must hold valid, header, operand
and payload stable until its transfer. ``rspP_valid`` never falls without a
transfer, except in reset.

Requests
--------

=========  ====================================================
Opcode     Operation
=========  ====================================================
0          FetchAdd
1          Swap
2          CAS (compare and swap)
3 to 7     reserved
=========  ====================================================

Size 0 is a 32-bit operation and size 1 a 64-bit one. Sizes 2 (128-bit CAS, which
stays on the host-memory path) and 3 are not supported.

The offset is a byte offset into the window. It selects the bank (offset[7:5]),
the line within the bank (offset[15:8]), the 64-bit word within the 32-byte line
(offset[4:3]) and the 32-bit half within the word (offset[2], 0 for bits 31:0).
Consecutive 32-byte lines lie in consecutive banks. A 64-bit operation must have
offset[2:0] = 0 and a 32-bit operation offset[1:0] = 0. The window is little
endian: a 32-bit operation at offset[2] = 1 works on bits 63:32 of the 64-bit word.

The tag and host are returned unchanged in the response. A host must not have
two requests with the same tag outstanding.

Operations
----------

For a 64-bit operation the operand fields are as below. A 32-bit operation uses
the low 32 bits of each field (operand[31:0] and operand[95:64]) and ignores
the rest. ``old`` is the word's value before the operation.

=========  ====================================  ==========================
Operation  New value of the word                 Original value returned
=========  ====================================  ==========================
FetchAdd   old + operand[63:0], modulo 2^size    old
Swap       operand[63:0]                         old
CAS        operand[127:64] if old equals         old
           operand[63:0], else old
=========  ====================================  ==========================

The original value of a 32-bit operation is returned in bits 31:0 with bits
63:32 zero. Operations that complete with status 4 or 5 change nothing and
return 0.

Responses
---------

A response leaves on port host[3:2], the port of the ingress tile that owns the
host, whichever port accepted the request.

======  ======================================  =====================
Status  Meaning                                 Original value
======  ======================================  =====================
0       done                                    the word's value
1       done after hand-off (a parked CAS that  0
        was handed the line)
2       done and not parked: a CAS that failed  the word's value
        on the lock word of a held line and
        could not park (in revision 2 not
        the owner's own acquire, see Locks)
3       done at park time-out                   the lock word's value
                                                at the time-out
4       unsupported request                     0
5       completer abort (misaligned offset)     0
======  ======================================  =====================

Status 4 is given for a reserved opcode, an unsupported size, a disabled window
or a disabled host. Status 5 is given for a misaligned offset on a request that
does not get status 4. A request that gets status 4 or 5 passes through the bank
that offset[7:5] selects, in its place in that bank's order. Statuses 0 to 3
carry the word's true original value and map to a successful completion at the
ingress tile.

Latency and throughput
----------------------

With no other request in flight to the same bank or to the same response port,
none waiting ahead of it in its own port, and with ``rspP_ready`` high, a
response is transferred exactly 9 edges after its request, for every bank. A
parked CAS takes longer (see Locks).

Each bank executes one operation per cycle, including back-to-back operations to
one word. A port accepts one request per cycle while its two-entry buffer has
room, and each response port presents one response per cycle. The four ports
carry four operations per cycle when, in each cycle, the four ports' oldest
requests target four different banks and come from hosts of four different
response ports. Uniformly random offsets give fewer, because each port is served
in order.

Ordering
--------

These rules hold wherever requests meet on one word, line, lock-table row or
bank.

1. A bank executes its operations one at a time, in the order in which they
   are granted. Each operation sees the results of every operation granted to
   the bank before it, including the one directly before it on the same word.
2. A port's requests are granted in the order in which it accepted them. A
   port whose oldest request waits for a busy bank holds back its later
   requests, even to idle banks.
3. Between different ports the grant order to one bank is free. A round-robin
   arbiter decides it, except that a port whose oldest request has waited for
   at least the aging threshold, counted from the cycle in which it became its
   port's oldest request, is served first, the longest-waiting first.
4. Requests to different banks are independent, and their order is free.
5. The responses of one bank are presented (``rspP_valid`` first high) in the
   order in which the bank completed them, at most one per cycle. The bank
   completes an operation when it executes it, except for a parked CAS (see
   Locks). A hand-off response comes directly after the response of the
   operation that released the line. A time-out response comes directly before
   the response of the operation executed in the same bank cycle.

Locks
-----

Each 32-byte line has a lock-table entry with a held bit, an owner host, a
waiter mask, a hand-off count (0 to 127) and the position and size of its lock
word. After reset no line is held.

An acquire is a CAS whose compare value is 0 and whose swap value is not 0, at
the operation's size. An operation is on the lock word of a held line when its
word, half and size are exactly those of the lock word. It overlaps the lock
word when it writes any byte of it.

1. An acquire that succeeds on a line that is not held makes the line held,
   with the requesting host as owner and the target word, half and size as the
   lock word. The hand-off count is 0.
2. An acquire that fails on the lock word of a held line is parked in the
   bank's wait buffer when every one of these holds:

   - the host is not the owner;
   - the host has no CAS parked on the line;
   - a wait-buffer entry is free;
   - parking is enabled (park time-out not 0);
   - the hand-off limit is 0, or the line's hand-off count is below it.

   Otherwise it completes as a failed CAS with status 2, except an acquire
   from the owner, which completes as a failed CAS with status 0 and the lock
   word's value (revision 2; revision 1 gives the owner status 2 too, see
   Revisions). A parked CAS gets no response until it is handed the line or
   times out, and holds its wait-buffer entry and its outstanding slot until
   then.
3. A release is any operation that overlaps the lock word of a held line and
   leaves it 0. If no CAS is parked on the line, the line stops being held and
   its hand-off count is cleared. Otherwise the same operation writes the swap
   value of the oldest parked CAS on the line in place of the 0, that host
   becomes the owner, the hand-off count is incremented (saturating at 127),
   and the parked CAS completes with status 1 and original value 0. The
   releasing operation completes normally with status 0 and sees the value
   it found.
4. A parked CAS times out when it has waited the park time-out, in cycles,
   that was configured when it parked. It then completes with status 3 and
   the lock word's value at that time, which is never 0. A bank completes at
   most one time-out per cycle, and none in a cycle with a hand-off, so a
   time-out can be delayed. Until its response is given, an expired CAS is
   still parked and can still be handed the line, which then wins.
5. Every other operation (FetchAdd, Swap, a CAS that is not an acquire, and any
   operation on another word or half of the line, or of another size) executes
   at once, whatever the lock state. An acquire whose size or position differs
   from the lock word's is such an operation.

An operation that writes the lock word of a held line without leaving it 0 (a
FetchAdd or Swap from any host) changes the lock word's value but not the owner.
The owner is only recorded for rule 2. Parked CASes are the authority for who
waits and in what order. The waiter mask in the lock table is rewritten from
them whenever the lock entry is written, can be stale after a time-out, and is
never used for a decision.

A time-out response is presented no earlier than the park time-out after the CAS
parked, and at most W + 2 cycles later than that when the bank and its response
port are otherwise idle. A CAS parks at the edge where it would otherwise
complete, 5 edges after its request transfer when uncontended.

Registers
---------

The AHB-Lite slave answers every transfer with zero wait states and an OKAY
response outside reset. Addresses are byte addresses, and bits [1:0] and
``ahb_hsize`` are ignored, so you should use 32-bit accesses. A write replaces
the whole register. Unlisted addresses read 0 and ignore writes, and writes to
read-only registers are ignored.

=======  ==================  ====  ===========  ====================================
Address  Name                Type  Reset        Content
=======  ==================  ====  ===========  ====================================
0x000    ID                  RO    0x414D5502   identification (0x414D5501 in revision 1)
0x004    CONTROL             RW    0x00000001   bit 0 window enable; bit 1 counter
                                                clear (write 1, reads 0)
0x008    HOST_ENABLE         RW    0x0000FFFF   bit h enables host h
0x00C    AGING_THRESHOLD     RW    0x00000008   bits 7:0, in cycles
0x010    PARK_TIMEOUT        RW    0x00000100   bits 15:0, in cycles; 0 disables
                                                parking
0x014    HANDOFF_LIMIT       RW    0x00000000   bits 6:0; 0 means no limit
0x020    REQUESTS_PORT0      RO    0            requests accepted at port 0
0x024    REQUESTS_PORT1      RO    0            requests accepted at port 1
0x028    REQUESTS_PORT2      RO    0            requests accepted at port 2
0x02C    REQUESTS_PORT3      RO    0            requests accepted at port 3
0x030    HANDOFFS            RO    0            responses with status 1
0x034    PARKS_REFUSED       RO    0            responses with status 2
0x038    PARK_TIMEOUTS       RO    0            responses with status 3
0x03C    ERRORS              RO    0            responses with status 4 or 5
=======  ==================  ====  ===========  ====================================

Unlisted bits read 0. The counters are 32 bits wide and wrap. A request is
counted at its request transfer and a response at its response transfer. A
counter read whose address phase ends at edge a includes every event at edge
a - 4 or earlier and none after edge a. Writing 1 to counter clear sets every
counter to 0. For a clear whose data phase ends at edge e, events at edge e - 5
or earlier are cleared, those at e - 4 to e - 1 may be counted or lost, and
those from e on are counted.

A request from a disabled host, or any request while the window is disabled,
completes with status 4 at the normal latency.

Configuration writes take effect where each value is used: the host and window
enables where a request is accepted, the aging threshold at the bank arbiters,
and the park time-out and hand-off limit where a bank decides on a CAS. For a
write whose data phase ends at edge e, a request accepted at edge e + 3 or later
sees the new value everywhere, and a request whose response was transferred
before edge e saw the old one. Any other request may see either. A parked CAS
keeps the time-out it was given.

Revisions
---------

Two revisions of the block exist, and they differ only in the two places below.
You tell them apart by reading ``ID``.

=======================  ==========================  ===========================
Item                     Revision 1 (release 1.3)    Revision 2 (release 1.4)
=======================  ==========================  ===========================
``ID``                   0x414D5501                  0x414D5502
Owner's failed acquire   status 2, counted in        status 0 with the lock
                         ``PARKS_REFUSED``           word's value, not counted
=======================  ==========================  ===========================

In both revisions an owner's acquire on its own held line never parks. Revision
2 answers it as the plain failed CAS that it is, since it waits for nobody. The
owner is the one recorded by the last operation that took the line or was
handed it, including one in the cycle just before, so an owner that re-acquires
one cycle after taking the line or after a hand-off gets status 0, and the
previous owner gets the non-owner's result. A refusal of any other host, for
any reason of rule 2, is unchanged: status 2, counted in ``PARKS_REFUSED``.

Reset
-----

``fab_rst_n`` is the only reset, and the whole block is in one reset and clock
domain. Both edges of ``fab_rst_n`` pass a two-stage synchronizer, so the block
enters reset two or three ``fab_clk`` edges after ``fab_rst_n`` falls, and leaves
it two or three edges after it rises. ``fab_clk`` must run throughout.

While the block is in reset, and from the first edge of it:

- ``reqP_ready`` and ``rspP_valid`` are low, so no request or response is
  transferred;
- an AHB transfer whose data phase falls in reset gets the two-cycle ERROR
  response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high), and
  ``ahb_hreadyout`` is high when no transfer is pending;
- every register returns to its reset value and every counter to 0;
- every request and response in flight is lost, including parked CASes;
- every bank writes 0 to every word of the window and every lock-table entry.

``fab_rst_n`` must be held low for at least 160 ``fab_clk`` cycles. That covers
the synchronizer, the reset distribution to the banks and the 128-row clearing
of the memories. A shorter reset leaves memory contents undefined. After reset
the window reads 0, no line is held, and the registers hold the values above.
``reqP_ready`` rises no later than 4 edges after the block leaves reset, and a
request accepted in its first cycle is served normally.

Test
----

With ``scan_en`` high the block shifts its four scan chains, one bit per
``fab_clk`` edge, from ``scan_in[i]`` to ``scan_out[i]``. Shift runs at 100 MHz.
Each scan flop outputs its inverted state on the chain, so a chain inverts
after an odd number of flops. A shift overwrites the memories' contents with
random data. Apply a reset of the minimum length after shifting.

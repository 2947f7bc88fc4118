Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan and requirements
alone. Each finding below was shown with a concrete failing case, and the plan
was corrected. The last column names the test or run that covers it. Bench
runs are named by their plusargs (``test=locks`` is ``+test=locks``), and the
Murphi models are described in the section on models.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A release searches the wait buffer in B1, a waiter times out before the
       release reaches B3, and the line is handed to the freed waiter or freed
       with another waiter still parked. A second release one cycle behind a
       hand-off hands the line twice.
     - serious
     - B1 passes a match vector, and B3 masks it with the entries still live
       and picks the oldest. A hand-off wins over a time-out of the same entry.
     - Murphi pipeline model (time-outs as free events); ``test=timeouts``
       (a release swept cycle by cycle across a waiter's deadline);
       ``test=locks`` (back-to-back releases with two waiters)
   * - R2
     - The lock table and window hold random data after power-up or scan
       shift, so a free line looks held.
     - serious
     - Every bank writes zero to all rows of its nine macros in reset, and the
       minimum reset length covers the sweep.
     - ``test=reset`` (scan shift, reset of the minimum length, then an
       acquire and a window read in the first cycle); gate simulation from
       random memories
   * - R3
     - With the credit registered at the bank pin the credit loop is 5 cycles,
       so 4 buffer entries give 4 responses in 5 cycles, and Q = W + 7 cuts
       throughput with the wait buffer full.
     - moderate
     - D = 5 + 2s and Q = W + 8 + 2s, derived in the plan.
     - ``test=hotline`` (one completion per cycle at one bank with a full wait
       buffer)
   * - R4
     - With uniformly random banks the arbiters see only port heads and carry
       about 3.3 per cycle.
     - serious
     - None in hardware, since the arbitration is given. The throughput run
       spreads each cycle's requests over four banks, and the random figure is
       reported beside it.
     - ``test=workload`` (FIGURE atomics_per_cycle); ``test=random``
   * - R5
     - Lines 2k and 2k+1 share a lock-table row. Forwarding matched on the line
       gives the second line a stale row.
     - moderate
     - Lock forwarding matches on the row and merges per 32-bit entry.
     - Murphi pipeline model (two lines on one row); ``test=locks``
       (interleaved lines 2k and 2k+1, and the model's counterexample)
   * - R6
     - A configuration write in mid-traffic cannot be tied to acceptance time,
       because queueing time is unbounded.
     - moderate
     - Each value takes effect where it is used, at a stated delay. A request in
       flight may see either value, and a parked CAS keeps its deadline.
     - ``test=ahb`` (every configuration register written in mid-traffic)
   * - R7
     - Timed-out entries that wait for a free lock-write cycle fill the wait
       buffer under continuous lock writes.
     - minor
     - A time-out frees its entry at once and the waiter mask is rebuilt at
       every lock write.
     - ``test=timeouts`` (time-outs under continuous lock writes, then a
       park)
   * - R8
     - Port outputs from synchronously reset flops keep their value after reset
       is asserted, gated flops see no edge in reset, and the synchronizer
       cannot be a scan flop.
     - moderate
     - The synchronizer is kept out of the chains, its registered output gates
       the ports, and every clock-gate enable includes reset.
     - ``test=reset``; the four-state reset simulation (``make
       reset-xcheck``)
   * - R9
     - With a hand-off limit of 127 the 7-bit count wraps and parking opens
       again.
     - minor
     - The count saturates at 127.
     - ``test=locks`` (hand-off count saturating at 127)
   * - R10
     - The bank and top areas were underestimated.
     - moderate
     - The plan carries the new sizes, and the outline is fixed at RTL freeze
       from the synthesized area.
     - first synthesis of both levels, recorded in runs/
   * - R11
     - Turned macros have their M4 stripes parallel to M5, so many get no via.
     - moderate
     - Superseded by S4: macros are never turned, so M5 straps cross the M4
       stripes.
     - the bank's grid; sign-off's grid and macros checks on the routed
       bank
   * - R12
     - Registers that drive SRAM pins are about 30 ps short of hold at FF, and
       the north banks' insertion delay is close to the cap.
     - minor
     - Hold buffers on those nets, off the B3 data path; a clock budget of
       330 ps plus 230 ps.
     - hold at FF in every sign-off timing run; the insertion-delay check
       (``make insertion-delay``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A release with a hand-off and another waiter's time-out on the same
       bank cycle make three responses, and two expiring deadlines make more,
       while the response path takes two.
     - serious
     - At most one time-out completes per cycle and none in a cycle with a
       hand-off. An expired CAS stays parked until its response is given and
       can still be handed the line.
     - ``test=timeouts`` (a release on another waiter's deadline, two
       deadlines in one cycle); Murphi pipeline model
   * - S2
     - A 64-bit acquire parks on a 32-bit lock word, and the release writes
       its 64-bit swap value over unrelated data.
     - serious
     - An acquire parks only on an exact match of word, half and size. Every
       overlapping write counts for release and for the tracked value.
     - ``test=locks`` (acquires of another size or half, a 32-bit release
       of a 64-bit lock word); Murphi lock model
   * - S3
     - ``fab_rst_n`` falling in the setup window of a running tile changes
       ``reqP_ready`` and ``rspP_valid`` asynchronously.
     - moderate
     - Reset assertion is synchronized too, and the port gating comes from the
       registered synchronized signal.
     - ``test=reset`` (reset in each cycle of a request transfer); timing
       sign-off of the ready and valid outputs
   * - S4
     - Turning the SRAMs by 90 degrees puts their gates across the rest of the
       die, which a FinFET process does not allow, and abstract checks do not
       show it.
     - serious
     - The unturned arrangement in facing pairs is the base floorplan, and
       only R0, MX, MY and R180 are allowed.
     - CI floorplan check (macro orientation)
   * - S5
     - ``ahb_hreadyout`` forced high in reset completes and loses transfers with
       an OKAY response.
     - moderate
     - A responder that runs through reset gives the two-cycle ERROR response,
       and ``ahb_hreadyout`` is high only with no transfer pending.
     - ``test=reset`` (AHB transfer in each cycle of reset)
   * - S6
     - The throughput pattern (port P to bank (t + 2P) mod 8) uses each bank
       every second cycle and never runs back-to-back operations on one line.
     - moderate
     - Port P goes to bank (floor(t/64) + 2P) mod 8 with runs on one line, and
       each active bank is checked for one completion per cycle.
     - ``test=workload``

Lock and pipeline models
========================

The lock rules and the bank pipeline are model-checked in Murphi with rumur
before their RTL is written. Two models are kept in ``model/murphi``. The first
checks the rules of the Locks section at the level of requests and responses.
The second checks one bank's B1 to B4 pipeline, cycle by cycle, against a
sequential reference held inside the model. You run both with::

   make model

The generated C, the verifiers and their logs are placed in ``build/model``.
Each verifier is compiled with ``cc -O2 -mcx16`` and runs on 4 threads. The
target fails if either model reports an error or exceeds ``MODEL_TIME_LIMIT``
(300 s). Progress lines are printed as the state space is explored.

Lock rules model
----------------

``lock_rules.m`` holds one bank, one line and its lock-table entry, a two-entry
wait buffer and three hosts with two tags each. A host sends a request on a
free tag, and the bank executes it at once, so the grant order between hosts
is free. Responses travel back as messages in any order. Every parked CAS can
time out at any moment, which stands for the park time-out expiring and its
response being given.

The line word is modelled as two 32-bit halves with the values 0 to 2, so a
64-bit value runs from 0 to 8 and additions wrap at those widths. The
operations are:

=================  ======  ===============================================
Operation          Size    Purpose
=================  ======  ===============================================
CAS 0 to 1         32-bit  acquire on the low half
CAS 0 to 1         32-bit  acquire on the high half (another half)
CAS 0 to 3         64-bit  acquire whose low half stays 0
Swap 0             32-bit  release on the low half
Swap 0             64-bit  release by a wider overlapping write
CAS 1 to 0         32-bit  release by CAS
CAS 1 to 0         64-bit  release by CAS
FetchAdd 1         32-bit  write that wraps to 0 after two adds
FetchAdd 1         64-bit  write with a carry into the high half
Swap 2             32-bit  plain write of a nonzero value
Swap 0             32-bit  plain write of the high half
=================  ======  ===============================================

The park enable and the hand-off limit (0, 1 or 2) are chosen per run in the
start state. The hand-off count saturates at 3, which stands for 127.

The following properties are checked in every reachable state:

- a held line has a nonzero lock word, and its owner is the host that was last
  told it won the line (status 0 with value 0 on the lock word, or status 1)
- an acquire never wins a line that another host was told it owns
- a waiter is parked only on a held line and never for its owner, and a host
  has at most one CAS parked on a line
- every wait-buffer entry tracks the lock word through every overlapping
  write, and the tracked value equals the word when the time-out is answered
- a time-out and a refused park (status 2) never carry 0, and a hand-off
  (status 1) always carries 0
- a hand-off goes to the oldest waiter, checked against a separate queue of
  park order
- no tag gets a second response, and no response arrives for an idle tag
- no state with requests outstanding has no enabled rule (deadlock)

Bank pipeline model
-------------------

``bank_pipeline.m`` runs one rule per bank cycle. In each cycle a new
operation enters B1 or a bubble does, and at most one parked CAS may time out.
Two lines share the one lock-table row. The stage registers hold the
following:

======  ==========================================================
Stage   Content in the model
======  ==========================================================
B1      operation, host and line
B2      read data and lock row as captured at the B1 edge, match
        vector from the wait-buffer search
B3      the same, with the match vector updated at every edge
B4      result of the operation (written word, lock row, flags)
B5      the B4 result one cycle later, the second forwarding source
======  ==========================================================

B3 takes its operand from the one-older result (B4), else from the two-older
result (B5), else from the registered read, and merges the lock row per
entry in the same order. A read of a row that is written at the same edge is
marked as poisoned, and the model fails if a poisoned value is selected in
B3. The match vector is cleared for every entry freed at an edge and set for
every park on the same line, and B3 fails if the vector names an entry that is
free or on another line.

A sequential reference executes each operation when it reaches B3, and a
time-out completed in that cycle is applied to the reference first. The model
fails when the status, original value, park decision, hand-off winner, new
word, held bit, owner or hand-off count differs from the reference, when a
time-out value differs from the reference word or is 0, and when B4 receives
more than two responses in one cycle. The wait buffer is compared with the
reference queue in every state.

The operations are the 32-bit acquire (CAS 0 to 1) and Swap 0 on the low half
of each line, with three hosts, word values 0 and 1, a hand-off limit of 1 and
a count that saturates at 2. FetchAdd 1 is written in the model but switched
off by ``WITH_ADD``, because with it the run took 334 s, over the five-minute
limit. Release by FetchAdd is then checked by the lock rules model only.

Results
-------

Both models were run with ``make model`` on 4 threads:

=================  ==========  ===========  ========  ======
Model              States      Rules fired  Time (s)  Result
=================  ==========  ===========  ========  ======
lock_rules         4,301,688   73,523,728   118       passed
bank_pipeline      1,750,501   47,263,527   161       passed
=================  ==========  ===========  ========  ======

With ``WITH_ADD`` set, the pipeline model passed too, in 334 s with 3,545,239
states, which is over the limit, so that setting is not run by default.

No counterexample was found against the interface rules.

Counterexample: lock row forwarded per entry
--------------------------------------------

With ``FORWARD_ROW`` set to false, so that a forwarding register holds only the
entry its operation wrote, the pipeline model fails in 4,662 states with
"unusable lock read reached B3". The trace is:

=====  ======================================  ================================
Cycle  B1                                      B3
=====  ======================================  ================================
1      acquire, host A, line 1
2      acquire, host A, line 1
3      acquire, host A, line 0                 first acquire wins line 1 and
                                               writes lock row 0
4                                              second acquire fails (owner),
                                               forwarded from the first
5                                              third acquire reads row 0 at the
                                               first one's write edge and finds
                                               no forwarded entry for line 0
=====  ======================================  ================================

The design keeps the whole row in the forwarding registers, so you should
carry this trace as a directed bench case:

- Set ``PARK_TIMEOUT`` to its reset value and ``HANDOFF_LIMIT`` to 0.
- On port 0, host 0, transfer three requests at edges t, t + 1 and t + 2, with
  tags 0, 1 and 2: a 32-bit CAS with compare 0 and swap 1 at offset 0x0100
  (bank 0, line 1), the same request again, and the same CAS at offset 0x0000
  (bank 0, line 0). Lines 0 and 1 share lock-table row 0.
- Expect status 0 with value 0, then status 2 with value 1 (the owner's own
  acquire is refused; revision 2 gives status 0 with value 1), then status 0
  with value 0, at edges t + 9, t + 10 and t + 11.
- Then send a 32-bit CAS with compare 0 and swap 1 at offset 0x0000 from host
  4 (port 1) and expect it to park, which shows that line 0 is held by host 0.
  Release it with a 32-bit Swap 0 from host 0 and expect the hand-off
  (status 1, value 0) directly after the Swap's response (status 0, value 1).
- Repeat with the line order swapped (0x0000 twice, then 0x0100), and with a
  bubble cycle between the first two requests, so that the two-older source is
  used with the one-older source both valid and empty. A request sent one
  cycle after the previous one's transfer is already one cycle behind it, so
  the bubble needs a gap of two.

The simulation model of the SRAM returns X for the colliding read, so an RTL
that forwards only the written entry shows X in the third operation's lock
decision.

Revision 2
----------

Revision 2 (see the interface specification, section "Revisions") answers an
owner's acquire that fails on its held lock word as an ordinary failed CAS,
status 0 with the lock word's value. Both models take it, and ``make model`` checks revision 2.

The lock rules model now asserts that status 2 never goes to the line's owner
and that the owner's failed acquire always gets status 0. The pipeline model
gains the flag ``FORWARD_OWNER``: set to false, B3 takes the owner for the
status decision from the registered table read instead of the forwarded
entry.

=================  ==========  ===========  ========  ======
Model, revision 2  States      Rules fired  Time (s)  Result
=================  ==========  ===========  ========  ======
lock_rules         3,537,968   63,760,808   92        passed
bank_pipeline      1,750,501   47,263,527   129       passed
=================  ==========  ===========  ========  ======

With ``FORWARD_OWNER`` false the pipeline model fails. The shortest trace has
one host acquire a free line in two consecutive cycles: the second acquire
reads the entry from before the first one's write and gets status 2, where
the reference gives 0. The first trace found on 4 threads has one host take
the other line of the row, then a second host take the line and acquire again
one cycle later, so that the read lands on the first take's write edge. Both
shapes are directed cases of the patched testbench's ``owner`` run, with an
owner whose host differs from the table's stale owner field.

Decisions
---------

The specification left the following open, and the models take them as
stated:

- A time-out completed in a cycle is ordered before the operation executed in
  that cycle. B3 must therefore treat the timed-out entry as free, both for
  the rule that a host has no CAS parked on the line and for finding a free
  entry. Otherwise a status 2 given in that cycle would contradict the
  response order.
- A hand-off in B3 cancels the time-out of that cycle, whichever entry was
  chosen. The time-out unit therefore needs B3's hand-off decision in the same
  cycle.
- The lock forwarding registers hold the whole lock row, with the writer's
  entry merged in. A read of the row at a write edge is unusable for both
  entries, so forwarding only the written entry leaves the other line's entry
  poisoned. Set ``FORWARD_ROW`` to false to see this.
- A park writes the lock entry (the waiter mask), so it also poisons a read
  two operations behind and is forwarded like any other lock write.
- A failed CAS writes neither memory.
- Acquires on the high half or of another size do not park, because
  they are not on the lock word. A success there is not line ownership, and
  the ownership checks apply to the lock word only.

What the models leave out
-------------------------

- Requests are executed when they are sent, so the port buffers, the bank
  arbiters and the aging threshold are not modelled. Rule 2 of Ordering is not
  checked.
- The response queue, the credits and the depths D and Q are not modelled.
  Responses are checked where B4 receives them.
- Expiry of the park time-out and the time-out response are one free event.
  An expired entry that is still parked behaves exactly like one that is not
  expired, so this loses no behaviour, but the delay bound of W + 2 cycles is not
  checked.
- The waiter mask is not modelled, because no decision reads it.
- Configuration changes, reset, status 4 and 5, and the counters are not
  modelled.
- The pipeline model has only 32-bit operations on the lock word. Wider and
  offset writes, and the exact-match rule, are covered by the lock rules model
  only.
- Liveness (every parked CAS completes) was checked as an AG EF property and
  abandoned, because from its progress rumur's liveness pass on the lock model
  would have taken more than 15 minutes. Both models check deadlock only. A parked CAS can always time
  out, so it can always complete.

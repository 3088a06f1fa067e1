Design review
=============

The implementation plan was reviewed before any design work by reviewers who
had only the statement of work and the plan. They worked concrete cases
through it and reported the faults that they could show. The table keeps
each finding, the fix that the plan took, and the test or run that covers
it. Serious findings each have a test or run of their own.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - With one bank entry a lane, the five- to six-cycle credit loop holds a
       saturated lane to 498 to 584 M/s, below the specified 705 M/s. Found
       three times, from the ordinary flow, the limits and the budgets.
     - Serious
     - Two entries a lane at each bank, and a cycle-level model of the
       networks with four lanes contending before their RTL.
     - Network rate model (``make model``), credits in the Murphi protocol
       model, bench run ``workload`` (figure ``lane_mlps``)
   * - A counter read waits in a bank while ``ring_rst_n`` clears the
       bridge. After the reset its stale reply answers the next read, and
       every later reply is one behind.
     - Serious
     - A transaction tag on every configuration request, replies with any
       other tag dropped, and the tag counter reset only by the core reset.
       Staged parts carry their part index and address.
     - Bench run ``ring_reset``
   * - The double-miss tap of the metal-only change, taken on ``res_ready``
       in one cycle, leaves about 160 to 200 ps for 318 um or more of wire
       and the logic, and cannot close.
     - Serious
     - Two stages of spare flops: one beside each lane's result pins that
       captures ``valid & ready & ~hit``, and the sticky flop in the middle
       of the south margin. In the base, these spare flops sit on the top's
       clock tree and on a scan chain.
     - Trial of the change on the routed base database (run record Respin
       trial on the routed base), and revision 1's sign-off run of the top,
       where the taps keep setup but miss hold by up to 34.1 ps on the top
       of fdd894e (listed in the pending list under the top's slack)
   * - A rule valid in both candidates while it is moved is counted twice.
     - Minor
     - The interface specification states the outcome (both banks count,
       the result carries candidate 0's bitmap) and a move procedure with
       the count enable.
     - Bench run ``counters``
   * - Counter forwarding that covers only an update after an update loses
       a packet when a read follows an update of the same row, and a read
       and clear followed by an update forwards the old sum.
     - Minor
     - Every operation compares its row with the one ahead and forwards its
       write data (sum, value or zero).
     - Murphi counter model, bench run ``counters``
   * - The cross-band buses do not fit on M6 over the band: 1,216 wires at
       the middle cut against 1,312 tracks before straps and clocks.
     - Serious
     - One request bus a lane that carries the key, length and tag once
       with both candidates, and bus routing on M4 and M6 in the strips
       above and below the band memories.
     - Global routing estimate of the placed top (178 gcell edges over
       capacity, all at the east end of the band, none at the middle cut)
   * - The metal-only fragment change adds 115 to 180 ps on the ID select
       to hash path (a flag flop driving 16 spread spare gates, each then
       driving the hash fanout), far over a 40 ps reserve.
     - Serious
     - At least 150 ps of setup slack on the flags and L4 class ID paths
       through the hash, a strong flop for the flags, and spare gates within
       about 20 um of the hash inputs.
     - Placed timing of those paths in the run records (85 ps in the base,
       open, with two trials recorded), and the trial of the change on the
       routed base database (not yet run)
   * - The locked cell limits (120,000 and 70,000) are twice the estimates,
       so the size check passes up to 180,000 cells.
     - Serious
     - No change. The limit is a ceiling on synthesis, and the search fanout
       sets the size. Each synthesis records its count against both the
       estimate and the machine's capacity of about 110,000 cells a level.
     - Cell count of each synthesis in the run records
   * - A single request hop from a stage near lane 0 to the easternmost
       banks is 620 to 690 um long.
     - Minor
     - Each request bus splits at the lane into a west and an east branch
       with one stage midway, at most 350 um a hop, within the 15-cycle
       latency.
     - Placed timing of the bus hops at the slow corner, top run records
       (every hop meets timing, two bank-side hops are 420 and 433 um)
   * - Moving a rule between its candidates counts its packets in two banks
       while both copies are valid, or misses them while neither is.
     - Minor
     - One spare row bit becomes a count enable. The move writes the copy
       with counting off, overwrites the original, then turns counting on.
       The interface specification states the remaining undercount.
     - Bench run ``counters``

Findings on the detailed plan
-----------------------------

The detailed plan (queues, networks, counter frames, configuration chain,
bridge and reset sequence) had the same kind of review before its RTL was
tested at the top level.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - With toggle flags, a core reset during a ring transfer clears the
       acknowledge flag, which the ring side can take as a completion and
       answer OK with zero data. A core reset of minimum length can also
       replay a stale request, and a ring reset can clear the held request
       while the core side samples it.
     - Serious
     - A four-phase handshake of level flags, held registers without reset,
       a core side that takes a request only after it has seen the request
       flag low and while INIT_DONE is set, and NOT_READY for a request cut
       off by a core reset.
     - Bench runs ``core_reset``, ``ring_reset`` and ``resets``
   * - "Exactly 15 cycles with no other lookup waiting at either bank" is
       false: a lookup granted alone can wait two cycles behind its bank's
       response queue and take 17.
     - Serious
     - The interface specification defines the measuring edges and what
       "without contention" excludes (other unfinished lookups in the lane,
       anything queued, granted or waiting at either bank).
     - Bench run ``latency`` (figure ``latency_cycles``)
   * - The ports still accept transfers for a few cycles after the logic
       behind them has entered reset.
     - Serious
     - ``hdr_ready``, ``res_valid``, ``ring_in_ready`` and ``ring_out_valid``
       are gated by their own domain's reset. The interface specification
       gives the edges after which they are low.
     - Every bench run checks the ports in each cycle of a reset
   * - A ring reset between the two flits of a message breaks the framing
       of this stop and of the next one.
     - Serious
     - No change to the design. The interface specification requires the
       ring reset for the whole ring, with its links flushed, or while no
       message is part-way through the stop.
     - Interface specification, Clocks and resets
   * - Sixteen nanoseconds do not cover 24 cycles of ``clk``.
     - Minor
     - The minimum reset length is 20 ns.
     - Bench runs ``resets``, ``core_reset`` and ``ring_reset`` at 20 ns
   * - The header link's data rule forbade a new header every cycle, the
       ``hdr_ready`` rules differed between the documents, the rule move
       named the wrong uncounted window, "group" had two meanings, and the
       chain's register count differed.
     - Minor
     - The documents were corrected.
     - Bench runs ``burst`` and ``counters``

Findings on the interface and the resets
----------------------------------------

A later review of the plan worked three cases through the resets and the
port timing. Each case was run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A ring reset alone resets the transaction tag, so that the reply to a
       read still in the configuration chain answers the next read.
     - Serious
     - No change to the design. The tag counter is in the core domain and
       only a core reset clears it, and the core side of the bridge drops a
       reply while it has no request outstanding. The test passes with the
       reset at every ring cycle of the first read.
     - Bench run ``ring_reset``, and a patched bridge that must fail it
   * - Port budgets name no clock edge, so that the block and its neighbours
       can each meet timing and fail together.
     - Serious
     - The interface specification states that budgets count from the mean
       clock arrival at the block's registers and gives the insertion delay
       from the clock pins. The constraints time every link port against
       that mean.
     - Sign-off's port skew check, and the interface specification, Port
       timing
   * - A ring request that the bridge holds gets no reply when only the core
       is reset.
     - Serious
     - No change to the design. The stop keeps the request in the ring
       domain, sees the core reset through the bridge's synchronized reset
       flag and answers once with NOT_READY.
     - Bench run ``core_reset``, and a patched stop that must fail it

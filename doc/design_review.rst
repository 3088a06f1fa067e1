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
     - Trial of the change on the routed base database, before RTL freeze
       (not yet run)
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
     - Congestion map and estimated overflow of the placed top, then global
       routing of the top
   * - The metal-only fragment change adds 115 to 180 ps on the ID select
       to hash path (a flag flop driving 16 spread spare gates, each then
       driving the hash fanout), far over a 40 ps reserve.
     - Serious
     - At least 150 ps of setup slack on the flags and L4 class ID paths
       through the hash, a strong flop for the flags, and spare gates within
       about 20 um of the hash inputs.
     - Placed timing of those paths in the lane's run records, and the
       trial of the change on the routed base database (not yet run)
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
   * - Moving a rule between its candidates counts its packets in two banks
       while both copies are valid, or misses them while neither is.
     - Minor
     - One spare row bit becomes a count enable. The move writes the copy
       with counting off, overwrites the original, then turns counting on.
       The interface specification states the remaining undercount.
     - Bench run ``counters``

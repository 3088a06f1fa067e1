Skatepark-CLS verification models
=================================

Three models check the parts of the design whose faults are hard to find in
simulation: the protocol between the lanes and the banks, the counter bank's
read-modify-write pipeline and the rate of the request and response networks.
The two protocol models are written in Murphi and checked exhaustively with
Rumur. The rate model is a cycle-level Python program. None of them reads the
RTL. They are built from the interface document and from the sections "Lane
pipeline" and "Banks and networks" of the implementation plan.

Running the models
------------------

You need Rumur (Debian package ``rumur``), a C compiler and Python 3. From the
top of the checkout, run::

    make model

The target compiles each Murphi model to a checker, runs it, checks that each
seeded fault below gives a counterexample, runs the rate model's self-test and
then the rate model. Everything it writes goes to ``build/model/``. A checker
that reports an error or runs past five minutes fails the target. The
checkers use four threads (``MODEL_THREADS``).

===================== ================= ============ ============== ========
Model                 Source            Size         Run time       Result
===================== ================= ============ ============== ========
Lane-to-bank protocol lane_bank.m       6,902,658    about 110 s    No error
                                        states
Counter pipeline      counter.m         18,912       below 1 s      No error
                                        states
Network rate          network_rate.py   20,000       7 s for five   See below
                                        cycles       setups
===================== ================= ============ ============== ========

The whole target takes about two and a half minutes on four threads.

Lane-to-bank protocol model
---------------------------

The model holds two lanes, one even bank and one odd bank, so every lookup of
both lanes meets at both banks. A lane issues a lookup when it holds a credit
for both banks and a free reorder buffer entry, which it allocates in issue
order. A bank keeps two entries for each lane, grants one entry at a time,
returns the entry's credit at the grant and writes the response into its
response queue. A response stage per lane, candidate and branch takes the
queue head that is for its lane and sends the bank a taken pulse, and the bank
pops the head when the pulse arrives. The stage then writes the response into
the reorder buffer, which retires its oldest entry once both candidates are
done.

Each step is its own rule, so the steps interleave in every order and every
delay between them is covered. A message that its receiver does not expect
is an error. The model checks the following.

=================== ===========================================================
Property            How it is checked
=================== ===========================================================
Ownership           A reorder buffer entry is never allocated while busy and a
                    bank entry is never written while full. For every lane and
                    candidate, the number of messages in flight equals the
                    number of open candidates in the reorder buffer.
Data                A response must find its entry busy and its candidate not
                    yet done, and must carry the hit of its own candidate. The
                    retired bitmap must be candidate 0's on a candidate 0 hit,
                    else candidate 1's on a hit, else zero.
Order               The retired entry must be the oldest allocated entry,
                    counted back from the allocation pointer.
Credits             A lane never holds more credits than entries. Credits at
                    the lane plus entries held at the bank always equal two.
Deadlock            The lanes can stop issuing at any point. The drained state
                    must then be reached, and the checker reports any state in
                    which no rule can fire.
=================== ===========================================================

The model was cut down until it ran in well under five minutes. It leaves out
the following:

* Lanes 2 and 3, banks beyond one pair, and reorder buffers beyond three
  entries. Response queues hold two entries instead of four, so that the
  grant stall is reached with only two lanes.
* The request network's register stages and the credit return's delay. A
  request is written into the bank entry at issue and a credit reaches the
  lane at the grant. A later arrival would only hold back an issue, which
  the lane can already do in any state, so no behaviour of the full protocol
  is lost.
* The round-robin order of the grant and of the stages. Both choose any
  eligible lane or bank, which covers every round-robin order.
* The merge of the west and east stages. With one bank of each parity, every
  response of a lane reaches it through one stage. A version with two even
  banks did not finish in five minutes, so the merge is covered only by the
  rate model.
* The key. The first reorder buffer entry hits in both candidates and the
  others in candidate 1 only, which gives both orders of arrival for a
  double hit.
* Configuration accesses, the counter queue and the latency of each stage.

Counter pipeline model
----------------------

The model runs one counter bank cycle by cycle in frames of four cycles: read
for A, read for B, write for A, write for B. Read data exists only in the
cycle after the read and is undefined otherwise, so using it at any other time
is an error. A ring READ or READ_CLEAR takes a slot ahead of a queued update.
B takes A's registered result in place of the memory's data when both use the
same row, whatever A's operation.

Each row has a ghost count that changes when an operation takes its slot,
which is the order in which operations enter the pipeline. The model checks
that a ring READ or READ_CLEAR returns exactly its row's ghost count, that the
memory equals the ghost counts at the start of every frame (so no update is
lost and an update after a clear starts from zero) and that the port is used
at most once a cycle. It also checks that from every state the update queue
and the ring operation can drain.

Counts are two bits wide and the bank has two rows. Updates arrive at most one
a cycle into a queue of two, and one ring operation is outstanding at a time.
Only the packet count is modelled, because the byte count takes the same path.

Network rate model
------------------

The rate model runs all four lanes, 16 banks and both networks edge by edge
with the edge numbers of the lane pipeline table. Each lane is offered a header
in every cycle. The even bank is ``2a`` and the odd bank ``2b+1``, with ``a``
and ``b`` drawn independently and uniformly from 0 to 7. Every lookup hits in
one of its candidates with counting enabled, and the result links are always
ready. The model measures 19,000 cycles after 1,000 cycles of warm-up with
seed 1.

A credit that a request spends at edge 7 comes back to the lane at edge 12 at
the earliest and can be spent at edge 13. With one entry and every lookup on
the same pair of banks the model issues once every 6.02 cycles, which confirms
the six-edge loop.

====================================== ======== ======== ======= ======= =======
Setup                                  Rate     Reorder  Issue   Credit  Reorder
                                       (M/s)    buffer   queue   blocked blocked
                                                max      max
====================================== ======== ======== ======= ======= =======
One entry a bank and lane              490.6    9        8       65%     0%
Two entries                            910.8    16       8       31%     4.6%
Two entries, both candidates counting  914.2    16       8       31%     4.8%
Two entries, 32 reorder entries        921.3    27       8       35%     0%
Two entries, headers at 705 M/s        694.5    16       6       8%      below
                                                                         0.1%
====================================== ======== ======== ======= ======= =======

The rate is the slowest lane's, and the other columns give the largest value
of any lane. Blocked is the share of cycles in which the oldest waiting lookup
could not issue for want of a credit or a reorder buffer entry. The last row offers each header with probability one half, so its rate is the
offered rate. Across 100,000 cycles at that load the reorder buffer was full
in at most one cycle in 9,000. The shortest latency was 15 cycles in every
setup that was not saturated, and the longest seen at 705 M/s was 56 cycles.

With one entry a lane reaches about 490 M/s and misses the specification's
705 M/s. With two entries the slowest lane reaches about 910 M/s. The 16-entry
reorder buffer fills when the lanes are saturated and then costs about 1% of
the rate, which 32 entries would recover. At the specified rate it almost
never fills, so 16 entries are enough. The issue queue is full only when the
lanes are saturated.

The model stops with an error if a lane retires nothing or a lookup waits
more than 2,000 cycles. The self-test (``network_rate.py --check``) checks the
15-cycle latency of a single header, the six-edge loop and progress in the
nominal setup, and it must see the progress check fail with no credits.

Seeded faults
-------------

Each fault below is seeded into a copy of a model by the ``model`` target,
which fails unless the checker then reports an error. Every counterexample is
a case for the testbench.

=============================== =========================== ===================
Fault                           Error reported              Shortest trace
=============================== =========================== ===================
Lanes start with three credits  Credit overflow at the lane One lookup, one
                                                            grant
Stage takes a head again before Single owner invariant      One lookup, taken
its taken pulse arrives                                     twice
Retire of any complete entry    Result retired out of issue Two lookups, the
instead of the oldest                                       second completes
                                                            first
Candidate 1 bitmap overwrites   Wrong candidate's bitmap    One double hit,
candidate 0                                                 candidate 1 first
No forwarding from A to B       Ring read does not return   Update A and READ
                                the earlier updates         B on one row
Forwarding only after an update No update lost invariant    READ_CLEAR A and
                                                            update B on one row
=============================== =========================== ===================

The testbench cases follow from these traces:

1. Issue two lookups on one lane with both candidates of the second granted
   before the first lookup's even candidate, by loading that bank from another
   lane. The results must leave in header order.
2. Write one key into both candidates with different bitmaps and let either
   response arrive first. The result must carry candidate 0's bitmap.
3. Issue one lookup and check that each candidate gives exactly one response
   pulse, also when a stage takes from the same bank in consecutive cycles.
4. Hold a bank busy and issue three lookups to it from one lane. The third
   must wait until the first grant's credit has come back.
5. Let a counted hit enter the counter pipeline as operation A and a ring
   READ of the same row as operation B. The READ must include the hit.
6. Let a ring READ_CLEAR of a row enter as operation A and a counted hit of
   the same row as operation B. A following READ must return one packet.

Findings
--------

The models found no error in the protocol or the pipeline as specified. They
settled the following points, which the RTL must follow.

* Retire takes the oldest entry and only once it is complete. Read as the
  oldest of the complete entries, the pipeline table's wording for edge 15
  would retire out of order (fault 3 above).
* The taken pulse is registered, so a bank's head must not be offered in the
  cycle after a take. A bank then delivers at most one response every two
  cycles. Four saturated lanes offer each bank one request every two cycles,
  which is exactly that limit. At 705 M/s per lane the load is half of it.
* The merge alternates and each stage serves its banks round robin, so a
  response waits a bounded time. The rate model saw no stage or bank starve,
  and no lookup took longer than 66 cycles in any saturated setup.
* "Could overflow from what is already in flight" is taken to mean the
  response queue's occupancy, less a pop already signalled by a taken pulse,
  plus the one lookup granted in the previous cycle, which must be below four.
  The same rule holds for the counter queue, where every granted lookup counts
  as a possible hit because the hit is known only after the grant.
* The plan gives no depth for the counter queue. The rate model uses four,
  and with both candidates counting it cost no measurable rate.
* B forwards A's result whatever A's operation (update, READ or READ_CLEAR).
  Forwarding only after an update loses an update that follows a READ_CLEAR.

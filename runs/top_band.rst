Band hops, congestion and respin reserves
=========================================

Reports on the placed top and lane of commit 2ab1dc4, made with
``make hops-cls_top congestion-cls_top reserves-cls_lane reserves-cls_top``
at the slow corner with the placement's wire estimate.

Bus hops
--------

Each request hop runs from the lane's request pins to its branch's stage
registers, then from the stage to the queue registers of the farthest bank
on the branch. Lengths are Manhattan distances between centres::

    branch        lane (um)  bank (um)     to stage   from stage
    lane0 west           41         67     101.0 ps     164.6 ps
    lane0 east          328        433      79.3 ps      72.1 ps
    lane1 west          140        180     136.7 ps      86.1 ps
    lane1 east          238        311      88.0 ps      77.2 ps
    lane2 west          236        296      99.6 ps      91.5 ps
    lane2 east          142        216     145.1 ps     102.0 ps
    lane3 west          324        420      66.6 ps      90.1 ps
    lane3 east           45         81     312.7 ps     133.8 ps

Every hop meets timing with 66 ps or more. The bank-side hops of lane 0's
east branch and lane 3's west branch are 433 and 420 um long, over the
plan's 350 um. From lane 0's pins near x = 110 um to the bank queues near
x = 820 um, the two hops must cover about 710 um across and 100 um up, so no
stage position gives two hops of 350 um. The stage sits at 0.45 of the way
because the lane side has the smaller budget. This stays open in the
pending list, with its timing met.

Congestion
----------

Global routing of the placed top on M2 to M7 (signal) leaves 178 gcell edges
over capacity::

    Layer   Resource   Demand    Usage   Overflow edges
    M2      2935636    645622    21.99%   29
    M4      2854766    856693    30.01%  112
    M6      2673369    961666    35.97%   34
    Total  22168426   4630324    20.89%  178

All 135 congested regions lie between x = 804 and 826 um and y = 235 and 277
um, at the east end of column group 7, where the last bank's logic meets the
die edge. The tightest spot asks for 147% of what detailed routing can fill.
The rest of the band, including the middle cut that the review worried
about, has no overflow. The fix belongs to the next stage: widen the last
channel or move bank 15's region west before detailed routing.

Reserves for the metal-only change
----------------------------------

=========================================== ========= ======================
Path                                        Slack     Plan
=========================================== ========= ======================
Lane flags at edge 6, to the issue stage    +378 ps   at least 150 ps
Lane source port class ID, through the hash +53.8 ps  at least 150 ps
Lane destination port class ID, same        +55.7 ps  at least 150 ps
Top result valid and hit, lane to port      +17.9 ps  room for the tap's load
=========================================== ========= ======================

The class IDs of the two L4 fields reach the hash, the credit check and the
issue decision in one cycle, with 54 ps to spare against the 150 ps that
the plan asks for ahead of the forcing gates. That is a shortfall of about
95 ps, which needs an RTL change in the issue stage before RTL freeze (for
example deciding the bank credits from the hash one cycle later, in the
issue queue, at the cost of a cycle when the queue is bypassed). The result
ports have 17.9 ps, set by the lane's output register and its reset gate.
Both stay open in the pending list.

A trial on a scratch copy let a lookup bypass the issue queue only while
every bank has a credit, so that the hash fed registers alone. The worst
L4 class ID path then ended at the queue head's bank register with 36 ps,
and a repair pass with a 150 ps reserve on those paths was taken back by
the repair tool as worse than its start. The path shows why::

    class_id[2] (SDFHx1)  50 ps, then three buffers for a fanout of 18 (200 ps)
    AO32, FA used as XOR3, five XOR2 levels                          (375 ps)

The class ID registers drive the issue queue entries, the request register
and both hash trees. The next step is a copy of the two L4 class IDs and the
flags that drives the hash alone, in strong flops, which also serves the
plan's strong flop for the flags. The trial was not kept: the lane went
from +1.3 ps to -31.8 ps on unrelated paths and the reserve was not met.

A second trial kept the queue bypass as it is and gave the hash its own
copy of every class ID register. The paths from the copies then ended at
the admission tokens, through the issue decision, with 9 to 12 ps: the
issue decision, not the load, limits the reserve. Both changes together
are the next step. The lane placed at -36.1 ps and the top at -120.2 ps
(bank 14's counter, at the congested east end), so this trial was not kept
either.

Both changes, kept at commit e76b2f2: the paths from the L4 class ID copies keep
88.8 and 85.1 ps, to the queue head's bank register and the request row.
That is 31 to 35 ps more than the base had, and still 61 ps short of the
150 ps. The lane places at -12.2 ps (its worst path is again the node memory
into the level-three compare) and the top at +4.8 ps, with 26.6 ps on the
result ports. The rest of the reserve must come from the hash trees
themselves, which the next step splits so that the two L4 fields enter
last.

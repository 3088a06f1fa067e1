First synthesis of both levels
==============================

Run at commit 3aee4ea with ``make synth-cls_lane synth-cls_top``, slow
corner, RVT, LVT and SLVT cells, registers kept as written, clock gates
inferred. The lane's fanout was changed only in a scratch copy of the RTL
for the sweep.

Lane size against the fanout
----------------------------

======= ======== =========
FANOUT  Cells    Registers
======= ======== =========
4       21,780   8,423
5       25,633   10,087
6       30,272   12,087
7       37,206   14,423
======= ======== =========

The specification estimates 60,000 cells a lane and sets the size through
the fanout, 4 to 7. Even 7 gives 37,206 cells, so the fanout stays at 7, the
value nearest the estimate. Scan, repair and spares bring the placed lane to
42,941 cells. Most of the gap to the estimate is the search: the level-one
and level-two keys are 7,680 flops with a clock-gated load and no mux, which
the estimate did not foresee.

Top size
--------

The top synthesizes to 80,035 cells (25,308 registers) against an estimate
of 35,000 in the statement of work and 44,000 in the implementation plan,
and against the locked limit of 70,000. The sign-off size check allows 1.5
times the limit (105,000 logic cells), and the machine's sign-off capacity
is about 110,000 cells a level, so the top fits both. The bank queues hold
11,648 of the registers: every entry keeps the 64-bit key, because the tag
compare needs it after the grant.

========= ========= ============ ===================== ==================
Level     Estimate  Synthesized  Locked limit (x 1.5)  Machine capacity
========= ========= ============ ===================== ==================
cls_lane  60,000    37,206       120,000 (180,000)     about 110,000
cls_top   35,000    80,035       70,000 (105,000)      about 110,000
========= ========= ============ ===================== ==================

Not done here: a smaller bank entry (for example a key held once per lane
with the tag compared later) would cut the top by about 8,000 flops, but
changes the bank pipeline and is left for a reviewed change.

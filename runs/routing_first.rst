First routing of both levels
============================

These runs took both levels from placement through scan stitching, the clock
tree, global and detailed routing and a routed repair to GDS, and made the
first whole sign-off runs. Slack is at the slow corner with 5% derates and
20 ps of setup uncertainty.

Lane
----

The first lane through the clock tree missed setup by 61 ps on 1,226
endpoints, almost all of them from the response pins into the reorder
buffer. The reorder buffer's registers were clocked up to 50 ps ahead of the
mean arrival that port budgets count from, and the tag decode behind the pins
took 190 ps of the 219 ps that the 470 ps input budget leaves. The responses
are now registered at the pins (latency 16 cycles, the specification's
limit). The result registers then missed by 40 ps behind clock gates whose
enable comes from ``res_ready`` late in the cycle, and synthesis now gives
them multiplexers instead.

The first detailed route stopped on 4,168 memory pins off their tracks, since
the memories were placed at exact coordinates; ``place_macro`` now puts them
on the M4 tracks. After that the lane routed with no rule violation in
about 10 s of detailed routing.

The first whole sign-off run of the lane (36 minutes) failed on these items,
each of which has been dealt with since:

=============== =========================================== ====================================
Check           Report                                      Fix
=============== =========================================== ====================================
gatesim         ``one_rsp_taker`` assertion on every run    Assertions armed only after a reset;
                and seed                                    bench checks held until the first
                                                            reset takes hold
clocks          80.8 ps clock slew at 40 pins, typical      Each memory clock pin gets its own
                corner (limit 60)                           buffer beside the nearest leaf
structure       8 scan outputs with two drivers             Stitching removes the RTL's constant
equiv, rtl      scan outputs and next states differ         Scan listed under ``[[inserted]]``
ir              1.025% on VSS (limit 1%)                    M6 straps restored north of the
                                                            memories, run again
slack           -21.9 ps setup                              Open, see below
=============== =========================================== ====================================

Lines and branches were 99.6% and 97.7% covered, mutants 29 of 30 and 18 of
20, and DRC, LVS, grid, routing, crossings and the bench passed.

The second whole run, on the lane at commit 059468a (32 minutes with four
jobs), failed only two checks::

    FAIL  gatesim      0 of 22 items passed
        fail synth/test=workload: ... Assertion failed in
        cls_tb.dut.g_bank[4].u_bank.taken_from_queue
    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.00984 ns (at least 0),
        g_field[3].u_search.u_node_mem.u_ram/rd_out[34] to
        g_field[3].u_search.hash_id[3]; 40 of 33535 endpoints miss
    SIGNOFF FAIL cls_lane (not signed off): 25 passed

DRC, LVS, the static drop (0.956% against 1%), clocks (31 ps of slew),
electrical, equivalence, crossings, coverage (100% of lines and branches)
and mutants (29 of 30, 18 of 20) passed. The assertion fired at power-up in
the top's RTL, which the lane's bench surrounds: a bank's reset pipeline
started with random values and armed its checks for a cycle while the
response stages were still random. The assertions now wait for 15 cycles of
reset.

The lane as it stands:

=========================== ==========================
Figure                      Value
=========================== ==========================
Setup after routed repair   -24.2 ps, TNS -1.15 ns
Hold after routed repair    +8.5 ps
Router violations           0
Unrouted nets               0
Clock latency, slow         256 to 292 ps, placement estimate
Spare share and spread      2.10%, farthest point 10.9 um
Layout targets              7 of 7 met
Equivalence, final netlist  EQUIVALENT
=========================== ==========================

The remaining setup misses are spread over the level-one compare into the
node select, the node memory into the class ID registers, ``res_ready`` into
the result registers and the node address; more rounds of routed repair gain
nothing.

Top
---

Global routing after the clock tree first gave a worst setup slack of -603 ps
(-734 ns total). The strip between the lanes and the band carries every
branch of the request and response buses; 15,467 gcells there were over
capacity, mostly between x = 300 and 600 um, and nets detoured by hundreds of
microns on the lower layers. The router's repair then buffered 131,048 nets
for coupling into and over the lanes, which sign-off does not time. Two
changes followed: the lane keeps its own wires off M6 north of its memories,
so that the top's buses can run over the lanes there, and every stage now
aims at table-based timing without the cures for switching neighbours. The
repair after global routing then inserted 4,715 buffers, and the gcells over
capacity fell to about 12,000 with 21,000 tracks of excess.

The top's clock tree balances the lanes' clock pins with the insertion delay
that their views give, so the top's registers are clocked about 630 ps after
the clock pin. The link ports pass straight through the top to the lanes,
and between the top's mean arrival and a lane's registers the 5% clock
derates take about 60 ps that the lanes' own port budgets do not allow for.
After the clock tree the links missed by up to 87 ps (``res<L>_ready``) and
63 ps (header inputs).

The first whole sign-off run of the top read the layout at commit 6c3768c
with its 10,004 router violations, on two jobs. After 70 minutes it had
reported these checks; DRC, the drop, power, the clock checks, mutants and
gate-level simulation were still running when the record was written::

    PASS  lock, design, size, equiv, crossings, placement, rtl, grid,
          coverage (7 of 7), bench (15 of 15), corners, macros (15 of 15)
    FAIL  structure    fail drivers: 8 nets with drivers that can fight:
                       scan_out[0] ... scan_out[7]
    FAIL  lvs          fail shorts: 341 shorts; fail opens: 1 of 132137 nets
    FAIL  electrical   fail slew/func/SS: 229 pins over; worst 0.5039 ns
                       (at most 0.32)
    FAIL  parasitics   1 of 131952 loaded nets have no or partial
                       parasitics: _013427_
    FAIL  slack        fail setup/func/SS: -0.1476 ns, res1_ready to
                       u_lane1/res_ready; 1073 of 65863 endpoints miss
                       fail hold/func/SS: -0.010532 ns, g_bank[9] entry to
                       entry (scan input)
                       fail min_period/func/SS: -0.012795 ns, u_lane0/clk

Equivalence of the top's final netlist with the RTL passed in the run and in
the project's own check, as did the crossings with their entries.

Flat timing
-----------

``make flat`` linked the top's and the four lanes' final netlists from the
sign-off runs (302,000 cells), read each lane's SPEF on its instance, and
timed each mode at the slow and fast corners in a session of its own
(74 s in all)::

    mode   corner      setup       hold   top regs  lane pins  lane regs
    func   fast         17.6      -12.0      412.2      279.7      422.5
    func   slow       -147.5      -10.6      629.0      404.6      636.4
    shift  fast        570.1      -12.0      412.2      279.7      422.5
    shift  slow        407.8      -10.6      629.0      404.6      636.4

The last three columns are mean clock arrivals in ps. The lanes' registers
are clocked within 8 ps of the top's on average, so the tree did allow for
the lanes' insertion delay, but at 630 ps behind the pin. The worst setup
path runs from ``res1_ready`` into lane 1's result logic (-147.5 ps), and the
worst hold path between two entry registers of bank 9, which the top's
layout leaves unrepaired after routing. The check failed for these and for
eight of lane 3's scan output nets, which the top's SPEF did not annotate:
the stitching left a net named after the port ``scan_out[k]`` beside the
port's own, which the sign-off structure check also reported as fighting
drivers. Stitching now renames that net; the top has not been rebuilt with
it yet.

Port reference, clock buffer supply and the lane's last misses
==============================================================

This pass starts from the layouts of dc2f15d, where the lane failed only its
static IR drop (1.45% against 1%) and the top missed setup by 92.1 ps on the
result link. Slack is at the slow corner and hold at the fast corner, with
5% derates and the constraints' uncertainty. Sign-off runs are named by their
output folder under ``build/signoff/``.

Port budgets read before the wires
----------------------------------

The constraints count port budgets from the register whose clock arrives
nearest the mean, and pick it when they are read. Every stage read them right
after loading its database, before any parasitics were annotated, so the pick
was made on arrival times without wires. On the top of dc2f15d, timed on
sign-off's extraction, the picked register was clocked 30 ps ahead of the
mean at the slow corner, and the flow read the result outputs at -84.7 ps
where sign-off read -8.3 ps. The repair worked on the outputs and left the
result link's ``ready`` inputs, sign-off's worst paths, as they were.

``time_on_wires`` in ``flow/common.tcl`` reads the constraints again once the
placement or routing estimates or the extraction are in place, and
``extract_routed_wires`` ends with it, so the tree, global routing, routed
repair, final and respin stages all time the ports from the register that
sign-off would pick. With both corners loaded the pick is one register for
both; on the lane it lies within 0.2 ps of each corner's mean.

====================================== ============ ============
Top, sign-off slack group              dc2f15d      top-r13
====================================== ============ ============
Setup, worst                           -92.1 ps     -90.4 ps
Setup, endpoints missing               733          527
Setup, total                           -9.27 ns     -6.55 ns
Hold, worst                            +6.5 ps      -3.0 ps
Flow's routed worst, same layout       -84.2 ps     -87.3 ps
                                       (outputs)    (res3_ready)
====================================== ============ ============

The flow now names the same worst path as sign-off. Hold at the top now
misses by 3.0 ps on two ``res1_ready`` endpoints, where the flow read
+2.4 ps.

Clock buffers on weak rail stretches
------------------------------------

The lane's drop of 1.45% sat at a BUFx16f clock buffer at the west end of a
row between node memories 6 and 7, 3.5 um from the only point where that row
meets the M5 straps. The next worst point, 1.0%, was the tree's root buffer in
the same kind of row between memories 1 and 2. A clock buffer draws about a
hundred times a register's supply current (37 uW against 0.3 uW in the power
figures of sign-off's run), and outside the memory rows the worst drop was
0.5%.

``flow/clock_feed.tcl`` finds each net's rail vias and, after the tree and
after the repair, moves every clock buffer that stands outside the stretches
fed from two vias at strap pitch, or within 1.35 um of a single via, to the
nearest fed site, held there for legalization. On the lane 49 of 465 clock
buffers moved. The drop fell from 1.45% to 0.61% (lane-r13), and setup and
hold still passed the flow.

The lane's last misses
----------------------

On the lane of the two fixes above, sign-off's slack group failed by 1.3 ps
on three inputs (``cfg_in_op[1]``, ``rsp_a_tag[3]``, ``cfg_in_data[59]``)
that the flow had met by 0.3 to 0.6 ps on its own extraction. Three attempts:

========================================= ============= =========================
Attempt                                   Sign-off      Kept
========================================= ============= =========================
Routed repair closes every end in reach,  -2.6 ps,      no: the repair padded 366
more rounds (lane-r14)                    9 endpoints   ends for hold beyond the
                                                        margin
Same, with 5 ps of routed setup margin    -2.6 ps,      no: the repair's log was
(lane-r15)                                9 endpoints   the same line for line
Final stage swaps the slowest cell of     +1.7 ps,      yes
each path within 5 ps to a faster flavor  hold +10.2 ps
(lane-r16)
========================================= ============= =========================

``flow/flavor_swap.tcl`` swapped 92 cells (R to L, L to SL; the flavors share
their layout) and took none back, since hold at the fast corner kept its 8 ps
margin on every swapped cell's paths.

The flow itself still reads the lane's result outputs at -15.5 ps, which
sign-off meets. With sign-off's extraction the flow reads -12.2 ps: timed at
both corners at once, it takes one reference register, whose clock shares
9.8 ps of reconvergence credit with the read pointer copies, against 16.6 ps
for the register of a slow-corner session (-5.3 ps). The remaining 7 ps lie
between the two timers. This is listed as ``routed_setup_cls_lane``.

The top's south links
---------------------

Timed in the layout tool on sign-off's slow extraction of top-r13, the top's
misses fall into the links on the lanes' south edges. The tool reads the
outputs some 30 ps worse than sign-off, but the classes are the same.

================================ ========= ========== ==================
Class                            Endpoints Worst      Direction
================================ ========= ========== ==================
Result outputs (class, ports,    484       -43.4 ps   lane to port
flags, valid, hit)
Header inputs                    498       -34.1 ps   port to lane
Result ``ready``                 4         -90.0 ps   port to lane
North pins and the band          35        -34.0 ps   mixed
================================ ========= ========== ==================

Both directions miss, so no shift of the lanes' clock mends them. The lane's
budgets were derived with the derate on the lane's own tree only (about
250 ps to its registers). At the top the crossing also carries the derate on
the top's tree to the lane's pin (285 ps at the slow corner) and on the
reference register's clock (521 ps), and sign-off gives an input port no
reconvergence credit against the register that its budget counts from. That
takes about 40 ps from every south crossing, of which the lane sees 12 ps.
At the fast corner the same share, and lane registers clocked 30 ps after the
reference there against 10 ps at the slow corner, make the top pad each
``ready`` input with a hold buffer: on lane 3 a BUFx4 ahead of the BUFx2
port buffer, 80 ps together at the slow corner, where the path misses by
90.4 ps.

Budgets re-derived with that share (headers 370 ps, results 500 to 510 ps,
and a minimum of -38 ps on the inputs) would leave the header inputs no
window inside the lane, because their short and long paths share the input
net that hold padding goes on. So the budgets were not changed. What would
help is less derated clock on both sides of the crossing: the trunk of the
tree shared by the lanes' pins and the top's registers, which ``clock_trunk``
tried and left off (gated branches 40 to 80 ps late), or a boundary where
these links are registered at the top. Both remain open, listed under
``cls_top:slack``.

The top on the signed-off lane
------------------------------

The top was laid out again on the lane of ec830a0, with the final stage's
flavor swaps (50 cells swapped, 165 swaps taken back for hold). Its whole
sign-off run was stopped by the machine's memory limit during DRC, after 15
groups had reported (lock, design, size, structure, equiv, rtl, placement,
lvs, electrical, parasitics, slack and corners passed or were open as
below); the remaining groups were run on their own.

====================================== ============ ============
Top, sign-off                          top-r13      ec830a0
====================================== ============ ============
Setup, worst (``ready`` inputs)        -90.4 ps     -75.3 ps
Setup, endpoints missing               527          240
Setup, total                           -6.55 ns     -1.43 ns
Output setup, worst                    not read     -13.0 ps,
                                                    57 endpoints
Hold, worst                            -3.0 ps      -1.9 ps
Flat setup and hold                    not run      -85.7 ps,
                                                    +4.4 ps
====================================== ============ ============

Run on their own, grid, crossings, power, macros, routing, IR (1.16% at
545 mW), exceptions, constraints, clocks and the SDC passed. The goals group
failed in that run only because a run of some groups measures no bench or
area figures, and its DRC run had not finished when this was written.

The band's lowest cell now stands 12.69 um from the lanes, against 12 um,
because the first three rows of the band row hold no logic on this layout
(listed as ``channel_widths``).

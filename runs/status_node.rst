Status node, band row and channel: the top of 8303480
=====================================================

Three layouts of the top on the lane of 539f176, each followed by revision
1's metal-only stage on its routed database. Slack is the layout tool's, on
its own extraction, from the stage's report (``12_respin_report.txt``),
unless named as sign-off's.

Status node
-----------

Revision 1 taps each lane's result link beside the lane's result pins in
the south margin, carries the misses to a sticky flop beside the status
node, decodes the clear there from the node's own decode of the chain
register ahead of it, and reads the bit into the node's reply.

====================================== =========== =========== ===========
Status node                            free        band edge   south margin
====================================== =========== =========== ===========
Layout                                 539f176     (trial)     8303480
Node's data bit 1 register, um         (285, 186)  (427, 198)  (422, 3)
Tap flops to sticky flop               -116.4 ps   -132.3 ps   +113.1 ps
Clear and reset to sticky flop         +10.5 ps    -132.0 ps   +268.2 ps
Sticky flop to status read data        +346.9 ps   +345.8 ps   +459.6 ps
Spares used                            44          44          40
Longest touched wire                   245.3 um    (not read)  131.0 um
Router violations after the reroute    0           4, stopped  0 (1 round)
====================================== =========== =========== ===========

- Free (539f176). The placer put the node above lane 1, 143 um west of
  the middle, and lane 3's carry ran through five spare buffers over about
  650 um.
- Band edge. A region of 20 x 5.4 um in the middle of the band's merge
  row. The carries then climbed the channel between lanes 1 and 2 to the
  sticky flop (lanes 0 and 1: a BUFx4 driving 22 fF, 110 ps, then a NOR2x1,
  115 ps), and the clear's decode nets were driven by single-strength
  inverters with 14 to 20 fF of load (113 and 107 ps). This layout was
  not kept, and had only a slack and electrical run of sign-off (setup
  -33.6 ps, 106 endpoints).
- South margin (8303480). A region of 30 x 4.1 um in the middle of the
  south margin, in the rows below the lanes' halos, beside the spares that
  the plan reserves for the sticky flop. The carries stay in the margin and
  the clear, the read and the sticky flop lie within 8 um of the node. The
  paths from the chain register ahead of the node keep 250 ps of setup
  slack in the base (``setup_reserves``), for the clear's spare gates.

In the band-edge trial and on 8303480 the router left four violations
after the reroute (ties and an open on ``hdr0_dst_ip`` nets beside a carry
buffer, which it had ripped up as neighbours); the trial's stage stopped
there, at extraction. The stage now destroys the wires of the nets in the
router's report and routes again, up to two more rounds; one round cleared
them in the trial and on 8303480 (20eb8e2). The trial's figures above come
from its second run, with that round. The lane's respin routes clean at
once and is unchanged by it (same DEF).

On 8303480 the base-layer XOR of the top is empty (254 s) and the scan
flush passes the respin's 9 chains at the top and 8 in the lane.

Band row and channel
--------------------

Each merge now keeps to the lowest ten rows of the band's merge row (36%
full), so the band's logic begins on its first row, 11.88 um north of the
lanes. The channel check counted only named registers as the band's logic,
and so missed the merges' unnamed gates: it read 13.77 um on 539f176 and
12.69 um on a layout with the merges on the lowest rows. It now also takes
every cell that the band's placement regions held, from the list that the
placement stage writes, and counts buffers and inverters as repeaters,
which the channel may hold. On 8303480::

    PASS channels: between lanes 11.664, 11.664, 11.664 um, lanes to the
    band's lowest logic cell 11.340 um (54 repeaters of the band below it)

The 54 repeaters are the merges' inverters that drive the lanes' response
pins, which the repair moved beside those pins once the regions were
released. The bad case of the check now has a NAND2 listed in a merge
region (measured, 17.75 um), an inverter below it (counted as a repeater)
and a cell of the status node (ignored).

The top of 8303480
------------------

Sign-off's slack and electrical groups (``--only``) on the layout::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        34 of 36 items passed
          setup/func/SS: -0.028844 ns, res0_ready to u_lane0/res_ready;
          23 of 66005 endpoints miss, by 0.1404 ns in all
          min_period/func/SS: -0.009967 ns, u_lane0/clk

Grouped::

    4  -28.8 ps  u_laneN/res_ready       <- resN_ready
    1  -17.7 ps  g_lane[2].u_req_west.key[47] <- u_lane2/req_key[47]
   17   -2.2 ps  u_laneN/hdr_*           <- hdrN_*
    1   -0.7 ps  g_lane[0].g_parity[0].u_rsp_east.ports[34] <- g_bank[14]

The request key output of lane 2 drives 19 fF and then three
single-strength buffers; the flow's own timing reads it at -20.0 ps, and
its routed repair stopped there because further steps cost more area than
its price allows. Hold is met at +3.9 ps. Flat timing (``make flat`` on
sign-off's extraction of this top and the lane's whole run): setup -45.3 ps
at the slow corner, hold +3.9 ps at the fast corner (539f176: -50.7 and
+3.4 ps). Mean clock arrivals at the slow corner: top registers 585.2 ps,
lanes' pins 328.0 ps, lanes' registers 592.1 ps.

The lanes' minimum period
-------------------------

The top's slack group also fails ``min_period`` at the lanes' clock pins by
9.967 ps. The lane's timing views carry a minimum period of 718.967 ps,
which ``write_timing_model`` takes from the worst register path of the lane
in the layout tool's timing: -9.97 ps at the slow corner, from field 4's
node memory read to its class ID register (``rd_out[98]`` through 12
gates). Sign-off's own timing of the lane of 539f176 meets that register
with +0.7 ps, on another input of the same gates (``rd_out[130]``), and
meets the lane with +0.2 ps. Probes of the layout tool's timing on the same
layout, at the slow corner:

=============================================== ===========
Lane of 539f176, class ID register of field 4   Slack
=============================================== ===========
Flow's extraction (the views' source)           -9.97 ps
Sign-off's extraction                           -6.97 ps
Sign-off's extraction, sign-off aim off         -6.79 ps
Sign-off's slack group                          +0.7 ps
=============================================== ===========

On sign-off's extraction the same AO331x1 arc reads 40.3 ps in the layout
tool against 36.2 ps in sign-off, so the gap lies in the timers, not the
wires. Closing it takes about 10 ps more on the lane's node-memory loop in
the layout tool's timing (the memory's address path misses there too,
``routed_setup_cls_lane``).

One trial, in a separate build of the lane at 1a16a76, bounded the paths
from the node memories and from the level-three value registers (the
loop's two halves) by the period less 15 ps, and left the bounds out of the
views. It made the loop worse: the views' minimum period rose from 718.97
to 724.38 ps, and the routed repair's worst from -28.7 to -45.9 ps (-60.2
ps after the tree, bounds included). It was not kept, and the trial lane had
no sign-off run.

Sign-off of the top of 8303480, at 66ab490
------------------------------------------

The machine was replaced, so every layout was built again from commit
66ab490 in a clean-checkout run of ``make ci`` (31 min). The top's flow gave
the same figures as on 8303480 (routed repair -39.74 ps setup, +5.33 ps
hold, 0 router violations), and so did the lane's.

The top's whole run (``signoff run signoff/cls_top.toml -j 3 --record``)
was stopped once DRC was the only long group left. The deck splits the
top's GDS into 516 windows, each checked on one thread; the first 24 took
5.7 minutes each on average (up to 22), so the deck would need about 49
hours of one core, 16 hours at the run's three jobs. The other groups were
then run with ``--only`` into a folder of their own. Together::

    PASS  lock, design, size, structure, crossings, equiv, placement, rtl,
          grid, power, lvs, electrical, parasitics, corners, bench,
          coverage                                       (whole run)
    PASS  ir (1.11%, 7.79 mV), macros, exceptions, clocks, constrained,
          sdc, routing, gatesim                          (--only run)
    OPEN  slack        34 of 36 items passed
          setup/func/SS: -0.028844 ns, res0_ready to u_lane0/res_ready;
          23 of 66005 endpoints miss, by 0.1404 ns in all
          min_period/func/SS: -0.009967 ns, u_lane0/clk
    not run: drc

The ``--only`` run also passed mutants (27 of 30 and 18 of 20 caught; the
survivors are the status node's request check and a lane-select address
bit, both listed in run record Mutants), levels and faults. Its goals group
could not judge, since the lane's rate and latency come from the bench and
the die area from placement, which that run did not include; a third run
of bench, placement and goals (``--only``) passes all three: 741 M/s on the slowest lane, 16 cycles, and a die of
255,160 um2 against at most 258,500.

The slack group reads the same as the earlier slack and electrical run on
this layout. The worst path, grouped by clock:

======================================= ============
res0_ready to u_lane0/res_ready         ps
======================================= ============
Reference register's clock, late        593.2
Input delay (port budget)               460.0
Port buffer and wire                    26.3
Lane's clock pin, early                 288.5
Uncertainty                             -20.0
Lane's setup arc at res_ready           -73.2 (data may arrive after the pin's edge)
Slack                                   -28.8
======================================= ============

The reference register is clocked through 15 buffers and a clock
gate, the lane's pin through 8, and only the first six are shared, with no
reconvergence credit for a port, so about 44 ps of the period go to the
5% derates.

Flat timing (``make flat`` on the two whole runs' extractions at 66ab490):
setup -45.3 ps at the slow corner, hold +3.9 ps at the fast corner, as on
8303480.

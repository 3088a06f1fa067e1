Lane views, hold trim and routed sizing: the top of 7d44364
===========================================================

The top of 8303480 missed setup in sign-off on four classes of path: the
lanes' minimum period (-10.0 ps), the result link's ``res_ready`` (-28.8
ps), one request key output of lane 2 (-17.7 ps) and 17 header inputs (-2.2
ps). This record covers the fixes of the first three classes that are not
the result link, what they did to the top, and two clock-tree trials that
were not kept. Slack is sign-off's (``signoff run --only slack,electrical``)
unless named as the layout tool's.

The lanes' minimum period
-------------------------

The lane's timing views give the top a minimum period from the lane's worst
register path in the layout tool's own timing, where the node-memory read
of field 1 into its class ID registers missed by 13.7 ps after the changes
below. The path is a memory read of 240 ps and thirteen gates, all SLVT once
the flavor swaps were done, into an RVT scan flop with 28 to 38 ps of setup.
Two causes were fixed:

- The final stage's flavor swaps changed one cell of each path a round, in
  five rounds, so the loop's eighteen gates were never all swapped. The
  swaps now run up to 30 rounds, and the capturing register is tried last,
  after every gate, with its own hold checked at the data input.
- The node memories were clocked beside their nearest leaf buffer, and with
  their large clock pin that put them 49 ps after the class ID registers
  that they feed. Their own inputs kept 58 to 89 ps of setup, so each memory
  now takes its clock from the net one level above that leaf
  (``memory_clock_lift``).

========================================== ========= ========== ==========
Lane, slow corner                          66ab490   30 rounds  7d44364
========================================== ========= ========== ==========
Views' minimum period                      718.97    712.20     703.29
Flavor swaps (taken back for hold)         162 (0)   301 (209)  279 (0)
Routed repair, worst setup (layout tool)   -28.7     -31.0      -30.1
Routed repair, worst hold (layout tool)    +8.3      +1.7       +6.9
Sign-off setup and hold                    +0.2/+8.1 (not run)  +3.7/+6.8
========================================== ========= ========== ==========

The middle column also carries the header budget and output loads below,
which are in 7d44364 as well. Sign-off's slack and electrical groups on the
lane of 7d44364 pass, and the top reads no minimum period miss any more.

Header inputs and request outputs
---------------------------------

The top of 8303480 read the header inputs 12.8 ps worse than the lane's
own slack at its 370 ps budget, so the lane's header inputs now get 385.
Lane 2's request key pin drove 19.5 fF of wire at the top at 132 ps of
slew, since the lane sized its output drivers for the 4 fF of its default
load. The north outputs, request and configuration, are now sized for
20 fF; the lane's own request outputs keep more than 60 ps of setup at that
load. Neither class misses on the top of 7d44364.

Band responses behind hold buffers
----------------------------------

The top rebuilt on the lane of 7d44364 missed setup on 76 endpoints,
-0.978 ns in all, most of them band response registers and the lanes'
response pins::

    -52.9 ps  u_lane2/res_ready            <- res2_ready
    -49.1 ps  g_lane[0].g_parity[0].u_rsp_east.ports[43] <- g_bank[14] response entry
    -42.5 ps  g_lane[3].g_parity[1].u_rsp_west.hit       <- g_bank[11].queued[0]

The band paths ran through chains of up to eight hold buffers (111 to
162 ps at the slow corner) in front of the capturing register, while the
same registers kept 60 to 150 ps of hold slack at the fast corner. The
repair had put 9,106 hold buffers in after the clock tree and 6,502 at
global routing, on estimated wires, and nothing takes them out once routing
has shown that they are not needed.

The routed repair stage now begins by naming every hold buffer on the paths
within 30 ps of a setup miss and taking out each one whose worst hold path
at both corners keeps the hold margin and 3 ps more without its delay
(``trim_hold_buffers`` in ``flow/eco_edits.tcl``). The nets are routed again
before the repair runs. On the top of 7d44364 it took out 651 buffers and
kept 41, and the router left no violation after two extra rounds.

Lane pins behind weak buffers
-----------------------------

After the trim, seven paths from the band's response registers into the
lanes' response pins still missed by up to 43.4 ps, through chains of BUFx2
and BUFx3 that drive 18 to 25 fF at 100 to 140 ps of slew. The routed
repair leaves paths that end at a block's pin as they stand. The stage now
ends by upsizing each buffer and inverter that drives more than 8 fF on the
paths within 10 ps of a miss, one size up and only where hold keeps its
margin, then legalizes those cells with every other cell held and routes
their nets again (``upsize_late_drivers``). The worst of these paths went
from -45.4 to +83.5 ps in the layout tool.

Results
-------

=========================================== ============ ============ ============ ============
Top, sign-off, slow corner                  8303480      7d44364      hold trim    trim, sizing
=========================================== ============ ============ ============ ============
Worst setup at registers and lane pins      -28.8        -52.9        -43.4        -37.8
Ends missing there, total (ns)              23, -0.140   70, -0.978   15, -0.276   5, -0.091
Worst setup at the result outputs           met          -1.3         -1.7         -6.1
Ends missing there, total (ns)              0            6, -0.003    2, -0.002    35, -0.062
Worst hold, fast corner                     +3.9         -2.0         -2.4         -2.4
Lanes' minimum period                       -10.0        met          met          met
=========================================== ============ ============ ============ ============

The first column is the top of 8303480 on the lane of 539f176, the others
the top rebuilt on the lane of 7d44364 and then its routed repair stage
with each edit added. What is left is the result link alone::

    -37.8 ps  u_lane2/res_ready  <- res2_ready      (-26.7, -20.3, -6.6 on the other lanes)
     -6.1 ps  res3_ports[27]     <- u_lane3/res_ports[27]   (35 result outputs)
     -2.4 ps  hold at the fast corner, res3_ready into lane 3
     -0.0 ps  u_lane0/rsp_b_ports[7] <- its response register

Both directions of the link got worse on the new lane. Its clock paths are
shorter (the views' latest clock path fell from 278 to 249 ps at the top's
clock slew, mostly from the memories' earlier clock), so the top's tree,
which balances its own registers against the lanes' pins plus that path,
now clocks the register that the link's budgets count from at 533 ps
instead of 593 ps, while the lanes' pins moved only from 288 to 266 ps. The
result registers inside the lane kept their clock, so the outputs lost the
difference. On ``res_ready`` the earlier reference would have helped setup,
but it took hold at the fast corner below zero, and the top's repair put
three hold buffers (49 ps) on each ready port. The ready flops in the lane
both capture ``res_ready`` and launch the outputs, so no skew of their clock
helps one side without costing the other.

Trials not kept
---------------

Two trials aimed at the depth of the clock trees, since every crossing
between the levels loses about a tenth of its clock latency to the 5%
derates. Each was judged at the clock tree and was not routed to sign-off.

- The lane's clock pin on the middle of its south edge, beside the header
  and result links. The lane's tree came to 234 to 262 ps (251.6 to
  278.5 ps from the north edge), but the top's tree still reached the lanes'
  pins at 270.5 ps (288.2 ps) and its own registers at 535.4 ps
  (544.5 ps), since the tree builder balances the top's registers against
  the lanes' pins plus the lanes' own insertion. The lane's routed repair
  ended at -45.4 ps and its views' minimum period at 719.0 ps.
- SLVT clock buffers in the lane, with clusters of 30 sinks in 50 um. The
  tree came to 211.3 to 238.5 ps at the tree stage, but the views' latest
  clock path fell by only 9 ps (241.8 to 233.1 ps at the smallest slews),
  and the views' minimum period rose to 714.3 ps. Clusters of 40 in 60 um
  with BUFx24 gave 219.3 to 246.4 ps.

Sign-off of the top of 940c945
------------------------------

The whole run (``signoff run signoff/cls_top.toml -j 12 --record`` at
commit e217d15, on the top of 940c945 with the lane of 7d44364) took
72 minutes on 12 cores and ended::

    PASS  drc          3 of 3 items passed, 4188 s
            note: 259244 markers lie in 13 rules that stock blocks break
            too, and are not judged
    SIGNOFF OPEN cls_top (not signed off): 29 passed; open: slack;
    not applicable: frozen, antenna, rebuilt, record

Every group but slack passed, DRC included: the deck checked 516 sampled
windows of 10 um in about ten minutes of wall time, where the earlier
estimate of 49 core-hours had come from a machine that other runs shared.
Slack missed only as listed (setup -37.8 ps on ``res2_ready``, 5 endpoints;
result outputs -6.1 ps, 35 endpoints; hold -2.4 ps on ``res3_ready`` at the
fast corner in both modes). Its figures are in ``runs/signoff.csv``: IR
1.13% at 545.3 mW, 89,545 synthesized cells, 2.53 m of signal wire.

Earlier runs in parts
~~~~~~~~~~~~~~~~~~~~~

A run of every group but DRC and mutants (``--only``, at commit 3777a43)
passed lock, design, size, structure, equiv, crossings, grid, bench, rtl,
placement, coverage, parasitics, electrical, corners, LVS, macros and power,
and left slack open as in the table above. The machine's memory limit then
stopped it, while a clean-checkout CI run shared the machine. Two more
``--only`` runs passed routing and IR (1.13%, 7.9 mV at 545 mW); their
exceptions, clocks, constrained, SDC, levels, faults, goals and gatesim
groups had not ended when this record was written. Flat timing (``make flat`` on
that run's extraction and the lane's whole run) reads setup -50.9 ps at the
slow corner, from ``res2_ready`` into lane 2's ready copies, and hold
+3.7 ps at the fast corner. Mean clock arrivals at the slow corner: top
registers 527.2 ps, lanes' pins 311.1 ps, lanes' registers 543.7 ps.

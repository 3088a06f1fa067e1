Metal-only respin on the routed bases
=====================================

On the base of fdd894e
----------------------

Revision 1 of the top of fdd894e, the base of 940c945 with the decode and
ports stages (run record Register map decode as a change to the routed
top), built by the metal-only stage of fdd894e; the lane's revision 1 is
that of cad2c55. The stage now takes each tap's ``ready`` at the lane's pin,
after the input's hold buffers, and the NOR2 on ``hit`` and the NAND2 on
``valid`` from the free spares nearest those pins. It touched 79 nets
(longest wire 203.8 um) with no router violation and no unrouted net, and
its worst new path reads +39.2 ps (tap flop of lane 2) in the layout tool.
The base-layer XOR is empty (``make xor-cls_top``, 285 s), the scan flush
passes on 9 chains, and the project's two-step equivalence of the top's
revision 1 ends EQUIVALENT at both steps, all with the files of fdd894e.

The top's whole sign-off run, alone on 12 cores but for the XOR and the
scan flush in its first six minutes, took 62 minutes and ends SIGNOFF OPEN with
30 groups passed and only slack open on its listed row. DRC (516 sampled
windows), LVS, frozen, electrical, IR (1.13%, 7.9 mV at 544.7 mW), routing, clocks, SDC,
faults, levels and gatesim pass, and mutants 27 of 30 and 19 of 20 are
caught (survivors 13, 24, 25 and 105). The taps read:

====== =========== ========== ==========
Lane   Setup, SS   Hold, SS   Hold, FF
====== =========== ========== ==========
0      +39.5 ps    -2.6 ps    -11.5 ps
1      +65.8 ps    -34.1 ps   -31.5 ps
2      +47.1 ps    -14.1 ps   -20.5 ps
3      +62.6 ps    -29.1 ps   -32.1 ps
====== =========== ========== ==========

The ``ready`` inputs miss setup by up to 35.0 ps (4 endpoints, -0.128 ns)
and the result outputs by up to 2.6 ps (8 endpoints, none of them ``hit``
or ``valid``); hold on the lanes' ``ready`` inputs meets (+5.3 ps at
least). Against the base of 9d60404 the taps gain 20.4 ps of hold at the
slow corner and 10.4 ps at the fast one where they miss most, and
``res<L>_hit`` at the ports reads +4.3 to +8.4 ps where it read -5.7 to
-0.4 ps.

On the base of 9d60404
----------------------

Revision 1 of the top of 9d60404, the base of 940c945 with the decode stage
(run record Register map decode as a change to the routed top), built by
the same metal-only stage without a change; the lane's revision 1 is that
of cad2c55. The stage touched 72 nets (longest wire 203.5 um) with no
router violation and no unrouted net, and its worst new path reads
+51.0 ps (tap flop of lane 2) in the layout tool. The base-layer XOR is
empty (``make xor-cls_top``, 314 s), the scan flush passes on 9 chains, and
the project's two-step equivalence of the top's revision 1 ends EQUIVALENT
at both steps, all with the files of 9d60404.

The top's whole sign-off run, on 8 cores beside a clean-checkout ``make
ci`` for its last 30 minutes, took 75 minutes and ends SIGNOFF OPEN with 30
groups passed and only slack open on its listed row. DRC (516 sampled
windows), LVS, frozen, electrical, IR (1.13%, 7.9 mV at 544.7 mW), routing,
clocks, SDC, faults, levels and gatesim pass, and mutants 27 of 30 and 19
of 20 are caught (survivors 13, 24, 25 and 105). A first run, started beside
the lane's revision 1 run and a ``make ci``, was stopped by the machine's
memory limit after its crossings group and was made again. The taps read:

====== =========== ========== ==========
Lane   Setup, SS   Hold, SS   Hold, FF
====== =========== ========== ==========
0      +65.9 ps    -28.8 ps   -25.6 ps
1      +88.3 ps    -54.5 ps   -42.5 ps
2      +58.2 ps    -23.2 ps   -23.9 ps
3      +79.4 ps    -43.8 ps   -40.6 ps
====== =========== ========== ==========

The ``ready`` inputs miss setup by up to 45.8 ps (4 endpoints, -0.123 ns),
the result outputs by up to 5.7 ps (12 endpoints) and lane 3's ``ready``
input misses hold by 1.6 ps at the fast corner. The slack group alone
(``--only slack``) on revision 1 of the base without the decode stage,
built by the same metal-only stage, reads -46.7 ps on ``ready``, -4.7 ps on
the outputs, and -55.4 and -41.5 ps at the taps, the figures of 940c945:
as at revision 0, the link's and the taps' cells and wires are the same,
and sign-off's reference registers for the ports' budgets differ.

On the base of ae3f3ea
----------------------

Revision 1 of the top of ae3f3ea (run record Routed ECO trials on the top of
cad2c55), whose routed repair routed six nets again and whose final stage
swapped 1,296 cells to faster flavors against 1,295, built by the same
metal-only stage without a change; the lane's revision 1 is that of cad2c55.
The stage touched 70 nets (longest wire 212.1 um) with no router violation
and no unrouted net, and its worst new path reads +52.3 ps (tap flop of lane
3) in the layout tool. The base-layer XOR is empty (``make xor-cls_top``,
329 s), the scan flush passes on 9 chains, and the project's two-step
equivalence of the top's revision 1 ends EQUIVALENT at both steps, all at
ae3f3ea.

The top's whole sign-off run at ae3f3ea, alone on 12 cores after the base
top's, took 87 minutes and ends SIGNOFF OPEN with 30 groups passed and only
slack open on its listed row. DRC (516 sampled windows), LVS, frozen,
electrical, IR (1.13%, 7.9 mV at 543 mW), routing, clocks, SDC, faults,
levels and gatesim pass, and mutants 27 of 30 and 19 of 20 are caught
(survivors 13, 24, 25 and 105). The taps keep the spares of the base of
cad2c55 and read the same window:

====== =========== ========== ==========
Lane   Setup, SS   Hold, SS   Hold, FF
====== =========== ========== ==========
0      +96.7 ps    -60.8 ps   -45.1 ps
1      +96.1 ps    -64.1 ps   -46.7 ps
2      +84.7 ps    -47.6 ps   -42.2 ps
3      +58.2 ps    -24.0 ps   -32.4 ps
====== =========== ========== ==========

Lane 0's ``ready`` input misses hold by 0.1 ps at the fast corner. The
``ready`` inputs miss setup by up to 51.7 ps, 149 endpoints miss in all
(-1.328 ns; the base's band responses among them) and the result outputs by
up to 4.6 ps (17 endpoints).

On the bases of cad2c55
-----------------------

Revision 1 of the lane and the top of cad2c55 (run record Register map
decode in the ring stop), built by the same metal-only stages without a
change. The lane's base is identical to that of 7d44364, so its respin is
too. The sign-off runs were made at 05c48a3 with ``--record``. The lane's
first whole run, started on four cores beside the base top's, was stopped
by the machine's memory limit after its IR group when the top's revision 1
run had started beside it, and was made again alone. The top's first
revision 1 run was stopped after 21 groups, since without a finished lane
run its levels group cannot pass and its power counts no lane, and was made
again at 58c2d01, alone on 10 cores, after the lane's. The later commits
change only documents, records and the pending list, so the sign-off inputs
are those of 05c48a3.

================================ ============== ==============
Item                             cls_lane       cls_top
================================ ============== ==============
Router violations, unrouted nets 0, 0           0, 0
Worst new path (layout tool)     +45.5 ps       +51.1 ps
Frozen check (frozen group)      PASS           PASS
Base-layer XOR                   no layer       no layer
                                 differs        differs
Scan flush of the respin         8 chains pass  9 chains pass
Sign-off                         SIGNOFF PASS   SIGNOFF OPEN
                                 (29 groups)    (29 groups;
                                                slack and
                                                electrical
                                                open)
================================ ============== ==============

The lane's second run took 29 minutes alone on 14 cores: setup +4.0 ps,
hold +4.2 ps, IR 0.63% (4.4 mV) at 71.6 mW, mutants 29 of 30 and 18 of 20
caught, the bench at revision 1 832 M/s and 16 cycles, equiv and rtl
passed against the patched RTL, DRC, LVS and frozen passed.

The top's whole run took 86 minutes and ends SIGNOFF OPEN with 29 groups
passed and the slack and electrical groups open on their listed rows. DRC
(516 sampled windows), LVS, frozen, IR (1.13%, 7.9 mV at 543 mW), routing,
clocks, SDC, faults (3 of 3), levels and gatesim pass, and mutants 27 of 30
and 19 of 20 are caught (survivors 13, 24, 25 and 105). The taps sit on
spares ``spare_436_9``, ``spare_438_9``, ``spare_442_9`` and
``spare_127_9`` (lanes 0 to 3) and the sticky flop on ``spare_140_9``.
Sign-off reads the same window as on 940c945: the taps keep setup (+95.3,
+94.6, +83.3 and +56.7 ps at the slow corner) and miss hold (-62.2, -65.6,
-49.0 and -25.5 ps at the slow corner, -45.1, -46.8, -42.3 and -32.5 ps at
the fast one), and lane 0's ``ready`` input misses hold by 0.2 ps at the
fast corner. The ``ready`` inputs miss setup by up to 53.2 ps, 150
endpoints miss in all (-1.289 ns; the band responses of the base among
them), the result outputs by up to 3.1 ps, and the electrical group reads
the base's three slew pins (354.1 and 347.7 ps against 320). The project's two-step equivalence passes
its first step at the lane and both steps at the top, and the lane's second
step ends undecided after 513 s, as before.

On the bases of 7d44364 and 940c945
-----------------------------------

Revision 1 of the lane of 7d44364 and the top of 940c945, built by the
metal-only stages at commit 582a31e. The whole sign-off runs were made at
0e14bab, one level at a time on 12 cores (``--record``).

================================ ============== ==============
Item                             cls_lane       cls_top
================================ ============== ==============
Spares used                      83             40
Router violations, unrouted nets 0, 0           0, 0
Worst new path (layout tool)     +45.5 ps       +49.6 ps
Frozen check (frozen group)      PASS           PASS
Base-layer XOR                   no layer       no layer
                                 differs        differs
Scan flush of the respin         8 chains pass  9 chains pass
Sign-off                         SIGNOFF PASS   SIGNOFF OPEN,
                                 (29 groups)    slack only
                                                (30 groups)
================================ ============== ==============

The lane's run took 25 minutes: setup +4.0 ps, hold +4.2 ps, IR 0.63%
(4.4 mV) at 71.6 mW, mutants 29 of 30 and 18 of 20 caught, the bench at
revision 1 832 M/s and 16 cycles, equiv and rtl passed against the patched
RTL, DRC and LVS passed.

The top's run took 77 minutes and ended SIGNOFF OPEN with 30 groups passed,
DRC, LVS, frozen, levels and IR (1.13%, 7.9 mV at 544.7 mW) among them,
mutants 28 of 30 and 19 of 20 caught, and slack open as listed
(``cls_top:slack``): setup -46.7 ps from ``res2_ready`` into lane 2
(4 endpoints), the result outputs -4.7 ps on ``res1_hit`` (5 endpoints),
and hold at the four tap flops, -55.4 ps at the slow corner and -41.5 ps at
the fast one (see The tap flops' hold window below). A first whole run of
the top's revision 1, made before the lane's revision 1 had a finished run,
failed its levels group (no run of the lane's own had judged that GDS) and
counted no lane power (258.1 mW); its figures in ``runs/signoff.csv`` were
replaced by those of the run above.

The new paths of the two stages, from their reports at the slow corner in
the layout tool's timing (slack in ps)::

    lane: fragment flag, edge 5                  523.4 -> 219.7
          fragment flag, edge 6 (spare copies)   404.9 ->  45.5
          source / destination port class, key   259.4 / 282.4 -> 166.1 / 159.6
          source / destination port class, hash  161.0 / 162.6 ->  80.3 /  86.8
    top:  lanes 0 to 3 result pins to tap flop   65.5, 77.7, 49.6, 66.5
          tap flops to sticky flop               160.2
          clear and reset to sticky flop         221.2
          sticky flop to status read data        397.7
          res0 to res3 valid and hit ports       -39.4, -39.8, -50.0, -37.8
                                                 -> -60.6, -63.6, -54.2, -46.4

The layout tool reads the result ports about 50 ps worse than sign-off
(``routed_setup_cls_top``).

XOR and scan flush come from ``make xor-cls_lane xor-cls_top scan-respin``
at 582a31e (the XOR took 54 s for the lane and 284 s for the top).

The project's own two-step equivalence proof (``make
equivalence-respin-cls_lane``) proved the patched RTL equal to its
synthesis (EQUIVALENT), and ended INCONCLUSIVE on its second step, the
synthesis against the respin's netlist gate to gate, at its 600 s budget.
Four further trials were run by hand in scratch folders, and none reached a
verdict: the second step with a budget of 3000 s (the search gave up at
1064 s, no relation between the registers found), the second step in mode
reset with unset registers coupled (INCONCLUSIVE at 507 s), and one proof
of the patched RTL against the respin's netlist, as the base's own check
makes it, with the hints of the patched synthesis (INCONCLUSIVE at 2266 s,
2091 registers without partner) and with the base's hints (INCONCLUSIVE at
2285 s). In each the 18 flag copies, which no reset sets, had no partner,
and no run was found in which the designs part. Sign-off's equiv and rtl
groups, which compare the respin with the patched RTL, passed at both
levels; the project's own proof of the lane's revision 1 stays open. At the
top both steps ended EQUIVALENT (``make equivalence-respin-cls_top`` at
0e14bab, under a minute each), with the lanes as black boxes.

On the base of 8303480
----------------------

The top of 8303480 keeps its status node in the middle of the south margin
(run record Status node, band row and channel); the lane is that of
539f176. Both bases and both respins were rebuilt from commit 66ab490, whose
flow gives the same figures (top: routed repair -39.74 ps setup, +5.33 ps
hold; respin reports equal to those of 8303480), and every run below was
made on those databases.

================================ ============== ==============
Item                             cls_lane       cls_top
================================ ============== ==============
Spares used                      82             40
Touched nets, longest wire       135, 225.2 um  73, 131.0 um
Router violations, unrouted nets 0, 0           0, 0 (after one
                                                extra round)
Worst new path                   +52.3 ps       +33.4 ps
Frozen check (frozen group)      PASS           PASS
Base-layer XOR                   no layer       no layer
                                 differs        differs
Scan flush of the respin         8 chains pass  9 chains pass
Sign-off                         SIGNOFF PASS   open: slack
                                 (29 groups)
================================ ============== ==============

The new paths of the top, from its respin report at the slow corner: tap
flops from the lanes' result pins +33.4 to +64.7 ps, tap flops to the
sticky flop +113.1 ps, clear and reset to the sticky flop +268.2 ps, sticky
flop to the status read data +459.6 ps. The sticky flop and its gates lie
within 6 um of the status node. The taps add load to the result valid and
hit outputs, which the layout tool reads at -28.2, -27.6, -22.9 and -3.8 ps
for lanes 0 to 3 (base -6.1, -6.7, -26.5 and -14.8 ps); the flow reads
these outputs about 30 ps worse than sign-off (``routed_setup_cls_top``).

XOR and scan flush come from ``make xor-cls_lane xor-cls_top scan-respin``
in a clean-checkout run of ``make ci`` at 66ab490 (31 min in all).

The lane's revision 1 had a whole sign-off run at 66ab490 (``--record``)::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed  (setup +0.4 ps, hold +8.2 ps)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS cls_lane-respin: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

Its bench at revision 1 gives 832 M/s and 16 cycles, as on 68ac1b3.

The top's revision 1 had a sign-off run of every group but DRC at 66ab490
(``--only``, out folder ``build/signoff/cls_top-respin``; DRC is left out
as on the base, run record Status node, band row and channel)::

    PASS  lock, design, size, structure, equiv, crossings, frozen (7 of 7),
          rtl, lvs, electrical, parasitics, corners, placement, coverage,
          power, grid, bench, macros, ir (1.11%), routing, gatesim
    OPEN  slack        28 of 36 items passed
          setup/func/SS: -0.029077 ns, res0_ready to u_lane0/res_ready;
          7 of 66010 endpoints miss, by 0.1299 ns in all
          hold/func/SS: -0.044093 ns, res3_ready to spare_128_9/D;
          4 of 65853 endpoints miss, by 0.1211 ns in all
          hold/func/TT: -0.042008 ns, hold/func/FF: -0.038211 ns, the same
          in shift mode
          min_period/func/SS: -0.009876 ns, u_lane0/clk
    PASS  mutants, exceptions, clocks, constrained, sdc, levels, goals
          (832 M/s, 16 cycles, 255,160 um2), faults
    SIGNOFF PARTIAL cls_top-respin (not signed off): 29 passed;
    open: slack; not run: antenna, drc, rebuilt, record    (160 min)

The setup misses and the minimum period are the base's. The hold misses
are new: the four tap flops take ``res_ready`` from the port's input
buffer through an inverter and a NOR2 only, and the port's minimum input
delay of 0 counts from a reference register clocked at 513.5 ps at the
slow corner (early), while lane 3's tap flop sits on a leaf reached at
594.7 ps (late). Sign-off's setup slack on the same flops is +40.7 ps (lane
1) to +67.5 ps (lane 3). A delay from spares on the taps' ``ready`` input
would have to give lane 3 about 38 ps at the fast corner; taking the fast
corner's delays at 0.64 of the slow corner's (the ratio of the clock
arrivals), that is about 60 ps at the slow corner, and lane 3's setup would
keep about 5 ps. This was not tried. The tap's placement, its clock leaf
and its ``ready`` input are to be designed again against both checks, and
the stage's own report, which times setup only, is to give hold as well.

On the base of 539f176
----------------------

The base of 539f176 has the lane whose result stage registers ``res_ready``
first and whose flow keeps the fragment change's setup reserve (run record
South links). ``make respin-cls_lane``, ``make respin-views-cls_lane`` and
``make respin-cls_top`` ran on its final routed databases. The patched RTL
now holds the register that the lane's flag copies stand for
(``fragment_n``, the complement of the edge 5 flag), and the lane's trunk to
the copies takes a spare repeater wherever a stretch would pass 120 um.

================================ ============== ==============
Item                             cls_lane       cls_top
================================ ============== ==============
Spares used                      82             44
Touched nets, longest wire       135, 225.2 um  81, 245.3 um
Router violations, unrouted nets 0, 0           0, 0
Worst new path                   +52.3 ps       -116.4 ps
Frozen check (frozen group)      PASS           not run
Base-layer XOR                   no layer       not run
                                 differs
Scan flush of the respin         8 chains pass  not run
Sign-off                         SIGNOFF PASS   not run
                                 (29 groups)
================================ ============== ==============

On the lane, the hash copies keep 162.8 and 172.3 ps on the base and 109.5
and 117.2 ps after the change, and the flag copies' paths 52.3 ps. Sign-off's
equiv and rtl groups pass on this respin, since each flag copy is a clone
of ``fragment_n``. The project's own two-step proof
(``make equivalence-respin-cls_lane``) still ends undecided at its 600 s
budget: its name map relates one respin register to each register of the
patched synthesis, and 17 copies stand for one. Mapping them all to
``fragment_n`` was tried and left 16 of them unpartnered, so it was not kept.

On the top, the status node was placed at (285, 186) um, above lane 1 and
143 um west of the middle of the south margin, where the plan puts it. The
carry from lane 3's tap flop then runs through five spare buffers over about
650 um and misses by 116.4 ps (lane 2: -49.6 ps), where the same path met
with 18.7 ps on the top of ec830a0. Keeping the status node over the middle
of the south margin in the base's placement is the open fix
(``respin_top_paths``).

The lane's revision 1 had a whole sign-off run at 68ac1b3 (``--record``)::

    PASS  frozen       7 of 7 items passed    (0 changes each)
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed  (setup +0.4 ps, hold +8.2 ps)
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS cls_lane-respin: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

Its bench at revision 1 gives 832 M/s and 16 cycles, and its drop is 0.67%
at 70.7 mW. The top's revision 1 had no sign-off run, and its frozen check,
XOR and scan flush were not run on this base.

On the base of ec830a0
----------------------


``make respin-cls_lane``, ``make respin-views-cls_lane`` and
``make respin-cls_top`` made both changes of revision 1 on the final routed
databases of commit ec830a0, from spare cells only, and wrote
``build/respin/LEVEL/12_respin.*`` beside the base. Every spare flop that they
use keeps its clock leaf and its place in its scan chain. Timing is at the
slow corner on extracted wires. The earlier run, on the base of dc2f15d, is
summarized at the end.

================================ ============== ==============
Item                             cls_lane       cls_top
================================ ============== ==============
Spares used                      88             43
Touched nets, longest wire       152, 289.6 um  75, 146.8 um
Router violations, unrouted nets 0, 0           0, 0
Worst new path                   +0.2 ps        +0.1 ps
Frozen check (lock, frozen)      PASS           PASS
Base-layer XOR                   no layer       no layer
                                 differs        differs
Scan flush of the respin         8 chains pass  9 chains pass,
                                                lanes in place
Equivalence with the patched RTL see below      EQUIVALENT
================================ ============== ==============

Lane, on ec830a0
~~~~~~~~~~~~~~~~

The 32 forcing gates take ``QN | fragment`` on both class ID copies of
fields 2 and 3. They are fed by spare copies of the edge-5 flag, which equal
the RTL's edge-6 flag because that register follows the edge-5 one every
cycle. A hash gate goes only to a cluster whose spare flop is free or copies
the flag for one other hash gate, and that flop registers the flag beside
it. A copy that drove three gates read 120 ps from clock to QN. The hash
gates are placed first, the tightest first.

================================= ============ ============
Paths                             Base ps      Respin ps
================================= ============ ============
Fragment flag, edge 5             535.0        128.1
Fragment flag copies                           4.1
Hash class IDs, fields 2 / 3      48.9 / 60.0  1.8 / 0.2
Key class IDs, fields 2 / 3       300.2 /      161.5 /
                                  239.8        195.2
Any path through a forcing gate                0.2
================================= ============ ============

The base keeps only 48.9 ps ahead of the hash on these paths, against the
150 ps asked for the change, so the reserve is listed as
``fragment_reserve`` although the change meets.

The first run on this base lost scan chains 5 and 6 in the flush
(``make scan-respin``): five buffers that the change moved behind the
forcing gates also led to the next flop's scan input, directly or through
one more buffer, so the chain shifted the forced value. The stage now puts
each such scan input back on the register's own net, through a spare
inverter where the buffer tree inverts. Six scan inputs moved, none behind
an inverter, and every chain passes.

Top, on ec830a0
~~~~~~~~~~~~~~~

A spare flop beside each lane's result pins takes
``res_valid & res_ready & ~res_hit``. Lanes 0 and 1 join beside lane 1,
lanes 2 and 3 are carried on their own with spare buffers every 150 um, and
one OA21 forms the sticky flop's next state beside the status node. The
clear is decoded from the status node's own earlier decode rather than its
late next-state nets.

====================================== ========== ==========
Paths                                  Base ps    Respin ps
====================================== ========== ==========
Lane 0 result pins to tap flop                    43.4
Lane 1 result pins to tap flop                    7.6
Lane 2 result pins to tap flop                    29.8
Lane 3 result pins to tap flop                    65.8
Tap flops to sticky flop                          18.7
Clear and reset to sticky flop                    0.1
Sticky flop to status read data                   387.7
Result valid and hit ports, lane 0     -16.5      -19.0
Result valid and hit ports, lane 1     -64.4      -66.9
Result valid and hit ports, lane 2     -31.8      -33.5
Result valid and hit ports, lane 3     -30.5      -30.8
====================================== ========== ==========

The result ports miss on the base already (``cls_top:slack``), and the taps
add a little load to them.

Equivalence, on ec830a0
~~~~~~~~~~~~~~~~~~~~~~~

``make equivalence-respin-LEVEL`` proves the patched RTL against its own
synthesis, and that synthesis against the respin's logic netlist gate to
gate, with the spare flops paired to the synthesis' registers by
``scripts/respin_names.py``. On this base both proofs of the top ended
EQUIVALENT, the second 11.5 s after the first. On the respin of the older
base the lane's first proof passed (12.9 s) and its second ended undecided
at its 600 s budget: the flag copies have no reset,
so right after reset they hold values of their own, which the name map alone
does not relate to the flag. Writing the copies into the patched RTL as
registers of their own would give the reference the same structure; that
was not done.

Sign-off of revision 1, on ec830a0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of the lane's revision 1 (``signoff/respin/cls_lane.toml``
at 8fa9870) ended SIGNOFF FAIL with 26 groups passed and three failed.

============ ======================================================
Group        Outcome
============ ======================================================
slack        PASS: setup +0.2 ps, hold +10.2 ps
bench        PASS at revision 1: 832 M/s, 16 cycles
frozen, lvs, PASS
drc, ir
electrical   FAIL: four spare buffers of the fragment trunk see up to
             0.39 ns of input slew, against 0.32 ns
equiv, rtl   FAIL: 348 registers' next states go through the 23 flag
             copies, which have no partner in the patched RTL
============ ======================================================

A trunk repeated every 120 um brought the slew to 0.27 ns in a trial, but
its reroute left the hash path at -3.6 ps, so it was not kept. The top's
revision 1 had no sign-off run.

The tap flops' hold window
--------------------------

The taps' sign-off misses on the base of 8303480 come from ``res_ready``
itself: each port passes an inverter and a NOR2 to its tap flop, and the
same path keeps this much setup at the slow corner (sign-off's reports of
the revision 1 run, read with the same scripts):

====== ================= ================ =========================
Lane   Setup, slow (ps)  Hold, fast (ps)  Setup left after delay
====== ================= ================ =========================
0      +57.4             -24.3            +4.6
1      +40.7             -17.9            +1.8
2      +49.7             -28.4            -12.0
3      +67.5             -38.2            -15.5
====== ================= ================ =========================

A spare buffer's delay at the fast corner is about 0.46 of its delay at
the slow corner with the 5% derates (the lane's BUFx4 hold buffers on
``res_ready``: 19.9 ps early at the fast corner, 42.7 ps late at the slow
one), so curing the fast corner's hold takes 2.2 times as much delay at the
slow corner. The last column is what setup would keep with exactly that
delay and no margin. No delay fits lanes 2 and 3, and registering ready
apart from valid and hit does not help, since the setup above is ready's
own. The fix needs a tap that does not take ``res_ready`` from a port, or a
different rule for when the bit is set, and is not made.

On the base of 940c945 the stage completes with 40 spares, 72 touched nets
and no router violation (taps to sticky flop +160.2 ps, sticky flop to read
data +397.7 ps in the layout tool), after its search for the status node's
opcode input learned to pass the inverter pair that the new repair put
there.

Sign-off's slack group on that revision 1 (``signoff run
signoff/respin/cls_top.toml --only slack`` at e217d15) reads the taps as
follows, each from its port's ``res_ready``. The last column is the tap's
clock arrival against the reference register that the port budgets count
from (sign-off's ``sink`` and ``reference`` rows, without derates):

====== =========== ========== ========== ============================
Lane   Setup, SS   Hold, SS   Hold, FF   Clock against reference, SS
====== =========== ========== ========== ============================
0      +65.0 ps    -29.8 ps   -24.6 ps   -13.5 ps
1      +87.3 ps    -55.4 ps   -41.5 ps   +11.2 ps
2      +57.2 ps    -24.1 ps   -22.9 ps   -5.1 ps
3      +78.4 ps    -44.8 ps   -39.6 ps   +5.0 ps
====== =========== ========== ========== ============================

At the slow corner alone every tap has a window of 32 to 35 ps, so delay
that counts the same for setup and hold would fit. The fast corner's hold
binds: delay that gains H ps there costs about H / 0.47 at the slow corner
for a spare gate, and about H / 0.58 for a clock taken one tree level
earlier (the leaf buffers take 33 to 36 ps at the slow corner and 18 to 21
ps at the fast one in the layout tool's timing of this database). Lanes 1
and 3 need 44.5 and 42.6 ps at the fast corner with 3 ps of margin. From
spare gates alone that is 95 and 91 ps at the slow corner, more than their
87.3 and 78.4 ps of setup. A clock more than about 30 ps ahead of the
reference breaks sign-off's bound on the clocks of registers on port
paths, so the clock can move about 38 and 32 ps; with the rest from spare
gates the two taps would keep +1.3 and -5.6 ps of setup. Both remedies
were therefore worked out on these figures and not built; the one untried idea is delay that does not scale
with the corner, that is wire, which a metal-only change cannot size to a
few picoseconds. The lanes' own ``ready`` copies, which capture the same
ports behind the top's three hold buffers, miss on this link as well
(``cls_top:slack``), so a tap that takes ``ready`` from a port shares the
base's open window.

Older base (dc2f15d)
--------------------

On the base of dc2f15d the first scripts missed setup on the new paths
(lane -21.7 ps through the flag copies, top -166.4 ps from the taps to the
sticky flop and -118.6 ps on the clear), and neither equivalence run reached
a verdict.

Not checked
-----------

On the bases of 7d44364 and 940c945 every level of both revisions had a
whole sign-off run to its end (DRC included). The project's own two-step
equivalence proof was not run on the base of 8303480, and its second step
on the lane of 7d44364 reached no verdict (above). ``signoff run
--release`` has not been run on any configuration, and no clean-checkout
``make signoff`` has been made.

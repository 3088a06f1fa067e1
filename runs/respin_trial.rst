Respin trial on the routed base
===============================

Both metal-only changes of the next stepping were made by script on copies
of the routed databases of the base at commit 059468a (the top on a stand-in, see below), with
``make respin-trial-cls_lane`` and ``make respin-trial-cls_top``. The
scripts find every register, net and spare by query, rewire free spares
(no cell is added, removed or moved), reroute the touched nets
incrementally and time the changed paths at the slow corner on extracted
wires. Each writes ``report.txt`` and ``12_respin.odb`` under
``build/respin-trial/LEVEL/``. The base databases are only read.

Second trial, on the routed base of commit 96229da
--------------------------------------------------

Both scripts ran again, unchanged, on the routed lane and, for the first
time, on a routed top (``build/respin-trial/LEVEL/report.txt``):

========================================== ========== ===========
Worst setup slack                          Base (ps)  Trial (ps)
========================================== ========== ===========
Lane, paths that the fragment change uses  190.8      116.9
Top, lane result pins to tap flops         new        15.5
Top, tap flops to the sticky flop          new        264.9
Top, any path into the sticky flop         new        96.3
Top, sticky flop to status read data       new        279.8
Top, result valid and hit ports            -121.7     -124.7
========================================== ========== ===========

The lane keeps its 150 ps reserve with 64 spares. At the top all new paths
meet with 44 spares, the clear path included. Neither trial left a router
violation or an unrouted net. The trial's own timing of the result ports
(-121.7 ps on the base) differs from sign-off's (-3.8 ps on ``res1_valid``)
and was not traced. The tap's load takes 3 ps there.

The sections below record the first trial, on the lane of commit 059468a
and a stand-in for the top.

Fragment change in the lane
---------------------------

A non-first fragment (flag bit 0) forces the source and destination port
class IDs (fields 2 and 3) to the any-port class. The interface
specification reserves no value for that class. The trial uses class 0,
which is what every field resolves to once the initialization pass has
cleared the node memories, so each forced register output (QN, the
complement) becomes ``QN | fragment``. The value must be written into the
specification before the respin.

The gates go after both copies of each class ID register: 16 on the key copy
(``class_id``) and 16 on the hash copy (``hash_id``). The bank compares the
whole key with the row's tag, so forcing the hash alone finds the any-port
row and then misses its tag, and forcing the key alone looks in the wrong
rows. Gates ahead of the registers would serve both copies with 16 gates,
but they would sit on the level-three compare path, which is the lane's
critical path. Each gate is an OA21x2 with a spare NAND2 holding its third
input high, or an AO21x1, or a NOR2 with an inverter, taken from the cluster
nearest its register and loads.

The first attempt drove all 32 gates from the edge 6 flag register through a
spare inverter and four spare buffers. On an earlier lane build with 136
spare clusters, that path ended at -8.0 ps::

    flags_stage[6][0]/QN (SDFHx1)   102.7 ps   5 loads
    spare_122_4/Y (INVx2)            24.7 ps   160 um trunk
    spare_95_5/Y (BUFx4)             56.1 ps   10 gates
    spare_105_7/Y (OA21x2)           42.3 ps
    hash to u_issue.entries[0][9]   401.9 ps   slack -8.0 ps

The flag register is a single-strength scan flop in the north of the lane,
60 to 100 um from the class ID registers. The fix registers the flag again
in spare flops, from the edge 5 flag, beside each pair of hash gates and
each group of eight key gates. A spare flop holds the complement, so its QN
is the flag itself. That brought the same lane build to +83.9 ps. On the
current lane build (156 clusters, the spare flops already in the chains) the
result is:

======================================= ========== ===========
Worst setup slack of paths from         Base (ps)  Trial (ps)
======================================= ========== ===========
Fragment flag, edge 5                   536.2      476.8
Fragment flag, edge 6 (trial: copies)   425.0      113.5
Source port class ID, key               344.0      313.0
Destination port class ID, key          344.6      311.1
Source port class ID, hash              205.8      160.2
Destination port class ID, hash         156.1      111.9
======================================= ========== ===========

The base keeps 156.1 ps on the paths that the change uses, over the plan's
150 ps reserve, and the worst forced path keeps 111.9 ps after the change.
The trial used 64 spare cells: flops, 32 forcing gates (OA21x2, AO21x1 and
NOR2 with an inverter each) and NAND2 that hold the OA21 inputs high. The
longest new wire is 216 um. The router left no rule violation and no net
unrouted.

Shortfalls of the base in the lane
----------------------------------

* The flag registers ahead of the hash are ``SDFHx1``, not strong flops.
  Only the spare copies make the change close.
* The spare flops are stitched into the chains with the other flops. The
  trial script was written against an earlier build whose spare flops were
  in no chain, and it still splices each flop it uses into the nearest chain
  link; on the current base that step is not needed and was not checked.
* Near the class ID registers the spares lie only in the two channels
  between the node memories (x of about 100 and 147 um). 17 of the 32
  gates sit more than 20 um from their register (up to 82 um, for hash bits
  4 and 5 of field 2, whose loads are far from the register), against the
  design review's 20 um.

Double-miss status bit at the top
---------------------------------

No routed top of the base existed while this trial ran: the top's detailed
route of the current build ended with 9,342 router violations, and no
``11_final.odb`` was written. The script therefore ran, unchanged but for
its input and output paths, on a stand-in: the current build's clock tree
stage routed in a scratch session without the flow's repair after global
and detailed routing. Extraction refuses that layout because of its shorts,
so the figures below use placement wire estimates. They show the shape of
the change and where it fails, not the respin's sign-off slack. The stand-in
results are in ``build/respin-trial/cls_top-standin/``.

The spare flop nearest each lane's result pins takes
``valid & ready & ~hit`` (a NAND2 and a NOR2 of the same cluster). The bits
of lanes 0 and 1 are combined by a NAND2 at lane 1's cluster, and those of
lanes 3 and 2 at lane 2's, so that only two wires reach the sticky flop in
the middle of the south margin. Spare buffers along the margin carry them.
The sticky flop takes ``miss | (sticky & ~clear)``, so a miss in the cycle of
a clear is kept. Read and clear need six more gates beside the status node
and three at the sticky flop:

* clear: a claimed READ_CLEAR that the node answers with status 0, which
  only STATUS allows. Two NAND2 and two NOR2, from the node's reply flag
  and status registers and the chain register ahead of it.
* read: the sticky bit ORed into read data bit 1 of every claimed request
  (a NOR2 and an AO21). The ring stop zeroes the data of any reply whose
  status is not 0.
* sticky flop: a NOR2, an AO21 and a NAND2 in the middle cluster.

The spares near the status node sufficed: all six gates came from clusters
within 17 um of it. The whole change was made with 46 spare cells (5 flops,
19 gates, 17 buffers on the long runs and 5 inverters that drive the scan
links of the new flops).

==================================== ========== ===========
Worst setup slack                    Base (ps)  Trial (ps)
==================================== ========== ===========
Result pins to tap flops             new        37.6
Tap flops to the sticky flop         new        -69.0
Clear into the sticky flop           new        -372.2
Sticky flop to status read data      new        -9.2
res0 valid and hit ports             15.7       11.6
res1 valid and hit ports             25.9       24.1
res2 valid and hit ports             22.7       18.9
res3 valid and hit ports             30.1       26.5
==================================== ========== ===========

The result ports keep their slack with the tap's load (2 to 4 ps taken).
The clear path fails by far::

    g_link[2].u_link.out_reply/QN   167.8 ps
    node decode to the status bits  273.7 ps   (the base's own logic)
    clear decode, 3 spare gates     120.6 ps
    4 buffers over 300 um           355.0 ps   status node down to the margin
    AO21, NAND2 to the sticky flop   93.6 ps   slack -372.2 ps

Shortfalls of the base at the top
---------------------------------

* The status node is placed at x = 306 um, 122 um west of the middle, and
  180 um above the south margin. Read and clear must cross about 300 um in
  one cycle after the node's decode. The clear cannot be registered first,
  because a miss that sets the bit between the read and a late clear would
  be lost. Either the node moves above the middle cluster, or the sticky
  flop and its three gates belong in a cluster beside the node, with the
  two pair bits carried up from the margin (their paths start at registers
  and have the cycle to themselves).
* The spare flops in the margin are on the clock tree but on no scan chain.
  The nearest core-clock chain link is 166 to 187 um away, in the chain
  registers of the band, so each new flop needs a spare inverter to drive
  its scan link. Without the inverters the flop outputs carried 34 to
  45 fF and the tap path missed by 385 ps.
* The tap flops' path to the sticky flop misses by 69 ps on the stand-in,
  over about 330 um from lane 0 through five buffers and the pair's NAND2.
  It must be timed again on the routed base, whose tree and repair differ.
* The router count after the reroute (9,456) is the stand-in's own 9,342
  and the churn of rerouting in its congested east end, so it says nothing
  about the change.

What was not checked
--------------------

* The top trial did not run on the base's routed top, which did not exist.
  Its figures rest on a stand-in and on placement wire estimates.
* No equivalence check against a patched RTL, which does not exist yet, and
  no simulation of the rewired netlists.
* Setup at the slow corner only. Hold at the fast corner, the shift mode
  (including the chain links that the spare flops join) and the sign-off
  command's checks were not run on the trial databases.
* The router's own violation count stands in for DRC. The GDS XOR against
  the base was not run, although the scripts change only wires and pin
  connections.

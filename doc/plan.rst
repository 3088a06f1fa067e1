Skatepark-CLS implementation plan
=================================

Skatepark-CLS is the rule classifier of a packet broker filter chip. It
serves four 400GbE ingress pipes, one lane each. A lane searches eight header
fields in three-level interval trees, joins the eight 8-bit class IDs into a
64-bit key and hashes the key to two candidate rows of a cross-product table
spread over 16 banks. The bank that holds the key returns a 48-bit tool-port
bitmap and counts the packet and its bytes. A reorder buffer returns each
lane's results in header order. A management ring on its own clock loads the
tables and reads the counters. The block is built in ASAP7 at 1.41 GHz as one
top level, ``cls_top``, with four copies of one hardened lane partition,
``cls_lane``.

What is visible at the ports and registers is specified in the interface
document. This plan gives the structure behind it.

Levels and sizes
----------------

========== ============== ========== ========== =========== ======== ====================
Level      Module         Instances  Own cells  Synthesized Placed   Memories
                                     (estimate) cells       cells
========== ============== ========== ========== =========== ======== ====================
Lane       ``cls_lane``   4          60,000     37,601      50,918   8 x
                                                                     ``fakeram7_64x256``
Top        ``cls_top``    1          44,000     89,267      124,853  16 x
                                                                     ``fakeram_256x128``,
                                                                     16 x
                                                                     ``fakeram_256x64``
========== ============== ========== ========== =========== ======== ====================

The measured counts come from the synthesis reports of the lane of commit
539f176 and the top of 8303480, and the placed counts from flat timing of
their routed layouts (``make flat``), which links each instance. The lane
synthesizes to 37,601 cells at fanout 7, the top
of its range, so the estimate of 60,000 was not reached. The top's count
includes its clock gates and scan swap; placement adds the clock tree, hold
and repair buffers, port buffers and spares (run record Top closure). In all
328,525 cells are placed, four lanes and the top, against the
specification's estimate of about 275,000.

The search fanout ``FANOUT`` (4 to 7) is a parameter of ``cls_lane`` whose
default is the one value of the design. It is set at the first synthesis to
the value whose lane cell count comes nearest 60,000. The runs record gives
the count for each value tried.

Clocks, modes and resets
------------------------

======== ======== ====================== ======================================
Clock    Period   Mode                   Domain
======== ======== ====================== ======================================
clk      0.709 ns func                   Lanes, banks, networks, status, the
                                         core side of the bridge
ring_clk 4.0 ns   func                   Ring stop, the ring side of the bridge
both     10 ns    shift                  Every scan flop
======== ======== ====================== ======================================

In ``shift`` mode both clock ports carry the 100 MHz shift clock and
``scan_en`` is 1. Every flop is a scan flop (``SDFH``), and every chain stays
within one clock domain. Chains 0 to 7 hold core flops and chain 8 the ring
flops at the top. Each lane has eight chains of its own.

``clk`` enters the top on the south edge, in the channel between lanes 1 and
2, midway between their clock pins. From there the farthest corner of the
core is about 725 um away along the routing directions, against 1,150 um
from the pin's former place near the top of the west edge, so the tree is
shallower and the 5% derates on the part of it that two registers do not
share take less from each path. Each lane's clock pin is a
sink of the top's tree, with its own tree of about 260 ps behind it at the
slow corner, and the top's tree balances the lanes' registers with its own.

=============================== =============== ===============
Mean late clock arrival         Slow corner     Fast corner
=============================== =============== ===============
Top registers                   527.2 ps        344.0 ps
Lane clock pins                 311.1 ps        217.3 ps
Lane registers                  543.7 ps        362.6 ps
=============================== =============== ===============

The figures come from flat timing (``make flat``) of the routed top of
commit fdd894e and lane of commit cad2c55, which reads the mean of the late
arrivals with the 5% derate over each group, the top's registers on
``ring_clk`` among the top's. The insertion delays that the port budgets count from, midway
between the early and late arrivals, are given in the interface
specification, section Port timing. The lanes' registers set this depth: the tree builder
reaches the lanes' clock pins through 8 levels of buffers, at about 300 ps
in its own estimate, and then balances the top's registers, through up to 17
levels, with the lanes' registers behind their own tree of about 264 ps. A
shallower top therefore needs both a faster route to the lanes' pins and a
shallower tree inside the lane. Inside the lane the node memories take
their clock from the net one level above their nearest leaf buffer, since
their reads into the class ID registers are the lane's longest register
paths and their own inputs keep about 60 ps of setup to spare.

With ``clk`` on the west edge (commit 96229da) the top's registers were
clocked 705 ps after the pin at the slow corner. A trunk of placed buffers
from the pin to a tap above each lane, with the tree builder working below
the taps, reached the taps in 284 ps but left the registers behind clock
gates 40 to 80 ps after the others, so the stock tree is grown from the pin
(run record Top closure, section Own clock trunk).

Each reset input passes through a three-stage synchronizer in its own domain
and then acts synchronously, because no ASAP7 scan flop has an asynchronous
reset. The core reset reaches the banks through a register for each quarter
of the band and a register for each bank, so that no reset net crosses the
whole band in one cycle, and the lanes two registers after the synchronizer. The top holds each lane's ``rst_n`` low
until the banks have finished their part of the initialization pass, so that
no lane takes a header before every table is clear.

======================= =======================================================
Event after rst_n rises Cycles of clk
======================= =======================================================
Synchronizer            3
Bank reset ends         5
Bank initialization     256, one row of every bank memory a cycle
Lane reset ends         263
Lane initialization     64, one word of every node memory a cycle
hdr_ready               329
INIT_DONE               334, always below the specified 400
======================= =======================================================

The bridge between the ring and the core has a side in each domain. Each side
is reset by its own domain's reset and, through a synchronizer, by the other
domain's, so that a reset of either domain alone resets the whole bridge. The
minimum reset length of 20 ns lets the slower side see the reset for at least
one full cycle after its three-stage synchronizer, even when a synchronizer
resolves one cycle late.

Lane pipeline
-------------

The numbers are clock edges counted from the edge that takes the header.

===== =========================================================================
Edge  Work
===== =========================================================================
1     Header input register, taken from the pins or from a two-entry skid
      buffer. ``hdr_ready`` is a register.
2     Level-one compare of each field against its F-1 keys. The index ``i1``
      is registered as a one-hot vector in several copies.
3     Level-two node select by ``i1``: node ``i1``'s keys are registered.
4     Level-two compare, ``i2``, and the node memory address ``i1*8+i2``
      registered.
5     Node memory access.
6     Level-three compare on the memory output and leaf select. The class ID
      is registered.
7     Both hashes, credit check and issue. The request is registered at the
      north edge.
8     Request bus stage in the top, midway on the lane's west or east branch.
9     Bank input queue entry.
10    Round-robin grant among the lanes and cross-product memory access.
11    Key tag compare. The response is registered at the bank. A hit with its
      count enable set enters the counter queue.
12    Response bus stage, midway on the branch.
13    Response registered at the lane's north pins, behind the top's merge
      multiplexer.
14    Reorder buffer entry written from the response registers.
15    Retire of the oldest complete entry into the retire register.
16    Result output register, behind a two-entry skid buffer that registers
      ``res_ready`` first and selects between its two next states by it.
===== =========================================================================

This gives 16 cycles without bank contention, the specified limit. The
response registers at edge 13 were added once the clock tree showed that the
tag decode behind the response pins could not meet the 470 ps input budget
with the reorder buffer's registers clocked up to 50 ps ahead of the mean.

Edges 1 to 6 never stall. A lane admits a header into edge 1 only while it
holds an admission token. It has eight, one for each entry of the issue queue
that sits between edges 6 and 7. A token is spent at admission and returned at
issue, so a lookup that cannot issue always finds room in the queue. The
queue is bypassed when it is empty and every bank has a credit, so that the
hash feeds registers alone. A lookup from the queue issues when it holds a
credit for both of its banks and a free reorder buffer entry. The hash reads
its own copy of the class ID registers, which keeps its inputs lightly
loaded and leaves room ahead of it for the fragment change. A configuration access to
a node memory holds back one admission, and the resulting empty slot reaches
the memory at edge 5, where the access takes it.

The reorder buffer has 16 entries, so the tag is 4 bits. Each entry holds the
key, the flags, both candidates' done and hit bits and one 48-bit bitmap,
written by candidate 0 on a hit and by candidate 1 on a hit unless candidate 0
has already hit.

Banks and networks
------------------

Bank ``b`` is cross-product memory ``b`` with counter memory ``b``. Banks
``2c`` and ``2c+1`` form column group ``c``, counted from the west.

Request network. Each lane's request leaves its north edge once and splits
into a west branch and an east branch. A branch holds one register stage
placed midway along it. Column groups ``0`` to ``2L`` are on lane ``L``'s west
branch and the others on its east branch. The stage keeps one copy of the
request for each pair of column groups, so that a copy feeds at most four
banks, and decodes each bank's match ahead of its register. The bank that a
candidate names loads the request into its queue at the next edge.

Bank queue and grant. A bank keeps two entries for each lane. Each cycle it
grants the oldest entry of one lane, round robin over the lanes with an entry,
and reads the row. A configuration access takes the memory's cycle instead,
ahead of lookups. The grant also stops while the bank's response queue or
counter queue could overflow from what is already in flight. The freed
entry's credit is registered at the bank and returns to the lane over the
same branch stage, so a credit comes back six edges after the request that
spent it at the earliest.

Response network. A bank registers each compare result beside its memory
and loads it into its four-entry response queue a cycle later. While the
queue is empty the bank offers the register directly, so the load adds no
cycle. For each lane, bank parity (even or odd) and branch, a stage register
midway along the branch takes one response a cycle from the banks of that
parity on the branch whose queue head is for that lane, round robin, and sends the bank a registered taken
pulse. A bank taken in one cycle is not offered in the next, since its head
then still shows the taken response. At the lane's north edge the top merges
the west and east stages of each parity into the lane's ``rsp_a`` or
``rsp_b`` port, alternating when both hold a response. A stage that loses keeps its
response and takes no new one that cycle.

Counter pipeline. Each counter memory runs in frames of four cycles: read for
operation A, read for operation B, write for A, write for B. So it takes two
operations every four cycles. An operation is an update from the counter
queue, a ring READ or a ring READ_CLEAR, and ring operations go first. The
read data is valid in the cycle after the read. In that cycle the adder adds
one packet and the length, a READ keeps the value and a READ_CLEAR makes
zero, and the result is registered for the write. Operation B reads before
A's write, so when B's row equals A's, B takes A's registered result through
a forwarding multiplexer in place of the memory's data. To fit one cycle,
both candidates are added in parallel and the forwarding select, computed a
cycle ahead and registered in copies, picks a sum after the adders. Operation A of the next frame reads after both
writes and needs no forwarding.

Configuration chain. Requests and replies travel one register a node (two in
a lane) along a core-clock chain: the bridge, banks 0 to 15 from west to east, lane 3, lane 2,
the status node in the middle of the south margin, lane 1, lane 0, and
back to the bridge. A register of the top sits on each long hop between
them (bank 15 to lane 3, between the lanes and the status node, and lane 0
to the bridge). A node takes a request that it owns and later sends the
reply onward, and passes everything else. A request that comes back to the
bridge unclaimed gets BAD_ADDRESS.

Bridge. The two sides use a four-phase handshake of level flags (request
high, acknowledge high, request low, acknowledge low), each seen through a
three-stage synchronizer. The ring side writes the request into a held
register and raises the request flag a cycle later. The core side takes the
held request, gives it the next transaction tag and sends it on the chain. It
keeps only a reply with the outstanding tag, writes the reply into a held
register and raises the acknowledge flag a cycle later. The held registers
have no reset, so a reset never changes data that the other side may be
sampling, and a reset only ever drives a flag to its idle level, so it never
looks like an event. The core side takes a new request only once it has seen
the request flag low since its own reset ended, and only while INIT_DONE is
set. Only a core reset resets the tag counter, so a request after a ring
reset never reuses the tag of one still on the chain. After a ring reset the
core side waits 128 cycles before it sends a request. That is longer than any
transaction takes, so one that was cut off by the reset has left the chain by
then. The ring stop checks every request against the whole register map
first and replies BAD_ADDRESS to one that breaks it. It replies NOT_READY at
once to the others while the synchronized STATUS.INIT_DONE is low, and to a
request in progress when a core reset reaches the ring side.

Memories
--------

Each memory is single ported and sits behind a wrapper. Read data is valid
only in the cycle after an access with ``ce_in`` high and is unknown
otherwise, so every value that is needed later is registered. A write writes
the whole word.

================== ===== ======================= ==============================
Macro              Count Use                     Word
================== ===== ======================= ==============================
fakeram7_64x256    32    Level-three node store  F-1 keys and F leaf IDs
fakeram_256x128    16    Cross-product bank      valid, count enable, counter
                                                 row, bitmap, key tag
fakeram_256x64     16    Counter bank            byte and packet count
================== ===== ======================= ==============================

Floorplan
---------

The four lanes stand in a row along the south edge of the top, lane 0
westmost, and the bank band lies to their north. Data enters a lane from the
south, climbs through its search to the north edge, crosses the band to the
banks and returns to the same edge, and leaves the lane to the south.

============================ ===================================================
Item                         First outline
============================ ===================================================
Lane partition               about 200 x 174 um at 63% utilization
Channels between partitions  12 um
Top                          about 856 x 298 um, about 3:1
Band                         about 103 um high, above a 12 um channel
South margin                 8 um of rows for the port buffers
============================ ===================================================

The outline is corrected from the first placed cell area.

Sizes and margins
-----------------

The lane's first synthesis gives 7,200 um2 of cells at fanout 7. Scan flops
add about 1,050 um2, repair about 10% and spares 2%, which comes to about
9,300 um2. With the eight node memories (12,450 um2) and the specified 63%
utilization, the core needs 34,500 um2, so the lane is 200.016 x 174.15 um
(aspect 1.15) and places at 62.9%.

The top is 856.008 x 298.08 um (aspect 2.87). The lanes stand at
x = 10.368 + 211.68 L and y = 8.1 um, which leaves 11.7 um channels between
them and 8.1 um of rows in the south margin. The band begins 11.88 um north
of the lanes, so the channel between them is under 12 um and holds only
wires, repeaters and the clock tree. The band's lowest 13.5 um is a row of
logic under the memories: the merge of each lane under its response pins,
held to the row's lowest 2.7 um, and above that the branch stages, placed at
half density. The band begins on the row's lowest row, 11.88 um north of the
lanes, and the channel is measured from the lanes to the lowest logic cell
that the band's placement regions held, merges, branch stages and banks,
named registers and unnamed gates alike. Buffers and inverters are counted
as repeaters, which the channel may hold: the merges' inverters that drive
the lanes' response pins stand beside those pins. The status node stands in the middle of
the south margin, below the channel between lanes 1 and 2, in the rows under
the lanes' halos, beside the spares that the double-miss bit of revision 1
takes. The memories and
the banks' logic fill the rest. The band holds the eight column groups, each
about 101 um wide. Each group stacks its two counter memories between its
cross-product memories, since side by side they do not fit the width. The
top places at 77% of its core.

The lane's port budgets come from the top's. A north-edge output leaves the
lane for a stage register up to about 350 um away. Buffered wire at the slow
corner costs about 0.8 to 1.05 ps/um on M4 to M6, and setup takes about
30 ps, so the top needs 420 ps and the lane keeps 289 ps. A north-edge input
comes from a stage register through the merge multiplexer and arrives by
470 ps. Their minimum delays are 0.

The south pins face the top's own ports through a port buffer and about
20 um of wire, and each crossing there also carries the 5% derate on the
top's clock path to the lane's pin (about 330 ps at the slow corner) and on
the register that the top's port budget counts from (about 585 ps). A port
gets no reconvergence credit, so this share is lost in full. Measured on the
top of ec830a0 against the lane's own slack, the top took 25 to 30 ps more
than the lane's earlier budgets on the header inputs, 32 to 34 ps on the
result outputs and 47 ps on ``res_ready``. The lane now budgets 490 ps for
the result outputs, which is what its paths meet, and 480 ps for
``res_ready``. On the top of 8303480 the header inputs still took 12.8 ps
more than the lane's own slack at 370 ps, so they get 385 ps. The header
outputs keep 340 ps. The north outputs are sized for 20 fF, the wire that a
lane pin drives at the top before the first buffer (19.5 fF on lane 2's
request key), where the lane's default load of 4 fF left that pin at 132 ps
of slew.

The header inputs must hold 15 ps after the reference. A lane register's
clock also runs through the top's tree, 313 ps after the pin at the fast
corner, and the late derate of 5% on that part moves the lane's capture
edge about 16 ps past the port's reference, while the port buffer adds
almost nothing at the fast corner and flat timing reads hold inside a
partition up to 6 ps worse than the partition alone. ``res_ready`` needs
about 20 ps, as measured on the same top, so its minimum delay is -10 ps and
the lane's hold margin of 8 ps pads the rest. It can take that delay because
the result stage registers ``res_ready`` before any logic (edge 16 of the
pipeline table): the pin drives only the inputs of the ready register's copies,
and the delay goes on those inputs alone.

Even so, the result link does not close at the top. Its input and output
share one register in the lane, the ready copy that captures ``res_ready``
and selects the result slice, and each crossing loses about 35 ps to the
top's derates. That time has to come from the top's clock tree, whose
registers sit about 585 ps after the clock pin at the slow corner. The tree
builder balances those registers against the lanes' pins plus the lanes'
own latest clock path, so the lane's tree sets the top's depth. A shorter
clock path in the lane moves the register that the link's budgets count
from earlier without moving the lane's result registers, which costs the
result outputs what it gives ``res_ready``.

Wires of the top are estimated on M5 during placement, because its nets are
mostly long bus runs on M4 to M6. The lane keeps the platform's average.

In a lane the eight node memories stand in two rows of four in the middle, in
facing pairs, so that each pair's pins face a shared channel with its
level-three compare logic. The level-one and level-two key registers lie to
the south of the memories, near the header pins, and the hash, request,
response and reorder logic to the north. In the band each column group holds
the even cross-product memory, mirrored, then its two counter memories facing
outward, then the odd cross-product memory, with each bank's logic in the
channel its pins face. The ring stop and the bridge sit at the west end of the
band.

Power and layers
----------------

Lanes route on M1 to M6 and the top on M1 to M7. A lane's grid has M1 rails,
M5 straps that also join the memories' M4 supply stripes, and M6 straps that
are its supply pins. The top adds M7 straps over the whole die, which are the
block's supply pins and meet the lanes' M6 straps. The static drop limit is 1%
in a lane and 2% at the top, so that their sum stays within the specified 3%.

Between the node memories a row often meets the M5 straps at one point only,
and a clock buffer, which draws about a hundred times a register's current,
would hang on a long stretch of thin rail there. Clock buffers are therefore
kept within 1.35 um of such a lone feed, half the strap pitch, or between two
feeds. That holds the lane's drop to 0.61%, against 1.45% with a BUFx16f left
3.5 um past its feed.

RTL freeze and outlines
-----------------------

The RTL is frozen as it stands at commit 3e0b44b, its last change. From then
on an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message.

The outlines below come from the routed layouts at that commit. A lane's
final cell area is 9,493 um2, scan flops, repair, the clock tree and spares
included, and its eight node memories take 12,449 um2. At the specified 63%
that needs a core of about 34,830 um2, which at the lane's aspect is about
200 x 174 um of core and 202.3 x 176.3 um of die. The built lane, 200.016 x
174.15 um with a core of 34,029 um2, holds the same cells at 64.9%, within the
three points that the layout target check allows, so it stands.

The top holds the four lanes (139,331 um2), 32 bank memories (33,708 um2) and
21,132 um2 of its own cells. Its width is set by the four lanes, their 11.7 um
channels and the margins, and its height by the lanes, the strip that carries
the bank buses and the band, so it stays at 856.008 x 298.08 um and places at 77% of its core, blocks
included.

============ ======================== ============ ================
Level        Die (um)                 Utilization  Aspect
============ ======================== ============ ================
``cls_lane`` 200.016 x 174.15         64.9%        1.15
``cls_top``  856.008 x 298.08         77%          2.87
============ ======================== ============ ================

Metal-only respin
-----------------

Revision 1 is made from the routed databases of revision 0 by rewiring spare
cells, with no cell added, removed or moved. Each spare cluster holds two
NAND2, two NOR2, an inverter, a buffer, an AO21, an OA21, an XOR2, a scan flop
and a tie-low cell. The run record Respin trial on the routed base made both
changes this way. ``make respin-rtl`` builds the RTL of revision 1 from the
base RTL and one patch for each change, and the rewired netlists must prove
equal to it.

The fragment change acts in the lane between edges 6 and 7. The class ID
registers of fields 2 and 3 are taken at edge 6 in two copies, one for the key
and one for the hash. Both are forced to class 0 at their outputs, ahead of
the hash and the issue registers of edge 7, while the flag bit 0 that travels
with the lookup is set. Both copies must be forced, because the bank compares
the whole key with the row's tag. Gates ahead of the registers would serve
both copies with 16 gates, but they would sit on the level-three compare,
which is the lane's critical path. Each of the 32 gates is an OA21 whose third
input a NAND2 holds high, an AO21, or a NOR2 with an inverter, taken from the
cluster nearest its register and loads. The edge 6 flag register is a
single-strength flop in the north of the lane, 60 to 100 um from the class ID
registers, so spare flops beside the gates take the edge 5 flag again at edge
6, one for each two hash gates and one for each eight key gates. The trial
used 64 spares and left 116.9 ps of setup slack on the forced paths.

The double-miss bit is built at the top, which sees a lane only through its
ports, so the miss is taken from the result link. A spare flop beside each
lane's result pins takes ``res_valid & res_ready & ~res_hit`` (a NAND2 and a
NOR2) at the edge that transfers the result, edge 17 at the earliest. A NAND2
beside lane 1 joins lanes 0 and 1, one beside lane 2 joins lanes 2 and 3, and
buffers carry the two bits along the south margin to the sticky flop in its
middle, beside the status node. The sticky flop is set at the next edge, 18 at the earliest, and a
STATUS answer from edge 19 on returns it. The clear is decoded beside the
status node from the request in the chain register ahead of it and the reply
that the node is about to register. Four gates find a claimed READ_CLEAR that
gets status OK, which only STATUS allows. The base keeps 250 ps of setup
slack on the paths from that chain register, which the clear spends on its
way to the sticky flop. A NOR2 and an AO21 there put the
sticky bit into read data bit 1 of every reply that the node makes. Only
STATUS shows it, because bit 1 of ID is already 1 (F = 7) and the ring stop
zeroes the data of every reply with another status. One more AO21 beside the
node adds its core reset to the clear, which the trial left out, so that the
reset needs no wire of its own down to the margin. The spare flops in the
margin are on no scan chain, so each new flop drives its scan link through a
spare inverter. On the routed base every new path of the trial met, the worst
by 15.5 ps from lane 3's result pins to its tap.

The ID register stays as it is. Synthesis folded its constant bits into the
status node's read multiplexer, with no tie cell to rewire, so a revision
field would need a new gate for every changed bit. Software tells the
revisions apart by the behaviour of DOUBLE_MISS instead.

Skatepark-CLS interface
=======================

Skatepark-CLS is seen from outside through four header links, four result
links and one management ring port. This document gives every port, every
register that the ring can reach and every message format, and states the
outcome wherever two requests can meet on one address or resource. The
numbers here are the ones that verification uses. The pipeline and the
physical plan that produce them are in the implementation plan.

Clocks and resets
-----------------

========== ====================================== ============================
Port       Description                            Notes
========== ====================================== ============================
clk        Core clock, 0.709 ns (1.41 GHz)        Lanes, banks, networks
ring_clk   Ring clock, 4.0 ns (250 MHz)           Asynchronous to ``clk``
rst_n      Core reset, active low                 Asynchronous input
ring_rst_n Ring reset, active low                 Asynchronous input
========== ====================================== ============================

Both resets are synchronized inside the block. Both clocks must run while
either reset is asserted. Each reset must stay low for at least 20 ns, which
is five ``ring_clk`` periods and more than 28 cycles of ``clk``. The length covers a
three-stage synchronizer in the slower domain with one cycle of late
resolution, the core reset pipeline and the reset of the other side of the
ring-to-core bridge.

A core reset (``rst_n`` low) clears every core-domain register, aborts any
lookup in flight and resets both sides of the bridge. Table contents in the
level-one and level-two key registers are cleared to zero. After ``rst_n``
rises the block runs an initialization pass that writes zero to every
level-three word, every cross-product row and every counter. ``hdr<L>_ready``
stays low until the pass is over, which is at most 400 cycles of ``clk`` after
``rst_n`` rises. STATUS.INIT_DONE rises within the same 400 cycles, up to
five cycles after ``hdr<L>_ready``, and a ring request can get NOT_READY
until the third ``ring_clk`` edge after INIT_DONE rises.

A ring reset (``ring_rst_n`` low) clears the ring stop and both sides of the
bridge, except the bridge's transaction tag counter, which only a core reset
clears. Lookups, tables and counters are not affected, and the header and
result links keep running. Assert ``ring_rst_n`` for the whole management
ring at once, with its links flushed, or while no message is part-way through
this stop. A stop that is reset between the two flits of a message loses the
message framing.

While a domain is in reset none of its ports accepts or offers a transfer.
``hdr<L>_ready`` and ``res<L>_valid`` are low from the eighth ``clk`` edge
after ``rst_n`` falls at the latest until the initialization pass is over, and headers
taken in the cycles before are dropped. ``ring_in_ready`` and
``ring_out_valid`` are low from the fifth ``ring_clk`` edge after
``ring_rst_n`` falls at the latest until the fourth edge after it rises. A result that was
offered when the core reset arrived is withdrawn without a transfer. Until
the first reset has passed its synchronizer after power-up, the port
registers are unknown.

Header link
-----------

One link per lane ``L`` (0 to 3). A header is transferred at each rising edge
of ``clk`` at which ``hdr<L>_valid`` and ``hdr<L>_ready`` are both high.
``hdr<L>_ready`` is driven from a register and does not depend on
``hdr<L>_valid`` in the same cycle. Once ``hdr<L>_valid`` is high, it and the
data stay unchanged until the transfer.

======================== ===== ==== ==========================================
Port                     Width Dir  Description
======================== ===== ==== ==========================================
hdr<L>_valid             1     in   Header present
hdr<L>_ready             1     out  Lane can take a header
hdr<L>_src_ip            32    in   IPv4 source address, field 0
hdr<L>_dst_ip            32    in   IPv4 destination address, field 1
hdr<L>_src_port          16    in   L4 source port, field 2
hdr<L>_dst_port          16    in   L4 destination port, field 3
hdr<L>_vlan              16    in   VLAN tag control information, field 4
hdr<L>_ethertype         16    in   EtherType, field 5
hdr<L>_proto_dscp        16    in   IP protocol (15:8) and DSCP (5:0), field 6
hdr<L>_inport_tcp        16    in   Ingress port (15:8) and TCP flags, field 7
hdr<L>_flags             8     in   Parser flags, carried to the result
hdr<L>_len               14    in   Packet length in bytes, for the counters
======================== ===== ==== ==========================================

The lane searches the eight fields. The flags and the length are not searched,
and the flags reach the result unchanged. Bit 0 of the flags marks a
non-first IP fragment. Revision 0 treats it like the other flags. Revision 1
looks such a header up with the any-port class in its port fields, as
Non-first fragments describes.

Result link
-----------

A result is transferred at each rising edge at which ``res<L>_valid`` and
``res<L>_ready`` are both high. Once ``res<L>_valid`` is high, it and the data
stay unchanged until the transfer. Results leave in the order in which their
headers were taken on the same lane.

============== ===== ==== ====================================================
Port           Width Dir  Description
============== ===== ==== ====================================================
res<L>_valid   1     out  Result present
res<L>_ready   1     in   Consumer takes the result
res<L>_hit     1     out  The key matched a valid row in either candidate
res<L>_ports   48    out  Tool-port bitmap of the matching row, zero on a miss
res<L>_class   64    out  The lookup key: class ID of field f in bits 8f+7:8f
res<L>_flags   8     out  The header's parser flags
============== ===== ==== ====================================================

Port timing
-----------

Every link port is timed against its clock's edge at the block's own
registers, not against the clock pin. The reference edge of a port on
``clk`` is the mean arrival of ``clk`` at the block's registers, and that of
a port on ``ring_clk`` the mean arrival of ``ring_clk`` at the registers of
the ring stop. An input may change from the reference edge on and must be
valid by its input budget after it. An output holds its value until the
reference edge and is valid by its output budget before the next one.

========================================== ============ ============ =============
Ports                                      Clock        Input budget Output budget
========================================== ============ ============ =============
``hdr<L>_*`` inputs, ``hdr<L>_ready``      ``clk``      320 ps       320 ps
``res<L>_ready``, ``res<L>_*`` outputs     ``clk``      460 ps       460 ps
``ring_in_*``, ``ring_out_ready``,         ``ring_clk`` 1.6 ns       1.6 ns
``ring_in_ready``, ``ring_out_*``
``scan_in``, ``scan_out`` while shifting   either       3 ns         3 ns
========================================== ============ ============ =============

The clock trees delay the reference edges behind the clock pins by the
insertion delays below. Each is the mean arrival of the clock at the top's
own registers, midway between the early and late arrivals with 5% derates
and with the port drivers of the constraints. Every corner was timed in a
session of its own on the routed top of commit fdd894e with the lanes'
timing views (``make handoff``), and revision 1 gives the same figures to
within 0.1 ps.
Clock the registers that face these links with the same insertion
delay, to within your own skew budget, or shift the budgets by the
difference. The resets are asynchronous and need no timing against either
clock.

============ ================ ================ ================
Clock        Slow corner      Typical corner   Fast corner
============ ================ ================ ================
``clk``      474.2 ps         366.0 ps         305.2 ps
``ring_clk`` 103.5 ps         76.8 ps          62.6 ps
============ ================ ================ ================

Latency and rate
----------------

The latency of a header is the number of ``clk`` cycles from the edge at which
it is transferred on the header link to the first edge at which its result
could be transferred, that is, the first edge with its result on
``res<L>_valid`` and ``res<L>_ready`` high. Without contention, the latency is
exactly 16 cycles: a header transferred at edge ``t`` has its result on
``res<L>_valid`` from edge ``t+16``, whether ``res<L>_ready`` is high or not,
and transferred there when ``res<L>_ready`` is high. Without contention means
that the lane holds no other unfinished lookup, that no other lookup is
queued at, granted by, or waiting in the response queue of either of its two
banks, and that no configuration access to the lane's node memories or to
either bank's cross-product memory is in progress. This is the
specification's limit of 16.

Each lane takes a header in every cycle while it has room, and on random keys,
with all four lanes loaded and the result links ready, each lane completes at
least one lookup every two cycles (705 million a second at 1.41 GHz). The
rate on other traffic, such as keys that all fall in one pair of banks, is
not specified. A lane
admits at most eight headers that have not yet been issued to the banks. When
all eight are waiting (for bank credits, for a free reorder buffer entry or
behind a held result link), further headers fill the two-entry skid buffer
and ``hdr<L>_ready`` falls.

Lookup
------

Field search
~~~~~~~~~~~~

Each of the eight fields is searched in its own three-level tree with fanout
``F`` (7 in this revision, so that a field has F\ :sup:`3` = 343 intervals).
A node holds ``F-1`` keys. The child index of a value ``v`` at a node is the
number of its keys ``k`` with ``k <= v`` (unsigned), so it lies in 0 to
``F-1``. Keys are meant to be sorted ascending, but the count above defines
the result for any contents.

================ ============================= ================================
Level            Node                          Storage
================ ============================= ================================
1                one node                      registers, keys ``L1[j]``
2                node ``i1`` (0 to F-1)        registers, keys ``L2[i1][j]``
3                node ``{i1, i2}``             node memory, one word a node
================ ============================= ================================

``i1`` is the index at level one and ``i2`` the index at node ``i1`` of level
two. The level-three word at address ``i1*8 + i2`` holds ``F-1`` keys and
``F`` leaf class IDs. The field's class ID is ``leaf[i3]``, where ``i3`` is
the index of the value among the word's keys.

Level-three word, 256 bits:

============ ===================================================================
Bits         Content
============ ===================================================================
32j+31:32j   Key ``j``, ``j`` = 0 to F-2. A 16-bit field uses bits 32j+15:32j
             and ignores the upper half.
192+8j+7:    Leaf class ID ``j``, ``j`` = 0 to F-1
192+8j
255:248      Unused, stored as written
============ ===================================================================

Key and hash
~~~~~~~~~~~~

The key is the concatenation of the eight class IDs, field ``f`` in bits
``8f+7:8f``. Two 16-bit CRCs of the key select two candidate rows. Each is
computed with a 16-bit register ``r`` that starts at zero and takes the key
from bit 63 down to bit 0. For each bit ``b``: ``t = r[15] ^ b``,
``r = (r << 1) mod 2^16``, and if ``t`` is 1, ``r = r ^ P``.

========== ======== ==================== ====================== ===============
Candidate  P        Bank                 Row                    Group
========== ======== ==================== ====================== ===============
0          0x1021   ``2 * HA[2:0]``      ``HA[10:3]``           even banks
1          0x8005   ``2 * HB[2:0] + 1``  ``HB[10:3]``           odd banks
========== ======== ==================== ====================== ===============

``HA`` and ``HB`` are the two results. The two candidates of a lookup always
lie in different banks.

Non-first fragments
~~~~~~~~~~~~~~~~~~~

This rule holds in revision 1 only. When bit 0 of a header's flags is 1, the
class IDs of field 2 (source port) and field 3 (destination port) are
replaced by class 0, the any-port class, after the search and before the key
is formed. The key therefore has bits 31:16 zero, and it is this key that is
hashed, sent on the lane's ``req_key``, compared with the row tags and
returned on ``res<L>_class``. The other six class IDs, the flags and the
length are unchanged, and so are the latency and the rate. A header with
bit 0 clear is looked up as in revision 0.

Class 0 of fields 2 and 3 is reserved for the any-port class. It is also the
class that every leaf holds after the initialization pass. Write the rules
for non-first fragments with class 0 in both port fields, and give class 0
to no port interval that a rule must tell apart from any port.

Cross-product row and counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 16 banks holds 256 cross-product rows and 256 counters.

======== ======================================================================
Bits     Cross-product row (128 bits)
======== ======================================================================
63:0     Key tag, the whole 64-bit key
111:64   Tool-port bitmap
119:112  Counter row in the same bank's counter memory
120      Count enable
121      Valid
127:122  Reserved, stored as written
======== ======================================================================

======== ======================================================================
Bits     Counter (64 bits)
======== ======================================================================
25:0     Packet count, wraps at 2\ :sup:`26`
63:26    Byte count, wraps at 2\ :sup:`38`
======== ======================================================================

A candidate hits when its row is valid and the row's key tag equals the key.
The result's ``hit`` is the OR of both candidates' hits. Its ``ports`` are
candidate 0's bitmap when candidate 0 hits, else candidate 1's when it hits,
else zero. Each candidate that hits with its count enable set adds one packet
and ``hdr<L>_len`` bytes to the counter at its row's counter row, in its own
bank. A key that is valid in both candidates therefore hits in both, and both
banks count it if both rows have counting enabled.

Moving a rule between its candidates without counting it twice takes three
writes: write the new row with the count enable clear, overwrite the old row
(invalid, or with another rule), then write the new row again with the count
enable set. Until the second write the old row counts every packet. Packets
that hit the new row between the second and the third write are not counted,
which is the traffic of one ring transaction if software sends the third
write at once.

Scan
----

============= ===== ==== =====================================================
Port          Width Dir  Description
============= ===== ==== =====================================================
scan_en       1     in   Scan shift enable, 0 in functional operation
scan_in       9     in   Chain inputs: 0 to 7 core flops, 8 ring flops
scan_out      9     out  Chain outputs
============= ===== ==== =====================================================

Management ring
---------------

Ports
~~~~~

=============== ===== ==== ===================================================
Port            Width Dir  Description
=============== ===== ==== ===================================================
ring_in_valid   1     in   Flit present on the incoming ring
ring_in_ready   1     out  The stop takes the flit
ring_in_data    64    in   Flit
ring_out_valid  1     out  Flit present on the outgoing ring
ring_out_ready  1     in   The next stop takes the flit
ring_out_data   64    out  Flit
=============== ===== ==== ===================================================

A flit moves at each rising edge of ``ring_clk`` at which its valid and ready
are both high. Once a valid is high it stays high, with its data unchanged,
until the transfer.

Messages
~~~~~~~~

Every message is two flits, a header and a data flit, sent back to back or
with gaps.

============ ==================================================================
Header bits  Field
============ ==================================================================
63:56        Destination stop
55:48        Source stop
47:44        Opcode
43:40        Sequence number, returned unchanged
39:32        Status, zero in a request
31:0         Register address
============ ==================================================================

====== ======================== ================================================
Opcode Name                     Meaning
====== ======================== ================================================
1      READ                     Read a register
2      WRITE                    Write the data flit to a register
3      READ_CLEAR               Read a register and clear it
8 to   Reply                    Opcode of the request plus 8
15
====== ======================== ================================================

The classifier's stop number is 0x01 (parameter ``STOP_ID`` of ``cls_top``).
A message whose opcode is below 8 and whose destination is 0x01 is a request
to the classifier and is taken off the ring. Every other message is passed on
to ``ring_out`` unchanged and in order. The stop works on one request at a
time. A second request to the stop waits until the first flit of the first
one's reply has left, and messages behind the second request wait too. The
stop takes the second request's two flits into its input buffer meanwhile, so
the wait shows on ``ring_in`` from the flit after them.

A request to the classifier whose opcode is not 1, 2 or 3, whose address
breaks the register map's rules, or whose opcode the register does not take,
gets BAD_ADDRESS. These checks come before the NOT_READY check.

The reply goes to the request's source, with source 0x01, the request's
opcode plus 8, its sequence number and its address. Its data flit is the read
data for a READ or READ_CLEAR with status 0, and zero otherwise. A reply is
sent between two forwarded messages, never inside one.

====== ============== =========================================================
Status Name           Cause
====== ============== =========================================================
0      OK             Done
1      NOT_READY      The core is in reset or initializing, nothing was done
2      BAD_ADDRESS    No such register, or an opcode that it does not take
3      BAD_SEQUENCE   A wide write's last part without all earlier parts
====== ============== =========================================================

Register map
~~~~~~~~~~~~

Registers are 64 bits wide and addressed by word. Address bits 31:28 select a
region and bits 13:0 the register in it. Bits 27:14 must be zero. Every field
in the tables below must be in range, otherwise the reply is BAD_ADDRESS.

========= ======================== =============================================
Region    Registers                Offset bits
========= ======================== =============================================
0         ID and STATUS            offset 0 is ID, offset 1 is STATUS
1         Search keys              13:12 lane, 11:9 field, 8 level (0 for
                                   level one, 1 for level two), 7:6 zero,
                                   5:3 node (0 at level one, 0 to F-1 at level
                                   two), 2:0 key (0 to F-2)
2         Level-three word parts   13:12 lane, 11:9 field, 8:3 node address
                                   ``i1*8 + i2`` with both below F, 2 zero,
                                   1:0 part
3         Cross-product row parts  13 zero, 12:9 bank, 8:1 row, 0 part
4         Counters                 13:12 zero, 11:8 bank, 7:0 row
========= ======================== =============================================

======== ========== ============================================================
Register Opcodes    Content
======== ========== ============================================================
ID       READ       Bits 7:0 the fanout F, bits 31:8 0x434C53, upper bits zero
STATUS   READ,      The bits in STATUS bits below. READ_CLEAR returns the
         READ_CLEAR register and clears its sticky bits, which are none in
                    revision 0 and DOUBLE_MISS in revision 1.
Key      READ,      Key value in bits 31:0. A 16-bit field keeps bits 15:0 and
         WRITE      reads zero above them.
L3 part  READ,      Part ``p`` is bits 64p+63:64p of the word. A READ returns
         WRITE      that part of the stored word. A WRITE of part 0, 1 or 2 is
                    staged. A WRITE of part 3 writes the whole word.
XP part  READ,      Part 0 is bits 63:0 of the row and part 1 bits 127:64. A
         WRITE      WRITE of part 0 is staged, a WRITE of part 1 writes the row.
Counter  READ,      The counter word. READ_CLEAR returns it and sets it to zero.
         READ_CLEAR
======== ========== ============================================================

Wide writes. Each lane keeps one staging buffer for level-three words and each
bank one for cross-product rows. A staged part write whose word address
(field and node, or row) differs from the buffer's clears the buffer before it
is stored. The last part writes the word only when the buffer holds every
earlier part for the same word address; the buffer is then emptied. Otherwise
the last part gets BAD_SEQUENCE, nothing is written and the buffer is left as
it was. A READ, or a request that gets BAD_ADDRESS, leaves the buffer
unchanged. Staged parts survive a ring reset and are cleared by a core
reset.

STATUS bits
~~~~~~~~~~~

===== =========== ========= ===================================================
Bit   Name        Revision  Meaning
===== =========== ========= ===================================================
0     INIT_DONE   0 and 1   The initialization pass is over. Cleared by a core
                            reset only. READ_CLEAR leaves it.
1     DOUBLE_MISS 1         Sticky. A lookup has missed both candidates since
                            the bit was last cleared. Revision 0 reads 0.
63:2  Reserved    0 and 1   Read as zero.
===== =========== ========= ===================================================

DOUBLE_MISS is set by every result that is transferred with ``res<L>_hit``
low, on any lane, which is a lookup whose two candidates both missed. The
transfer sets it, not the lookup. A result that waits behind
``res<L>_ready`` low sets nothing until it is transferred, and a result
withdrawn by a core reset never sets it.

A result transferred at ``clk`` edge t sets DOUBLE_MISS at edge t+1. The
status node answers a request to STATUS at one ``clk`` edge, as the request
passes it on the configuration chain, and its reply carries the register as
it stood before that edge. A request answered at edge t+2 or later therefore
returns the miss. Every request whose header flit is transferred on
``ring_in`` after edge t is answered later than that, because its way from
``ring_in`` to the status node takes far more than two cycles.

A READ_CLEAR of STATUS clears DOUBLE_MISS at the edge at which it is answered
and returns the value from before that edge. When a miss sets the bit at the
same edge (its result was transferred one edge earlier), the set wins. The
bit stays 1, and that miss is left for the next read instead of being
returned. No miss is lost:

- A miss whose result is transferred before the READ_CLEAR's header flit is
  transferred on ``ring_in`` is returned in its read data.
- A miss whose result is transferred after the last flit of its reply has
  been transferred on ``ring_out`` is in the bit afterwards.
- A miss in between is in exactly one of the two.

Every other request leaves DOUBLE_MISS as it is, a READ of STATUS included.
A READ_CLEAR of ID and a WRITE to STATUS get BAD_ADDRESS and have no effect.

A core reset clears DOUBLE_MISS, together with the miss of any result
transferred after ``rst_n`` falls, so the bit reads 0 after the initialization
pass until the next miss. A ring reset leaves it as it is. A READ_CLEAR that
reached the core before a ring reset still clears the bit, but its reply is
discarded (see Where requests meet), so the misses that it cleared are never
reported.

Where requests meet
-------------------

================================= ============================================
Case                              Outcome
================================= ============================================
Configuration write and lookup on A lookup sees the word wholly before or
one level-three word or one       wholly after the write. The write takes one
cross-product row                 cycle of the memory, for which the lane or
                                  the bank holds back one lookup.
Key register write and lookup     A lookup sees each key register before or
                                  after the write. Software must write a
                                  node's new children before the parent keys
                                  that lead to them.
Ring READ or READ_CLEAR and a     Operations on one counter take effect in the
counter update, same row          order in which they enter the bank's counter
                                  pipeline, and none is lost. A READ returns
                                  every update that entered before it. A
                                  READ_CLEAR returns them and the next update
                                  starts from zero. Which of a READ and an
                                  update in flight goes first is free. A READ
                                  or READ_CLEAR whose header flit is
                                  transferred on ``ring_in`` after a result
                                  was transferred returns that lookup's
                                  update.
Two lanes on one bank in one      Both lookups are served. The order between
cycle                             lanes is free. Each lane's results still
                                  leave in header order.
Key valid in both candidates      Both hit, the result carries candidate 0's
                                  bitmap, and each bank counts if its row's
                                  count enable is set.
Double miss and READ_CLEAR of     Revision 1. The set wins and no miss is
STATUS at one edge                lost, as STATUS bits describes.
Ring request while the core is in Reply with NOT_READY, no effect, to a
reset or initializing             request that does not get BAD_ADDRESS.
Core reset during a ring          The stop answers the request in progress
transfer                          exactly once. The core reset reaches the ring
                                  side within 5 rising edges of ``clk`` and 7
                                  of ``ring_clk`` after ``rst_n`` falls. A
                                  request whose reply has not reached the ring
                                  side by then gets NOT_READY, and whether it
                                  took effect is unknown, but every effect is
                                  cleared by the reset and the initialization
                                  pass. One whose reply came back before gets
                                  that reply.
Ring reset during a ring          The stop drops the request and sends no
transfer                          reply. A request that reached the core
                                  before the reset completes there, once, and
                                  its reply is discarded. One that had not
                                  reached it has no effect. Software repeats
                                  a wide write that it had not seen completed
                                  from its first part.
Request after a ring reset        Never answered with the reply of a request
                                  from before the reset.
================================= ============================================

Lane partition ports
--------------------

The lane partition ``cls_lane`` has the header and result link ports above
without the lane number in the name (``hdr_valid``, ``res_ports`` and so on),
its own ``clk`` and ``rst_n``, and the ports below on its north edge. Its
``rst_n`` is synchronous to ``clk``. ``T`` is the reorder buffer's tag width,
4 in this revision.

=============== ===== ==== ===================================================
Port            Width Dir  Description
=============== ===== ==== ===================================================
req_key         64    out  Lookup key
req_len         14    out  Packet length
req_tag         T     out  Reorder buffer entry of the lookup
req_a_valid     1     out  Candidate 0 request, one cycle
req_a_bank      3     out  Candidate 0 bank is ``2 * req_a_bank``
req_a_row       8     out  Candidate 0 row
req_b_valid     1     out  Candidate 1 request, one cycle
req_b_bank      3     out  Candidate 1 bank is ``2 * req_b_bank + 1``
req_b_row       8     out  Candidate 1 row
crd_a           8     in   Bit ``i``: one entry freed at bank ``2i``
crd_b           8     in   Bit ``i``: one entry freed at bank ``2i+1``
rsp_a_valid     1     in   Response from an even bank, one cycle
rsp_a_tag       T     in   Its reorder buffer entry
rsp_a_hit       1     in   Candidate 0 hit
rsp_a_ports     48    in   Candidate 0 bitmap, zero on a miss
rsp_b_*                    As ``rsp_a_*``, from an odd bank
cfg_in_valid    1     in   Configuration message present, one cycle
cfg_in_sel      1     in   The message's address is in this lane
cfg_in_reply    1     in   0 for a request, 1 for a reply
cfg_in_tag      4     in   Transaction tag
cfg_in_op       2     in   Request: 0 READ, 1 WRITE, 2 READ_CLEAR.
                           Reply: the status (0, 2 or 3)
cfg_in_addr     17    in   Region (16:14) and offset (13:0)
cfg_in_data     64    in   Write data or read data
cfg_out_*                  As ``cfg_in_*`` without ``sel``, out
scan_en         1     in   Scan shift enable
scan_in         8     in   Scan chain inputs
scan_out        8     out  Scan chain outputs
=============== ===== ==== ===================================================

Requests. A lookup is one cycle with ``req_a_valid`` and ``req_b_valid`` both
high. The lane sends it only when it holds a credit for each of the two banks.
It starts with two credits for each of the 16 banks, spends one for each bank
at each request, and gets one back for each pulse on ``crd_a`` or ``crd_b``.
A pulse received at an edge can be spent at the next edge.

Responses. Each lookup gets one response on ``rsp_a`` and one on ``rsp_b``,
in any order and in any cycle after the request, both possibly in one cycle.

Configuration. A message is one cycle long and is taken at every edge;
there is no back pressure. The lane takes a request with ``cfg_in_sel`` high
and region 1 or 2 and later sends its reply, with the same tag and address,
on ``cfg_out``. It passes every other message to ``cfg_out`` unchanged, two
cycles later. A reply of its own waits while a passing message uses
``cfg_out``.

Revisions
---------

======== ======================================================================
Revision What it is
======== ======================================================================
0        The base design.
1        A metal-only respin of revision 0. It adds the fragment rule of
         Non-first fragments and the STATUS bit DOUBLE_MISS. Ports, port
         timing, latency, rate and every other register are as in revision 0.
======== ======================================================================

Both revisions return the same ID. To tell them apart, read STATUS with
READ_CLEAR, send one header whose key has no valid row in either candidate,
wait for its result and read STATUS again. Bit 1 reads 1 on revision 1 and 0
on revision 0.

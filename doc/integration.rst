Skatepark-CLS integration guide
===============================

Skatepark-CLS is delivered as one hardened block, ``cls_top``, of 856.008 x
298.08 um in ASAP7. It holds four copies of the lane partition ``cls_lane``
in a row along its south edge and the 16 banks in a band to their north. You
place it as a macro, feed it two clocks, two resets and one supply, and route
to its pins on the south and west edges. The ports, registers and message
formats are given in the interface specification. This guide gives what you
need on top of that to place, supply and time the block in your chip.

The figures below come from the lane of commit cad2c55 and the top of
commit fdd894e unless a table names another run. That layout is not signed off (see the README, section
Status). The figures change whenever the layout is redone, so each table
names the run that it comes from.

Clocks
------

======== ======================== =========== =============================
Pin      Functional mode          Shift mode  Notes
======== ======================== =========== =============================
clk      0.709 ns (1.41 GHz)      10 ns       Lanes, banks, status node
ring_clk 4.0 ns (250 MHz)         10 ns       Ring stop, asynchronous to clk
======== ======================== =========== =============================

Every crossing between the two clocks goes through a synchronizer or a
synchronized handshake inside the block, so you need no phase relation
between them. In shift mode both pins carry the tester's shift clock and
``scan_en`` is 1.

The clock trees clock the block's registers later than the clock pins by
their insertion delay. The port budgets count from the mean arrival at the
top's own registers, so this delay is the figure that you match. The
interface specification gives it for both clocks at every corner (section
Port timing), measured on the layout that ships, the top of commit fdd894e
on the lane of commit cad2c55. Every figure in this guide comes from that
layout unless a table names another run.

The table below shows how the clock arrivals spread over the block,
from flat timing of that layout (``make flat``). It reads another quantity
than the insertion delays, so its figures are not the ones to match. Each
is the mean of the late arrivals, with the 5% late derate, over a group of
clock pins, timed with both levels' netlists in place on sign-off's
extraction of each level, and the top's group holds every edge-triggered
register of the top, the ring stop's on ``ring_clk`` among them. The
insertion delays are the midpoints between the early and the late
arrivals, over the top's ``clk`` registers alone, timed on the top with the
lanes' timing views and the hand-off session's own extraction. At the top's
registers the table lies 53.0 ps (11.2%) above the insertion delay at the
slow corner and 38.8 ps (12.7%) above it at the fast corner; the late
derate accounts for about 5 of those points, and the rest was not split
between the other conditions. The bank memories have typical views only,
and at the slow and fast corners they are timed from those with twice the
derate, so their figures are estimates.

======================= ==================== ====================
Clock pins              Slow corner          Fast corner
======================= ==================== ====================
Top registers           527.2 ps             344.0 ps
Bank memories           540.0 ps, estimate   352.8 ps, estimate
Lane clock pins         311.1 ps             217.3 ps
Lane registers          543.7 ps             362.6 ps
======================= ==================== ====================

In this table the lanes' clock pins are reached 216.1 ps before the top's
registers at the slow corner, and the lanes' registers follow their lane's
clock pin by 232.6 ps, with the pin driven by the top's tree. The lane's
hand-off sessions time the lane alone, with the constraints' BUFx4 driver
on its clock pin, and take the midpoint of the early and late arrivals:
they give the lane's own tree as 249.7 ps at the slow corner, 186.5 ps at
the typical and 152.3 ps at the fast corner.

At the slow corner the stage reports of the same build give the latest and
the earliest sink of the pair of sinks that sets the skew
(``build/cls_top/cts_skew.txt`` and ``eco_skew.txt``).

====================== ================================ =================================
Stage                  ``clk``, latest and earliest     ``ring_clk``, latest and earliest
====================== ================================ =================================
After the clock tree   556.6 ps, a response stage of    123.6 ps at the ring stop's
                       lane 2, and 271.2 ps at          ``in_mid`` flag and 75.4 ps at a
                       ``u_lane2/clk``                  clock gate
After routed repair    540.0 ps, a response stage of    115.7 ps at the ring stop's state
                       lane 3, and 236.2 ps at          register and 69.3 ps at a clock
                       ``u_lane3/clk``                  gate
====================== ================================ =================================

Port timing
-----------

Every link port is timed against its clock's reference edge, which is the
mean arrival that the interface specification gives, not against the clock
pin. An input may change from the
reference edge on and must be valid by its input budget after it. An output
holds its value until the reference edge and is valid by its output budget
before the next one. The budgets below are those of the constraints and of
the interface specification, section Port timing.

=========================================== ============ ============ =============
Ports                                       Clock        Input budget Output budget
=========================================== ============ ============ =============
``hdr<L>_*`` inputs, ``hdr<L>_ready``       ``clk``      320 ps       320 ps
``res<L>_ready``, ``res<L>_*`` outputs      ``clk``      460 ps       460 ps
``ring_in_*``, ``ring_out_*``               ``ring_clk`` 1.6 ns       1.6 ns
``scan_in[7:0]``, ``scan_out[7:0]``         ``clk``      320 ps       320 ps
``scan_in[8]``, ``scan_out[8]``             ``ring_clk`` 320 ps       320 ps
Every port while shifting                   its clock    3 ns         3 ns
=========================================== ============ ============ =============

The block was timed with a ``BUFx4_ASAP7_75t_R`` driving each input, 4 fF on
each output, 20 ps of setup and 8 ps of hold uncertainty and 5% derates on
cells and wires. ``scan_en`` is held at 0 in functional mode.

The resets are asynchronous. Each meets a three-stage synchronizer in its own
domain first, so the only timing on them is a bound of one core period
(709 ps) from the pin to that synchronizer.

Resets
------

Both clocks must run while either reset is low. Each reset must stay low for
at least 20 ns, which is five ``ring_clk`` periods and more than 28 cycles of
``clk``.
Until the first reset has passed its synchronizer after power-up, the port
registers are unknown, so you assert both resets at power-up.

A core reset (``rst_n`` low) clears the core and both sides of the
ring-to-core bridge. After ``rst_n`` rises the block clears its tables and
counters in an initialization pass and then raises ``hdr<L>_ready`` and
STATUS.INIT_DONE.

======================= ===================================== =============
Event after rst_n rises Cycles of ``clk``                     Specified
======================= ===================================== =============
Synchronizer            3
Bank reset ends         5
Bank initialization     256, one row of every bank a cycle
Lane reset ends         263
Lane initialization     64, one word of every node a cycle
``hdr<L>_ready`` rises  329
INIT_DONE rises         334                                   at most 400
======================= ===================================== =============

``hdr<L>_ready`` and ``res<L>_valid`` are low from the eighth ``clk`` edge
after ``rst_n`` falls at the latest until the pass is over, and headers taken
in the cycles before are dropped. A ring request during this time, and until
the third ``ring_clk`` edge after INIT_DONE rises, gets NOT_READY unless it
gets BAD_ADDRESS.

A ring reset (``ring_rst_n`` low) clears the ring stop and the bridge and
leaves lookups, tables and counters running. ``ring_in_ready`` and
``ring_out_valid`` are low from the fifth ``ring_clk`` edge after
``ring_rst_n`` falls at the latest until the fourth edge after it rises. You assert it for
the whole management ring at once, with its links flushed, because a stop
that is reset between the two flits of a message loses the message framing.

Supply
------

The block has one supply, VDD and VSS, whose pins are the M7 straps over the
whole die. They run north to south across the full height. The block uses
M1 to M7 everywhere, so you route over it on M8 and M9 and drop vias from M8
onto the straps.

======== ======= ======= ============ ================================
Pin      Layer   Straps  Width        Position (k = 0 to 78)
======== ======= ======= ============ ================================
VDD      M7      79      0.544 um     x = 3.48 + 10.8 k um
VSS      M7      79      0.544 um     x = 2.808 + 10.8 k um
======== ======= ======= ============ ================================

The block keeps its static drop within 3% of the supply, measured with ideal
supplies on the M7 straps. The drop of your grid up to the straps comes on
top of that. The 3% is split between the levels, as the implementation plan
explains in section Power and layers.

============================= ====== ============== ================================
Part                          Limit  Measured       Run
============================= ====== ============== ================================
Lane, from its M6 straps      1%     0.63% (4.4 mV) Lane's whole sign-off, 6770f44
Top, from the M7 straps       2%     1.13% (7.9 mV) Top's whole sign-off, fdd894e
============================= ====== ============== ================================

Pins
----

The lanes' links and ``clk`` leave on the south edge and everything else on
the west edge. ``clk`` stands in the channel between lanes 1 and 2, below the
root of the block's clock tree. Lane ``L`` stands at x = 10.368 + 211.68 L um, lane 0 westmost, and its
link pins lie straight under the lane's own pins, so each lane's links reach
the block's edge with no detour.

=========== ===== ============================== =========================================
Edge        Layer Pins                           Place
=========== ===== ============================== =========================================
South       M5    ``hdr<L>_*``, ``res<L>_*``     x = 17.0 to 200.6 um for lane 0, each
                                                 next lane 211.68 um further east
South       M5    ``clk``                        x = 427.932 um
West        M4    ``ring_*``, ``ring_clk``,      y = 189.6 to 211.0 um
                  ``ring_rst_n``,
                  ``scan_out[8]``
West        M4    ``rst_n``                      y = 190.6 um
West        M4    ``scan_en``, ``scan_in[7:0]``, y = 181.4 to 182.9 um
                  ``scan_out[7:0]``
West        M4    ``scan_in[8]``                 y = 0.72 um
=========== ===== ============================== =========================================

The south pins are 0.024 x 0.4 um, centred on the edge, so they reach 0.2 um
beyond the outline. The west pins are 0.084 x 0.024 um at the edge. Within the
ring group the pin placer sets the order, not the bit index, and it may
change with each layout, so take the positions from the LEF abstract.

Views
-----

``make handoff`` writes the views of every level and revision whose routed
database exists into ``build/handoff/REVISION/LEVEL/``, with REVISION base or
respin. It runs one layout session a corner, one at a time, the lane before
the top, because the top's timing views are written with the lane's views of
the same revision. Each session's log is in ``build/handoff/logs/``. When it
is done the target lists every file with its size, and it fails if one is
missing or empty or if a session stopped.

========================= =============== ==========================================
File                      Session         Content
========================= =============== ==========================================
``LEVEL_CORNER.lib``      each corner     Liberty timing model of the level
``LEVEL_CORNER.spef``     each corner     Parasitics of the routed level, extracted
                                          with the kit's rules
``LEVEL.lef``             slow            Abstract, with every blockage clipped to
                                          the outline
``LEVEL.v``               slow            Netlist, without taps and fillers
``LEVEL_MODE.sdc``        slow            Constraints of each mode (func, shift),
                                          with the port drivers and the reference
                                          pins resolved
``LEVEL.gds``             slow            Layout of the level, as streamed out
========================= =============== ==========================================

The timing models are written without port drivers, since a driver would be
counted into every arc, and each corner's model in a session of its own, so
that no corner takes another's delays. The top's models leave out the
constraints' exceptions that name an end point, which are the crossings
between the two clocks inside the block. The reference pin of each port in
the constraints is the register whose slow-corner arrival is nearest the
mean, and at another corner it can lie a little off that corner's mean. The
GDS holds no layout for the 32 bank memories and the lanes' 32 node
memories, which the kit gives as abstracts only.

Each mode's constraints hold exactly what the constraints file gives for
that mode, and the session fails if a written file holds a maximum delay
that the file does not, such as the setup reserves that the layout keeps
for the metal-only change. Each corner's session also prints the insertion
delay of every clock into its log, which is where the table of the interface
specification comes from. Both revisions of both levels took 338 s of
sessions on four threads at commit dcdf51f, on those layouts and their
revision 1. Until the respin is built, you run ``make handoff
HANDOFF_BASE_ONLY=1``, otherwise the target fails on the missing revision.

Revisions
---------

Revision 1 is a metal-only respin of revision 0. Its ports, pins, outline,
supply, port timing, latency and rate are those of revision 0, so it drops
into the same place in your chip. Every layer below M1 is the same as in
revision 0. ``make xor-LEVEL`` compares those layers of the two GDS files and
fails on any difference. Its views are written to ``build/handoff/respin/``
and carry their own figures.

What revision 1 adds is described in the interface specification, sections
Revisions, Non-first fragments and STATUS bits. It looks up a header that
marks a non-first IP fragment with the any-port class in both port fields,
and it adds the sticky STATUS bit DOUBLE_MISS (bit 1). Both revisions return
the same ID, so software tells them apart by DOUBLE_MISS, as the STATUS bits
table and section Revisions of the specification give it. It reads STATUS
with READ_CLEAR, sends one header whose key has no valid row in either
candidate, waits for its result and reads STATUS again. Bit 1 then reads 1
on revision 1 and 0 on revision 0.

Revision 1 of the top is not signed off. Besides the misses that it shares
with revision 0, its sign-off run on the top of fdd894e finds hold misses of
up to 34.1 ps at the slow corner and 32.1 ps at the fast corner on the four
flops that sample each result link's transfer for DOUBLE_MISS, which take
``res<L>_ready`` at the lanes' pins (README, section Status). Until that is closed, those flops may take
``res<L>_ready`` of the following cycle, so DOUBLE_MISS can be set or left
clear wrongly where ``res<L>_ready`` changes from one cycle to the next.

Top placement at 0.709 ns
=========================

The top was placed five times on the way to the stage's goal of -35 ps. All
runs use ``make place-cls_top`` with the lane's placed abstract, the slow
corner, ideal clocks, 5% derates (10% on the memories) and 20 ps of setup
uncertainty.

================== ========== ========== ============== =====================
Commit             WNS (ps)   TNS (ps)   Repair buffers Cause of the worst path
================== ========== ========== ============== =====================
3aee4ea            -98.9      -9,115     37,947         request stage to far
                                                        bank queue, 19 levels
233bc46            -90.4      -1,204     31,198         response queue pop
f03ba2c            -111.3     -2,678     38,111         lane pins to a request
                                                        copy 700 um away
e5e77bf            +17.9      0          29,721         lane to result port
================== ========== ========== ============== =====================

Wire estimate. The first run charged every signal wire the platform's
average of all layers (32 ohm/um), about 1.05 ps/um once buffered. The top's
nets are mostly long bus runs that the floorplan puts on M4 to M6, where the
same wire is about 1.6 times faster, so the top now estimates its signal
wires on M5. On the same RTL that took TNS from -9.1 ns to -1.2 ns. Whether
the router keeps the long buses on those layers is checked at global
routing, not here.

RTL. The remaining misses were structures that no placement could fix: a
reset net across the whole band in one cycle (-128 ps), the counter's
forwarding select ahead of the adder (-161 ps at synthesis), the bank's
64-bit compare far from its memory, and request stage registers that each
fed up to fourteen banks. The RTL now has a reset tree, parallel adders with
a registered select, a compare register beside the memory, and request
copies that each feed at most four banks. Synthesis slack went from -118.6
ps to -92.3 ps, for 9,600 more cells.

Regions. With copies for each pair of column groups, global placement
pulled each copy toward its far banks, so the hop from the lane's pins grew
to 700 um::

    -111.29   20   u_lane1 -> g_lane[1].u_req_east.key[202]
     -93.35   14   u_lane3 -> g_lane[3].u_req_west.key[7]
     -93.18   14   g_bank[13].u_bank.u_mem.u_ram -> g_bank[13].u_bank.reply_hit

The flow now puts each branch's stage cells in a region 0.45 of the way from
the lane (the lane side of the hop has 420 to 470 ps, the bank side a whole
cycle), each lane's merge under its response pins and each bank's logic in
the channel that its memory pins face. Repair pulled its buffers back into
the regions and zig-zagged (-369 ps), so the regions are lifted after global
placement. The best run's worst paths::

    17.87    1   u_lane1 -> res1_valid
    17.92    1   u_lane0 -> res0_valid
    18.33   12   g_bank[6].u_bank.u_counter.u_mem.u_ram -> ...u_counter.result_q[25]

Cells. The placed top holds about 120,000 cells besides its taps and
macros, of which about 30,000 are repair buffers. That is past the machine's
sign-off capacity of about 110,000 cells a level, so the full sign-off run
of the top may need more memory or time than the machine has.

Not checked here: hold, the clock tree, congestion and routing. Stage
regions of lane 0 east and lane 3 west overlap by 29 um.

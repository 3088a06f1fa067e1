Lane placement at 0.709 ns
==========================

Run at commit 3aee4ea with ``make place-cls_lane``: floorplan, supply grid,
scan-flop swap, timing-driven global placement, 134 spare clusters (1,474
cells), repair and detailed placement. Timing is at the slow corner with
ideal clocks, 5% derates (10% on the node memories), 20 ps setup
uncertainty and wires estimated on the platform's average layer.

================================ ====================
Figure                           Value
================================ ====================
Outline                          200.016 x 174.15 um
Utilization                      63%
Placed cells (no taps, macros)   42,941
Worst setup slack                +1.3 ps
Total negative slack             0
SLVT share                       11.8%
================================ ====================

The five worst paths all run from a node memory into the level-three
compare and leaf select, with 13 to 16 levels of logic::

    1.34   13  g_field[7].u_search.u_node_mem.u_ram -> g_field[7].u_search.class_id[7]
    1.82   14  g_field[3].u_search.u_node_mem.u_ram -> g_field[3].u_search.class_id[5]
    4.58   15  g_field[2].u_search.u_node_mem.u_ram -> g_field[2].u_search.class_id[7]

The memory's clock-to-output with its 10% derate takes 240 ps of the 689 ps
left after uncertainty. The lane meets the stage's goal of -35 ps with
nothing to spare, so the clock tree's skew at the memories will need care in
the next stage. Without resizing of the scan flops in repair, the same path
was at -5 ps.

Not checked here: hold, clock tree, routing.

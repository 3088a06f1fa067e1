South links: registered ready, budgets from the top, and the fragment reserve
=============================================================================

The top of ec830a0 missed setup only on the links at the lanes' south
edges. Grouped from sign-off's slow-corner report of that run::

    52  -13.0 ps  u_laneN/hdr_src_ip[*]   <- hdrN_src_ip[*]
    29  -16.8 ps  u_laneN/hdr_dst_ip[*]   <- hdrN_dst_ip[*]
    29  -13.0 ps  resN_ports[*]           <- u_laneN/res_ports[*]
     4  -75.3 ps  u_laneN/res_ready       <- resN_ready

and hold at the fast corner only on ``res2_ready`` and ``res0_ready``
(-1.9 ps). Every path of the band and the links to the banks met.

Cause
-----

Each crossing carries the 5% derate on the top's clock path to the lane's
pin and on the register that the port's budget counts from, with no
reconvergence credit for a port. Against the lane's own slack on the same
ports, the top took 25 to 30 ps more than the lane's budgets on the header
inputs, 32 to 34 ps on the result outputs and 47 ps on ``res_ready``, whose
fast-corner hold it also missed by 19.8 ps more than the lane alone.

``res_ready`` was the worst because its window in the lane was wide. The
pin fed the read pointer copies and the occupancy flops through different
gates (a NAND2 and an AO33 to the pointers, an inverter to the occupancy),
so its setup arc came from the longest path and its hold arc from the
shortest. The lane's views of ec830a0 gave -41.9 ps of setup and +106 ps of
hold at the fast corner, a window of 71 ps where one register needs about
30. Hold delay could not go on the pin's net without slowing the long
paths too, so the top put its hold buffers there (two BUFx2 on lane 1,
about 58 ps at the slow corner).

Fix
---

The result stage now registers ``res_ready`` before any logic, as the
pipeline plans for its last edge. Each edge loads the skid buffer's two
next states, for the offered result kept and taken, and a copy of the
registered ready selects between them for each eight bits of the result.
The pin reaches only the inputs of those 17 copies. The link behaves
exactly as before: every bench log, with random ``res_ready``, is the same
line for line as the old RTL's (lane rate 741 Mlps, latency 16 cycles), and
coverage and mutants pass.

The lane's budgets on the south pins were derived again from the figures
above: header inputs 370 ps (from 340), result outputs 490 ps (from 480),
and ``res_ready`` 480 ps with a minimum of -10 ps, to which the repair's
hold margin adds 8 ps. Wider budgets were tried first on the same RTL and
missed in the lane:

================================== =============== =============== ==========
Lane budgets (res_ready, outputs)  res_ready setup res_ready hold  Outputs
================================== =============== =============== ==========
505 ps, -20 ps; 500 ps             -42.3 ps        +8.4 ps         -9.9 ps
540 ps, -30 ps; 515 ps             -54.5 ps        +2.7 ps         -9.9 ps
480 ps, -10 ps; 490 ps (kept)      +6.3 ps         +10.6 ps        +10.0 ps
================================== =============== =============== ==========

Slack is sign-off's, at the slow corner for setup and the fast corner for
hold, each run with ``--only slack`` on that layout. The lane's window on
``res_ready`` is now about 20 ps wider than before, but the top's share of
the derates is larger than that, so the top still misses on this link.

Fragment reserve
----------------

On the first lane of the new RTL, the respin's fragment change missed by
41.3 ps, because the hash copies of the L4 port class IDs kept only 60.4 and
85.6 ps, where the plan asks 150. The flow now bounds the paths from the
edge 6 flag and from the hash copies by the period less 150 ps (the respin
stages drop the bound, since they spend it). With the key copies bounded as
well, sign-off's slack failed by 18.5 ps on field 1's memory read path,
which has no bound, and 593 flavor swaps at a 20 ps margin did not touch it,
since its cells were already the fastest flavor. So only the flag and the
hash copies are bounded. On the kept lane:

=================================== ========== ==========
Paths from                          Base       Respin
=================================== ========== ==========
Fragment flag, edge 6               359.9 ps   +49.3 ps
Source port class ID, hash copy     162.8 ps   +110.4 ps
Destination port class ID, hash     172.3 ps   +113.0 ps
Source port class ID, key copy      285.9 ps   +230.6 ps
Destination port class ID, key      254.4 ps   +209.2 ps
=================================== ========== ==========

These are the layout tool's figures on its own extraction, from the respin
report. Sign-off's slack group on the kept lane passes with +0.2 ps of setup
and +8.1 ps of hold (``res_ready`` +10.5 ps, result outputs +9.1 ps, header
inputs +10.6 ps).

Sign-off of the lane of 539f176
-------------------------------

The lane's whole sign-off run on this commit's layout (``--record``)::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed     (0.68% at 70.7 mW)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed     (96.7%, control 90%)
    SIGNOFF PASS cls_lane: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Setup +0.2 ps and hold +8.1 ps, 50,910 placed cells, 37,593 synthesized.

The top on the lane of 539f176
------------------------------

The top was laid out again on the views of that lane. Grouped from
sign-off's slack group on its layout::

    4  -29.8 ps  u_laneN/res_ready     <- resN_ready
    2   -1.2 ps  g_lane[*].g_parity[*].u_rsp_east.ports[*] <- g_bank[*] reply_ports
    1   -0.6 ps  u_laneN/hdr_dst_ip[*] <- hdrN_dst_ip[*]
    fail min_period/func/SS: -0.009967 ns, u_lane0/clk

================================== ============== ==============
Top, sign-off                      ec830a0        539f176
================================== ============== ==============
Setup, worst                       -75.3 ps       -29.8 ps
Setup, endpoints missing           240            7
Setup, total                       -1.43 ns       -0.103 ns
Result outputs, worst              -13.0 ps       met
Header inputs, worst               -16.8 ps       -0.6 ps
Hold, worst                        -1.9 ps        met
Flat setup and hold (make flat)    -85.7, +4.4 ps -50.7, +3.4 ps
================================== ============== ==============

The minimum period at the lanes' clock pins comes from the lane's timing
views, which the flow writes from its own timing of the lane, 29 ps below
sign-off's on the lane's memory address path (``routed_setup_cls_lane``).

The top's whole sign-off run on this layout was stopped by the machine's
memory limit (the sign-off process held 21 GB) while the lane's two whole
runs and a layout run shared the machine. Before it stopped, its lock,
design, size, structure, placement, crossings, RTL, bench, grid and coverage
groups had passed. A run of the layout and timing groups without DRC then
passed equiv, LVS, grid, power, macros, electrical, parasitics, corners,
routing, IR (1.11% at 542 mW), clocks, SDC, constraints and exceptions,
and found slack open as above (SIGNOFF PARTIAL, 17 passed). DRC of this top
was not run.

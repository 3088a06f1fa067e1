Second routed pass: a clean top and whole sign-off runs
=======================================================

These runs took both levels to GDS again after the fixes below, and made a
whole sign-off run of each level. The lane's layout is that of commit
e0f7dfb and the top's that of commit 96229da (the lane is the same at both:
its DEF and GDS hash alike). Slack is at the slow corner with 5% derates and
20 ps of setup uncertainty.

Router violations at the top
----------------------------

The first routed top (commit 6c3768c) kept 10,004 router violations. Sorted
by layer and place, most had two plain causes:

========================================== ====== ===================================
Violations                                 Count  Cause
========================================== ====== ===================================
M5 shorts with a lane, at its north pins   1,691  The lane's abstract blocked M5 up to
                                                  0.2 um past its outline, because
                                                  the clock pin jutted out that far
V6 cut spacing on VDD and VSS, y 160 to    2,384  The top's M6 straps lay on the
185 um over the lanes                             lanes' own straps, and each M7
                                                  crossing got vias from both grids
Others: M6 end-of-line and V6 spacing at   5,929  Not traced one by one; the next
the lanes' north edges, M2 to M4 in the           routed top, with both fixes,
strip                                             had none
========================================== ====== ===================================

The abstract's blockages are now clipped to the outline and the lane's clock
pin stands inside it. The top's M6 straps stop at the lanes (the lanes are
blocked on M6 while the grid is built). The top's spares are sized for its
growth after placement and get spots in the narrow channels.

The next top build stopped in global routing with about 35,000 tracks of
vertical overflow in bank 0's channel. Its global placement had left bank
0's region as first spread: 1,438 nets spanned the channel, against 16 in
bank 2. A second, incremental pass of global placement took that to 96 nets
and the wire length from 2.088 to 1.952 m. With that pass the top routed
with no violation::

    violations 0
    unrouted 0
    wns max -174.35      (after the routed repair, router's extraction)
    worst slack min 1.79

Global routing still uses 20,591 gcell edges past the quarter of each layer
kept for the detailed router, none past its tracks.

Lane
----

With the higher optimization effort (placement and repair rebuild cones of
logic) the lane's worst setup slack went from -56 to -8 ps at placement and
from -28 to -10 ps after the routed repair, for about a minute more of
layout. A trial that widened every lane port budget by the top's clock
variation (50 ps on the south links, 30 ps on the north, and negative hold
budgets) left the lane at -84 ps with -28.7 ns TNS, so the budgets were kept.

The whole sign-off run of the lane (55 minutes, four jobs) passed every check
but one::

    OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.008299 ns (at least 0), res_ready to
        u_result.res_ports[15]$_DFFE_PP_/D; 65 of 33535 endpoints miss
    SIGNOFF OPEN cls_lane (not signed off): 27 passed; open: slack

DRC, LVS, the drop (0.81%), clocks, electrical, equivalence, gate-level
simulation (22 of 22), coverage (100% of lines and branches) and mutants
(29 of 30, 18 of 20) passed.

Top
---

The whole sign-off run of the top (181 minutes, four jobs) read the layout
of commit 96229da::

    PASS  lock, design, size, placement, bench (15 of 15), grid, crossings
          (12 of 12), rtl, coverage, equiv, corners, macros, power, ir,
          gatesim (22 of 22), routing, exceptions, clocks, constrained, sdc,
          mutants, drc, goals, faults
    FAIL  structure, lvs, parasitics: fail pending/*: nothing fails under
          the pending row ...: remove the row
    OPEN  electrical   fail slew/func/SS: 1 pins over; worst
          load_slew203715/A 0.3207 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.17679 ns, g_lane[2].u_req_west
          .a_row[22] to g_bank[8] entry; 671 of 65901 endpoints miss
          fail output_setup/func/SS: -0.003752 ns, u_lane1/res_valid to
          res1_valid
          fail setup/func/TT: -0.040148 ns, res1_ready to u_lane1/res_ready
          fail hold/func/FF, hold/shift/FF: -0.003048 ns, res3_ready to
          u_lane3/res_ready
    OPEN  levels       cls_lane's report says OPEN
    ERROR record       runs/signoff.csv has no row for cls_top
    SIGNOFF FAIL cls_top (not signed off): 24 passed

Structure, LVS and parasitics failed only on the pending rows of the first
pass, whose causes are gone (the scan output nets, the shorts and the open
net); the rows are removed. The run was made without ``--record``, which
``make signoff`` now passes. The top's static drop was 1.23% (limit 2%), with ideal supplies on its M7
pins, and mutants passed with five survivors (90% of all and 90% of control
mutants caught), each named in the report.

Flat timing
-----------

``make flat`` linked the five final netlists of the two sign-off runs
(331,403 cells), read each level's SPEF (the lanes' on each instance) and
timed each mode at the slow and fast corners::

    mode   corner   setup    hold  top regs  top mems  lane pins  lane regs
    func   fast      18.6    -6.5     457.6     468.4      312.9      456.7
    func   slow    -177.9     8.4     705.2     720.8      462.6      695.8
    shift  fast     563.3    -6.5     457.6     468.4      312.9      456.7
    shift  slow     398.7     8.4     705.2     720.8      462.6      695.8

The last four columns are mean clock arrivals in ps. The worst setup path is
the band hop of routed_setup_cls_top, and the next (-126.4 ps) runs from
``res1_ready`` into lane 1's result logic. The worst hold path runs from a
header input into lane 3's admit registers: the lane's hold budget at its
pins has no room for the derates on the top's tree.

Trials not taken
----------------

Two changes to the top were routed in a scratch copy and not kept:

============================================== ============ ===========
Top, after the routed repair                   WNS (ps)     TNS (ns)
============================================== ============ ===========
As kept                                        -174.4       -26.0
Higher optimization effort                     -166.3       -39.4
Each request copy placed toward its own banks  -198.7       -37.6
============================================== ============ ===========

With the copies apart, the worst path moved to lane 0's east copy for banks
9 to 11, and the total grew.

Respin trial on the routed base
-------------------------------

The fragment trial in the lane keeps 190.8 ps on the base (150 ps asked)
and 116.9 ps after the change, with 64 spares and no router violation. The
double-miss trial ran on the routed top for the first time: every new path
meets (15.5 ps worst, from lane 3's result pins to its tap flop), the clear
path included, with 44 spares and no router violation. The trial's own
timing reads the result ports at -121.7 ps on the base and -124.7 ps with the
tap's load, while sign-off reads -3.8 ps on ``res1_valid``; that gap was not
traced. See the respin trial record.

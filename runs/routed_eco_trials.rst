Routed ECO trials on the top of cad2c55
=======================================

The top's whole sign-off run at 05c48a3 (run record Register map decode in
the ring stop) failed the electrical group on three loads of two long nets
over the 320 ps slew limit, and read setup at -31.3 ps on 144 band
responses across the band's longest hops. Both had passed on the top of
940c945. This record covers three routed ECOs tried on the layout of
cad2c55, the first attempts at either miss. The third, for the slew, went
into the flow; the other two were not kept. The trials ran at commit
58c2d01, one after the other, beside whole sign-off runs, from a copy of
the top's routed repair database (``10_eco``) and its extraction in
``build/trials/cls_top``, with the layout tool at four threads. Their
script, ``eco/trials/routed_trials.tcl``, and the patch that the first
needs are kept in ``eco/trials/``; the script joins the three that ran,
with the scratch folder's path and the printed labels changed. Slack and
slew below are the flow's own, at the slow corner on its own extraction,
unless named as sign-off's.

The slew misses
---------------

The routed repair stage ends with its repair's own count of pins at or over
their limits at zero. Its own final extraction, read alone at the slow
corner, has the same loads over the limit that sign-off found, and one
more:

===================== ==================== ============= =============
Load                  Net, driver          Flow (ps)     Sign-off (ps)
===================== ==================== ============= =============
``rebuffer82162/A``   212 um, AO32x2       377.4         354.4
``_149228_/B1``       same net             371.1         348.1
``_137154_/B2``       same net             329.9         310.5
``rebuffer41504/A``   177 um, BUFx6f       329.2         322.5
===================== ==================== ============= =============

The AO32x2, placed at (380.8, 205.5) um, drives loads 42 um to its west and
48 and 67 um to its east. The BUFx6f at (461.6, 196.8) um drives one load
135 um to its east. Both nets run in the bus strip between the lanes and the
band.

Trial 1: repeaters on the late loads
------------------------------------

``eco/trials/slew_repeaters.patch`` adds ``buffer_slow_loads`` to
``flow/eco_edits.tcl`` and a step at the end of the routed repair stage. It
puts a BUFx6f halfway from the driver to the centre of the loads that the
extraction reads over 288 ps, a tenth inside the limit, legalizes the new
cells with every other cell held, routes the touched nets again and
extracts, in two rounds at most. ``eco/trials/routed_trials.tcl``
(``TRIAL=slew``) ran that step on the copy.

================================== ============ ============
Figure                             Round 1      Round 2
================================== ============ ============
Repeaters added                    21           14
Nets left out (a lane's pin)       1            2
Nets with router violations after  904, then 0  1,186, then 0
the first and second passes
Detailed routing, wall time        490 s        317 s
================================== ============ ============

Every repeater stands between y = 197 and 212 um, in the strip. The four
loads of the table came under the limit, but after the second round 25
other loads were over it, up to 414.6 ps (``_149267_/B1``), against 4 loads
up to 377.4 ps before. Worst setup went from -57.9 to -63.9 ps, and hold
read +1.5 ps. Each incremental route left about a thousand nets with
violations after its first pass, which its second pass routed again.

Trial 2: more rounds of sizing
------------------------------

The band hop of sign-off's worst band path,
``g_lane[3].g_parity[1].u_rsp_west.ports[36]``, runs through INVx2 and BUFx2
repeaters driving 14 to 26 fF. The stage's sizing step upsizes such drivers
on paths within 10 ps of a miss, but the layout kept them. The step runs
once, and its own new routes change the slack of the paths that it read.
``eco/trials/routed_trials.tcl`` (``TRIAL=sizing``) ran the sizing step up
to twice more on the copy, each round on the routes of the one before.

- Round 1 upsized 1,414 drivers. The router closed in two passes (849 nets
  with violations after the first, 536 s and 259 s). The hop went from
  -43.1 to -27.4 ps (sign-off read -31.3 ps on the final layout, where the
  flow reads -43.1 ps on the routed repair's). Worst setup -56.0 ps, hold
  +1.7 ps.
- Round 2 upsized 965 drivers. The router left 201 nets with violations
  after 1,319 s, then 2,238 and 2,776, and the step stopped on it, as the
  stage does.

Probe: faster drivers
---------------------

A flavor swap keeps a cell's outline and pins, so it needs no new route.
``eco/trials/slew_flavor_probe.tcl`` swapped the AO32x2 and the BUFx6f to
SLVT in memory, on the top's final database read with the SS extraction of
the sign-off run of 05c48a3, and read the loads again:

===================== ============= =============
Load                  Before (ps)   SLVT drivers
===================== ============= =============
``rebuffer82162/A``   354.4         323.1
``_149228_/B1``       348.1         316.3
``_137154_/B2``       310.5         275.2
``rebuffer41504/A``   322.5         315.0
===================== ============= =============

Setup through the AO32x2 went from +23.3 to +47.1 ps. One load stays over
the limit, so no swap was built into the flow.

Trial 3: the two nets routed again alone
----------------------------------------

The AO32x2's net ran 212 um for loads 110 um apart. ``TRIAL=reroute``
destroyed the wires of the two nets alone and routed them again, with no
cell changed. The router closed in one pass (14.7 s) and the stage's
extraction then read no load over the limit, against four before; worst
setup -57.9 ps and hold +1.3 ps, as before.

The routed repair stage now ends with that step, for the levels that set a
limit for it (``slew_reroute_limit``, 304 ps at the top, 5% inside the
limit, since the flow's extraction reads these loads about 6% over
sign-off's): nets with a load over it are routed again alone, in two
rounds at most.

The top of ae3f3ea
------------------

The top rebuilt from its routed database at commit ae3f3ea, with the lane
of cad2c55 unchanged (its stages, rerun, gave byte-identical DEF, netlists
and GDS). The routed repair ran as before up to the new step, whose first
round routed six nets again (loads at 304.2 to 377.4 ps) with no router
violation, and whose second found none over the limit. The final stage's
flavor swaps changed 1,296 cells against 1,295 before.

============================== ================= =================
Figure                         Top of cad2c55    Top of ae3f3ea
============================== ================= =================
Routed repair setup / hold     -57.94 / +1.33    -57.95 / +1.32
Sign-off verdict               FAIL (electrical) OPEN (slack)
Slew over the limit            3 loads, 354.4    none
Setup, ``ready`` inputs        -46.3 ps          -44.8 ps
Setup, band responses          -31.3 ps, 144     -31.0 ps, 143
Setup endpoints, total         150, -1.273 ns    149, -1.311 ns
Result outputs                 -2.9 ps, 4        -4.4 ps, 16
Hold, fast corner              -0.5 ps           -0.5 ps
Flat setup / hold              -55.5 / +5.0 ps   -54.1 / +5.0 ps
============================== ================= =================

The sign-off runs are the whole runs at 05c48a3 and ae3f3ea (74 minutes
alone on 12 cores). The flat figures come from ``make flat`` on each.
Every other group of the new run passes: DRC (516 sampled windows), LVS,
IR (1.13%, 7.9 mV at 544 mW), faults, gatesim and mutants (26 of 30 and 19
of 20, the same survivors). The base-layer XOR of the new respin is empty,
the scan flush passes on both netlists, and the project's equivalence
checks of the final netlist and of both respin steps are EQUIVALENT.

What follows
------------

Trials 1 and 2 work in the strip, where global routing of this top asks for
more than detailed routing can fill (``band_congestion`` in
``signoff/pending``). Each incremental route there moves other nets onto
detours, so a routed ECO large enough to reach the band's 144 misses breaks
the routing, and repeaters move the slew misses to other nets. The next
attempt at the band hops belongs at placement, with the strip's demand, and
was not made.

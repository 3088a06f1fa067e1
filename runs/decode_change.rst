Register map decode as a change to the routed top
=================================================

The ring stop's register map decode (commit cad2c55) is a few cells on
``ring_clk`` at the west edge of the top. The top was nevertheless placed
and routed again from the start for it, and that layout (the top of
ae3f3ea) missed setup on paths that the layout before the decode (the top
of 940c945) had met, and read the result link and revision 1's tap flops
worse than the figures listed for 940c945. This record covers the change
of method: the top is now laid out from its base, the RTL without the
decode, and a routed stage puts the decode in. Every figure names the run
that made it. Slack is at the slow corner with 5% derates and 20 ps of
uncertainty, hold at the fast corner, unless a row says otherwise.

The regression
--------------

Whole sign-off runs of the top (``signoff run signoff/cls_top.toml -j 12
--record``), as recorded in ``runs/signoff.csv`` and in the run records
Routed edits (940c945) and Routed ECO trials (ae3f3ea):

========================================== ==================== ====================
Figure                                     Top of 940c945       Top of ae3f3ea
========================================== ==================== ====================
Setup, ``res<L>_ready`` into the lanes     -37.8 ps, 5 ends     -44.8 ps, 4 ends
Setup, band responses                      met                  -31.0 ps, 143 ends
Setup, lane 1's response inputs            met                  -2.1 ps, 2 ends
Setup endpoints missing, in all            5, -0.091 ns         149, -1.311 ns
Result outputs                             -6.1 ps, 35 ends     -4.4 ps, 16 ends
Hold, fast corner                          -2.4 ps              -0.5 ps
Revision 1, ``res<L>_ready`` setup         -46.7 ps             -51.7 ps
Revision 1, hold at the tap flops          -55.4 ps slow,       -64.1 ps slow,
                                           -41.5 ps fast        -46.7 ps fast
========================================== ==================== ====================

The two layouts share every input but the ring stop's RTL. Global placement
of the new netlist drew a new placement, in which the longest band
response hops ran about 600 um through single- and double-strength
repeaters in the crowded strip between the lanes and the band. The flow's
own timing read them at -55.8 ps, next to the result outputs (-57.9 ps),
which the top cannot mend, and the routed repair counted both among the
ends out of reach (run record Routed ECO trials on the top of cad2c55).

The method
----------

- ``eco/ring_decode.patch`` is the decode's change to the ring stop. The
  top's base is synthesized (``build/cls_top/base/synth.v``) from a copy of
  ``rtl/`` with that patch reversed; the netlist came out byte for byte
  that of 940c945 (MD5 b3c10d60b7bde3dfe6d1ba8024e655c0 in both).
  ``build/cls_top/synth.v`` stays the synthesis of the RTL, which sign-off
  and the equivalence check compare the layout against.
- The layout stages run unchanged on the base, up to the routed repair
  (``10_eco``). Its figures in the flow's own timing equal those recorded
  for 940c945: -59.22 ps setup on ``res2_class[63]`` and +5.41 ps hold. The
  repair's last step, which routes again the nets with a load over the
  slew limit, found none.
- ``flow/decode_eco.tcl`` (``10_decode``) finds the one gate whose inputs
  are exactly the region field's four address registers (through buffers)
  and checks its Liberty function against "region at 4 or below" for all
  16 values. On the base that is ``_100429_``, an AO32x1 with Y =
  ((A1*A2)*A3)+(B1*B2) on the registers' inverted outputs. The stage takes
  the gate out, puts in the 27 cells that synthesis maps
  ``eco/ring_decode.sv`` to, gives them the gate's loads, legalizes them
  with every other cell held (largest move 1.4 um, 20 um in all) and routes
  the 26 nets that it touched again, with no router violation. The
  decode's paths keep 2919 ps of setup slack and 104.6 ps of hold slack on
  ``ring_clk``.
- The final stage starts from ``10_decode``. Its flavor swaps are those of
  the base: 110 cells in eight rounds in both.

Checks of the change:

- ``make equivalence-cls_top`` on the new layout: EQUIVALENT (exit 0), the
  routed netlist against the RTL of the ring stop with the decode.
- Sign-off's ``equiv`` and ``rtl`` groups pass in the whole run below.
- A bad input: the stage run on the routed repair of the top of ae3f3ea,
  which holds the decode already, stops with "decode: 0 gates read exactly
  the region field, not one" (exit 1).
- Against the base alone, finished by the same final stage without the
  decode stage, the final layout differs in the 27 new cells, the one gate
  taken out and the 26 touched nets; every other cell stands where it
  stood and every other net keeps its wires (the DEF files compared
  component by component and net by net).

Sign-off of the new layout
--------------------------

The whole run of the top (64 minutes on 12 cores, on the layout of the
commits 9c96f5f and 9d60404) ended::

    SIGNOFF OPEN cls_top (not signed off): 29 passed; open: slack;
    not applicable: frozen, antenna, rebuilt, record

DRC (516 windows), LVS, electrical, IR (1.13%, 7.9 mV at 545.3 mW), clocks,
SDC, exceptions, equivalence, gatesim, faults, coverage (98.9% of lines and
97.3% of branches) and mutants (26 of 30 and 19 of 20; survivors 20, 24,
25 and 34, control 105, as before) passed.

A run of the slack group alone on the base without the decode stage
(``--only slack``, 17 minutes) gives the third column.

========================================== ============== ============== ==============
Figure                                     940c945,       Base alone,    New layout
                                           listed         same sign-off
========================================== ============== ============== ==============
Setup, ``res<L>_ready`` into the lanes     -37.8 ps       -37.8 ps       -40.1 ps
Setup endpoints missing, in all            5, -0.091 ns   5, -0.091 ns   5, -0.101 ns
Band responses, lanes' response inputs     met            met            met
Result outputs                             -6.1 ps, 35    -6.1 ps, 35    -3.8 ps, 11
Hold, fast corner, ``res3_ready``          -2.4 ps        -2.4 ps        -3.2 ps
========================================== ============== ============== ==============

The band responses and lane 1's response inputs meet again. The link
itself is unchanged: its cells, places and wires are those of the base.
Its figures moved because sign-off counts the link's budgets from the
clock pin of one register, the one nearest the mean clock arrival of the
top's registers, chosen again in every run. On the base alone that was
``u_status.cfg_out_data[57]`` at 529.9 ps (late arrival at the slow
corner); on the new layout it is ``g_bank[7].u_bank.u_config.cfg_out_data[54]``
at 532.2 ps. No clock net's wires changed; the 26 rerouted nets beside the ring
stop are the only change that can reach the clock arrivals, through their
coupling in the extraction, and the move was not traced further.
The 2.3 ps later reference costs the ``ready`` inputs 2.3 ps of setup and
gives the outputs as much; at the fast corner the reference moved the same
way and hold on ``res3_ready`` lost 0.8 ps. Per lane at the new layout:

============== ============ ============ ============
Port           Setup, slow  Hold, fast   Hold buffers
============== ============ ============ ============
``res0_ready`` -29.0 ps     +8.1 ps      1
``res1_ready`` -22.6 ps     +4.7 ps      1
``res2_ready`` -40.1 ps     +10.3 ps     2
``res3_ready`` -8.9 ps      -3.2 ps      0
============== ============ ============ ============

A routed edit of the hold buffers on these ports was weighed and not made.
Taking one of ``res2_ready``'s two buffers out would gain about 18 ps of
setup for about 9 ps of its 10.3 ps of hold, but revision 1's tap flop of
lane 2 takes ``ready`` from the net between the two buffers, so its hold,
which misses by tens of picoseconds, would lose that buffer's delay too.
A buffer on ``res3_ready`` would mend its hold (about 9 ps at the fast
corner for 18 ps of setup at the slow one, against 8.9 ps in hand) and
leave its tap's point as it is; it moves no figure of the listed miss
but hold, and every edit near the ports can move the reference register
again by a few picoseconds either way.

Revision 1 and the lane
-----------------------

Revision 1 was built again on the new base by the unchanged metal-only
stage (run record Metal-only respin on the routed bases, On the base of
9d60404). Against the figures listed for 940c945:

=========================================== ============== ============== ==============
Revision 1 figure                           940c945,       Base alone,    New layout
                                            listed         same sign-off
=========================================== ============== ============== ==============
Setup, ``res<L>_ready`` into the lanes      -46.7 ps       -46.7 ps       -45.8 ps
Result outputs                              -4.7 ps, 5     -4.7 ps, 5     -5.7 ps, 12
Hold at the tap flops, slow corner          -55.4 ps       -55.4 ps       -54.5 ps
Hold at the tap flops, fast corner          -41.5 ps       -41.5 ps       -42.5 ps
=========================================== ============== ============== ==============

The base alone, finished without the decode stage and given revision 1 by
the same stage, reproduces the listed figures to the tenth of a
picosecond; on the new layout the same cells and wires read up to 1 ps
apart either way, since sign-off picks the reference registers for the
ports' budgets anew. The fast-corner hold at lane 1's tap and the result
outputs are 1.0 ps worse than listed, the ``ready`` setup and the
slow-corner tap hold 0.9 ps better.

The lane's layout is unchanged (its floorplan and final stages, run again
after their edits, gave byte-identical databases, DEF, netlists,
extraction and GDS). Its whole runs were made again: SIGNOFF
PASS with 28 groups at revision 0 (29 minutes on 10 cores, setup +3.7 ps,
hold +6.8 ps, IR 0.63%) and with 29 groups at revision 1 (49 minutes on 6
cores beside other runs, setup +4.0 ps, hold +4.2 ps, 832 M/s).

Trial of the ready ports
------------------------

A routed edit of the ready ports, tried on a copy of the final layout and
judged by sign-off's slack group alone (``--only slack``), not in the flow:
``eco/trials/ready_ports.tcl`` takes the second hold buffer off
``res2_ready`` and puts one SLVT BUFx2 before lane 3's ``res_ready`` pin,
then legalizes, reroutes (no router violation after one more round) and
fills. Run again from the committed script, it wrote the same DEF, byte for
byte. For revision 1, ``eco/trials/tap_at_pin.patch`` has the metal-only
stage take each tap's ``ready`` at the lane's pin, after the hold buffers,
instead of ahead of the last one; the stage then touched 72 nets (longest
203.5 um) with no router violation, and its tap paths read +45.7 to
+60.3 ps in the layout tool.

=========================================== ============== ============== ==============
Figure                                      940c945,       New layout     Trial
                                            listed
=========================================== ============== ============== ==============
Setup, ``res<L>_ready`` into the lanes      -37.8 ps       -40.1 ps       -29.0 ps
Result outputs                              -6.1 ps        -3.8 ps        -3.8 ps
Hold, fast corner                           -2.4 ps        -3.2 ps        +1.9 ps
Revision 1, ``res<L>_ready`` setup          -46.7 ps       -45.8 ps       -32.7 ps
Revision 1, result outputs                  -4.7 ps        -5.7 ps        -5.7 ps
Revision 1, tap flops' hold, slow corner    -55.4 ps       -54.5 ps       -37.0 ps
Revision 1, tap flops' hold, fast corner    -41.5 ps       -42.5 ps       -32.7 ps
=========================================== ============== ============== ==============

Per port in the trial, setup at the slow corner reads -29.0, -22.6, -23.9
and -24.2 ps on lanes 0 to 3, and hold at the fast corner +8.1, +4.7, +1.9
and +5.1 ps; revision 1's taps keep +45.0 to +69.7 ps of setup and miss
hold at the fast corner by 12.9, 32.7, 23.1 and 31.8 ps. The reference
registers of the ports' budgets did not move against the new layout. The
trial left revision 1's result outputs at -5.7 ps, 1.0 ps worse than
listed; the next section finds the cause and puts the edit into the flow.

The ports stage and revision 1's taps beside their pins
-------------------------------------------------------

Revision 1's result outputs lost 11 to 14 ps on ``res<L>_hit`` and 4 to
9 ps on ``res<L>_valid`` against revision 0 (sign-off's slack group on the
top of 9d60404 and its revision 1). The metal-only stage took the tap's NOR2
on ``hit`` and NAND2 on ``valid`` from the spares nearest the mean of the
three result pins, which lies beside the ``ready`` pin, 30 to 34 um from
``hit`` and ``valid``. The layout tool's extraction of lane 1's ``res_hit``
net read 0.47 fF of wire on the base and 5.91 fF at revision 1, and the
path to the port 15.3 ps longer: 10.9 ps in the lane's output arc, which
the lane's view charges about 1.6 ps a femtofarad, and 4.3 ps in the
output buffer, from the slower slew.

Two changes, both in the flow (commits 6e7d359, 8669973 and fdd894e):

- ``flow/ready_ports.tcl`` (``10_ports``), a routed stage between the
  decode and final stages, sets the ready inputs' hold buffers as the
  level's ``ready_hold_buffers`` gives: it takes the buffer nearest the
  lane off ``res2_ready`` (two to one) and puts one SLVT BUFx2 ahead of
  lane 3's ``res_ready`` pin (none to one). It checks each input's chain
  first and stops where the count differs; run on its own output it stops
  with "res2_ready has 1 hold buffers, not 2" (exit 1). The touched nets
  routed with no violation after one more round. The final stage swapped
  108 cells to faster flavors in eight rounds (110 on 9d60404).
- The metal-only stage of the top takes ``ready`` at the lanes' pins, after
  the hold buffers (the trial's patch), and the NOR2 on ``hit`` and the
  NAND2 on ``valid`` from the spares nearest those pins. In the layout
  tool's timing the result ports now lose 3.7 to 5.1 ps to the change,
  where they lost 11.3 to 15.3 ps, and the taps keep +39.2 to +56.0 ps of
  setup, where they kept +45.7 to +60.3 ps. The stage touched no net with a
  router violation.

Both whole sign-off runs of the new layout (``signoff run
signoff/cls_top.toml -j 12 --record``, 67 minutes, and
``signoff/respin/cls_top.toml``, 62 minutes, one after the other) ended::

    SIGNOFF OPEN cls_top (not signed off): 29 passed; open: slack;
    not applicable: frozen, antenna, rebuilt, record
    SIGNOFF OPEN cls_top-respin (not signed off): 30 passed; open: slack;
    not applicable: antenna, rebuilt, record

with DRC (516 windows), LVS, electrical, IR (1.13%, 7.9 mV at 545.3 mW),
coverage (98.9% of lines, 97.3% of branches) and mutants (26 of 30 and 19
of 20; survivors 20, 24, 25 and 34, control 105) passing at revision 0.
Their slack groups give the same figures as the slack group alone run
before them on the same layout (``--only slack``, with the same
references), against the figures listed for 940c945:

=========================================== ============== ============== ==============
Figure                                      940c945,       Top of         Top of
                                            listed         9d60404        fdd894e
=========================================== ============== ============== ==============
Setup, ``res<L>_ready`` into the lanes      -37.8 ps       -40.1 ps       -29.0 ps
Result outputs                              -6.1 ps, 35    -3.8 ps, 11    -3.8 ps, 11
Hold, fast corner                           -2.4 ps        -3.2 ps        met, +3.0 ps
Revision 1, ``res<L>_ready`` setup          -46.7 ps       -45.8 ps       -35.0 ps
Revision 1, result outputs                  -4.7 ps, 5     -5.7 ps, 12    -2.6 ps, 8
Revision 1, tap flops' hold, slow corner    -55.4 ps       -54.5 ps       -34.1 ps
Revision 1, tap flops' hold, fast corner    -41.5 ps       -42.5 ps       -32.1 ps
=========================================== ============== ============== ==============

Per lane, 0 to 3, at revision 0: ``ready`` setup -29.0, -22.6, -27.3 and
-24.2 ps, hold at the fast corner +8.1, +4.7, +3.0 and +5.1 ps, and
``res<L>_hit`` at the ports +8.2 to +11.1 ps. At revision 1: ``ready``
setup -32.6, -29.7, -35.0 and -30.6 ps; the taps' hold -2.6, -34.1, -14.1
and -29.1 ps at the slow corner and -11.5, -31.5, -20.5 and -32.1 ps at the
fast one, with +39.5 to +65.8 ps of setup; ``res<L>_hit`` +4.3 to +8.4 ps
and ``res<L>_valid`` +14.3 to +22.5 ps at the ports, where they read -5.7
to -0.4 ps and +9.4 to +14.3 ps. The fifth setup endpoint at revision 0 is
lane 0's response input ``rsp_b_ports[7]``, at -0.04 ps as on 940c945; at
revision 1 it meets by 0.01 ps. The reference registers of the port
budgets are those of the top of 9d60404 at both revisions.

Endpoint by endpoint against the base alone, whose slack-group runs above
reproduce every figure of 940c945, no path that met at revision 0 misses
here. At revision 1, six of the eight result outputs that miss met on the
base alone: ``res3_ports[31]``, ``res0_class[63]``, ``res3_class[32]``,
``[36]`` and ``[63]`` and ``res1_class[63]``, by 0.37 to 0.95 ps there,
and miss here by 0.02 to 0.60 ps. All six miss at revision 0 on both
layouts. Leaving out ``hit`` and ``valid``, which the change above moves,
each of the 480 result outputs at revision 1 reads 0.88 to 1.10 ps worse
here (median 0.97 ps): their cells and wires are those of the base, and
sign-off counts their budgets from
``g_bank[13].u_bank.u_response.entry[1][22]`` here and from
``g_bank[9].u_bank.g_entry[2].u_entry.entry[0][88]`` there. Mending them
needs about 1 ps more on those outputs in the base layout, and with it both
whole runs again; the trial below is the first step, and none is in the
flow.

``make equivalence-cls_top`` ends EQUIVALENT on the new layout, the route
check passes (-59.22 ps in the flow's own timing, listed), the scan flush
passes on 9 chains, and the layout targets pass but for the listed spare
spread, with 130,391 placed cells as before. The hand-off views give the
same insertion delays as on the top of 9d60404 (clk 474.2, 366.0 and
305.2 ps; ``ring_clk`` 103.5, 76.8 and 62.6 ps). Flat timing (``make
flat``) reads -48.1 ps at the slow corner, now on lane 0's ``res0_class[63]``
output, where it read -50.2 ps on ``res2_ready``, and hold +3.7 ps at the
fast corner; the mean clock arrivals are unchanged.

Trial of the result outputs' port buffers
-----------------------------------------

``eco/trials/output_buffers.patch``, on the files of bad150f, has the ports
stage also take every result output's port buffer that is an SLVT BUFx2 to
an SLVT BUFx3 (291 of the 488 result outputs; 86 are BUFx3 already and 111
larger), which the Liberty view at the slow corner gives about 4 ps less
for the ports' 4 fF at 0.1 fF more input. In a copy of the build, the stage
legalized them (largest move 0.1 um) and routed the touched nets with no
violation, and the final and metal-only stages ran unchanged (108 flavor
swaps; 79 nets touched at revision 1). Sign-off's slack group alone
(``--only slack``, same reference registers as the whole runs above):

=========================================== ============== ==============
Figure                                      Top of         Trial
                                            fdd894e
=========================================== ============== ==============
Result outputs                              -3.8 ps, 11    -1.4 ps, 4
Revision 1, result outputs                  -2.6 ps, 8     -0.37 ps, 3
Other figures of the link and taps          as above       unchanged
=========================================== ============== ==============

Each result output gains 3.3 ps (median) at revision 0. The ends left are
``res<L>_class[63]`` of lanes 0, 1, 3 (and 2 at revision 0), whose port
buffers were larger than BUFx2 before the trial (BUFx6f on lanes 0 to 2,
BUFx3 on lane 3) and whose lane output arc takes 438.6 ps of the path on
lane 0; at revision 1 they met on the base alone by 0.60, 0.95 and 0.77 ps
and miss here by 0.37, 0.02 and 0.20 ps, so the trial leaves three of the
six. It is not in the flow, and no whole run has been made of it.

A second trial, ``eco/trials/output_buffers_removed.patch``, takes the port
buffer off each of the 488 result outputs instead, so that the lanes' pins
drive the ports. Its stages ran with no router violation (79 nets touched
at revision 1), and the slack group reads the result outputs met, +14.3 ps
at revision 0 and +15.3 ps at revision 1 at the worst (``res0_class[63]``),
with output hold +76.7 ps at the fast corner. But sign-off's electrical
group, run with it, fails: "488 ports meet logic with no buffer or pad
between". A buffer on each port stays, so the mend is in the port buffers'
size and place.

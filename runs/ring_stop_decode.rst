Register map decode in the ring stop: the top of cad2c55
========================================================

The ring stop answered NOT_READY to a request with a field out of range or an
opcode that its register does not take, while the core was in reset or
initializing, where the interface specification requires BAD_ADDRESS ahead
of NOT_READY. The stop checked only the region number and address bits
27:14, and left the field ranges and each register's opcodes to the nodes
that own the registers, which cannot answer in reset. Commit cad2c55 decodes
the whole register map in the stop, on ``ring_clk``, ahead of the NOT_READY
check. The nodes keep their own checks.

Both levels were laid out again from committed files at that commit. The
lane's RTL is unchanged, and its synthesized and routed netlists came out
identical to those of 7d44364 (same hashes in two builds, same figures in
every report below). The top is a new layout. The metal-only stages of
revision 1 ran unchanged on both new bases, so no ECO script or patch was
retired by this layout. Every sign-off run below was a whole run with
``--record``, made at commit 05c48a3.

The bench
---------

The core-reset run of the bench now ends by sending 26 requests that the
register map refuses (field ranges, opcodes that a register does not take,
regions above 4, bits 27:14 and unknown opcodes) with ``rst_n`` held low for
2 us, during the initialization pass and after it, beside nine well-formed
requests. On the stop before the mend the run fails at both revisions:

::

    ERROR core_reset: reply 4201900110000008: status 1 to op 1 address 10000008,
    which the register map refuses, expected BAD_ADDRESS ahead of NOT_READY
    (taken while the core was in reset or initializing)

On the mended stop all twelve runs pass at both revisions, in 25 s and 29 s
of runs under Verilator. The nodes' own BAD_ADDRESS answers are now
unreachable from the ring, since the stop refuses every such request first,
and sign-off's coverage shows it: the lane's key range rejection and its
reply status (lines 99.6%, branches 98.5%), and at the top the banks'
row and counter rejections and the status node's (lines 98.9%, branches
97.3%), against 100% and 99.2% at the top before. The deliberate-bug patch that puts back the
region-only decode (``tests/cases/stop_partial_decode.patch``) is a project
fault of both revisions' top sign-off, and the top's faults group passes
with it (3 of 3).

The top of cad2c55
------------------

================================== ================= =================
Top, slow corner unless named      940c945           cad2c55
================================== ================= =================
Placed cells                       130,365           131,064
Spare share, farthest point        2.76%, 14.2 um    2.78%, 14.0 um
Routed repair, setup (flow)        -59.2 ps          -57.9 ps
Routed repair, hold (flow)         +5.4 ps           +1.3 ps
Sign-off setup                     -37.8 ps,         -46.3 ps,
                                   5 endpoints       150 endpoints
Sign-off result outputs            -6.1 ps,          -2.9 ps,
                                   35 endpoints      4 endpoints
Sign-off hold, fast corner         -2.4 ps           -0.5 ps
Sign-off electrical                PASS              FAIL, 3 pins over
                                                     the slew limit
IR drop                            1.13% (7.9 mV)    1.13% (7.9 mV)
Power                              545.3 mW          543.8 mW
Mutants, all and control           27 of 30,         26 of 30,
                                   19 of 20          19 of 20
Sign-off verdict                   SIGNOFF OPEN      SIGNOFF FAIL
================================== ================= =================

The new layout is worse than the one that it replaces on two classes that
had passed:

- Band responses. 144 endpoints miss by up to 31.3 ps, all on the longest
  hops across the band: banks 0 and 1 into lane 3's west response stages
  and banks 12, 14 and 15 into lane 0's east stages. The worst runs from
  bank 1's response entry through six repeaters, inverters of 1x and 2x
  strength driving 14 to 24 fF at up to 140 ps of slew, into lane 3's stage
  about 600 um away. On the top of 940c945 these hops met. The flow's own
  timing reads them at -55.8 ps and its routed repair stops at the result
  outputs (-57.9 ps), which it cannot mend, so it never reached them.
- Slew. Three pins miss sign-off's 320 ps at the slow corner: two loads of a
  212 um net that one ``AO32x2`` drives (354 and 348 ps) and the far end of
  a 177 um net behind a ``BUFx6f`` (322 ps). The flow's repair keeps a 10%
  margin on its own extraction and left both nets alone.

The top's run ends (excerpt of its report):

::

    FAIL  electrical   11 of 13 items passed, 1583 s
            fail slew/func/SS: 3 pins over; worst rebuffer82162/A 0.3542 ns (at most 0.32), _149228_/B1 0.3478 ns (at most 0.32)
    OPEN  slack        32 of 36 items passed, 1624 s
            fail setup/func/SS: -0.046279 ns (at least 0), res3_ready to u_lane3/res_ready; 150 of 66002 endpoints miss, by 1.273 ns in all
            fail output_setup/func/SS: -0.002865 ns (at least 0), u_lane3/res_class[63] to res3_class[63]; 4 of 567 endpoints miss
            fail hold/func/FF: -0.000537 ns (at least 0), res0_ready to u_lane0/res_ready; 1 of 65845 endpoints miss
    PASS  drc          3 of 3 items passed, 5922 s
    PASS  faults       3 of 3 items passed, 229 s
    SIGNOFF FAIL cls_top (not signed off): 28 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, record

The result link reads as before: ``res_ready`` into the lanes -46.3 ps
(4 endpoints), the outputs -2.9 ps and hold -0.5 ps on ``res0_ready``.
Both new classes are listed (``cls_top:slack``, ``cls_top:electrical``).
A routed ECO stage aimed at them, on sign-off's extraction, was not built.

Flat timing of the two levels (``make flat`` on the sign-off runs) reads
setup -55.5 ps at the slow corner and hold +5.0 ps at the fast corner, and
passes as listed.

Hand-off constraints
--------------------

The hand-off sessions loaded the level's setup reserves through the shared
constraint reader, so every written SDC carried a maximum delay of the
period less the reserve from the reserved registers (559 ps at the lane,
459 ps at the top). The hand-off now drops them and, after writing each
mode's file, counts its ``set_max_delay`` commands against those that the
constraints file ran in that mode. With the reserves kept, the check fails
on the lane:

::

    handoff: FAIL cls_lane_func.sdc holds 1 maximum delays, the constraints give 0

The hand-off of both revisions of both levels (``make handoff``, 331 s of
sessions on four threads) writes:

::

    handoff: cls_lane_func.sdc holds 0 maximum delays, as the constraints give
    handoff: cls_lane_shift.sdc holds 0 maximum delays, as the constraints give
    handoff: cls_top_func.sdc holds 3 maximum delays, as the constraints give
    handoff: cls_top_shift.sdc holds 3 maximum delays, as the constraints give

for the base and for revision 1 alike. The top's three are the constraints'
own bounds of 709 ps between the clocks and from the resets.

Each corner's session also prints the insertion delay of every clock, the
mean arrival at the level's own registers midway between the early and late
arrivals, with the port drivers. Revision 1 reads the same to 0.1 ps.

========== ======== ======== ========
Clock      Slow     Typical  Fast
========== ======== ======== ========
Top clk    492.5 ps 374.1 ps 307.4 ps
ring_clk   100.4 ps 74.6 ps  60.7 ps
Lane clk   249.7 ps 186.5 ps 152.3 ps
========== ======== ======== ========

Not run or not closed
---------------------

- The project's two-step equivalence of the lane's revision 1 ends
  undecided on its second step (budget used up at 513 s), as on 7d44364.
  The other five proofs (both levels' final netlists and the top's two
  respin steps, the lane's first) are EQUIVALENT.
- Mutant survivors at the top: 20, 24, 25 and 34 of all, 105 of control
  (sign-off's mutants group, 26 of 30 and 19 of 20 caught).
- Weaknesses of the new bench check: its decode of the register map
  follows the table as the stop's does, so a misreading shared by both
  would pass; the refused requests are a fixed list of 26 with no lane or
  field varied; only one of the two initialization rounds lands its STATUS
  read inside the pass; and the effects of refused WRITEs are read back only
  for the counter, not for the staging buffers.
- The top's revision 1 whole run at 05c48a3 did not end. It was made
  again at 58c2d01 on the same inputs and ends SIGNOFF OPEN, with slack
  and electrical open on their listed rows (run record Metal-only respin
  on the routed bases).

Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 85% and 70% of them. The first draw
ran at commit 049fa61 with ``signoff run signoff/NAME.toml --only mutants``.

============ ================ ================ ================ ================
Level        All, first       Control, first   All, 2179c66     Control, 2179c66
============ ================ ================ ================ ================
cls_lane     25 of 30         16 of 20         29 of 30         18 of 20
cls_top      24 of 30         17 of 20         27 of 30         18 of 20
============ ================ ================ ================ ================

The survivors of the first draw showed where the bench was weak. Its tables
left the level-one and level-two keys at zero on most fields, so a stuck
index bit or a key write that also landed in another node changed nothing
visible::

    survivor 6 (all): rtl/cls_lane_search.sv:111: u_lane1.g_field[3].u_search.count1[2] stuck at 1
    survivor 94 (control): rtl/cls_lane_search.sv:65: 'key_level && key_node == 3'(n)' stuck at 1
    survivor 9 (all): rtl/cls_bank_config.sv:72: 'cfg_in_op == CFG_READ_CLEAR' stuck at 1 ... g_bank[12]

The bench gained a ``search`` run with distinct keys in every node of every
field and probes on both sides of each key, error checks on all sixteen
banks in ``registers``, and an exact count in every bank in ``counters``.
The runs take about 30 s together, against the 40 s that the command aims
at. The figures after the change come from the CI run of commit 2179c66, which
repeats both checks on every landing.

Survivors left, with the reason no port-level test reaches them:

- The status node's check that a message is a request: only the status node
  answers region 0, so no reply with a region-0 address reaches it.
- A lane-select address bit ahead of lane 1 that misroutes only requests
  that lane 3 has already taken.
- Bit 2 of the bridge's transaction tag counter: the 128-cycle quiet time
  after a ring reset drains every stale reply, so no stale tag ever meets a
  live one.
- The condition that stages part 0 of a row write in bank 15, inverted:
  the ``registers`` run stages part 0 in every bank before any part 1,
  which was meant to reach it, but it survived. Not explained yet.
- A bank that ignores its initialization in the grant: no lookup reaches a
  bank before the lanes leave reset, after the pass.
- The reset gating of ``hdr_ready`` and ``res_valid``, which changes only
  the first cycle of a reset, inside the interface's eight-edge window.
- A reorder buffer entry taken as done from a stale tag on idle response
  lines, which a test could reach with sixteen candidate-0 responses on one
  branch followed by a candidate-1 response first. This test was not
  written.

Draw at dc9659c
---------------

The draw at commit dc9659c left three survivors in the lane and five in the
top. One of them is now caught. The reasons for the others follow, and
they correct the list above on the reorder buffer, whose proposed test
cannot reach the drawn mutant.

Bank 15's staging of part 0, with its condition inverted, loads the staging
buffer from every message with address bit 0 clear except the part-0 write
that the bank claims. It survived ``registers`` because a bank with no
message in drives its outputs from the last message that it passed. Between
the two parts of a row write, bank 15 therefore saw that part 0 again and
then only part-1 addresses, and it staged the same word one cycle late.

``registers`` now writes part 0 of a row in each bank, reads ID with a data
flit of its own, writes part 1 and reads both parts back. The read passes
every bank with address bit 0 clear. The mutant was applied by hand to bank
15 in a copy of the RTL, without the RTL's assertions as the sign-off reads
it, and the bank then staged the read's row and data and refused part 1::

    ERROR registers: request op 2 address 30001faf: status 3, expected 0

The unmodified RTL passes. The addition is 80 ring requests and 5 us of
simulated time, about 0.6 s in the sign-off's Verilator build (2.9 s to
3.5 s for ``registers`` in the lane's sign-off). With it the sign-off
reported 41 s for the lane's runs together and 45 s for the top's, against
the 40 s that it aims at.

============ ============ ============ ================ ================
Level        All, before  All, after   Control, before  Control, after
============ ============ ============ ================ ================
cls_lane     29 of 30     29 of 30     18 of 20         18 of 20
cls_top      27 of 30     27 of 30     18 of 20         19 of 20
============ ============ ============ ================ ================

The figures after the change come from ``signoff run signoff/NAME.toml
--only lock,design,bench,coverage,mutants -j 3`` on commit dc9659c with the
change to ``registers`` applied. The draw is the same as before it, since
the RTL did not change.

Survivors left after this draw:

- Lane, survivor 17. The drawn mutant forces the valid in the decode of tag
  1 alone (the mutant netlist that the sign-off writes has the stuck input
  on that one AND gate), so it acts only on an idle response line that
  carries tag 1. The top never drives one. A response stage loads the tag of
  the bank that it grants, or zero when it grants none, in the same cycle as
  its valid, and it holds both only while the merge holds a response there.
  A probe in a copy of the bench found no idle line with a tag other than
  0 at any reorder buffer in the twelve runs, 2.7 million lane cycles out
  of reset. From a random start it saw such lines only at power-up, before
  the first reset had reached the lanes. The late candidate 0 proposed
  above therefore cannot reach this mutant. With the valid forced in the
  decode of every tag, which in place acts through tag 0 alone, ``burst``
  fails at once.
- Lane, survivor 93. The lane's configuration input valid is set by the
  reset instead of cleared, so in the first cycle after the lane's reset the
  node sees one message that it never received, made of what its input
  holds. That is bank 15's idle output, which is a reply, because a bank
  with no message in drives its reply registers with the reply bit set. The
  lane passes it on, no node claims a reply, and the bridge drops it. The
  bridge keeps a reply only while a request is outstanding, and it sends
  none before INIT_DONE, 334 cycles after ``rst_n`` rises, while the lanes
  leave reset at 263. At the lane's own ports the message would show on
  ``cfg_out``, so a bench of the lane alone would catch it, but the lane is
  tested in place only.
- Lane, survivor 94. ``res_valid`` is not gated in the first cycle of the
  lane's reset. In ``core_reset`` and ``resets`` the last edge after
  ``rst_n`` falls at which a result is offered moves from the sixth to the
  seventh, and the interface keeps ``res<L>_valid`` low only from the
  eighth.
- Top, survivor 20. The status node would also claim a reply with a region
  0 address. None reaches it, because only the status node answers region 0,
  the banks and lanes 3 and 2 ahead of it reply with their own regions, and
  no message passes the bridge twice.
- Top, survivor 24. Lane 1's select also decodes requests for lane 3, which
  would matter only for a request that lane 3 left. Lane 3 takes every
  request with its lane number, because it is idle whenever one arrives.
  The bridge keeps one request on the chain at a time, and after a ring
  reset it waits 128 cycles, longer than a request cut off by the reset
  takes to reach lane 3 and finish there.
- Top, survivor 25. With bit 2 stuck at 0 the bridge's tag counter counts 0
  to 3. The tag only picks the reply that the bridge keeps, and a stale
  reply exists only after a ring reset cut off a request, which the
  128-cycle quiet time drains before the next request leaves. A constant
  tag would pass as well.
- Top, survivor 105. Bank 11 would grant a lookup during its initialization
  pass, but none is queued then. The core reset clears the bank's queues,
  the request stages and the lanes together, and the lanes stay in reset
  until the banks' pass is over and take headers only after their own pass
  of 64 cycles.

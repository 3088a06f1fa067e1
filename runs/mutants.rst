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

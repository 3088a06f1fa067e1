Runs
====

Each row is one run of the flow. Slack is setup slack at the slow corner,
with 5% derates and 20 ps of uncertainty, after the last stage reached (for
a routed level, after the routed repair on extracted wires unless the row
says otherwise); hold, overflow and DRC are not measured before routing. Area is the placed cell area without macros and
taps. The record of each run that decided something is named in the last
column.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells (placed)
     - Record
   * - cls_lane
     - 3aee4ea
     - placement
     - +1.3
     - 0
     - not run
     - not run
     - not run
     - 42,941
     - lane_placement_first
   * - cls_top
     - 3aee4ea
     - placement
     - -98.9
     - -9,115
     - not run
     - not run
     - not run
     - 120,325
     - top_placement
   * - cls_top
     - 233bc46
     - placement
     - -90.4
     - -1,204
     - not run
     - not run
     - not run
     - 114,819
     - top_placement
   * - cls_top
     - f03ba2c
     - placement
     - -111.3
     - -2,678
     - not run
     - not run
     - not run
     - 131,853
     - top_placement
   * - cls_top
     - e5e77bf
     - placement
     - +17.9
     - 0
     - not run
     - not run
     - not run
     - 122,860
     - top_placement
   * - cls_lane
     - e76b2f2
     - placement
     - -12.2
     - -522
     - not run
     - not run
     - not run
     - 43,040
     - top_band
   * - cls_top
     - e76b2f2
     - placement
     - +4.8
     - 0
     - not run
     - not run
     - not run
     - 131,373
     - top_band
   * - cls_lane
     - 059468a
     - GDS
     - -22.1
     - -172
     - +10.8
     - none over capacity
     - 0
     - 49,055
     - routing_first
   * - cls_top
     - ebfe579
     - GDS
     - -383 (global routing)
     - not read
     - -19.4
     - about 12,000 gcells
     - 10,941
     - 130,066
     - routing_first
   * - cls_lane
     - e0f7dfb
     - GDS, whole sign-off
     - -10.0 (sign-off -8.3)
     - -451
     - +9.8
     - none over capacity
     - 0
     - 48,899
     - routing_second
   * - cls_top
     - 96229da
     - GDS, whole sign-off
     - -174.4 (sign-off -176.8)
     - -26,000
     - +1.8
     - none past its tracks
     - 0
     - 135,695
     - routing_second
   * - cls_lane
     - 3448db5
     - GDS, sign-off slack
     - -12.1 (routed repair, placement estimate); sign-off +1.4
     - not read
     - +7.9 (sign-off)
     - none over capacity
     - 0
     - 49,976
     - result_link
   * - cls_top
     - dc2f15d (run A, trunk)
     - global routing
     - -301.0
     - not read
     - not run
     - not read
     - not run
     - not read
     - band_crossbar
   * - cls_top
     - dc2f15d (run B)
     - global routing
     - -210.0
     - not read
     - not run
     - not read
     - not run
     - not read
     - band_crossbar
   * - cls_top
     - dc2f15d (run C)
     - GDS, sign-off slack and electrical
     - -110.3 (sign-off -68.2)
     - -10,570 (sign-off)
     - -3.4 (sign-off)
     - 5% of the die over what detailed routing fills, none past its tracks
     - 2 (clock pin off its track)
     - 132,709
     - band_crossbar
   * - cls_top
     - dc2f15d (run D)
     - global routing
     - -131.5
     - not read
     - not run
     - not read
     - not run
     - not read
     - band_crossbar
   * - cls_lane
     - dc2f15d
     - GDS, whole sign-off
     - +0.3 (sign-off +3.8)
     - 0
     - +7.9 (sign-off)
     - none over capacity
     - 0
     - 49,545
     - result_link, band_crossbar
   * - cls_top
     - dc2f15d
     - GDS, sign-off slack and electrical
     - -84.2 (sign-off -92.1)
     - -9,272 (sign-off)
     - +6.5 (sign-off)
     - 5% of the die over what detailed routing fills, none past its tracks
     - 0
     - 136,194
     - band_crossbar
   * - cls_lane
     - d64a6d5 (lane-r13)
     - GDS, sign-off slack, electrical and IR
     - -15.5 (sign-off -1.3, 3 endpoints)
     - -614 (sign-off -2.2)
     - +10.5 (sign-off +10.2)
     - not read
     - 0
     - not read
     - port_reference
   * - cls_lane
     - d64a6d5 with the routed repair at high effort (lane-r14, lane-r15)
     - GDS, sign-off slack and electrical
     - -10.1 (sign-off -2.6, 9 endpoints)
     - not read (sign-off -11.1)
     - +10.6
     - not read
     - 0
     - not read
     - port_reference
   * - cls_top
     - d64a6d5 (top-r13)
     - GDS, sign-off slack and electrical
     - -87.3 (sign-off -90.4, 527 endpoints)
     - -16,294 (sign-off -6,549)
     - +2.4 (sign-off -3.0)
     - not read
     - 0
     - not read
     - port_reference
   * - cls_lane
     - ec830a0
     - GDS, whole sign-off (SIGNOFF PASS)
     - -15.5 (sign-off +1.7)
     - -614 (sign-off 0)
     - +10.5 (sign-off +10.2)
     - not read
     - 0
     - 50,001
     - port_reference
   * - cls_top
     - ec830a0
     - GDS, sign-off (whole run stopped after 15 groups)
     - -80.7 (sign-off -75.3, 240 endpoints)
     - -23,170 (sign-off -1,432)
     - -2.6 (sign-off -1.9)
     - not read
     - 0
     - not read
     - port_reference
   * - cls_lane
     - da638f0 (budgets 505/-20 ps and 500 ps, before the commit)
     - GDS, sign-off slack group
     - -43.9 (sign-off -42.3 on res_ready)
     - not read
     - +2.4 (sign-off +8.4)
     - not read
     - 0
     - not read
     - south_links
   * - cls_top
     - same lane, da638f0
     - GDS, sign-off slack group
     - -59.7 (sign-off -59.7, 207 endpoints)
     - not read (sign-off -1,480)
     - +4.9 (sign-off met)
     - not read
     - 0
     - not read
     - south_links
   * - cls_lane
     - 539f176
     - GDS, whole sign-off
     - -28.7 (sign-off +0.2)
     - -2,007
     - +8.3 (sign-off +8.1)
     - not read
     - 0
     - 50,910
     - south_links
   * - cls_top
     - 539f176
     - GDS, whole sign-off
     - -37.2 (sign-off -29.8, 7 endpoints)
     - -8,758 (sign-off -103)
     - +5.1 (sign-off met)
     - not read
     - 0
     - 128,410
     - south_links
   * - cls_top
     - 8303480 (layout rebuilt by 66ab490)
     - GDS, sign-off in two runs without DRC
     - -39.7 (sign-off -28.8, 23 endpoints)
     - -12,315 (sign-off -140)
     - +5.3 (sign-off +3.9)
     - not read
     - 0 (router); sign-off DRC not run
     - 124,853
     - status_node
   * - cls_lane
     - 539f176 (layout rebuilt by 66ab490)
     - GDS, whole sign-off (SIGNOFF PASS)
     - -28.7 (sign-off +0.2)
     - -2,007
     - +8.3 (sign-off +8.1)
     - not read
     - 0
     - 50,910
     - status_node
   * - cls_lane
     - 7d44364
     - GDS, whole sign-off at 3777a43 (SIGNOFF PASS)
     - -30.1 (sign-off +3.7)
     - -2,677
     - +6.9 (sign-off +6.8)
     - not read
     - 0
     - 50,338
     - routed_edits
   * - cls_top
     - 940c945 (lane of 7d44364)
     - GDS, whole sign-off at e217d15 (SIGNOFF OPEN, slack only)
     - -59.2 (sign-off -37.8, 5 endpoints; result outputs -6.1, 35 endpoints)
     - -21,932 (sign-off -153)
     - +5.4 (sign-off -2.4)
     - not read
     - 0 (router); sign-off DRC passes
     - 130,365
     - routed_edits
   * - cls_lane, revision 1
     - 7d44364, metal-only stage at 582a31e
     - GDS, whole sign-off at 0e14bab (SIGNOFF PASS)
     - +45.5 on the new paths (sign-off +4.0)
     - not read
     - sign-off +4.2
     - not read
     - 0
     - 50,338
     - respin_eco
   * - cls_top, revision 1
     - 940c945, metal-only stage at 582a31e
     - GDS, whole sign-off at 0e14bab (SIGNOFF OPEN, slack only)
     - +49.6 on the new paths (sign-off -46.7, 4 endpoints)
     - not read (sign-off -126)
     - sign-off -55.4 at the tap flops
     - not read
     - 0 (router); sign-off DRC passes
     - 130,365
     - respin_eco
   * - cls_lane
     - cad2c55 (netlist and layout identical to 7d44364)
     - GDS, whole sign-off at 05c48a3 (SIGNOFF PASS)
     - -30.1 (sign-off +3.7)
     - -2,677
     - +6.9 (sign-off +6.8)
     - not read
     - 0
     - 50,338
     - ring_stop_decode
   * - cls_top
     - cad2c55 (lane of the same commit)
     - GDS, whole sign-off at 05c48a3 (SIGNOFF FAIL, electrical; slack open)
     - -57.9 (sign-off -46.3, 150 endpoints; result outputs -2.9, 4 endpoints)
     - -28,773 (sign-off -1,273)
     - +1.3 (sign-off -0.5)
     - not read
     - 0 (router); sign-off DRC passes
     - 131,064
     - ring_stop_decode
   * - cls_lane, revision 1
     - cad2c55, metal-only stage unchanged
     - GDS, whole sign-off at 05c48a3 (SIGNOFF PASS)
     - +45.5 on the new paths (sign-off +4.0)
     - not read
     - sign-off +4.2
     - not read
     - 0
     - 50,338
     - respin_eco
   * - cls_top, revision 1
     - cad2c55, metal-only stage unchanged
     - GDS, whole sign-off at 58c2d01 (SIGNOFF OPEN, slack and electrical)
     - +51.1 on the new paths (sign-off -53.2, 150 endpoints)
     - not read (sign-off -1,289)
     - sign-off -65.6 at the tap flops
     - not read
     - 0 (router); sign-off DRC passes
     - 131,064
     - respin_eco
   * - cls_top, trial
     - 58c2d01 (top of cad2c55), from its routed repair, repeaters on the loads over 288 ps in two rounds; not kept
     - routed repair trial
     - -63.9
     - not read
     - +1.5
     - not read
     - 0 (router); 25 loads over the slew limit
     - not read
     - routed_eco_trials
   * - cls_top, trial
     - 58c2d01 (top of cad2c55), from its routed repair, two further sizing rounds; not kept
     - routed repair trial, stopped in the second round
     - -56.0 after the first round
     - not read
     - +1.7 after the first round
     - not read
     - 2,776 nets with router violations in the second round
     - not read
     - routed_eco_trials
   * - cls_top
     - ae3f3ea (RTL of cad2c55, its lane); the routed repair routes 6 nets with loads over 304 ps again
     - GDS, whole sign-off at ae3f3ea (SIGNOFF OPEN, slack only)
     - -57.95 (sign-off -44.8, 149 endpoints; result outputs -4.4, 16 endpoints)
     - -28,791 (sign-off -1,311)
     - +1.3 (sign-off -0.5)
     - not read
     - 0 (router); sign-off DRC passes
     - 131,064
     - routed_eco_trials
   * - cls_top, revision 1
     - ae3f3ea, metal-only stage unchanged
     - GDS, whole sign-off at ae3f3ea (SIGNOFF OPEN, slack only)
     - +52.3 on the new paths (sign-off -51.7, 149 endpoints)
     - not read (sign-off -1,328)
     - sign-off -64.1 at the tap flops
     - not read
     - 0 (router); sign-off DRC passes
     - 131,064
     - respin_eco
   * - cls_top, probe
     - 9d60404 without the decode stage (the base of 940c945 finished alone); not kept
     - GDS, sign-off's slack group alone
     - -59.22 (sign-off -37.8, 5 endpoints; result outputs -6.1, 35 endpoints)
     - -21,932 (sign-off -153)
     - +5.4 (sign-off -2.4)
     - not read
     - 0 (router)
     - 130,365
     - decode_change
   * - cls_top
     - 9d60404 (the base of 940c945, then the decode stage; RTL of cad2c55, its lane)
     - GDS, whole sign-off at 9d60404 (SIGNOFF OPEN, slack only)
     - -59.22 (sign-off -40.1, 5 endpoints; result outputs -3.8, 11 endpoints)
     - -21,932 (sign-off -115)
     - +5.4 (sign-off -3.2)
     - 0 edges short of tracks in global routing; 6% of the die over 115%
     - 0 (router); sign-off DRC passes
     - 130,391
     - decode_change
   * - cls_top, revision 1, probe
     - 9d60404 without the decode stage, metal-only stage unchanged; not kept
     - GDS, sign-off's slack group alone
     - +49.6 on the new paths (sign-off -46.7, 4 endpoints)
     - not read
     - sign-off -55.4 at the tap flops
     - not read
     - 0 (router)
     - 130,365
     - respin_eco
   * - cls_top, revision 1
     - 9d60404, metal-only stage unchanged
     - GDS, whole sign-off at 9d60404 (SIGNOFF OPEN, slack only)
     - +51.0 on the new paths (sign-off -45.8, 4 endpoints)
     - not read (sign-off -123)
     - sign-off -54.5 at the tap flops
     - not read
     - 0 (router); sign-off DRC passes
     - 130,391
     - respin_eco
   * - cls_top, trial
     - 9d60404, ready ports edited on a copy of the final layout (eco/trials/ready_ports.tcl), outside the flow
     - DEF, sign-off's slack group alone
     - sign-off -29.0, 5 endpoints; result outputs -3.8, 11 endpoints
     - not read (sign-off -114)
     - sign-off +1.9
     - not read
     - 0 (router)
     - 130,391
     - decode_change
   * - cls_top, revision 1, trial
     - the trial above, taps at the lanes' pins (eco/trials/tap_at_pin.patch), outside the flow
     - GDS, sign-off's slack group alone
     - +45.7 on the new paths (sign-off -32.7, 4 endpoints)
     - not read
     - sign-off -37.0 at the tap flops
     - not read
     - 0 (router)
     - 130,391
     - decode_change
   * - cls_top
     - fdd894e (the base of 940c945, then the decode and ports stages; RTL of cad2c55, its lane)
     - GDS, whole sign-off at fdd894e (SIGNOFF OPEN, slack only)
     - -59.22 (sign-off -29.0, 5 endpoints; result outputs -3.8, 11 endpoints)
     - -21,927 (sign-off -103)
     - +3.5 (sign-off +3.0)
     - 0 edges short of tracks in global routing; 6% of the die over 115%
     - 0 (router); sign-off DRC passes
     - 130,391
     - decode_change
   * - cls_top, revision 1
     - fdd894e, taps at the lanes' pins, hit and valid gates beside their pins
     - GDS, whole sign-off at fdd894e (SIGNOFF OPEN, slack only)
     - +39.2 on the new paths (sign-off -35.0, 4 endpoints)
     - not read (sign-off -128)
     - sign-off -34.1 at the tap flops
     - not read
     - 0 (router); sign-off DRC passes
     - 130,391
     - respin_eco

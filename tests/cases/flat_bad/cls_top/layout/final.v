module cls_top (clk,
    ring_clk,
    d,
    q,
    ring_q);
 input clk;
 input ring_clk;
 input d;
 output q;
 output ring_q;

 wire launch;
 wire lane0;
 wire lane1;
 wire lane2;
 wire lane3;
 wire ring_held;

 DFFHQNx1_ASAP7_75t_R r_launch (.CLK(clk),
    .D(d),
    .QN(launch));
 cls_lane u_lane0 (.clk(clk),
    .d(launch),
    .q(lane0));
 cls_lane u_lane1 (.clk(clk),
    .d(lane0),
    .q(lane1));
 cls_lane u_lane2 (.clk(clk),
    .d(lane1),
    .q(lane2));
 cls_lane u_lane3 (.clk(clk),
    .d(lane2),
    .q(lane3));
 DFFHQNx1_ASAP7_75t_R r_capture (.CLK(clk),
    .D(lane3),
    .QN(q));
 DFFHQNx1_ASAP7_75t_R r_ring (.CLK(ring_clk),
    .D(lane3),
    .QN(ring_held));
 DFFHQNx1_ASAP7_75t_R r_ring_out (.CLK(ring_clk),
    .D(ring_held),
    .QN(ring_q));
 fakeram_256x64 u_bank (.clk(clk));
endmodule

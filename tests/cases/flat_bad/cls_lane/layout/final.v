module cls_lane (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire held;
 wire turned;

 DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk),
    .D(d),
    .QN(held));
 INVx1_ASAP7_75t_R u_turn (.A(held),
    .Y(turned));
 DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk),
    .D(turned),
    .QN(q));
 fakeram7_64x256 u_node (.clk(clk));
endmodule

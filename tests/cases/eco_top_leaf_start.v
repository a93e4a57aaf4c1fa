// Case for tests/eco/eco_top_leaf_test.py (written for this project): the start netlist of
// tests/cases/eco_top_leaf_b.v after clock tree synthesis. r1, r3 and r5 are on leaf_a; r2 and r4
// on leaf_b.
module msr_top (clk, wdata, sat_n);
  input clk;
  input [1:0] wdata;
  output [1:0] sat_n;
  wire leaf_a, leaf_b;
  BUFx12_ASAP7_75t_L clkbuf_a (.A(clk), .Y(leaf_a));
  BUFx12_ASAP7_75t_L clkbuf_b (.A(clk), .Y(leaf_b));
  SDFHx1_ASAP7_75t_L \u_apb/r1$_DFF_P_  (.CLK(leaf_a), .D(wdata[0]), .QN(\u_apb/q1 ), .SE(1'b0), .SI(1'b0));
  SDFHx1_ASAP7_75t_L \u_apb/r2$_DFF_P_  (.CLK(leaf_b), .D(wdata[1]), .QN(\u_apb/q2 ), .SE(1'b0), .SI(1'b0));
  SDFHx1_ASAP7_75t_L \u_apb/r3$_DFF_P_  (.CLK(leaf_a), .D(\u_apb/q1 ), .QN(\u_apb/q3 ), .SE(1'b0), .SI(1'b0));
  SDFHx1_ASAP7_75t_L \u_apb/r4$_DFF_P_  (.CLK(leaf_b), .D(\u_apb/q2 ), .QN(\u_apb/q4 ), .SE(1'b0), .SI(1'b0));
  SDFHx1_ASAP7_75t_L \u_apb/r5$_DFF_P_  (.CLK(leaf_a), .D(\u_apb/q3 ), .QN(\u_apb/q5 ), .SE(1'b0), .SI(1'b0));
endmodule

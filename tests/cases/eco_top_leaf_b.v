// Case for tests/eco/eco_top_leaf_test.py (written for this project): a b netlist of the register
// block with two new registers. The input cone of sat_clear[0] reads one kept register on each of
// two clock leaves of the start netlist (a tie); that of sat_clear[1] reads two kept registers on
// leaf_a and one on leaf_b.
module \msr_apb$msr_top.u_apb (clk, wdata, sat_n);
  input clk;
  input [1:0] wdata;
  output [1:0] sat_n;
  wire q1, q2, q3, q4, q5, n1, n2, n3;
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_ (.CLK(clk), .D(wdata[0]), .QN(q1));
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_ (.CLK(clk), .D(wdata[1]), .QN(q2));
  DFFHQNx1_ASAP7_75t_R \r3$_DFF_P_ (.CLK(clk), .D(q1), .QN(q3));
  DFFHQNx1_ASAP7_75t_R \r4$_DFF_P_ (.CLK(clk), .D(q2), .QN(q4));
  DFFHQNx1_ASAP7_75t_R \r5$_DFF_P_ (.CLK(clk), .D(q3), .QN(q5));
  NOR2xp33_ASAP7_75t_R g1 (.A(q1), .B(q2), .Y(n1));
  NOR3xp33_ASAP7_75t_R g2 (.A(q3), .B(q4), .C(q5), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \sat_clear[0]$_DFF_P_ (.CLK(clk), .D(n1), .QN(sat_n[0]));
  DFFHQNx1_ASAP7_75t_R \sat_clear[1]$_DFF_P_ (.CLK(clk), .D(n2), .QN(sat_n[1]));
endmodule

module msr_top (clk, wdata, sat_n);
  input clk;
  input [1:0] wdata;
  output [1:0] sat_n;
  \msr_apb$msr_top.u_apb u_apb (.clk(clk), .wdata({wdata[1], wdata[0]}), .sat_n({sat_n[1], sat_n[0]}));
endmodule

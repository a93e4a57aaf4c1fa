// Netlist for tests/flow/hold_classes_test.tcl (written for the test): one register whose data pin
// is reached from an input port, one scan register whose SE pin is reached from an input port, whose
// SI pin is reached from an input port and whose D pin is reached from a register only, and one
// SRAM macro whose write enable and clock are connected (its other inputs are left open).
module hold_classes_case (clk, d_in, se, si, q_out);
  input clk;
  input d_in;
  input se;
  input si;
  output q_out;
  wire n_port;
  wire n_scan;
  DFFHQNx1_ASAP7_75t_R r_port (.CLK(clk), .D(d_in), .QN(n_port));
  SDFHx1_ASAP7_75t_R r_scan (.CLK(clk), .D(n_port), .SE(se), .SI(si), .QN(n_scan));
  BUFx2_ASAP7_75t_R u_out (.A(n_scan), .Y(q_out));
  fakeram7_64x21 u_ram (.clk(clk), .we_in(n_scan));
endmodule

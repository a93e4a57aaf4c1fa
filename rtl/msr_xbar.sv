// Bank read data select for each lane
module msr_xbar #(
  parameter int LANES = msr_pkg::LANES
) (
  input  logic [8*64-1:0] bank_rdata,
  input  logic [LANES*3-1:0] bank_sel,
  output logic [LANES*64-1:0] lane_sample
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_sample[64*l +: 64] = bank_rdata[64*bank_sel[3*l +: 3] +: 64];
  end

endmodule

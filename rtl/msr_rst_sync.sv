// Reset synchronizer: asserts at once, releases on the second clock edge
module msr_rst_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_out
);

  logic stage1;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      rst_n_out <= stage1;
    end
  end

endmodule

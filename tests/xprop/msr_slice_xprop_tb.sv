// Four-state start of msr_slice: after reset, no control output is X or Z while idle
`timescale 1ns/1ps
module msr_slice_xprop_tb;
  import msr_pkg::*;

  localparam realtime CLK_PERIOD = 0.893;

  // The slice bench's reset from power-up
  localparam int RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  wire [SLICE_CHAINS-1:0] scan_out;
  wire cmd_ready;
  wire lb_ready;
  wire px_valid;
  wire [1:0] px_keep;
  wire [127:0] px_data;
  wire sts_drained;
  wire sts_sat;

  always begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
  end

  // Idle, known inputs; scan off
  msr_slice dut (
    .clk(clk), .rst(rst),
    .scan_en(1'b0), .scan_in('0), .scan_out(scan_out),
    .cmd_valid(1'b0), .cmd_ready(cmd_ready), .cmd_rows('0), .cmd_mode(1'b0),
    .lb_valid(1'b0), .lb_ready(lb_ready), .lb_data('0),
    .ts_we(1'b0), .ts_addr('0), .ts_data('0),
    .px_valid(px_valid), .px_ready(1'b1), .px_keep(px_keep), .px_data(px_data),
    .sts_drained(sts_drained), .sts_sat(sts_sat), .cfg_sat_clr(1'b0)
  );

  // Outputs are judged from the end of reset; data only while px_valid is high
  bit checked = 1'b0;
  int errors = 0;

  initial $timeformat(-9, 3, " ns", 0);

  task automatic check(input string name, input bit known);
    if (!known) begin
      if (errors < 10) begin
        $display("%t: %s is X or Z", $realtime, name);
      end
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (checked) begin
      check("cmd_ready", !$isunknown(cmd_ready));
      check("lb_ready", !$isunknown(lb_ready));
      check("px_valid", !$isunknown(px_valid));
      check("sts_drained", !$isunknown(sts_drained));
      check("sts_sat", !$isunknown(sts_sat));
      check("scan_out", !$isunknown(scan_out));
      check("px_keep while px_valid", px_valid !== 1'b1 || !$isunknown(px_keep));
      check("px_data while px_valid", px_valid !== 1'b1 || !$isunknown(px_data));
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    checked = 1'b1;

    repeat (500) @(negedge clk);
    if (errors > 0) begin
      $fatal(1, "XPROP FAIL: %0d unknown outputs", errors);
    end
    $display("XPROP PASS: msr_slice, drained %b", sts_drained);
    $finish;
  end

endmodule

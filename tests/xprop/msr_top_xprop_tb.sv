// Four-state start of msr_top: after minimum resets, no control output is X or Z while idle or on an APB read of ID
`timescale 1ns/1ps
module msr_top_xprop_tb;
  import msr_pkg::*;

  localparam realtime CLK_PERIOD = 0.893;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam logic [31:0] ID = 32'h4D535201;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;

  wire [TOP_CHAINS-1:0] scan_out;
  wire cmd_ready;
  wire smp_ready;
  wire wr_valid;
  wire [127:0] wr_data;
  wire wr_last;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  always begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
  end

  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Idle, known inputs; scan off
  msr_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .scan_en(1'b0), .scan_in('0), .scan_out(scan_out),
    .cmd_valid(1'b0), .cmd_ready(cmd_ready), .cmd_data('0),
    .smp_valid(1'b0), .smp_ready(smp_ready), .smp_data('0),
    .wr_valid(wr_valid), .wr_ready(1'b1), .wr_data(wr_data), .wr_last(wr_last),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(1'b0),
    .apb_pwdata('0), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  // Outputs of each domain are judged from the end of its reset; data only while its valid is high
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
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
    if (core_checked) begin
      check("cmd_ready", !$isunknown(cmd_ready));
      check("smp_ready", !$isunknown(smp_ready));
      check("wr_valid", !$isunknown(wr_valid));
      check("wr_last", !$isunknown(wr_last));
      check("scan_out", !$isunknown(scan_out));
      check("wr_data while wr_valid", wr_valid !== 1'b1 || !$isunknown(wr_data));
    end
    if (apb_checked) begin
      check("apb_pready", !$isunknown(apb_pready));
      check("apb_pslverr", !$isunknown(apb_pslverr));
      check("apb_prdata while apb_pready", apb_pready !== 1'b1 || !$isunknown(apb_prdata));
    end
  end

  // Both resets from time zero, each for its minimum length (plan, Resets)
  initial begin
    #(3 * PCLK_PERIOD + 6 * CLK_PERIOD);
    rst_n = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    #(6 * PCLK_PERIOD);
    presetn = 1'b1;
    apb_checked = 1'b1;
  end

  initial begin
    logic [31:0] read_data;
    bit read_error;

    wait (rst_n && presetn);
    repeat (400) @(negedge clk);

    // APB read of ID
    @(negedge pclk);
    apb_paddr = 12'h000;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < 100 && apb_pready !== 1'b1; cycle++) begin
      @(negedge pclk);
    end
    read_data = apb_prdata;
    read_error = apb_pslverr;
    if (apb_pready !== 1'b1 || read_data !== ID || read_error !== 1'b0) begin
      $display("ID read: pready %b, prdata %h, pslverr %b", apb_pready, read_data, read_error);
      errors++;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    repeat (200) @(negedge clk);
    if (errors > 0) begin
      $fatal(1, "XPROP FAIL: %0d unknown or wrong outputs", errors);
    end
    $display("XPROP PASS: msr_top, ID %h", read_data);
    $finish;
  end

endmodule

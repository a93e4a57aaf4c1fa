// Shift-mode flush: every scan_out returns its scan_in pattern after exactly the chain's length
`timescale 1ns/1ps
module flush_tb;

`ifdef FLUSH_TOP
  localparam int WIDTH = msr_pkg::TOP_CHAINS;
`else
  localparam int WIDTH = msr_pkg::SLICE_CHAINS;
`endif

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  // Both clocks at 10 ns, in phase
  always #5 begin
    clk = ~clk;
    pclk = ~pclk;
  end

  // Device in shift mode, resets inactive, other inputs idle
`ifdef FLUSH_TOP
  msr_top dut (
    .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .cmd_valid(1'b0), .cmd_ready(), .cmd_data('0),
    .smp_valid(1'b0), .smp_ready(), .smp_data('0),
    .wr_valid(), .wr_ready(1'b0), .wr_data(), .wr_last(),
    .apb_paddr('0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_pwdata('0),
    .apb_prdata(), .apb_pready(), .apb_pslverr()
  );
`else
  msr_slice dut (
    .clk(clk), .rst(1'b0),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .cmd_valid(1'b0), .cmd_ready(), .cmd_rows('0), .cmd_mode(1'b0),
    .lb_valid(1'b0), .lb_ready(), .lb_data('0),
    .ts_we(1'b0), .ts_addr('0), .ts_data('0),
    .px_valid(), .px_ready(1'b0), .px_keep(), .px_data(),
    .sts_drained(), .sts_sat(), .cfg_sat_clr(1'b0)
  );
`endif

  int length [WIDTH];
  bit sent [WIDTH][$];
  int checked;
  int errors;

  initial begin
    string path;
    int file;
    int index;
    int chain_length;
    int longest;
    int pattern_length;

    // Chain lengths traced from the database; a chain not listed is not checked here
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FLUSH FAIL: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FLUSH FAIL: cannot read %s", path);
    end
    longest = 0;
    while ($fscanf(file, "%d %d", index, chain_length) == 2) begin
      if (index >= WIDTH || chain_length < 1) begin
        $fatal(1, "FLUSH FAIL: chain %0d of length %0d", index, chain_length);
      end
      length[index] = chain_length;
      longest = chain_length > longest ? chain_length : longest;
    end
    $fclose(file);
    if (longest == 0) begin
      $fatal(1, "FLUSH FAIL: no chain in %s", path);
    end
    pattern_length = 2 * longest;

    // Drive a new bit after each falling edge; compare the output before it
    for (int cycle = 0; cycle < longest + pattern_length; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] && cycle - length[chain] < pattern_length) begin
          checked++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            if (errors < 10) begin
              $display("chain %0d: bit %0d of the pattern came out as %b, sent %b", chain,
                       cycle - length[chain], scan_out[chain], sent[chain][cycle - length[chain]]);
            end
            errors++;
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < WIDTH; chain++) begin
      if (length[chain] > 0) begin
        $display("chain %0d: %0d flops, %0d pattern bits", chain, length[chain], pattern_length);
      end
    end
    if (errors > 0) begin
      $fatal(1, "FLUSH FAIL: %0d of %0d bits wrong", errors, checked);
    end
    $display("FLUSH PASS: %0d bits", checked);
    $finish;
  end

endmodule

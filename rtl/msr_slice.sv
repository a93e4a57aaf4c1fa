// Resolve slice: one 16-column band of a tile
// msr_lbw writes the band's samples into eight line-buffer banks, msr_seq reads them step by step for groups of
// LANES pixels following the tap schedule in msr_sched, the lanes accumulate the weighted samples that msr_xbar
// selects from the banks, and msr_pack rounds each group's totals to FP16 pixels.
module msr_slice
  import msr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [4:0] cmd_rows,
  input  logic cmd_mode,
  input  logic lb_valid,
  output logic lb_ready,
  input  logic [255:0] lb_data,
  input  logic ts_we,
  input  logic [6:0] ts_addr,
  input  logic [63:0] ts_data,
  output logic px_valid,
  input  logic px_ready,
  output logic [1:0] px_keep,
  output logic [127:0] px_data,
  output logic sts_drained,
  output logic sts_sat,
  input  logic cfg_sat_clr
);

  // scan chains are stitched after synthesis; the saturation flag is reserved for a later revision
  assign scan_out = '0;
  assign sts_sat = 1'b0;

  // Port registers (msr_lbw and msr_sched register their own ports)
  logic rst_q;
  logic px_ready_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      px_ready_q <= 1'b0;
    end else begin
      px_ready_q <= px_ready;
    end
  end

  // Line-buffer write
  logic tile_valid;
  logic [4:0] tile_rows;
  logic tile_mode;
  logic tile_take;
  logic tile_incoming;
  logic [7:0] row_present;
  logic [7:0] row_release;
  logic [7:0] stg_valid;
  logic [8*7-1:0] stg_addr;
  logic [8*64-1:0] stg_data;
  logic [7:0] stg_take;

  msr_lbw u_lbw (
    .clk           (clk),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_rows      (cmd_rows),
    .cmd_mode      (cmd_mode),
    .lb_valid      (lb_valid),
    .lb_ready      (lb_ready),
    .lb_data       (lb_data),
    .tile_valid    (tile_valid),
    .tile_rows     (tile_rows),
    .tile_mode     (tile_mode),
    .tile_take     (tile_take),
    .tile_incoming (tile_incoming),
    .row_present   (row_present),
    .row_release   (row_release),
    .stg_valid     (stg_valid),
    .stg_addr      (stg_addr),
    .stg_data      (stg_data),
    .stg_take      (stg_take)
  );

  // Tap schedule
  logic sched_req;
  logic [6:0] sched_addr;
  logic sched_grant;
  logic [63:0] sched_data;

  msr_sched u_sched (
    .clk      (clk),
    .rst      (rst_q),
    .ts_we    (ts_we),
    .ts_addr  (ts_addr),
    .ts_data  (ts_data),
    .rd_req   (sched_req),
    .rd_addr  (sched_addr),
    .rd_grant (sched_grant),
    .rd_data  (sched_data)
  );

  // Sequencer
  logic [7:0] bank_ce;
  logic [7:0] bank_we;
  logic [8*7-1:0] bank_addr;
  logic [LANES-1:0] tap_valid;
  logic [LANES-1:0] tap_first;
  logic [LANES-1:0] tap_last;
  logic [LANES-1:0] tap_idle;
  logic [2*LANES-1:0] tap_pos;
  logic [12*LANES-1:0] tap_weight;
  logic [3*LANES-1:0] bank_sel;
  logic pack_empty;

  msr_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk           (clk),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .tile_valid    (tile_valid),
    .tile_rows     (tile_rows),
    .tile_mode     (tile_mode),
    .tile_take     (tile_take),
    .tile_incoming (tile_incoming),
    .row_present   (row_present),
    .row_release   (row_release),
    .stg_valid     (stg_valid),
    .stg_addr      (stg_addr),
    .stg_take      (stg_take),
    .sched_req     (sched_req),
    .sched_addr    (sched_addr),
    .sched_grant   (sched_grant),
    .sched_data    (sched_data),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .tap_valid     (tap_valid),
    .tap_first     (tap_first),
    .tap_last      (tap_last),
    .tap_idle      (tap_idle),
    .tap_pos       (tap_pos),
    .tap_weight    (tap_weight),
    .bank_sel      (bank_sel),
    .pack_empty    (pack_empty),
    .sts_drained   (sts_drained)
  );

  // Line-buffer banks
  logic [8*64-1:0] bank_rdata;

  msr_sram_128x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0 +: 7]),
    .wdata (stg_data[0 +: 64]),
    .rdata (bank_rdata[0 +: 64])
  );

  msr_sram_128x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[7 +: 7]),
    .wdata (stg_data[64 +: 64]),
    .rdata (bank_rdata[64 +: 64])
  );

  msr_sram_128x64 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[14 +: 7]),
    .wdata (stg_data[128 +: 64]),
    .rdata (bank_rdata[128 +: 64])
  );

  msr_sram_128x64 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[21 +: 7]),
    .wdata (stg_data[192 +: 64]),
    .rdata (bank_rdata[192 +: 64])
  );

  msr_sram_128x64 u_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[28 +: 7]),
    .wdata (stg_data[256 +: 64]),
    .rdata (bank_rdata[256 +: 64])
  );

  msr_sram_128x64 u_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[35 +: 7]),
    .wdata (stg_data[320 +: 64]),
    .rdata (bank_rdata[320 +: 64])
  );

  msr_sram_128x64 u_bank6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[42 +: 7]),
    .wdata (stg_data[384 +: 64]),
    .rdata (bank_rdata[384 +: 64])
  );

  msr_sram_128x64 u_bank7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[49 +: 7]),
    .wdata (stg_data[448 +: 64]),
    .rdata (bank_rdata[448 +: 64])
  );

  // Bank select per lane
  logic [LANES*64-1:0] lane_sample;

  msr_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .bank_rdata  (bank_rdata),
    .bank_sel    (bank_sel),
    .lane_sample (lane_sample)
  );

  // Lanes
  logic [LANES-1:0] res_valid;
  logic [LANES-1:0] res_idle;
  logic [LANES*2-1:0] res_pos;
  logic [LANES*4*53-1:0] res_total;
  logic [LANES*4*5-1:0] res_flags;

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    msr_lane u_inst (
      .clk        (clk),
      .rst        (rst_q),
      .scan_en    (scan_en),
      .tap_valid  (tap_valid[l]),
      .tap_first  (tap_first[l]),
      .tap_last   (tap_last[l]),
      .tap_idle   (tap_idle[l]),
      .tap_pos    (tap_pos[2*l +: 2]),
      .tap_weight (tap_weight[12*l +: 12]),
      .tap_sample (lane_sample[64*l +: 64]),
      .res_valid  (res_valid[l]),
      .res_idle   (res_idle[l]),
      .res_pos    (res_pos[2*l +: 2]),
      .res_total  (res_total[4*53*l +: 4*53]),
      .res_flags  (res_flags[4*5*l +: 4*5])
    );
  end

  // Pixel output
  msr_pack #(
    .LANES (LANES)
  ) u_pack (
    .clk        (clk),
    .rst        (rst_q),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_idle   (res_idle),
    .res_pos    (res_pos),
    .res_total  (res_total),
    .res_flags  (res_flags),
    .pack_empty (pack_empty),
    .px_valid   (px_valid),
    .px_ready   (px_ready_q),
    .px_keep    (px_keep),
    .px_data    (px_data)
  );

  // Pixel latency check (plan, Pixel latency)
  // A group's last read is seen in the cycle after E0, the edge at which the banks capture the address of
  // its last tap: tap_last then holds the read-stage flags of the group's last step. Lanes that meet a bank
  // conflict read in different cycles, so the last read is the cycle that completes the group's lanes. If
  // every beat shown while the group's beats are due (E7 to E9) is taken and no reset comes meanwhile, every
  // pixel of the group is on px_data by E9: a beat is shown after E7, E8 or E9, none after E10, and the pack
  // is empty after E11. The check is made at E12, as a boolean implication so that every simulator of the
  // project parses it.
  assert property (@(posedge clk) disable iff (rst_q)
    !($past(|tap_last, 11) && (&($past(tap_last, 11) | $past(tap_last, 12) | $past(tap_last, 13) | $past(tap_last, 14))) &&
      ($past(px_ready, 2) || !$past(px_valid, 2)) && ($past(px_ready, 3) || !$past(px_valid, 3)) &&
      ($past(px_ready, 4) || !$past(px_valid, 4)) &&
      !($past(rst_q, 1) || $past(rst_q, 2) || $past(rst_q, 3) || $past(rst_q, 4) || $past(rst_q, 5) || $past(rst_q, 6) ||
        $past(rst_q, 7) || $past(rst_q, 8) || $past(rst_q, 9) || $past(rst_q, 10) || $past(rst_q, 11)))
    || (pack_empty && !$past(px_valid) && ($past(px_valid, 2) || $past(px_valid, 3) || $past(px_valid, 4))));

endmodule

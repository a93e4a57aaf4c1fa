// Multisample resolve engine: reset structure, top units and four slices
module msr_top
  import msr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [63:0] cmd_data,
  input  logic smp_valid,
  output logic smp_ready,
  input  logic [255:0] smp_data,
  output logic wr_valid,
  input  logic wr_ready,
  output logic [127:0] wr_data,
  output logic wr_last,
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  // Core reset
  // Asynchronous assertion, synchronous release, then two flops for distribution. Every flop of the core
  // resets synchronously from rst, so request, address and data registers always reset at the same edge.
  // The port registers cmd_ready, smp_ready and wr_valid also load 0 while core_rst_stage is high, so they
  // are low from the edge at which rst rises: no port takes a transfer while the core is in reset.
  logic core_rst_n_sync;
  logic core_rst_stage;
  logic rst;

  msr_rst_sync u_core_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_stage <= !core_rst_n_sync;
    rst <= core_rst_stage;
  end

  // APB reset, built alike; apb_pready and apb_pslverr also load 0 while apb_rst_stage is high
  logic apb_rst_n_sync;
  logic apb_rst_stage;
  logic prst;

  msr_rst_sync u_apb_rst_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .rst_n_out (apb_rst_n_sync)
  );

  always_ff @(posedge pclk) begin
    apb_rst_stage <= !apb_rst_n_sync;
    prst <= apb_rst_stage;
  end

  // Distributor to slices, reorder buffer and weight generator
  logic [3:0] sl_cmd_valid;
  logic [3:0] sl_cmd_ready;
  logic [4:0] sl_cmd_rows;
  logic sl_cmd_mode;
  logic rob_cmd_valid;
  logic rob_cmd_ready;
  logic [4:0] rob_cmd_rows;
  logic [3:0] lb_valid;
  logic [3:0] lb_ready;
  logic [255:0] lb_data;
  logic sel_valid;
  logic sel_ready;
  logic [3:0] sel_pattern;
  logic sel_mode;
  logic sel_done;
  logic sel_accepted;
  logic badcmd;

  msr_dist u_dist (
    .clk           (clk),
    .rst           (rst),
    .rst_stage     (core_rst_stage),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_ready     (smp_ready),
    .sl_cmd_valid  (sl_cmd_valid),
    .sl_cmd_ready  (sl_cmd_ready),
    .sl_cmd_rows   (sl_cmd_rows),
    .sl_cmd_mode   (sl_cmd_mode),
    .rob_cmd_valid (rob_cmd_valid),
    .rob_cmd_ready (rob_cmd_ready),
    .rob_cmd_rows  (rob_cmd_rows),
    .lb_valid      (lb_valid),
    .lb_ready      (lb_ready),
    .lb_data       (lb_data),
    .sel_valid     (sel_valid),
    .sel_ready     (sel_ready),
    .sel_pattern   (sel_pattern),
    .sel_mode      (sel_mode),
    .sel_done      (sel_done),
    .sel_accepted  (sel_accepted),
    .badcmd        (badcmd)
  );

  // Weight generator
  logic [3:0] sl_drained;
  logic ts_we;
  logic [6:0] ts_addr;
  logic [63:0] ts_data;
  logic pw_req;
  logic [5:0] pw_addr;
  logic [255:0] pw_data;
  logic pw_ack;
  logic busy;
  logic rejected;
  logic [3:0] cur_pattern;
  logic cur_mode;

  msr_wgen u_wgen (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sel_valid    (sel_valid),
    .sel_ready    (sel_ready),
    .sel_pattern  (sel_pattern),
    .sel_mode     (sel_mode),
    .sel_done     (sel_done),
    .sel_accepted (sel_accepted),
    .sl_drained   (sl_drained),
    .ts_we        (ts_we),
    .ts_addr      (ts_addr),
    .ts_data      (ts_data),
    .pw_req       (pw_req),
    .pw_addr      (pw_addr),
    .pw_data      (pw_data),
    .pw_ack       (pw_ack),
    .busy         (busy),
    .rejected     (rejected),
    .cur_pattern  (cur_pattern),
    .cur_mode     (cur_mode)
  );

  // Reorder buffer
  logic [3:0] px_valid;
  logic [3:0] px_ready;
  logic [4*2-1:0] px_keep;
  logic [4*128-1:0] px_data;

  msr_rob u_rob (
    .clk       (clk),
    .rst       (rst),
    .rst_stage (core_rst_stage),
    .scan_en   (scan_en),
    .cmd_valid (rob_cmd_valid),
    .cmd_ready (rob_cmd_ready),
    .cmd_rows  (rob_cmd_rows),
    .px_valid  (px_valid),
    .px_ready  (px_ready),
    .px_keep   (px_keep),
    .px_data   (px_data),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_data   (wr_data),
    .wr_last   (wr_last)
  );

  // APB registers
  msr_apb u_apb (
    .pclk        (pclk),
    .prst        (prst),
    .prst_stage  (apb_rst_stage),
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pw_req      (pw_req),
    .pw_addr     (pw_addr),
    .pw_data     (pw_data),
    .pw_ack      (pw_ack),
    .busy        (busy),
    .rejected    (rejected),
    .badcmd      (badcmd),
    .cur_pattern (cur_pattern),
    .cur_mode    (cur_mode)
  );

  // Slices
  logic [3:0] sts_sat;

  msr_slice u_slice0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .cmd_valid   (sl_cmd_valid[0]),
    .cmd_ready   (sl_cmd_ready[0]),
    .cmd_rows    (sl_cmd_rows),
    .cmd_mode    (sl_cmd_mode),
    .lb_valid    (lb_valid[0]),
    .lb_ready    (lb_ready[0]),
    .lb_data     (lb_data),
    .ts_we       (ts_we),
    .ts_addr     (ts_addr),
    .ts_data     (ts_data),
    .px_valid    (px_valid[0]),
    .px_ready    (px_ready[0]),
    .px_keep     (px_keep[0 * 2 +: 2]),
    .px_data     (px_data[0 * 128 +: 128]),
    .sts_drained (sl_drained[0]),
    .sts_sat     (sts_sat[0]),
    .cfg_sat_clr (1'b0)
  );

  msr_slice u_slice1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .cmd_valid   (sl_cmd_valid[1]),
    .cmd_ready   (sl_cmd_ready[1]),
    .cmd_rows    (sl_cmd_rows),
    .cmd_mode    (sl_cmd_mode),
    .lb_valid    (lb_valid[1]),
    .lb_ready    (lb_ready[1]),
    .lb_data     (lb_data),
    .ts_we       (ts_we),
    .ts_addr     (ts_addr),
    .ts_data     (ts_data),
    .px_valid    (px_valid[1]),
    .px_ready    (px_ready[1]),
    .px_keep     (px_keep[1 * 2 +: 2]),
    .px_data     (px_data[1 * 128 +: 128]),
    .sts_drained (sl_drained[1]),
    .sts_sat     (sts_sat[1]),
    .cfg_sat_clr (1'b0)
  );

  msr_slice u_slice2 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .cmd_valid   (sl_cmd_valid[2]),
    .cmd_ready   (sl_cmd_ready[2]),
    .cmd_rows    (sl_cmd_rows),
    .cmd_mode    (sl_cmd_mode),
    .lb_valid    (lb_valid[2]),
    .lb_ready    (lb_ready[2]),
    .lb_data     (lb_data),
    .ts_we       (ts_we),
    .ts_addr     (ts_addr),
    .ts_data     (ts_data),
    .px_valid    (px_valid[2]),
    .px_ready    (px_ready[2]),
    .px_keep     (px_keep[2 * 2 +: 2]),
    .px_data     (px_data[2 * 128 +: 128]),
    .sts_drained (sl_drained[2]),
    .sts_sat     (sts_sat[2]),
    .cfg_sat_clr (1'b0)
  );

  msr_slice u_slice3 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .cmd_valid   (sl_cmd_valid[3]),
    .cmd_ready   (sl_cmd_ready[3]),
    .cmd_rows    (sl_cmd_rows),
    .cmd_mode    (sl_cmd_mode),
    .lb_valid    (lb_valid[3]),
    .lb_ready    (lb_ready[3]),
    .lb_data     (lb_data),
    .ts_we       (ts_we),
    .ts_addr     (ts_addr),
    .ts_data     (ts_data),
    .px_valid    (px_valid[3]),
    .px_ready    (px_ready[3]),
    .px_keep     (px_keep[3 * 2 +: 2]),
    .px_data     (px_data[3 * 128 +: 128]),
    .sts_drained (sl_drained[3]),
    .sts_sat     (sts_sat[3]),
    .cfg_sat_clr (1'b0)
  );

  // Top scan chains, connected at scan insertion
  assign scan_out[TOP_CHAINS-1:4 * SLICE_CHAINS] = '0;

endmodule

// Tap schedule: one entry a step in a single-port SRAM; a schedule write takes the SRAM before a read
module msr_sched (
  input  logic clk,
  input  logic rst,
  input  logic ts_we,
  input  logic [6:0] ts_addr,
  input  logic [63:0] ts_data,
  input  logic rd_req,
  input  logic [6:0] rd_addr,
  output logic rd_grant,
  output logic [63:0] rd_data
);

  // Port registers
  logic ts_we_q;
  logic [6:0] ts_addr_q;
  logic [63:0] ts_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ts_we_q <= 1'b0;
    end else begin
      ts_we_q <= ts_we;
    end
  end

  always_ff @(posedge clk) begin
    ts_addr_q <= ts_addr;
    ts_data_q <= ts_data;
  end

  // A read that meets a write waits; read data follows a granted read by one cycle
  assign rd_grant = rd_req & ~ts_we_q;

  msr_sram_128x64 u_sched_ram (
    .clk   (clk),
    .ce    (ts_we_q | rd_req),
    .we    (ts_we_q),
    .addr  (ts_we_q ? ts_addr_q : rd_addr),
    .wdata (ts_data_q),
    .rdata (rd_data)
  );

endmodule

// APB register interface with a four-phase req/ack crossing from pclk to clk.
// The pclk side captures an access into hold registers, raises req and completes the APB transfer when the
// synchronized ack arrives. The core side performs the register access, loads a response register and raises
// ack. The core reset state is synchronized to pclk: while it reads 1, an open or new access ends with PSLVERR.
module msr_apb (
  input  logic pclk,
  input  logic prst,
  input  logic prst_stage,
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic pw_req,
  output logic [5:0] pw_addr,
  output logic [255:0] pw_data,
  input  logic pw_ack,
  input  logic busy,
  input  logic rejected,
  input  logic badcmd,
  input  logic [3:0] cur_pattern,
  input  logic cur_mode
);

  localparam logic [31:0] ID_VALUE = 32'h4D535201;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SAT = 12'h008;
  localparam logic [11:0] ADDR_PATD0 = 12'h010;
  localparam logic [11:0] ADDR_PATW = 12'h030;

  logic ack;
  logic req;
  logic [11:0] hold_addr;
  logic hold_write;
  logic [31:0] hold_wdata;
  logic [31:0] resp_data;
  logic resp_err;

  // pclk side: synchronizers
  logic ack_sync;
  logic core_rst_sync;

  msr_sync2 u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // The core reset state enters the pclk logic only through this synchronizer, so that a core reset cannot
  // end an access half way (PREADY without PSLVERR for a dropped write, or a transfer that never ends).
  msr_sync2 u_core_rst_sync (
    .clk (pclk),
    .d   (rst),
    .q   (core_rst_sync)
  );

  // pclk side: access control
  // An access starts when PSEL finds the slave idle and not completing: normally in the setup phase, but
  // also in an access phase, since prst is released a few cycles after presetn and a master may already be
  // in the access phase by then. PENABLE is therefore not needed.
  // waiting: access open, ack of the previous access not yet seen low
  logic waiting;
  logic start;
  logic open_access;
  logic issue;
  logic done_ok;
  logic done_err;
  logic done;

  assign start = apb_psel & !apb_pready & !req & !waiting;
  assign open_access = start | waiting | req;
  assign issue = (start | waiting) & !core_rst_sync & !ack_sync;
  assign done_ok = req & ack_sync;
  assign done_err = open_access & core_rst_sync & !done_ok;
  assign done = done_ok | done_err;

  always_ff @(posedge pclk) begin
    if (prst) begin
      req <= 1'b0;
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      req <= issue | req & !done;
      waiting <= (start | waiting) & !core_rst_sync & ack_sync;
      // Low from the edge at which prst rises (prst_stage is prst one cycle early); apb_pslverr with
      // apb_pready, since it is only high together with it
      apb_pready <= done & !prst_stage;
      apb_pslverr <= (done_err | done_ok & resp_err) & !prst_stage;
    end
  end

  // Hold registers
  // No reset, and no load during prst: an asynchronous or skewed reset of req, address and data could
  // otherwise let the core see req still high with a changed address and write to another register.
  // They load only at the start of an access, when the core no longer reads them.
  logic hold_clk;

  msr_icg u_hold_icg (
    .clk     (pclk),
    .en      (start & !prst),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= apb_paddr;
    hold_write <= apb_pwrite;
    hold_wdata <= apb_pwdata;
  end

  // Read data to the bus
  logic prdata_clk;

  msr_icg u_prdata_icg (
    .clk     (pclk),
    .en      (done | prst),
    .test_en (scan_en),
    .gclk    (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (prst | !done_ok) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= resp_data;
    end
  end

  // Core side: request synchronizer
  logic req_sync;

  msr_sync2 u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Address decode
  // The hold registers are read only at accept and in the cycle after. They change at the earliest once the
  // pclk side has seen ack, or, after a pclk reset dropped req, when prst ends.
  logic decode_id;
  logic decode_status;
  logic decode_sat;
  logic decode_patw;
  logic [7:0] decode_patd;

  assign decode_id = hold_addr == ADDR_ID;
  assign decode_status = hold_addr == ADDR_STATUS;
  assign decode_sat = hold_addr == ADDR_SAT;
  assign decode_patw = hold_addr == ADDR_PATW;

  for (genvar word = 0; word < 8; word++) begin : g_decode
    assign decode_patd[word] = hold_addr == ADDR_PATD0 + 12'(4 * word);
  end

  logic accept;
  logic sel_id;
  logic sel_status;
  logic sel_patw;
  logic sel_none;
  logic [7:0] sel_patd;
  logic access_write;

  always_ff @(posedge clk) begin
    if (accept) begin
      sel_id <= decode_id;
      sel_status <= decode_status;
      sel_patw <= decode_patw;
      sel_patd <= decode_patd;
      sel_none <= !(decode_id | decode_status | decode_sat | decode_patw | (|decode_patd));
      access_write <= hold_write;
    end
  end

  // Core side: access sequence
  // After a core reset, armed stays low until req has been seen low, so a request that was open across
  // the reset is never performed a second time. dropped records that req fell during a pattern write
  // (pclk reset): that access then ends without ack, and a new request is served afterwards.
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXEC,
    CORE_PATW,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic armed;
  logic dropped;
  logic exec;
  logic patw_start;
  logic resp_load;

  assign accept = core_state == CORE_IDLE & armed & req_sync;
  assign exec = core_state == CORE_EXEC;
  assign patw_start = exec & access_write & sel_patw;
  assign resp_load = exec & !patw_start | core_state == CORE_PATW & pw_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      armed <= 1'b0;
      dropped <= 1'b0;
      ack <= 1'b0;
      pw_req <= 1'b0;
    end else begin
      armed <= armed | !req_sync;
      dropped <= !exec & (dropped | core_state == CORE_PATW & !req_sync);
      // ack one cycle after the response load, and only while req is still high
      ack <= core_state == CORE_ACK & req_sync;
      pw_req <= patw_start | pw_req & !pw_ack;
      case (core_state)
        CORE_IDLE: begin
          if (accept) begin
            core_state <= CORE_EXEC;
          end
        end
        CORE_EXEC: begin
          if (patw_start) begin
            core_state <= CORE_PATW;
          end else begin
            core_state <= CORE_ACK;
          end
        end
        CORE_PATW: begin
          if (pw_ack & dropped) begin
            core_state <= CORE_IDLE;
          end else if (pw_ack) begin
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // STATUS sticky flags, write 1 to clear; a new event wins over a clear
  logic status_clear;
  logic rejected_flag;
  logic badcmd_flag;

  assign status_clear = exec & access_write & sel_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      rejected_flag <= 1'b0;
      badcmd_flag <= 1'b0;
    end else begin
      rejected_flag <= rejected | rejected_flag & !(status_clear & hold_wdata[1]);
      badcmd_flag <= badcmd | badcmd_flag & !(status_clear & hold_wdata[2]);
    end
  end

  // PATD staging, one gated word each
  for (genvar word = 0; word < 8; word++) begin : g_patd
    logic patd_clk;
    logic [31:0] patd;

    msr_icg u_patd_icg (
      .clk     (clk),
      .en      (exec & access_write & sel_patd[word] | rst),
      .test_en (scan_en),
      .gclk    (patd_clk)
    );

    always_ff @(posedge patd_clk) begin
      if (rst) begin
        patd <= '0;
      end else begin
        patd <= hold_wdata;
      end
    end

    assign pw_data[32 * word +: 32] = patd;
  end

  // Pattern write address
  always_ff @(posedge clk) begin
    if (patw_start) begin
      pw_addr <= hold_wdata[5:0];
    end
  end

  // Read data
  logic [31:0] status_word;
  logic [31:0] read_data;

  assign status_word = {24'h0, cur_pattern, cur_mode, badcmd_flag, rejected_flag, busy};

  always_comb begin
    read_data = {32{sel_id}} & ID_VALUE;
    read_data |= {32{sel_status}} & status_word;
    for (int word = 0; word < 8; word++) begin
      read_data |= {32{sel_patd[word]}} & pw_data[32 * word +: 32];
    end
  end

  // Response register
  // No reset, and its gate enable leaves out rst: the pclk side may be reading it when a core reset
  // arrives, and a value that changed under that read could complete a read with wrong data.
  logic resp_clk;

  msr_icg u_resp_icg (
    .clk     (clk),
    .en      (resp_load),
    .test_en (scan_en),
    .gclk    (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    if (access_write) begin
      resp_data <= '0;
    end else begin
      resp_data <= read_data;
    end
    resp_err <= sel_none;
  end

endmodule

// Command and sample distributor
// Commands run in order. A tile command goes to the four slices and the reorder buffer in one cycle, then the
// tile's sample beats are broadcast on one registered bus with a write enable per slice; a beat stays on the bus
// until every slice that takes it is ready. A pattern select goes to the weight generator once the previous
// tile's beats have left the bus, and the next command waits until the select has finished.
module msr_dist (
  input  logic clk,
  input  logic rst,
  input  logic rst_stage,
  input  logic scan_en,
  input  logic cmd_valid,
  input  logic [63:0] cmd_data,
  output logic cmd_ready,
  input  logic smp_valid,
  input  logic [255:0] smp_data,
  output logic smp_ready,
  output logic [3:0] sl_cmd_valid,
  input  logic [3:0] sl_cmd_ready,
  output logic [4:0] sl_cmd_rows,
  output logic sl_cmd_mode,
  output logic rob_cmd_valid,
  input  logic rob_cmd_ready,
  output logic [4:0] rob_cmd_rows,
  output logic [3:0] lb_valid,
  input  logic [3:0] lb_ready,
  output logic [255:0] lb_data,
  output logic sel_valid,
  input  logic sel_ready,
  output logic [3:0] sel_pattern,
  output logic sel_mode,
  input  logic sel_done,
  input  logic sel_accepted,
  output logic badcmd
);

  localparam logic [3:0] OPCODE_TILE = 4'h1;
  localparam logic [3:0] OPCODE_SELECT = 4'h2;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_BEATS,
    ST_SELECT,
    ST_SELECT_WAIT
  } state_t;

  state_t state;
  logic mode;

  // Command buffer: two entries of opcode and low field
  logic cmd_push;
  logic cmd_pop;
  logic cmd_write_ptr;
  logic cmd_read_ptr;
  logic [1:0] cmd_entry_valid;
  logic [1:0] cmd_entry_valid_next;
  logic [1:0][8:0] cmd_entry;

  assign cmd_push = cmd_valid & cmd_ready;

  always_comb begin
    cmd_entry_valid_next = cmd_entry_valid;
    if (cmd_pop) begin
      cmd_entry_valid_next[cmd_read_ptr] = 1'b0;
    end
    if (cmd_ready) begin
      cmd_entry_valid_next[cmd_write_ptr] = cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_entry_valid <= '0;
      cmd_write_ptr <= 1'b0;
      cmd_read_ptr <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      cmd_entry_valid <= cmd_entry_valid_next;
      cmd_write_ptr <= cmd_write_ptr ^ cmd_push;
      cmd_read_ptr <= cmd_read_ptr ^ cmd_pop;
      // Low from the edge at which rst rises (rst_stage is rst one cycle early)
      cmd_ready <= ~&cmd_entry_valid_next & ~rst_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_ready) begin
      cmd_entry[cmd_write_ptr] <= {cmd_data[63:60], cmd_data[4:0]};
    end
  end

  // Command decode
  logic head_valid;
  logic [8:0] head_entry;
  logic [3:0] head_opcode;
  logic [4:0] head_field;
  logic head_tile;
  logic head_select;
  logic tile_issue;
  logic select_start;

  assign head_valid = cmd_entry_valid[cmd_read_ptr];
  assign head_entry = cmd_entry[cmd_read_ptr];
  assign head_opcode = head_entry[8:5];
  assign head_field = head_entry[4:0];
  assign head_tile = head_opcode == OPCODE_TILE;
  assign head_select = head_opcode == OPCODE_SELECT;

  // Sample buffer: two gated 256-bit entries
  logic smp_push;
  logic smp_pop;
  logic smp_write_ptr;
  logic smp_read_ptr;
  logic [1:0] smp_entry_valid;
  logic [1:0] smp_entry_valid_next;
  logic [255:0] smp_entry [2];
  logic smp_head_valid;

  assign smp_push = smp_valid & smp_ready;
  assign smp_head_valid = smp_entry_valid[smp_read_ptr];

  always_comb begin
    smp_entry_valid_next = smp_entry_valid;
    if (smp_pop) begin
      smp_entry_valid_next[smp_read_ptr] = 1'b0;
    end
    if (smp_ready) begin
      smp_entry_valid_next[smp_write_ptr] = smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_entry_valid <= '0;
      smp_write_ptr <= 1'b0;
      smp_read_ptr <= 1'b0;
      smp_ready <= 1'b0;
    end else begin
      smp_entry_valid <= smp_entry_valid_next;
      smp_write_ptr <= smp_write_ptr ^ smp_push;
      smp_read_ptr <= smp_read_ptr ^ smp_pop;
      // Low from the edge at which rst rises, as cmd_ready
      smp_ready <= ~&smp_entry_valid_next & ~rst_stage;
    end
  end

  // The entry under the write pointer is free while smp_ready is high, so it can take the port every such
  // cycle; the gate enable then depends on flops only.
  for (genvar i = 0; i < 2; i++) begin : g_smp_entry
    logic entry_gclk;

    msr_icg u_icg (
      .clk     (clk),
      .en      ((smp_ready & (smp_write_ptr == 1'(i))) | rst),
      .test_en (scan_en),
      .gclk    (entry_gclk)
    );

    logic [255:0] entry;

    always_ff @(posedge entry_gclk) begin
      entry <= smp_data;
    end

    assign smp_entry[i] = entry;
  end

  // Beat position in the tile stream
  logic [6:0] beat_column;
  logic [6:0] beat_row;
  logic beat_half;
  logic [6:0] last_row;
  logic beat_last;

  assign beat_last = (beat_row == last_row) & (beat_column == 7'd65) & (beat_half == mode);

  // Broadcast bus
  logic bus_valid;
  logic [3:0] bus_enable;
  logic bus_all_ready;
  logic bus_accept;
  logic bus_load;
  logic bus_gclk;
  logic [3:0] beat_enable;

  assign bus_all_ready = &(lb_ready | ~bus_enable);
  assign bus_accept = bus_valid & bus_all_ready;
  assign bus_load = (state == ST_BEATS) & smp_head_valid & (~bus_valid | bus_accept);
  assign smp_pop = bus_load;
  assign lb_valid = bus_enable & {4{bus_accept}};

  // Slice j takes stream columns 16j .. 16j+17 (tile columns 16j-1 .. 16j+16)
  assign beat_enable[0] = beat_column <= 7'd17;
  assign beat_enable[1] = (beat_column >= 7'd16) & (beat_column <= 7'd33);
  assign beat_enable[2] = (beat_column >= 7'd32) & (beat_column <= 7'd49);
  assign beat_enable[3] = beat_column >= 7'd48;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
      bus_enable <= '0;
    end else if (bus_load) begin
      bus_valid <= 1'b1;
      bus_enable <= beat_enable;
    end else if (bus_accept) begin
      bus_valid <= 1'b0;
    end
  end

  msr_icg u_bus_icg (
    .clk     (clk),
    .en      (bus_load | rst),
    .test_en (scan_en),
    .gclk    (bus_gclk)
  );

  always_ff @(posedge bus_gclk) begin
    lb_data <= smp_entry[smp_read_ptr];
  end

  // Command execution
  assign tile_issue = (state == ST_IDLE) & head_valid & head_tile & (&sl_cmd_ready) & rob_cmd_ready;
  assign select_start = (state == ST_IDLE) & head_valid & head_select & ~bus_valid;
  assign cmd_pop = tile_issue | select_start | ((state == ST_IDLE) & head_valid & ~head_tile & ~head_select);

  assign sl_cmd_valid = {4{tile_issue}};
  assign sl_cmd_rows = head_field;
  assign sl_cmd_mode = mode;
  assign rob_cmd_valid = tile_issue;
  assign rob_cmd_rows = head_field;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      mode <= 1'b0;
      sel_valid <= 1'b0;
      sel_pattern <= '0;
      sel_mode <= 1'b0;
      badcmd <= 1'b0;
      beat_column <= '0;
      beat_row <= '0;
      beat_half <= 1'b0;
      last_row <= '0;
    end else begin
      badcmd <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (tile_issue) begin
            beat_column <= '0;
            beat_row <= '0;
            beat_half <= 1'b0;
            last_row <= {1'b0, head_field, 1'b1} + 7'd2;
            state <= ST_BEATS;
          end else if (select_start) begin
            sel_valid <= 1'b1;
            sel_pattern <= head_field[3:0];
            sel_mode <= head_field[4];
            state <= ST_SELECT;
          end else if (head_valid & ~head_tile & ~head_select) begin
            badcmd <= 1'b1;
          end
        end

        ST_BEATS: begin
          if (bus_load) begin
            if (mode & ~beat_half) begin
              beat_half <= 1'b1;
            end else begin
              beat_half <= 1'b0;
              if (beat_column == 7'd65) begin
                beat_column <= '0;
                beat_row <= beat_row + 7'd1;
              end else begin
                beat_column <= beat_column + 7'd1;
              end
            end
            if (beat_last) begin
              state <= ST_IDLE;
            end
          end
        end

        ST_SELECT: begin
          if (sel_ready) begin
            sel_valid <= 1'b0;
            state <= ST_SELECT_WAIT;
          end
        end

        ST_SELECT_WAIT: begin
          if (sel_done) begin
            if (sel_accepted) begin
              mode <= sel_mode;
            end
            state <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

endmodule

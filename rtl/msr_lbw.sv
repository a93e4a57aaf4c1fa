// Line-buffer write
// Counts the band's sample beats into rows, columns and sample halves, and stages each sample in a FIFO of its
// bank; a staged write goes to the bank in a cycle in which no lane reads it. Rows take row slots in arrival
// order, a row is present once all its writes are in the banks, and its slot is free again when the sequencer
// releases it. The slice's tile command queue sits here and is read by this unit and by the sequencer.
module msr_lbw (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [4:0] cmd_rows,
  input  logic cmd_mode,
  input  logic lb_valid,
  output logic lb_ready,
  input  logic [255:0] lb_data,
  output logic tile_valid,
  output logic [4:0] tile_rows,
  output logic tile_mode,
  input  logic tile_take,
  output logic tile_incoming,
  output logic [7:0] row_present,
  input  logic [7:0] row_release,
  output logic [7:0] stg_valid,
  output logic [8*7-1:0] stg_addr,
  output logic [8*64-1:0] stg_data,
  input  logic [7:0] stg_take
);

  localparam int DEPTH = 3;
  localparam int PTR = $clog2(DEPTH);

  // Port registers
  logic cmd_valid_q;
  logic cmd_ready_q;
  logic [4:0] cmd_rows_q;
  logic cmd_mode_q;
  logic lb_valid_q;
  logic lb_ready_q;
  logic [255:0] lb_data_q;
  logic cmd_in;
  logic beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid_q <= 1'b0;
      cmd_ready_q <= 1'b0;
      lb_valid_q <= 1'b0;
      lb_ready_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      cmd_ready_q <= cmd_ready;
      lb_valid_q <= lb_valid;
      lb_ready_q <= lb_ready;
    end
  end

  always_ff @(posedge clk) begin
    cmd_rows_q <= cmd_rows;
    cmd_mode_q <= cmd_mode;
    lb_data_q <= lb_data;
  end

  assign cmd_in = cmd_valid_q & cmd_ready_q;
  assign beat = lb_valid_q & lb_ready_q;
  assign tile_incoming = cmd_in;

  // Tile command queue
  // An entry is free once both readers have taken it.
  logic [4:0] queue_rows [2];
  logic queue_mode [2];
  logic [1:0] queue_write_pending;
  logic [1:0] queue_read_pending;
  logic queue_in_ptr;
  logic queue_write_ptr;
  logic queue_read_ptr;
  logic [1:0] queue_free;
  logic [1:0] queue_free_count;
  logic alloc_take;

  assign queue_free = ~(queue_write_pending | queue_read_pending);
  assign queue_free_count = {1'b0, queue_free[0]} + {1'b0, queue_free[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pending <= '0;
      queue_read_pending <= '0;
      queue_in_ptr <= 1'b0;
      queue_write_ptr <= 1'b0;
      queue_read_ptr <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      if (cmd_in) begin
        queue_write_pending[queue_in_ptr] <= 1'b1;
        queue_read_pending[queue_in_ptr] <= 1'b1;
        queue_in_ptr <= ~queue_in_ptr;
      end
      if (alloc_take) begin
        queue_write_pending[queue_write_ptr] <= 1'b0;
        queue_write_ptr <= ~queue_write_ptr;
      end
      if (tile_take) begin
        queue_read_pending[queue_read_ptr] <= 1'b0;
        queue_read_ptr <= ~queue_read_ptr;
      end

      // a command may be in the input register and one more on the port
      cmd_ready <= queue_free_count > {1'b0, cmd_in} + {1'b0, cmd_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_in) begin
      queue_rows[queue_in_ptr] <= cmd_rows_q;
      queue_mode[queue_in_ptr] <= cmd_mode_q;
    end
  end

  assign tile_valid = queue_read_pending[queue_read_ptr];
  assign tile_rows = queue_rows[queue_read_ptr];
  assign tile_mode = queue_mode[queue_read_ptr];

  // Row slot allocation
  logic alloc_tile;
  logic alloc_mode;
  logic layout_mode;
  logic [6:0] alloc_rows_left;
  logic [2:0] alloc_slot;
  logic [7:0] slot_busy;
  logic alloc_row;
  logic [4:0] take_rows;
  logic take_mode;
  logic [6:0] alloc_base;
  logic row_queue_full;

  assign take_rows = queue_rows[queue_write_ptr];
  assign take_mode = queue_mode[queue_write_ptr];

  // a change of mode changes the slot layout, so it waits for an empty line buffer
  assign alloc_take = ~alloc_tile & queue_write_pending[queue_write_ptr] &
                      ((take_mode == layout_mode) | (slot_busy == '0));

  // a slot released in this cycle is free for the next row at once
  assign alloc_row = alloc_tile & ~row_queue_full & (~slot_busy[alloc_slot] | row_release[alloc_slot]);
  assign alloc_base = {alloc_slot, 4'd0} + (alloc_mode ? {3'd0, alloc_slot, 1'b0} : 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_tile <= 1'b0;
      alloc_mode <= 1'b0;
      layout_mode <= 1'b0;
      alloc_rows_left <= '0;
      alloc_slot <= '0;
    end else if (alloc_take) begin
      alloc_tile <= 1'b1;
      alloc_mode <= take_mode;
      layout_mode <= take_mode;
      alloc_rows_left <= {1'b0, take_rows, 1'b0} + 7'd4;
      if (take_mode != layout_mode) begin
        alloc_slot <= '0;
      end
    end else if (alloc_row) begin
      alloc_rows_left <= alloc_rows_left - 7'd1;
      if (alloc_rows_left == 7'd1) begin
        alloc_tile <= 1'b0;
      end
      if (alloc_slot == (alloc_mode ? 3'd6 : 3'd7)) begin
        alloc_slot <= '0;
      end else begin
        alloc_slot <= alloc_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (alloc_row && alloc_slot == 3'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if (row_release[s]) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  // Allocated rows waiting for their beats, head first
  logic [1:0] row_valid;
  logic [2:0] row_slot [2];
  logic [6:0] row_base [2];
  logic row_mode [2];
  logic row_done;
  logic [1:0] row_count;
  logic [1:0] row_count_next;

  assign row_queue_full = row_valid[1];
  assign row_count = {1'b0, row_valid[0]} + {1'b0, row_valid[1]};
  assign row_count_next = row_count + {1'b0, alloc_row} - {1'b0, row_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= '0;
    end else begin
      row_valid[0] <= row_count_next != 2'd0;
      row_valid[1] <= row_count_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (row_done & row_valid[1]) begin
      row_slot[0] <= row_slot[1];
      row_base[0] <= row_base[1];
      row_mode[0] <= row_mode[1];
    end else if (alloc_row & (~row_valid[0] | (row_done & ~row_valid[1]))) begin
      row_slot[0] <= alloc_slot;
      row_base[0] <= alloc_base;
      row_mode[0] <= alloc_mode;
    end
    if (alloc_row & ((row_valid[0] & ~row_valid[1] & ~row_done) | (row_valid[1] & row_done))) begin
      row_slot[1] <= alloc_slot;
      row_base[1] <= alloc_base;
      row_mode[1] <= alloc_mode;
    end
  end

  // Beat position within the head row
  logic [4:0] column;
  logic half;
  logic head_mode;
  logic [6:0] beat_addr;
  logic beat_last;

  assign head_mode = row_mode[0];
  assign beat_addr = row_base[0] + (head_mode ? {2'd0, column[4:1], half} : {3'd0, column[4:1]});
  assign beat_last = (column[4:1] == 4'd8) & (~head_mode | half);
  assign row_done = beat & (column == 5'd17) & (~head_mode | half);

  always_ff @(posedge clk) begin
    if (rst) begin
      column <= '0;
      half <= 1'b0;
    end else if (beat) begin
      if (head_mode & ~half) begin
        half <= 1'b1;
      end else begin
        half <= 1'b0;
        column <= (column == 5'd17) ? 5'd0 : column + 5'd1;
      end
    end
  end

  // Staging FIFOs, one per bank
  logic [PTR:0] fifo_count [8];
  logic [7:0] fifo_done;
  logic [2:0] fifo_slot [8];

  for (genvar b = 0; b < 8; b++) begin : g_fifo
    logic push;
    logic pop;
    logic [PTR:0] count;
    logic [PTR-1:0] write_ptr;
    logic [PTR-1:0] read_ptr;
    logic [DEPTH-1:0][74:0] entry;
    logic [74:0] head;

    assign push = beat & (column[0] == 1'(b / 4));
    assign pop = stg_take[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
        write_ptr <= '0;
        read_ptr <= '0;
      end else begin
        count <= count + (PTR+1)'(push) - (PTR+1)'(pop);
        if (push) begin
          write_ptr <= (write_ptr == PTR'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
        end
        if (pop) begin
          read_ptr <= (read_ptr == PTR'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
        end
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic entry_gclk;
      logic [74:0] word;

      msr_icg u_icg (
        .clk     (clk),
        .en      ((push & (write_ptr == PTR'(i))) | rst),
        .test_en (scan_en),
        .gclk    (entry_gclk)
      );

      always_ff @(posedge entry_gclk) begin
        word <= {beat_last, row_slot[0], beat_addr, lb_data_q[64*(b%4) +: 64]};
      end

      assign entry[i] = word;
    end

    assign head = entry[read_ptr];
    assign fifo_count[b] = count;
    assign stg_valid[b] = count != '0;
    assign stg_addr[7*b +: 7] = head[70:64];
    assign stg_data[64*b +: 64] = head[63:0];
    assign fifo_done[b] = pop & head[74];
    assign fifo_slot[b] = head[73:71];
  end

  // Row presence per slot and bank
  logic [7:0] bank_done [8];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 8; b++) begin
        if (alloc_row && alloc_slot == 3'(s)) begin
          bank_done[s][b] <= 1'b0;
        end else if (fifo_done[b] && fifo_slot[b] == 3'(s)) begin
          bank_done[s][b] <= 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_present
    assign row_present[s] = slot_busy[s] & (&bank_done[s]);
  end

  // Beat ready
  // lb_ready is a flop, so it must leave room for the beat in the input register, the beat that may be on
  // the port now, and the beat it admits: each must have an allocated row (a row allocated in this cycle
  // counts) and a FIFO place (pops of this cycle do not count).
  logic [1:0] beats_due;
  logic [5:0] row_index;
  logic [5:0] row_beats;
  logic rows_ok;
  logic [2:0] next_half;
  logic [1:0] half_need [2];
  logic fifo_ok;

  assign beats_due = {1'b0, beat} + {1'b0, lb_ready} + 2'd1;
  assign row_index = head_mode ? {column, half} : {1'b0, column};
  assign row_beats = head_mode ? 6'd36 : 6'd18;
  assign rows_ok = row_valid[1] | (row_valid[0] & alloc_row) | (alloc_row & ~beat & ~lb_ready) |
                   (row_valid[0] & ({4'd0, beats_due} <= row_beats - row_index));

  // column parity of the next three beats
  assign next_half[0] = column[0];
  assign next_half[1] = (head_mode & ~half) ? column[0] : ~column[0];
  assign next_half[2] = head_mode ? ~column[0] : column[0];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_need[h] = '0;
      for (int i = 0; i < 3; i++) begin
        if (i < int'(beats_due) && next_half[i] == 1'(h)) begin
          half_need[h] = half_need[h] + 2'd1;
        end
      end
    end
    fifo_ok = 1'b1;
    for (int b = 0; b < 8; b++) begin
      if (32'(fifo_count[b]) + 32'(half_need[b/4]) > DEPTH) begin
        fifo_ok = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lb_ready <= 1'b0;
    end else begin
      lb_ready <= rows_ok & fifo_ok;
    end
  end

endmodule

// Reorder buffer
// Each slice delivers its band in band order; the pixel count of its beats gives the row and column of every
// pixel. Quad-rows are kept in four buffers of two rows by 32 words in each SRAM (even tile columns in one, odd
// in the other), so a slice can run up to three quad-rows ahead of the output. A quad-row is read out in raster
// order, one 128-bit beat from both SRAMs at one address, once every slice has written it.
module msr_rob (
  input  logic clk,
  input  logic rst,
  input  logic rst_stage,
  input  logic scan_en,
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [4:0] cmd_rows,
  input  logic [3:0] px_valid,
  output logic [3:0] px_ready,
  input  logic [7:0] px_keep,
  input  logic [511:0] px_data,
  output logic wr_valid,
  input  logic wr_ready,
  output logic [127:0] wr_data,
  output logic wr_last
);

  // Tile command queue
  logic [3:0][4:0] cmd_entry;
  logic [1:0] cmd_write_ptr;
  logic [1:0] cmd_read_ptr;
  logic [2:0] cmd_count;
  logic [2:0] cmd_count_next;
  logic cmd_push;
  logic cmd_pop;
  logic [4:0] tile_last_quad_row;

  assign cmd_push = cmd_valid & cmd_ready;
  assign cmd_count_next = cmd_count + 3'(cmd_push) - 3'(cmd_pop);
  assign tile_last_quad_row = cmd_entry[cmd_read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_write_ptr <= '0;
      cmd_read_ptr <= '0;
      cmd_count <= '0;
      cmd_ready <= 1'b0;
    end else begin
      cmd_write_ptr <= cmd_write_ptr + 2'(cmd_push);
      cmd_read_ptr <= cmd_read_ptr + 2'(cmd_pop);
      cmd_count <= cmd_count_next;
      cmd_ready <= ~cmd_count_next[2];
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_push) begin
      cmd_entry[cmd_write_ptr] <= cmd_rows;
    end
  end

  // Slice input registers
  logic [3:0] transfer;
  logic [3:0] in_valid;
  logic [3:0][1:0] in_keep;
  logic [127:0] in_data [4];

  assign transfer = px_valid & px_ready;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (transfer[j]) begin
        in_keep[j] <= px_keep[2*j +: 2];
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_input
    logic input_gclk;

    msr_icg u_icg (
      .clk     (clk),
      .en      (transfer[j] | rst),
      .test_en (scan_en),
      .gclk    (input_gclk)
    );

    logic [127:0] data;

    always_ff @(posedge input_gclk) begin
      data <= px_data[128*j +: 128];
    end

    assign in_data[j] = data;
  end

  // Output side: read position, read pipeline, output buffer and port
  logic [2:0] read_quad_row;
  logic read_row;
  logic [4:0] read_column;
  logic [4:0] tile_quad_row;
  logic read_request;
  logic read_last;
  logic read_stage1_valid;
  logic read_stage1_last;
  logic read_stage2_valid;
  logic read_stage2_last;
  logic [1:0] out_entry_valid;
  logic out_write_ptr;
  logic out_read_ptr;
  logic [128:0] out_entry [2];
  logic out_credit;
  logic port_load;

  // Slice write positions: pixel index in the quad-row and quad-row count
  logic [3:0][4:0] slice_pixel;
  logic [3:0][2:0] slice_quad_row;
  logic [3:0][5:0] slice_pixel_sum;
  logic [3:0] slice_window_full;
  logic [3:0] slice_behind;
  logic quad_row_complete;

  // Position after the held beat, and quad-rows from a slice's next beat to the read position (0 to 4)
  for (genvar j = 0; j < 4; j++) begin : g_position
    logic [1:0] keep;
    logic [2:0] ahead;

    assign keep = in_keep[j];
    assign slice_pixel_sum[j] = {1'b0, slice_pixel[j]} + 6'(keep[0]) + 6'(keep[1]);
    assign ahead = slice_quad_row[j] + 3'(in_valid[j] & slice_pixel_sum[j][5]) - read_quad_row;
    assign slice_window_full[j] = ahead == 3'd4;
    assign slice_behind[j] = slice_quad_row[j] == read_quad_row;
  end

  assign quad_row_complete = ~|slice_behind;

  // SRAM access: a read takes both SRAMs, otherwise one slice writes, chosen round robin
  logic [1:0] write_turn;
  logic [1:0] write_offset;
  logic [3:0] write_select;
  logic [1:0] write_index;
  logic write_grant;
  logic [1:0] grant_keep;
  logic [5:0] grant_pixel_sum;
  logic [4:0] grant_pixel;
  logic [2:0] grant_quad_row;
  logic [3:0] in_valid_next;

  always_comb begin
    write_select = '0;
    write_index = write_turn;
    for (int offset = 0; offset < 4; offset++) begin
      write_offset = write_turn + 2'(offset);
      if (in_valid[write_offset] & ~|write_select) begin
        write_select[write_offset] = 1'b1;
        write_index = write_offset;
      end
    end
  end

  assign write_grant = (|in_valid) & ~read_request;
  assign grant_keep = in_keep[write_index];
  assign grant_pixel_sum = slice_pixel_sum[write_index];
  assign grant_pixel = slice_pixel[write_index];
  assign grant_quad_row = slice_quad_row[write_index];
  assign in_valid_next = transfer | (in_valid & ~(write_select & {4{~read_request}}));

  // A slice may take a beat for quad-row g only once quad-row g-4 has been read out of its buffer. The
  // read position of this cycle is used, so a buffer freed now opens one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
      px_ready <= '0;
      slice_pixel <= '0;
      slice_quad_row <= '0;
      write_turn <= '0;
    end else begin
      in_valid <= in_valid_next;
      px_ready <= ~in_valid_next & ~slice_window_full;
      if (write_grant) begin
        slice_pixel[write_index] <= grant_pixel_sum[4:0];
        slice_quad_row[write_index] <= grant_quad_row + 3'(grant_pixel_sum[5]);
        write_turn <= write_index + 2'd1;
      end
    end
  end

  // SRAM input registers
  logic sram_even_ce;
  logic sram_odd_ce;
  logic sram_we;
  logic [7:0] sram_addr;
  logic [127:0] sram_wdata;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;
  logic wdata_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_even_ce <= 1'b0;
      sram_odd_ce <= 1'b0;
      sram_we <= 1'b0;
      sram_addr <= '0;
    end else if (read_request) begin
      sram_even_ce <= 1'b1;
      sram_odd_ce <= 1'b1;
      sram_we <= 1'b0;
      sram_addr <= {read_quad_row[1:0], read_row, read_column};
    end else if (write_grant) begin
      sram_even_ce <= grant_keep[0];
      sram_odd_ce <= grant_keep[1];
      sram_we <= 1'b1;
      sram_addr <= {grant_quad_row[1:0], grant_pixel[1], write_index, grant_pixel[4:2]};
    end else begin
      sram_even_ce <= 1'b0;
      sram_odd_ce <= 1'b0;
    end
  end

  msr_icg u_wdata_icg (
    .clk     (clk),
    .en      (write_grant | rst),
    .test_en (scan_en),
    .gclk    (wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    sram_wdata <= in_data[write_index];
  end

  msr_sram_256x64 u_even_ram (
    .clk   (clk),
    .ce    (sram_even_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[63:0]),
    .rdata (even_rdata)
  );

  msr_sram_256x64 u_odd_ram (
    .clk   (clk),
    .ce    (sram_odd_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[127:64]),
    .rdata (odd_rdata)
  );

  // Reads, in raster order of each quad-row, while the output buffer has room for the data
  assign out_credit = (2'(out_entry_valid[0]) + 2'(out_entry_valid[1]) + 2'(read_stage1_valid)
                       + 2'(read_stage2_valid)) < 2'd2;
  assign read_request = (cmd_count != 3'd0) & quad_row_complete & out_credit;
  assign read_last = read_row & (read_column == 5'd31) & (tile_quad_row == tile_last_quad_row);
  assign cmd_pop = read_request & read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_quad_row <= '0;
      read_row <= 1'b0;
      read_column <= '0;
      tile_quad_row <= '0;
      read_stage1_valid <= 1'b0;
      read_stage1_last <= 1'b0;
      read_stage2_valid <= 1'b0;
      read_stage2_last <= 1'b0;
    end else begin
      read_stage1_valid <= read_request;
      read_stage1_last <= read_last;
      read_stage2_valid <= read_stage1_valid;
      read_stage2_last <= read_stage1_last;
      if (read_request) begin
        read_column <= read_column + 5'd1;
        if (read_column == 5'd31) begin
          read_row <= ~read_row;
          if (read_row) begin
            read_quad_row <= read_quad_row + 3'd1;
            if (read_last) begin
              tile_quad_row <= '0;
            end else begin
              tile_quad_row <= tile_quad_row + 5'd1;
            end
          end
        end
      end
    end
  end

  // Output buffer: two entries of read data and last flag
  logic out_capture;

  assign out_capture = read_stage2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_entry_valid <= '0;
      out_write_ptr <= 1'b0;
      out_read_ptr <= 1'b0;
    end else begin
      if (out_capture) begin
        out_entry_valid[out_write_ptr] <= 1'b1;
        out_write_ptr <= ~out_write_ptr;
      end
      if (port_load) begin
        out_entry_valid[out_read_ptr] <= 1'b0;
        out_read_ptr <= ~out_read_ptr;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_out_entry
    logic entry_gclk;

    msr_icg u_icg (
      .clk     (clk),
      .en      ((out_capture & (out_write_ptr == 1'(i))) | rst),
      .test_en (scan_en),
      .gclk    (entry_gclk)
    );

    logic [128:0] entry;

    always_ff @(posedge entry_gclk) begin
      entry <= {read_stage2_last, odd_rdata, even_rdata};
    end

    assign out_entry[i] = entry;
  end

  // Output port. wr_ready goes straight into the load enable of the port register, so a beat stays
  // on the port until it is taken and the next one follows in the cycle after.
  logic port_free;
  logic port_gclk;

  assign port_free = ~wr_valid | wr_ready;
  assign port_load = port_free & out_entry_valid[out_read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      // Low from the edge at which rst rises (rst_stage is rst one cycle early); a beat on the port
      // then is lost with the rest in flight
      wr_valid <= (port_load | (wr_valid & ~wr_ready)) & ~rst_stage;
    end
  end

  msr_icg u_port_icg (
    .clk     (clk),
    .en      (port_load | rst),
    .test_en (scan_en),
    .gclk    (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    {wr_last, wr_data} <= out_entry[out_read_ptr];
  end

endmodule

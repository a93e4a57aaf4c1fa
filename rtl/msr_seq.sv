// Sequencer
// Sets up groups of LANES consecutive band-order pixels, reads the tap schedule ahead into a two-entry queue per
// lane, and issues one step a cycle: bank and address per lane, conflicts over every lane pair, the bank ports
// shared with the staged writes, and the read-stage registers beside the banks' outputs. A step with a conflict is
// served over several cycles, each bank taking its lowest unserved lane (revision a). A group starts once its rows
// are present, its last step only while msr_pack is empty, and a row slot is released after the last read of its row.
module msr_seq #(
  parameter int LANES = msr_pkg::LANES
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic tile_valid,
  input  logic [4:0] tile_rows,
  input  logic tile_mode,
  output logic tile_take,
  input  logic tile_incoming,
  input  logic [7:0] row_present,
  output logic [7:0] row_release,
  input  logic [7:0] stg_valid,
  input  logic [8*7-1:0] stg_addr,
  output logic [7:0] stg_take,
  output logic sched_req,
  output logic [6:0] sched_addr,
  input  logic sched_grant,
  input  logic [63:0] sched_data,
  output logic [7:0] bank_ce,
  output logic [7:0] bank_we,
  output logic [8*7-1:0] bank_addr,
  output logic [LANES-1:0] tap_valid,
  output logic [LANES-1:0] tap_first,
  output logic [LANES-1:0] tap_last,
  output logic [LANES-1:0] tap_idle,
  output logic [2*LANES-1:0] tap_pos,
  output logic [12*LANES-1:0] tap_weight,
  output logic [3*LANES-1:0] bank_sel,
  input  logic pack_empty,
  output logic sts_drained
);

  // with four lanes, lane l always takes quad position l
  localparam bit FIXED_POS = LANES == 4;

  // Group context: lane pixels, window rows, slot masks
  typedef struct packed {
    logic mode;
    logic [LANES-1:0] active;
    logic [LANES-1:0][1:0] pos;
    logic [LANES-1:0][3:0] column;
    logic [LANES-1:0] lower;
    logic [3:0][6:0] base;
    logic [7:0] need;
    logic [7:0] release_top;
    logic [7:0] release_middle;
    logic [7:0] release_bottom;
  } group_t;

  // Schedule fields of one lane and step
  typedef struct packed {
    logic [11:0] weight;
    logic [2:0] sample;
    logic [1:0] dx;
    logic [1:0] dy;
    logic first;
    logic last;
  } tap_t;

  logic next_valid;
  group_t next_group;
  logic group_valid;
  group_t group;
  logic group_switch;
  logic group_fill;
  logic load;

  // Set-up cursor: the group set up last
  logic cursor_started;
  logic cursor_more;
  logic cursor_mode;
  logic [4:0] cursor_rows;
  logic [10:0] cursor_first;
  logic [2:0] cursor_top;
  logic [2:0] cursor_slot;

  logic setup_start;
  logic setup_busy;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;

  assign setup_start = ~setup_busy & ~next_valid & (cursor_more | tile_valid);
  assign setup_busy = s1_valid | s2_valid | s3_valid | s4_valid;
  assign tile_take = setup_start & ~cursor_more;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= setup_start;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // Set-up 1: first pixel and tile of the group
  logic s1_gclk;
  logic s1_new;
  logic s1_rebase;
  logic s1_mode;
  logic [4:0] s1_rows;
  logic [10:0] s1_first;

  msr_icg u_s1_icg (
    .clk     (clk),
    .en      (setup_start | rst),
    .test_en (scan_en),
    .gclk    (s1_gclk)
  );

  always_ff @(posedge s1_gclk) begin
    s1_new <= ~cursor_more;

    // a new mode changes the slot layout; the line buffer starts it at slot 0
    s1_rebase <= ~cursor_more & (~cursor_started | (tile_mode != cursor_mode));
    s1_mode <= cursor_more ? cursor_mode : tile_mode;
    s1_rows <= cursor_more ? cursor_rows : tile_rows;
    s1_first <= cursor_more ? cursor_first + 11'(LANES) : 11'd0;
  end

  // Set-up 2: pixel of each lane in this and the next group
  logic [10:0] tile_pixels;
  logic s2_gclk;
  logic s2_new;
  logic s2_rebase;
  logic s2_mode;
  logic [4:0] s2_rows;
  logic [10:0] s2_first;
  logic [LANES-1:0] s2_active;
  logic [LANES-1:0][5:0] s2_row;
  logic [LANES-1:0][3:0] s2_column;
  logic [LANES-1:0][1:0] s2_pos;
  logic [LANES-1:0] s2_next_active;
  logic [LANES-1:0][5:0] s2_next_row;

  assign tile_pixels = {({1'b0, s1_rows} + 6'd1), 5'd0};

  msr_icg u_s2_icg (
    .clk     (clk),
    .en      (s1_valid | rst),
    .test_en (scan_en),
    .gclk    (s2_gclk)
  );

  logic [LANES-1:0] lane_active;
  logic [LANES-1:0][5:0] lane_row;
  logic [LANES-1:0][3:0] lane_column;
  logic [LANES-1:0][1:0] lane_pos;
  logic [LANES-1:0] lane_next_active;
  logic [LANES-1:0][5:0] lane_next_row;

  for (genvar l = 0; l < LANES; l++) begin : g_pixel
    logic [10:0] pixel;
    logic [10:0] next_pixel;

    assign pixel = s1_first + 11'(l);
    assign next_pixel = s1_first + 11'(LANES + l);
    assign lane_active[l] = pixel < tile_pixels;
    assign lane_row[l] = {pixel[9:5], pixel[1]};
    assign lane_column[l] = {pixel[4:2], pixel[0]};
    assign lane_pos[l] = pixel[1:0];
    assign lane_next_active[l] = next_pixel < tile_pixels;
    assign lane_next_row[l] = {next_pixel[9:5], next_pixel[1]};
  end

  always_ff @(posedge s2_gclk) begin
    s2_new <= s1_new;
    s2_rebase <= s1_rebase;
    s2_mode <= s1_mode;
    s2_rows <= s1_rows;
    s2_first <= s1_first;
    s2_active <= lane_active;
    s2_row <= lane_row;
    s2_column <= lane_column;
    s2_pos <= lane_pos;
    s2_next_active <= lane_next_active;
    s2_next_row <= lane_next_row;
  end

  // Set-up 3: top and bottom row of the group, top row of the next group
  logic s3_gclk;
  logic s3_new;
  logic s3_rebase;
  logic s3_mode;
  logic s3_last;
  logic [4:0] s3_rows;
  logic [10:0] s3_first;
  logic [5:0] s3_top;
  logic [5:0] s3_bottom;
  logic [5:0] s3_next_top;
  logic [LANES-1:0] s3_active;
  logic [LANES-1:0][5:0] s3_row;
  logic [LANES-1:0][3:0] s3_column;
  logic [LANES-1:0][1:0] s3_pos;
  logic [5:0] group_top;
  logic [5:0] group_bottom;
  logic [5:0] next_top;

  always_comb begin
    group_top = s2_row[0];
    group_bottom = s2_row[0];
    next_top = s2_next_row[0];
    for (int l = 1; l < LANES; l++) begin
      if (s2_active[l] && s2_row[l] < group_top) begin
        group_top = s2_row[l];
      end
      if (s2_active[l] && s2_row[l] > group_bottom) begin
        group_bottom = s2_row[l];
      end
      if (s2_next_active[l] && s2_next_row[l] < next_top) begin
        next_top = s2_next_row[l];
      end
    end
  end

  msr_icg u_s3_icg (
    .clk     (clk),
    .en      (s2_valid | rst),
    .test_en (scan_en),
    .gclk    (s3_gclk)
  );

  always_ff @(posedge s3_gclk) begin
    s3_new <= s2_new;
    s3_rebase <= s2_rebase;
    s3_mode <= s2_mode;
    s3_rows <= s2_rows;
    s3_first <= s2_first;
    s3_last <= ~s2_next_active[0];
    s3_top <= group_top;
    s3_bottom <= group_bottom;
    s3_next_top <= next_top;
    s3_active <= s2_active;
    s3_row <= s2_row;
    s3_column <= s2_column;
    s3_pos <= s2_pos;
  end

  // Set-up 4: slot of the window's top row, from the cursor's slot; lanes on the window's second row
  // The window moves down by 0 to 2 rows within a tile and by 3 or 4 rows into the next tile (the rows after
  // the previous group's top row, up to the end of its tile).
  logic [2:0] slot_step;
  logic [3:0] slot_sum;
  logic [2:0] top_slot;
  logic s4_gclk;
  logic s4_mode;
  logic s4_last;
  logic s4_span;
  logic [5:0] s4_top;
  logic [5:0] s4_next_top;
  logic [2:0] s4_slot;
  logic [LANES-1:0] s4_active;
  logic [LANES-1:0][3:0] s4_column;
  logic [LANES-1:0][1:0] s4_pos;
  logic [LANES-1:0] s4_lower;

  logic [LANES-1:0] lane_lower;

  for (genvar l = 0; l < LANES; l++) begin : g_lower
    assign lane_lower[l] = s3_row[l] != s3_top;
  end

  // the step is below 8, so three bits of the rows suffice
  assign slot_step = s3_new ? ({cursor_rows[1:0], 1'b0} + 3'd4 - cursor_top) : (s3_top[2:0] - cursor_top);
  assign slot_sum = {1'b0, cursor_slot} + {1'b0, slot_step};

  always_comb begin
    if (s3_rebase) begin
      top_slot = '0;
    end else if (slot_sum >= (s3_mode ? 4'd7 : 4'd8)) begin
      top_slot = 3'(slot_sum - (s3_mode ? 4'd7 : 4'd8));
    end else begin
      top_slot = slot_sum[2:0];
    end
  end

  msr_icg u_s4_icg (
    .clk     (clk),
    .en      (s3_valid | rst),
    .test_en (scan_en),
    .gclk    (s4_gclk)
  );

  always_ff @(posedge s4_gclk) begin
    s4_mode <= s3_mode;
    s4_last <= s3_last;
    s4_span <= s3_bottom != s3_top;
    s4_top <= s3_top;
    s4_next_top <= s3_next_top;
    s4_slot <= top_slot;
    s4_active <= s3_active;
    s4_column <= s3_column;
    s4_pos <= s3_pos;
    s4_lower <= lane_lower;
  end

  always_ff @(posedge s4_gclk) begin
    if (rst) begin
      cursor_started <= 1'b0;
      cursor_more <= 1'b0;
      cursor_mode <= 1'b0;
      cursor_rows <= '0;
      cursor_first <= '0;
      cursor_top <= '0;
      cursor_slot <= '0;
    end else begin
      cursor_started <= 1'b1;
      cursor_more <= ~s3_last;
      cursor_mode <= s3_mode;
      cursor_rows <= s3_rows;
      cursor_first <= s3_first;
      cursor_top <= s3_top[2:0];
      cursor_slot <= top_slot;
    end
  end

  // Set-up 5: window slots, base addresses and slot masks
  group_t setup_group;
  logic [3:0][6:0] window_base;
  logic [3:0][7:0] window_mask;

  for (genvar i = 0; i < 4; i++) begin : g_window
    logic [3:0] sum;
    logic [2:0] slot;

    assign sum = {1'b0, s4_slot} + 4'(i);
    assign slot = (sum >= (s4_mode ? 4'd7 : 4'd8)) ? 3'(sum - (s4_mode ? 4'd7 : 4'd8)) : sum[2:0];
    assign window_base[i] = {slot, 4'd0} + (s4_mode ? {3'd0, slot, 1'b0} : 7'd0);
    assign window_mask[i] = 8'd1 << slot;
  end

  always_comb begin
    setup_group.mode = s4_mode;
    setup_group.active = s4_active;
    setup_group.pos = s4_pos;
    setup_group.column = s4_column;
    setup_group.lower = s4_lower;
    setup_group.base = window_base;
    setup_group.need = window_mask[0] | window_mask[1] | window_mask[2] | (s4_span ? window_mask[3] : 8'd0);

    // rows above the next group's window are read for the last time in this group
    setup_group.release_top = (s4_last | (s4_next_top > s4_top)) ? window_mask[0] : 8'd0;
    setup_group.release_middle = (s4_last | (s4_next_top > s4_top + 6'd1)) ? window_mask[1] : 8'd0;
    setup_group.release_bottom = s4_last ? (window_mask[2] | (s4_span ? window_mask[3] : 8'd0)) : 8'd0;
  end

  // Next group and current group (that of stage B)
  logic next_gclk;
  logic group_gclk;
  logic group_rows_ok;

  msr_icg u_next_icg (
    .clk     (clk),
    .en      (s4_valid | rst),
    .test_en (scan_en),
    .gclk    (next_gclk)
  );

  always_ff @(posedge next_gclk) begin
    next_group <= setup_group;
  end

  msr_icg u_group_icg (
    .clk     (clk),
    .en      (group_fill | rst),
    .test_en (scan_en),
    .gclk    (group_gclk)
  );

  always_ff @(posedge group_gclk) begin
    group <= next_group;
  end

  assign group_fill = next_valid & (~group_valid | group_switch);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      group_valid <= 1'b0;
      group_rows_ok <= 1'b0;
    end else begin
      if (group_fill) begin
        next_valid <= 1'b0;
      end else if (s4_valid) begin
        next_valid <= 1'b1;
      end
      if (group_fill) begin
        group_valid <= 1'b1;
      end else if (group_switch) begin
        group_valid <= 1'b0;
      end

      // rows needed by a group are never released before it ends, so a 1 one cycle old is still true; a slot
      // released in this cycle still shows its old row as present
      group_rows_ok <= ((group_fill ? next_group.need : group.need) & ~(row_present & ~row_release)) == '0;
    end
  end

  // Schedule reads, ahead of use
  logic read_next;
  logic [6:0] read_step;
  logic read_group_valid;
  logic read_mode;
  logic read_end;
  logic [LANES-1:0][1:0] read_pos;
  logic [3:0] read_flags;
  logic read_inflight;
  logic [LANES-1:0][1:0] read_pos_q;
  logic [3:0] read_flags_q;
  logic [LANES-1:0] lane_room;

  assign read_group_valid = read_next ? next_valid : group_valid;
  assign read_mode = read_next ? next_group.mode : group.mode;
  assign read_pos = read_next ? next_group.pos : group.pos;
  assign read_end = read_step == (read_mode ? 7'd71 : 7'd35);

  // first, last, last step of the top neighbour row, last step of the middle neighbour row
  assign read_flags[0] = read_step == 7'd0;
  assign read_flags[1] = read_end;
  assign read_flags[2] = read_step == (read_mode ? 7'd23 : 7'd11);
  assign read_flags[3] = read_step == (read_mode ? 7'd47 : 7'd23);

  assign sched_req = read_group_valid & (&lane_room);
  assign sched_addr = read_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_next <= 1'b1;
      read_step <= '0;
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= sched_grant;
      if (sched_grant) begin
        read_step <= read_end ? 7'd0 : read_step + 7'd1;
      end
      if (sched_grant & read_end) begin
        read_next <= 1'b1;
      end else if (group_fill) begin
        read_next <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_pos_q <= read_pos;
    read_flags_q <= read_flags;
  end

  // Neighbour offset (nx + 1, ny + 1) of the step; entries above 8 do not occur in a schedule
  logic [1:0] arrive_dx;
  logic [1:0] arrive_dy;

  always_comb begin
    case (sched_data[3:0])
      4'd0: {arrive_dy, arrive_dx} = {2'd0, 2'd0};
      4'd1: {arrive_dy, arrive_dx} = {2'd0, 2'd1};
      4'd2: {arrive_dy, arrive_dx} = {2'd0, 2'd2};
      4'd3: {arrive_dy, arrive_dx} = {2'd1, 2'd0};
      4'd4: {arrive_dy, arrive_dx} = {2'd1, 2'd1};
      4'd5: {arrive_dy, arrive_dx} = {2'd1, 2'd2};
      4'd6: {arrive_dy, arrive_dx} = {2'd2, 2'd0};
      4'd7: {arrive_dy, arrive_dx} = {2'd2, 2'd1};
      default: {arrive_dy, arrive_dx} = {2'd2, 2'd2};
    endcase
  end

  // Release points of the step, queued beside the lanes' queues
  logic [1:0] step_count;
  logic [1:0] step_head;
  logic [1:0] step_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_count <= '0;
    end else begin
      step_count <= step_count + {1'b0, read_inflight} - {1'b0, load};
    end
  end

  always_ff @(posedge clk) begin
    if (load & (step_count == 2'd2)) begin
      step_head <= step_second;
    end else if (read_inflight & ((step_count == 2'd0) | (load & (step_count == 2'd1)))) begin
      step_head <= read_flags_q[3:2];
    end
    if (read_inflight & (((step_count == 2'd1) & ~load) | ((step_count == 2'd2) & load))) begin
      step_second <= read_flags_q[3:2];
    end
  end

  // Lane queues and stage B: bank and address
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][2:0] stage_bank;
  logic [LANES-1:0][7:0] stage_onehot;
  logic [LANES-1:0][6:0] stage_addr;
  logic [LANES-1:0][11:0] stage_weight;
  logic [LANES-1:0] stage_first;
  logic [LANES-1:0] stage_last;

  for (genvar l = 0; l < LANES; l++) begin : g_queue
    logic push;
    logic pop;
    logic [1:0] count;
    logic [1:0] count_next;
    logic [1:0] position;
    logic [14:0] field;
    tap_t arrive;
    tap_t second;
    logic head_load;
    logic second_load;
    logic head_gclk;
    logic second_gclk;
    tap_t head_entry;
    logic [4:0] column;
    logic [1:0] window;
    logic [6:0] row_base;
    logic [4:0] offset;

    assign push = read_inflight;
    assign pop = load;
    assign count_next = count + {1'b0, push} - {1'b0, pop};
    assign lane_room[l] = ({1'b0, count} + {2'b0, read_inflight}) <= {2'b0, pop} + 3'd1;

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    // the lane's quad position selects its weight and sample index
    assign position = FIXED_POS ? 2'(l) : read_pos_q[l];
    assign field = sched_data[4 + 15*position +: 15];
    assign arrive.weight = field[11:0];
    assign arrive.sample = field[14:12];
    assign arrive.dx = arrive_dx;
    assign arrive.dy = arrive_dy;
    assign arrive.first = read_flags_q[0];
    assign arrive.last = read_flags_q[1];

    assign head_load = (pop & (count == 2'd2)) | (push & ((count == 2'd0) | (pop & (count == 2'd1))));
    assign second_load = push & (((count == 2'd1) & ~pop) | ((count == 2'd2) & pop));

    msr_icg u_head_icg (
      .clk     (clk),
      .en      (head_load | rst),
      .test_en (scan_en),
      .gclk    (head_gclk)
    );

    always_ff @(posedge head_gclk) begin
      head_entry <= (count == 2'd2) ? second : arrive;
    end

    msr_icg u_second_icg (
      .clk     (clk),
      .en      (second_load | rst),
      .test_en (scan_en),
      .gclk    (second_gclk)
    );

    always_ff @(posedge second_gclk) begin
      second <= arrive;
    end

    assign head_valid[l] = count != 2'd0;

    // local column and window row of the read
    assign column = {1'b0, group.column[l]} + {3'd0, head_entry.dx};
    assign window = {1'b0, group.lower[l]} + head_entry.dy;
    assign offset = group.mode ? {column[4:1], head_entry.sample[2]} : {1'b0, column[4:1]};
    assign stage_bank[l] = {column[0], head_entry.sample[1:0]};
    assign stage_onehot[l] = 8'd1 << stage_bank[l];
    assign stage_addr[l] = row_base + {2'd0, offset};
    assign stage_weight[l] = head_entry.weight;
    assign stage_first[l] = head_entry.first;
    assign stage_last[l] = head_entry.last;

    always_comb begin
      case (window)
        2'd0: row_base = group.base[0];
        2'd1: row_base = group.base[1];
        2'd2: row_base = group.base[2];
        default: row_base = group.base[3];
      endcase
    end
  end

  // Conflicts over every lane pair
  // Lanes of one step read different pixels, so two lanes on one bank always ask for different addresses.
  logic [LANES-1:0][LANES-1:0] stage_same;
  logic stage_final;

  for (genvar l = 0; l < LANES; l++) begin : g_same
    for (genvar m = 0; m < LANES; m++) begin : g_pair
      if (m < l) begin : g_lower
        assign stage_same[m][l] = group.active[m] & group.active[l] & (stage_bank[m] == stage_bank[l]);
      end else begin : g_other
        assign stage_same[m][l] = 1'b0;
      end
    end
  end

  assign stage_final = stage_same == '0;

  // Address stage
  logic issue_gclk;
  logic issue_valid;
  logic [LANES-1:0][2:0] issue_bank;
  logic [LANES-1:0][7:0] issue_onehot;
  logic [LANES-1:0][6:0] issue_addr;
  logic [LANES-1:0][11:0] issue_weight;
  logic [LANES-1:0][1:0] issue_pos;
  logic [LANES-1:0] issue_active;
  logic [LANES-1:0] issue_first;
  logic [LANES-1:0] issue_last;
  logic [LANES-1:0][LANES-1:0] issue_same;
  logic [7:0] issue_release;
  logic [LANES-1:0] unserved;
  logic [LANES-1:0] remaining;
  logic step_final;
  logic remaining_final;
  logic started;
  logic go;
  logic [LANES-1:0] served;
  logic step_done;
  logic group_last;

  logic [7:0] stage_release;

  assign group_last = stage_last[0];
  assign stage_release = (step_head[0] ? group.release_top : 8'd0) | (step_head[1] ? group.release_middle : 8'd0) |
                         (group_last ? group.release_bottom : 8'd0);
  assign load = (~issue_valid | step_done) & (&head_valid) & (step_count != 2'd0) & group_valid &
                (~stage_first[0] | group_rows_ok);
  assign group_switch = load & group_last;

  msr_icg u_issue_icg (
    .clk     (clk),
    .en      (load | rst),
    .test_en (scan_en),
    .gclk    (issue_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    issue_bank <= stage_bank;
    issue_onehot <= stage_onehot;
    issue_addr <= stage_addr;
    issue_pos <= group.pos;
    issue_active <= group.active;
    issue_same <= stage_same;
    issue_release <= stage_release;
    issue_weight <= stage_weight;
    issue_first <= stage_first;
    issue_last <= stage_last;
  end

  // Serving
  // Each bank takes its lowest unserved lane; a group's last step begins only while msr_pack is empty.
  assign go = issue_valid & (~issue_last[0] | started | pack_empty);

  logic [LANES-1:0] remaining_pairs;

  // issue_same[m][l] is set only for m < l
  for (genvar l = 0; l < LANES; l++) begin : g_serve
    logic [LANES-1:0] blocking;
    logic [LANES-1:0] pairs;

    for (genvar m = 0; m < LANES; m++) begin : g_pair
      assign blocking[m] = unserved[m] & issue_same[m][l];
      assign pairs[m] = remaining[m] & remaining[l] & issue_same[m][l];
    end

    assign served[l] = go & unserved[l] & ~(|blocking);
    assign remaining_pairs[l] = |pairs;
  end

  assign remaining = unserved & ~served;
  assign remaining_final = ~(|remaining_pairs);

  assign step_done = go & step_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      unserved <= '0;
      step_final <= 1'b0;
      started <= 1'b0;
    end else begin
      if (load) begin
        issue_valid <= 1'b1;
        unserved <= group.active;
        step_final <= stage_final;
        started <= 1'b0;
      end else begin
        if (step_done) begin
          issue_valid <= 1'b0;
        end
        unserved <= remaining;
        step_final <= remaining_final;
        started <= started | go;
      end
    end
  end

  // the reads of the step are made at the coming edge, so the slots may be written from the next cycle on
  assign row_release = step_done ? issue_release : 8'd0;

  // Bank ports: reads first, then staged writes
  logic [7:0][LANES-1:0] bank_request;
  logic [7:0][LANES-1:0][6:0] request_addr;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic read;
    logic [6:0] read_addr;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign bank_request[b][l] = served[l] & issue_onehot[l][b];
      assign request_addr[b][l] = bank_request[b][l] ? issue_addr[l] : 7'd0;
    end

    always_comb begin
      read_addr = '0;
      for (int l = 0; l < LANES; l++) begin
        read_addr = read_addr | request_addr[b][l];
      end
    end

    assign read = |bank_request[b];
    assign stg_take[b] = stg_valid[b] & ~read;
    assign bank_ce[b] = read | stg_valid[b];
    assign bank_we[b] = ~read;
    assign bank_addr[7*b +: 7] = read ? read_addr : stg_addr[7*b +: 7];
  end

  // Read-stage registers, loaded at E0
  logic [LANES-1:0] idle_now;

  assign idle_now = {LANES{go & ~started}} & issue_last & ~issue_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= '0;
      tap_first <= '0;
      tap_last <= '0;
      tap_idle <= '0;
    end else begin
      tap_valid <= served;
      tap_first <= served & issue_first;
      tap_last <= issue_last & (served | idle_now);
      tap_idle <= idle_now;
    end
  end

  logic [LANES-1:0][1:0] fixed_pos;

  for (genvar l = 0; l < LANES; l++) begin : g_fixed_pos
    assign fixed_pos[l] = 2'(l);
  end

  always_ff @(posedge clk) begin
    tap_pos <= FIXED_POS ? fixed_pos : issue_pos;
    tap_weight <= issue_weight;
    bank_sel <= issue_bank;
  end

  // Drained status
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_drained <= 1'b1;
    end else begin
      sts_drained <= ~(tile_valid | tile_incoming | cursor_more | setup_busy | next_valid | group_valid | issue_valid);
    end
  end

endmodule

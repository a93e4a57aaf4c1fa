// Weight generator
// A pattern select runs two passes over the pattern in the pattern SRAM. The first evaluates every tap product
// raw = kern[ix] * kern[iy], sums them per output position and rejects a pattern whose sum or taps are out of
// range. The second waits until every slice is drained, evaluates the taps again in schedule order and turns each
// into a weight by cumulative rounding, then broadcasts one schedule entry as soon as its four weights are known.
module msr_wgen (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic sel_valid,
  output logic sel_ready,
  input  logic [3:0] sel_pattern,
  input  logic sel_mode,
  output logic sel_done,
  output logic sel_accepted,
  input  logic [3:0] sl_drained,
  output logic ts_we,
  output logic [6:0] ts_addr,
  output logic [63:0] ts_data,
  input  logic pw_req,
  input  logic [5:0] pw_addr,
  input  logic [255:0] pw_data,
  output logic pw_ack,
  output logic busy,
  output logic rejected,
  output logic [3:0] cur_pattern,
  output logic cur_mode
);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_WRITE,
    ST_POSITIONS,
    ST_P1_FETCH,
    ST_P1_WAIT,
    ST_P1_LOAD,
    ST_P1_ISSUE,
    ST_P1_DRAIN,
    ST_P1_CHECK,
    ST_P1_COMPARE,
    ST_P1_JUDGE,
    ST_DRAIN_WAIT,
    ST_P2_RUN,
    ST_FINISH
  } state_t;

  typedef enum logic [2:0] {
    PR_START,
    PR_FETCH,
    PR_WAIT,
    PR_LOAD,
    PR_ISSUE,
    PR_DONE
  } producer_t;

  typedef enum logic [2:0] {
    DV_IDLE,
    DV_BIAS,
    DV_SETUP,
    DV_STEP,
    DV_STORE
  } divider_t;

  state_t state;
  state_t state_next;
  producer_t producer;
  divider_t divider;

  logic select_accept;
  logic [3:0] pattern;
  logic mode;
  logic [2:0] sample_mask;
  logic reject;
  logic [3:0] drained;

  assign sample_mask = {mode, 2'b11};

  // Tap counters: q, neighbour n, visit-order entry j
  logic [1:0] item_q;
  logic [3:0] item_n;
  logic [2:0] item_j;
  logic item_j_last;
  logic item_k_last;

  assign item_j_last = item_j == sample_mask;
  assign item_k_last = item_j_last & (item_n == 4'd8);

  // Pattern SRAM
  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [255:0] ram_rdata;
  logic read_request;
  logic write_request;
  logic [1:0] read_word;

  msr_sram_64x256 u_pattern_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (pw_data),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_ce <= read_request | write_request;
      ram_we <= write_request;
      if (write_request) begin
        ram_addr <= pw_addr;
      end else begin
        ram_addr <= {pattern, read_word};
      end
    end
  end

  // Positions of all four words, and kernel and visit order of one word
  logic [2:0] position_count;
  logic [3:0] position_capture;
  logic word_capture;
  logic [255:0] positions;
  logic [191:0] word;

  for (genvar i = 0; i < 4; i++) begin : g_positions
    logic quarter_gclk;

    msr_icg u_icg (
      .clk     (clk),
      .en      (position_capture[i] | rst),
      .test_en (scan_en),
      .gclk    (quarter_gclk)
    );

    logic [63:0] quarter;

    always_ff @(posedge quarter_gclk) begin
      quarter <= ram_rdata[63:0];
    end

    assign positions[64*i +: 64] = quarter;
  end

  logic word_gclk;

  msr_icg u_word_icg (
    .clk     (clk),
    .en      (word_capture | rst),
    .test_en (scan_en),
    .gclk    (word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    word <= ram_rdata[255:64];
  end

  // Tap pipeline, stage 1: visit order and neighbour quad position
  logic issue_valid;
  logic signed [1:0] item_nx;
  logic signed [1:0] item_ny;

  always_comb begin
    case (item_n)
      4'd0, 4'd3, 4'd6: item_nx = -2'sd1;
      4'd1, 4'd4, 4'd7: item_nx = 2'sd0;
      default: item_nx = 2'sd1;
    endcase
    case (item_n)
      4'd0, 4'd1, 4'd2: item_ny = -2'sd1;
      4'd3, 4'd4, 4'd5: item_ny = 2'sd0;
      default: item_ny = 2'sd1;
    endcase
  end

  logic stage1_valid;
  logic [1:0] stage1_q;
  logic [2:0] stage1_s;
  logic [1:0] stage1_neighbour_q;
  logic signed [1:0] stage1_nx;
  logic signed [1:0] stage1_ny;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      stage1_q <= item_q;
      stage1_s <= word[3*item_j +: 3] & sample_mask;
      stage1_neighbour_q[0] <= item_q[0] ^ (item_nx != 2'sd0);
      stage1_neighbour_q[1] <= item_q[1] ^ (item_ny != 2'sd0);
      stage1_nx <= item_nx;
      stage1_ny <= item_ny;
    end
  end

  // Stage 2: sample position and kernel distances
  logic [7:0] stage1_position;
  logic signed [6:0] stage1_dx;
  logic signed [6:0] stage1_dy;
  logic [6:0] stage1_abs_dx;
  logic [6:0] stage1_abs_dy;

  assign stage1_position = positions[64*stage1_neighbour_q + 8*stage1_s +: 8];
  assign stage1_dx = 7'sd32 * stage1_nx + 7'sd2 * $signed({3'b000, stage1_position[3:0]}) - 7'sd15;
  assign stage1_dy = 7'sd32 * stage1_ny + 7'sd2 * $signed({3'b000, stage1_position[7:4]}) - 7'sd15;
  assign stage1_abs_dx = stage1_dx[6] ? -stage1_dx : stage1_dx;
  assign stage1_abs_dy = stage1_dy[6] ? -stage1_dy : stage1_dy;

  logic stage2_valid;
  logic [1:0] stage2_q;
  logic [2:0] stage2_s;
  logic [4:0] stage2_ix;
  logic [4:0] stage2_iy;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_q <= stage1_q;
      stage2_s <= stage1_s;
      stage2_ix <= 5'(stage1_abs_dx >> 1);
      stage2_iy <= 5'(stage1_abs_dy >> 1);
    end
  end

  // Stage 3: kernel values
  logic stage3_valid;
  logic [1:0] stage3_q;
  logic [2:0] stage3_s;
  logic signed [6:0] stage3_kx;
  logic signed [6:0] stage3_ky;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_q <= stage2_q;
      stage3_s <= stage2_s;
      stage3_kx <= word[24 + 7*stage2_ix +: 7];
      stage3_ky <= word[24 + 7*stage2_iy +: 7];
    end
  end

  // Stage 4: partial products on the upper (signed) and lower (unsigned) bits of ky
  logic stage4_valid;
  logic [1:0] stage4_q;
  logic [2:0] stage4_s;
  logic signed [10:0] stage4_high;
  logic signed [9:0] stage4_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      stage4_q <= stage3_q;
      stage4_s <= stage3_s;
      stage4_high <= stage3_kx * $signed(stage3_ky[6:3]);
      stage4_low <= stage3_kx * $signed({1'b0, stage3_ky[2:0]});
    end
  end

  // Stage 5: tap product, held until taken
  logic stage5_full;
  logic stage5_take;
  logic [1:0] stage5_q;
  logic [2:0] stage5_s;
  logic signed [13:0] stage5_raw;
  logic pipe_empty;

  assign pipe_empty = ~stage1_valid & ~stage2_valid & ~stage3_valid & ~stage4_valid & ~stage5_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_full <= 1'b0;
    end else begin
      stage5_full <= stage4_valid | (stage5_full & ~stage5_take);
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      stage5_q <= stage4_q;
      stage5_s <= stage4_s;
      stage5_raw <= (14'(stage4_high) <<< 3) + 14'(stage4_low);
    end
  end

  // Pass 1 sums and extremes of one output position
  logic signed [19:0] tap_sum;
  logic signed [13:0] tap_max;
  logic signed [13:0] tap_min;

  always_ff @(posedge clk) begin
    if (state == ST_P1_FETCH) begin
      tap_sum <= '0;
      tap_max <= 14'sh2000;
      tap_min <= 14'sh1fff;
    end else if ((state != ST_P2_RUN) & stage5_full) begin
      tap_sum <= tap_sum + 20'(stage5_raw);
      if (stage5_raw > tap_max) begin
        tap_max <= stage5_raw;
      end
      if (stage5_raw < tap_min) begin
        tap_min <= stage5_raw;
      end
    end
  end

  // Rejection check: sum <= 0, 2048*max > 2047*sum, min < -sum
  logic check_nonpositive;
  logic signed [30:0] check_scaled_sum;
  logic signed [30:0] check_scaled_max;
  logic check_min_below;
  logic check_bad;

  always_ff @(posedge clk) begin
    if (state == ST_P1_CHECK) begin
      check_nonpositive <= (tap_sum <= 20'sd0);
      check_scaled_sum <= (31'(tap_sum) <<< 11) - 31'(tap_sum);
      check_scaled_max <= 31'(tap_max) <<< 11;
      check_min_below <= (21'(tap_min) + 21'(tap_sum)) < 21'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_P1_COMPARE) begin
      check_bad <= check_nonpositive | (check_scaled_max > check_scaled_sum) | check_min_below;
    end
  end

  // Accepted sums (divisors) and running remainders
  logic [3:0][18:0] divisor;
  logic [3:0][18:0] remainder;

  always_ff @(posedge clk) begin
    if (state == ST_P1_JUDGE) begin
      divisor[item_q] <= tap_sum[18:0];
    end
  end

  // Weight division: w = floor((remainder + 2048*raw) / S), found as floor(N / S) - 2048 with
  // N = 2048*(raw + S) + remainder, which lies in [0, 4096*S) for an accepted pattern. The twelve quotient
  // bits come from a non-restoring division: the partial remainder stays in [-S, S) and its sign chooses
  // whether the next step adds or subtracts S, so a step is one add; a negative final remainder is corrected
  // by adding S once.
  logic [1:0] divide_q;
  logic [2:0] divide_s;
  logic signed [13:0] divide_raw;
  logic [18:0] divide_divisor;
  logic [19:0] divide_negated;
  logic [18:0] divide_previous;
  logic [19:0] divide_biased;
  logic [30:0] divide_numerator;
  logic [19:0] divide_remainder;
  logic [11:0] divide_bits;
  logic [3:0] divide_count;
  logic [19:0] divide_shifted;
  logic [19:0] divide_step;
  logic [18:0] divide_final;
  logic [6:0] schedule_k;
  logic [6:0] schedule_k_last;
  logic schedule_store;

  assign stage5_take = stage5_full & ((state != ST_P2_RUN) | (divider == DV_IDLE));
  assign divide_numerator = {divide_biased, 11'b0} + 31'(divide_previous);
  assign divide_shifted = {divide_remainder[18:0], divide_bits[11]};
  assign divide_step = divide_shifted + (divide_remainder[19] ? {1'b0, divide_divisor} : divide_negated);
  assign divide_final = 19'(divide_remainder[19] ? divide_remainder + {1'b0, divide_divisor} : divide_remainder);
  assign schedule_k_last = mode ? 7'd71 : 7'd35;
  assign schedule_store = divider == DV_STORE;

  always_ff @(posedge clk) begin
    if (rst) begin
      divider <= DV_IDLE;
    end else begin
      case (divider)
        DV_IDLE: begin
          if ((state == ST_P2_RUN) & stage5_full) begin
            divider <= DV_BIAS;
          end
        end
        DV_BIAS: begin
          divider <= DV_SETUP;
        end
        DV_SETUP: begin
          divider <= DV_STEP;
        end
        DV_STEP: begin
          if (divide_count == 4'd11) begin
            divider <= DV_STORE;
          end
        end
        default: begin
          divider <= DV_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (divider)
      DV_IDLE: begin
        divide_q <= stage5_q;
        divide_s <= stage5_s;
        divide_raw <= stage5_raw;
        divide_divisor <= divisor[stage5_q];
        divide_previous <= remainder[stage5_q];
      end
      DV_BIAS: begin
        divide_biased <= 20'(divide_raw) + {1'b0, divide_divisor};
        divide_negated <= -{1'b0, divide_divisor};
      end
      DV_SETUP: begin
        divide_remainder <= {1'b0, divide_numerator[30:12]};
        divide_bits <= divide_numerator[11:0];
        divide_count <= '0;
      end
      DV_STEP: begin
        divide_remainder <= divide_step;
        divide_bits <= {divide_bits[10:0], ~divide_step[19]};
        divide_count <= divide_count + 4'd1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == ST_DRAIN_WAIT) begin
      for (int q = 0; q < 4; q++) begin
        remainder[q] <= divisor[q] >> 1;
      end
    end else if (schedule_store) begin
      remainder[divide_q] <= divide_final;
    end
  end

  // Schedule broadcast
  logic ts_gclk;

  msr_icg u_ts_icg (
    .clk     (clk),
    .en      (schedule_store | rst),
    .test_en (scan_en),
    .gclk    (ts_gclk)
  );

  logic [14:0] ts_field;

  assign ts_field = {divide_s, ~divide_bits[11], divide_bits[10:0]};

  // One write per field at a constant position. A part-select with a variable base on the left-hand side
  // becomes a shift by a negative amount in the flattened netlist, which Verilator evaluates wrongly.
  always_ff @(posedge ts_gclk) begin
    if (divide_q == 2'd0) begin
      ts_data[3:0] <= mode ? schedule_k[6:3] : schedule_k[5:2];
    end
    for (int q = 0; q < 4; q++) begin
      if (divide_q == 2'(q)) begin
        ts_data[4 + 15*q +: 15] <= ts_field;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ts_we <= 1'b0;
      ts_addr <= '0;
      schedule_k <= '0;
    end else begin
      ts_we <= schedule_store & (divide_q == 2'd3);
      if (state == ST_DRAIN_WAIT) begin
        schedule_k <= '0;
      end else if (schedule_store & (divide_q == 2'd3)) begin
        ts_addr <= schedule_k;
        schedule_k <= schedule_k + 7'd1;
      end
    end
  end

  // Pass 2 tap producer: one tap at a time, its word fetched afresh, while the divider works on the last one
  logic producer_start;

  assign producer_start = (producer == PR_START) & ~stage1_valid & ~stage2_valid & ~stage3_valid
                          & ~stage4_valid & ~stage5_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      producer <= PR_START;
    end else if (state != ST_P2_RUN) begin
      producer <= PR_START;
    end else begin
      case (producer)
        PR_START: begin
          if (producer_start) begin
            producer <= PR_FETCH;
          end
        end
        PR_FETCH: begin
          producer <= PR_WAIT;
        end
        PR_WAIT: begin
          producer <= PR_LOAD;
        end
        PR_LOAD: begin
          producer <= PR_ISSUE;
        end
        PR_ISSUE: begin
          if ((item_q == 2'd3) & item_k_last) begin
            producer <= PR_DONE;
          end else begin
            producer <= PR_START;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Word fetches and tap issue
  assign write_request = (state == ST_IDLE) & ~select_accept & pw_req & ~pw_ack;
  assign read_request = ((state == ST_POSITIONS) & ~position_count[2]) | (state == ST_P1_FETCH)
                        | ((state == ST_P2_RUN) & (producer == PR_FETCH));
  assign read_word = (state == ST_POSITIONS) ? position_count[1:0] : item_q;
  assign word_capture = (state == ST_P1_LOAD) | ((state == ST_P2_RUN) & (producer == PR_LOAD));
  assign issue_valid = (state == ST_P1_ISSUE) | ((state == ST_P2_RUN) & (producer == PR_ISSUE));

  // Word q of the positions arrives two cycles after its read, at count q+2
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      position_capture[q] = (state == ST_POSITIONS) & (position_count == 3'(q + 2));
    end
  end

  // Select sequence
  assign select_accept = (state == ST_IDLE) & sel_valid & sel_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= '0;
    end else begin
      drained <= sl_drained;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      ST_IDLE: begin
        if (select_accept) begin
          state_next = ST_POSITIONS;
        end else if (write_request) begin
          state_next = ST_WRITE;
        end
      end
      ST_WRITE: begin
        state_next = ST_IDLE;
      end
      ST_POSITIONS: begin
        if (position_count == 3'd5) begin
          state_next = ST_P1_FETCH;
        end
      end
      ST_P1_FETCH: begin
        state_next = ST_P1_WAIT;
      end
      ST_P1_WAIT: begin
        state_next = ST_P1_LOAD;
      end
      ST_P1_LOAD: begin
        state_next = ST_P1_ISSUE;
      end
      ST_P1_ISSUE: begin
        if (item_k_last) begin
          state_next = ST_P1_DRAIN;
        end
      end
      ST_P1_DRAIN: begin
        if (pipe_empty) begin
          state_next = ST_P1_CHECK;
        end
      end
      ST_P1_CHECK: begin
        state_next = ST_P1_COMPARE;
      end
      ST_P1_COMPARE: begin
        state_next = ST_P1_JUDGE;
      end
      ST_P1_JUDGE: begin
        if (item_q != 2'd3) begin
          state_next = ST_P1_FETCH;
        end else if (reject | check_bad) begin
          state_next = ST_IDLE;
        end else begin
          state_next = ST_DRAIN_WAIT;
        end
      end
      ST_DRAIN_WAIT: begin
        if (&drained) begin
          state_next = ST_P2_RUN;
        end
      end
      ST_P2_RUN: begin
        if (schedule_store & (divide_q == 2'd3) & (schedule_k == schedule_k_last)) begin
          state_next = ST_FINISH;
        end
      end
      ST_FINISH: begin
        state_next = ST_IDLE;
      end
      default: begin
        state_next = ST_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      sel_ready <= 1'b0;
      busy <= 1'b0;
      pattern <= '0;
      mode <= 1'b0;
      reject <= 1'b0;
      position_count <= '0;
      item_q <= '0;
      item_n <= '0;
      item_j <= '0;
      sel_done <= 1'b0;
      sel_accepted <= 1'b0;
      rejected <= 1'b0;
      pw_ack <= 1'b0;
      cur_pattern <= '0;
      cur_mode <= 1'b0;
    end else begin
      state <= state_next;
      sel_ready <= state_next == ST_IDLE;
      busy <= (state_next != ST_IDLE) & (state_next != ST_WRITE);
      sel_done <= 1'b0;
      sel_accepted <= 1'b0;
      rejected <= 1'b0;
      pw_ack <= state == ST_WRITE;

      case (state)
        ST_IDLE: begin
          if (select_accept) begin
            pattern <= sel_pattern;
            mode <= sel_mode;
            reject <= 1'b0;
            position_count <= '0;
            item_q <= '0;
          end
        end

        ST_POSITIONS: begin
          position_count <= position_count + 3'd1;
        end

        ST_P1_FETCH: begin
          item_n <= '0;
          item_j <= '0;
        end

        ST_P1_ISSUE: begin
          if (item_j_last) begin
            item_j <= '0;
            item_n <= item_n + 4'd1;
          end else begin
            item_j <= item_j + 3'd1;
          end
        end

        ST_P1_JUDGE: begin
          reject <= reject | check_bad;
          item_q <= item_q + 2'd1;
          if ((item_q == 2'd3) & (reject | check_bad)) begin
            sel_done <= 1'b1;
            rejected <= 1'b1;
          end
        end

        ST_DRAIN_WAIT: begin
          item_q <= '0;
          item_n <= '0;
          item_j <= '0;
        end

        ST_P2_RUN: begin
          if (producer == PR_ISSUE) begin
            item_q <= item_q + 2'd1;
            if (item_q == 2'd3) begin
              if (item_j_last) begin
                item_j <= '0;
                item_n <= item_n + 4'd1;
              end else begin
                item_j <= item_j + 3'd1;
              end
            end
          end
        end

        ST_FINISH: begin
          cur_pattern <= pattern;
          cur_mode <= mode;
          sel_done <= 1'b1;
          sel_accepted <= 1'b1;
        end

        default: begin
        end
      endcase
    end
  end

endmodule

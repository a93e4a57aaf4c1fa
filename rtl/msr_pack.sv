// Output packing
//
// The pack waits until every lane has delivered its result for the group, then
// converts the group's pixels to FP16 one beat (one or two pixels) at a time
// in lane order. The first conversion stage finds the leading one of the
// magnitude and the lowest set bit below the rounding range; the second shifts
// the significand out, rounds to nearest even and applies the special codes.
// The ready input is one cycle late, so a beat is shown for one cycle and then
// replaced or shown again once the ready of that cycle is known.
module msr_pack #(
  parameter int LANES = msr_pkg::LANES
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [LANES-1:0] res_valid,
  input  logic [LANES-1:0] res_idle,
  input  logic [LANES*2-1:0] res_pos,
  input  logic [LANES*4*53-1:0] res_total,
  input  logic [LANES*4*5-1:0] res_flags,
  output logic pack_empty,
  output logic px_valid,
  input  logic px_ready,
  output logic [1:0] px_keep,
  output logic [127:0] px_data
);

  // Index of the highest set bit, 0 when none is set
  function automatic logic [4:0] leading_one(input logic [31:0] bits);
    logic [15:0] any2;
    logic [15:0] index2;
    logic [7:0] any4;
    logic [7:0][1:0] index4;
    logic [3:0] any8;
    logic [3:0][2:0] index8;
    logic [1:0][3:0] index16;

    for (int j = 0; j < 16; j++) begin
      any2[j] = bits[2*j+1] | bits[2*j];
      index2[j] = bits[2*j+1];
    end

    for (int j = 0; j < 8; j++) begin
      any4[j] = any2[2*j+1] | any2[2*j];
      index4[j] = any2[2*j+1] ? {1'b1, index2[2*j+1]} : {1'b0, index2[2*j]};
    end

    for (int j = 0; j < 4; j++) begin
      any8[j] = any4[2*j+1] | any4[2*j];
      index8[j] = any4[2*j+1] ? {1'b1, index4[2*j+1]} : {1'b0, index4[2*j]};
    end

    for (int j = 0; j < 2; j++) begin
      index16[j] = any8[2*j+1] ? {1'b1, index8[2*j+1]} : {1'b0, index8[2*j]};
    end

    return (any8[3] | any8[2]) ? {1'b1, index16[1]} : {1'b0, index16[0]};
  endfunction

  // Twelve bits of a field from a bit offset of 0 to 31, in steps of 16, 8,
  // 4, 2 and 1 so that each step is only as wide as the rest needs
  function automatic logic [11:0] window_at(input logic [40:0] bits, input logic [4:0] offset);
    logic [26:0] by16;
    logic [18:0] by8;
    logic [14:0] by4;
    logic [12:0] by2;

    by16 = offset[4] ? 27'(bits[40:16]) : bits[26:0];
    by8 = offset[3] ? by16[26:8] : by16[18:0];
    by4 = offset[2] ? by8[18:4] : by8[14:0];
    by2 = offset[1] ? by4[14:2] : by4[12:0];
    return offset[0] ? by2[12:1] : by2[11:0];
  endfunction

  // Group collection

  logic [LANES-1:0] lane_done;
  logic [LANES-1:0] arrived;
  logic group_busy;
  logic complete;
  logic emitting;

  assign arrived = lane_done | res_valid;
  assign complete = !group_busy & (&arrived);
  assign emitting = group_busy | complete;

  // Beat formation: the beat starts at the lane in beat_lane (one-hot) and
  // takes the next lane too when the two pixels are (pos 0, pos 1) or
  // (pos 2, pos 3).

  logic [LANES-1:0] beat_lane;
  logic [LANES-1:0] next_lane;
  logic lead_idle;
  logic [1:0] lead_pos;
  logic next_present;
  logic [1:0] next_pos;
  logic pair;
  logic group_end;
  logic [1:0] beat_keep;

  assign next_lane = beat_lane << 1;

  always_comb begin
    lead_idle = 1'b0;
    lead_pos = 2'd0;
    next_present = 1'b0;
    next_pos = 2'd0;
    for (int l = 0; l < LANES; l++) begin
      lead_idle |= beat_lane[l] & res_idle[l];
      lead_pos |= {2{beat_lane[l]}} & res_pos[2*l +: 2];
      next_present |= next_lane[l] & !res_idle[l];
      next_pos |= {2{next_lane[l]}} & res_pos[2*l +: 2];
    end
  end

  assign pair = !lead_pos[0] & next_present & (next_pos == {lead_pos[1], 1'b1});
  assign group_end = pair ? beat_lane[LANES-2] : beat_lane[LANES-1];
  assign beat_keep = pair ? 2'b11 : (lead_pos[0] ? 2'b10 : 2'b01);

  // Idle lanes are stepped over without a beat
  logic stage_valid;
  logic stage_free;
  logic advance;
  logic beat_load;

  assign advance = emitting & (lead_idle | stage_free);
  assign beat_load = advance & !lead_idle;

  logic [LANES-1:0] lane_done_next;
  logic group_busy_next;

  assign lane_done_next = complete ? '0 : arrived;
  assign group_busy_next = emitting & !(advance & group_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_done <= '0;
      group_busy <= 1'b0;
      beat_lane <= LANES'(1);
    end else begin
      lane_done <= lane_done_next;
      group_busy <= group_busy_next;
      if (advance) begin
        beat_lane <= group_end ? LANES'(1) : (pair ? beat_lane << 2 : next_lane);
      end
    end
  end

  // Output handshake. px_ready is the ready of the previous cycle, so it
  // tells whether the beat shown then was taken.

  logic out_full;
  logic shown;
  logic taken;
  logic retry;
  logic out_load;
  logic stage_valid_next;
  logic out_full_next;

  assign taken = shown & px_ready;
  assign retry = shown & !px_ready;
  assign out_load = stage_valid & (!out_full | taken);
  assign stage_free = !stage_valid | out_load;
  assign stage_valid_next = beat_load | (stage_valid & !out_load);
  assign out_full_next = out_load | (out_full & !taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      out_full <= 1'b0;
      px_valid <= 1'b0;
      shown <= 1'b0;
      pack_empty <= 1'b1;
    end else begin
      stage_valid <= stage_valid_next;
      out_full <= out_full_next;
      px_valid <= out_load | retry;
      shown <= px_valid;
      pack_empty <= !(|lane_done_next) & !group_busy_next & !stage_valid_next & !out_full_next;
    end
  end

  // Conversion stage registers (E6 for the first beat)

  logic stage_enable;
  logic stage_clk;
  logic [1:0] stage_keep;

  assign stage_enable = beat_load | rst;

  msr_icg u_stage_gate (
    .clk     (clk),
    .en      (stage_enable),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_keep <= 2'd0;
    end else begin
      stage_keep <= beat_keep;
    end
  end

  // Output registers (E7 for the first beat)

  logic out_enable;
  logic out_clk;
  logic [63:0] pixel_code [2];

  assign out_enable = out_load | rst;

  msr_icg u_out_gate (
    .clk     (clk),
    .en      (out_enable),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  // A pixel shown alone at pos 1 or 3 goes to the odd half from the first
  // converter.
  always_ff @(posedge out_clk) begin
    if (rst) begin
      px_keep <= 2'd0;
    end else begin
      px_keep <= stage_keep;
    end
    px_data[63:0] <= pixel_code[0];
    px_data[127:64] <= stage_keep[0] ? pixel_code[1] : pixel_code[0];
  end

  // Converters: slot 0 takes the beat's first lane, slot 1 the lane after it.
  // With four lanes, lane l holds quad position l, so a beat starts at lane 0
  // or 2 and the masks below leave two-input selects.

  localparam logic [LANES-1:0] FIRST_LANES = (LANES == 4) ? LANES'(4'b0101) : '1;
  localparam logic [LANES-1:0] SECOND_LANES = (LANES == 4) ? LANES'(4'b1010) : '1;

  for (genvar s = 0; s < 2; s++) begin : g_slot

    logic [LANES-1:0] pick;

    if (s == 0) begin : g_first
      assign pick = beat_lane & FIRST_LANES;
    end else begin : g_second
      assign pick = next_lane & SECOND_LANES;
    end

    for (genvar h = 0; h < 4; h++) begin : g_channel

      // Lane select
      logic [52:0] total;
      logic [4:0] flags;

      always_comb begin
        total = 53'd0;
        flags = 5'd0;
        for (int l = 0; l < LANES; l++) begin
          total |= {53{pick[l]}} & res_total[212*l + 53*h +: 53];
          flags |= {5{pick[l]}} & res_flags[20*l + 5*h +: 5];
        end
      end

      // The leading one of the magnitude is the highest bit that differs
      // from the sign; positions below bit 21 give a denormal. The lowest set
      // bit of the total is also the lowest set bit of its magnitude, so trail
      // (its position above bit 10, 31 when none) needs no negation.
      logic [31:0] change;
      logic [31:0] reversed;
      logic [4:0] lead;
      logic [4:0] trail;
      logic [40:0] magnitude;
      logic nan_code;
      logic force_code;
      logic [1:0] code_select;
      logic negative;

      assign change = {2'b00, total[51:22] ^ total[50:21]};

      for (genvar k = 0; k < 29; k++) begin : g_reverse
        assign reversed[31-k] = total[10+k];
      end

      assign reversed[2:0] = 3'd0;
      assign lead = leading_one(change);
      assign trail = ~leading_one(reversed);
      assign magnitude = total[50:10] ^ {41{total[52]}};

      // Flags are {ovf_neg, ovf, ninf, pinf, nan}; a total of 2^51 or more
      // in magnitude saturates.
      assign nan_code = flags[0] | (flags[1] & flags[2]);
      assign force_code = |flags[3:0] | (total[52] ^ total[51]);
      assign code_select = nan_code ? 2'd0 : (flags[1] ? 2'd1 : (flags[2] ? 2'd2 : 2'd3));
      assign negative = flags[3] ? flags[4] : total[52];

      logic [40:0] stage_magnitude;
      logic [4:0] stage_lead;
      logic [4:0] stage_trail;
      logic stage_low;
      logic stage_force;
      logic [1:0] stage_select;
      logic stage_negative;

      always_ff @(posedge stage_clk) begin
        stage_magnitude <= magnitude;
        stage_lead <= lead;
        stage_trail <= trail;
        stage_low <= |total[9:0];
        stage_force <= force_code;
        stage_select <= code_select;
        stage_negative <= negative;
      end

      // Significand window: hidden bit, 10 fraction bits and the round bit.
      // For a negative total the window holds the one's complement, and the
      // missing +1 reaches the window only when no bit below it is set, which
      // the rounding increment below covers.
      logic [11:0] window;
      logic sticky;
      logic round_up;
      logic [11:0] rounded;
      logic [4:0] exponent;
      logic [15:0] code;

      assign window = window_at(stage_magnitude, stage_lead);
      assign sticky = stage_low | (stage_trail < stage_lead);
      assign round_up = stage_negative ? (window[0] | (window[1] & !sticky)) : (window[0] & (window[1] | sticky));
      assign rounded = {1'b0, window[11:1]} + {11'd0, round_up};
      assign exponent = stage_lead + {3'd0, rounded[11:10]};

      logic [15:0] forced;

      assign forced = (stage_select == 2'd0) ? 16'h7E00 : ((stage_select == 2'd1) ? 16'h7C00 : ((stage_select == 2'd2) ? 16'hFC00 : {stage_negative, 15'h7BFF}));
      assign code = stage_force ? forced : ((&exponent) ? {stage_negative, 15'h7BFF} : {stage_negative, exponent, rounded[9:0]});

      assign pixel_code[s][16*h +: 16] = code;

    end

  end

endmodule

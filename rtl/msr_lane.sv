// Resolve lane
//
// The lane sums one pixel's weighted taps per FP16 channel. Each channel's
// significand is multiplied by the signed weight into a carry-save pair, which
// is then added and aligned by the exponent to a 53-bit value with LSB 2^-35.
// The accumulator keeps bits [52:9] and [8:0] apart: the carry out of the low
// part enters the upper add one cycle later, so the 44-bit add is the only
// logic in its loop. The result registers take the merged total and the
// sticky Inf, NaN and overflow flags one cycle after the last tap.
module msr_lane (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic tap_valid,
  input  logic tap_first,
  input  logic tap_last,
  input  logic tap_idle,
  input  logic [1:0] tap_pos,
  input  logic [11:0] tap_weight,
  input  logic [63:0] tap_sample,
  output logic res_valid,
  output logic res_idle,
  output logic [1:0] res_pos,
  output logic [4*53-1:0] res_total,
  output logic [4*5-1:0] res_flags
);

  // Carry vector of a 3:2 compressor row
  function automatic logic [22:0] carry_row(
    input logic [22:0] a,
    input logic [22:0] b,
    input logic [22:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // a + b + carry_in on a Sklansky prefix network. The adders are written out
  // because a generic adder mapping gives a carry chain too slow for the
  // accumulator loop.
  function automatic logic [43:0] prefix_add(
    input logic [43:0] a,
    input logic [43:0] b,
    input logic carry_in
  );
    logic [43:0] propagate;
    logic [43:0] group_generate;
    logic [43:0] group_propagate;
    logic [43:0] carry;

    propagate = a ^ b;
    group_generate = a & b;
    group_propagate = propagate;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);

    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 44; i++) begin
        if (i[level]) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[((i >> (level + 1)) << (level + 1)) + (1 << level) - 1]);
          group_propagate[i] = group_propagate[i] & group_propagate[((i >> (level + 1)) << (level + 1)) + (1 << level) - 1];
        end
      end
    end

    carry = {group_generate[42:0], carry_in};
    return propagate ^ carry;
  endfunction

  // Product sign-extended to 53 bits and shifted left by 0 to 31. The small
  // steps come first so the early stages stay narrow; shifts above 29 only
  // occur with a zero product, so the bit shifted out at the top is a copy of
  // the sign.
  function automatic logic [52:0] align_product(input logic [22:0] product, input logic [4:0] shift);
    logic [23:0] by1;
    logic [25:0] by2;
    logic [29:0] by4;
    logic [37:0] by8;

    by1 = shift[0] ? {product, 1'b0} : {product[22], product};
    by2 = shift[1] ? {by1, 2'b00} : {{2{by1[23]}}, by1};
    by4 = shift[2] ? {by2, 4'h0} : {{4{by2[25]}}, by2};
    by8 = shift[3] ? {by4, 8'h00} : {{8{by4[29]}}, by4};
    return shift[4] ? {by8[36:0], 16'h0000} : {{15{by8[37]}}, by8};
  endfunction

  // Input stage (E1)

  logic in_step;
  logic in_last;
  logic in_first;
  logic in_idle;
  logic [1:0] in_pos;
  logic [11:0] in_weight;
  logic [63:0] in_sample;
  logic in_enable;
  logic in_clk;

  assign in_enable = tap_valid | tap_idle | rst;

  msr_icg u_in_gate (
    .clk     (clk),
    .en      (in_enable),
    .test_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      in_step <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_step <= tap_valid | tap_idle;
      in_last <= tap_last & (tap_valid | tap_idle);
    end
  end

  // An idle entry runs as a first tap with a zero product, so the empty
  // result reads zero with no flags.
  always_ff @(posedge in_clk) begin
    in_first <= tap_first | tap_idle;
    in_idle <= tap_idle;
    in_pos <= tap_pos;
    in_weight <= tap_weight;
    in_sample <= tap_sample;
  end

  logic weight_zero;

  assign weight_zero = in_weight == 12'd0;

  // Radix-4 Booth digits of the weight, shared by the four channels: digit i
  // is 0, +/-1 or +/-2 from weight bits 2i+1, 2i and 2i-1.
  logic [12:0] weight_ext;
  logic [5:0] digit_one;
  logic [5:0] digit_two;
  logic [5:0] digit_neg;

  assign weight_ext = {in_weight, 1'b0};

  for (genvar i = 0; i < 6; i++) begin : g_digit
    assign digit_one[i] = weight_ext[2*i+1] ^ weight_ext[2*i];
    assign digit_two[i] = (weight_ext[2*i+2] & !weight_ext[2*i+1] & !weight_ext[2*i]) | (!weight_ext[2*i+2] & weight_ext[2*i+1] & weight_ext[2*i]);
    assign digit_neg[i] = weight_ext[2*i+2];
  end

  // Multiply stage (E2)

  logic mul_step;
  logic mul_last;
  logic mul_first;
  logic mul_idle;
  logic [1:0] mul_pos;
  logic mul_enable;
  logic mul_clk;

  assign mul_enable = in_step | rst;

  msr_icg u_mul_gate (
    .clk     (clk),
    .en      (mul_enable),
    .test_en (scan_en),
    .gclk    (mul_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_step <= 1'b0;
      mul_last <= 1'b0;
    end else begin
      mul_step <= in_step;
      mul_last <= in_last;
    end
  end

  always_ff @(posedge mul_clk) begin
    mul_first <= in_first;
    mul_idle <= in_idle;
    mul_pos <= in_pos;
  end

  // Align stage (E3)

  logic align_step;
  logic align_last;
  logic align_first;
  logic align_idle;
  logic [1:0] align_pos;
  logic align_enable;
  logic align_clk;

  assign align_enable = mul_step | rst;

  msr_icg u_align_gate (
    .clk     (clk),
    .en      (align_enable),
    .test_en (scan_en),
    .gclk    (align_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      align_step <= 1'b0;
      align_last <= 1'b0;
    end else begin
      align_step <= mul_step;
      align_last <= mul_last;
    end
  end

  always_ff @(posedge align_clk) begin
    align_first <= mul_first;
    align_idle <= mul_idle;
    align_pos <= mul_pos;
  end

  // Accumulate stage (E4)

  logic acc_last;
  logic acc_idle;
  logic [1:0] acc_pos;
  logic acc_enable;
  logic acc_clk;

  assign acc_enable = align_step | rst;

  msr_icg u_acc_gate (
    .clk     (clk),
    .en      (acc_enable),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_last <= 1'b0;
    end else begin
      acc_last <= align_last;
    end
  end

  always_ff @(posedge acc_clk) begin
    acc_idle <= align_idle;
    acc_pos <= align_pos;
  end

  // Result stage (E5)

  logic res_enable;
  logic res_clk;

  assign res_enable = acc_last | rst;

  msr_icg u_res_gate (
    .clk     (clk),
    .en      (res_enable),
    .test_en (scan_en),
    .gclk    (res_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= acc_last;
    end
  end

  always_ff @(posedge res_clk) begin
    if (rst) begin
      res_idle <= 1'b0;
      res_pos <= 2'd0;
    end else begin
      res_idle <= acc_idle;
      res_pos <= acc_pos;
    end
  end

  // Channel datapath

  for (genvar h = 0; h < 4; h++) begin : g_channel

    // Unpack
    logic sign;
    logic [4:0] exponent;
    logic [9:0] fraction;
    logic special;
    logic [10:0] significand;
    logic [4:0] shift;

    assign sign = in_sample[16*h+15];
    assign exponent = in_sample[16*h+10 +: 5];
    assign fraction = in_sample[16*h +: 10];
    assign special = &exponent;
    assign significand = (special | in_idle) ? 11'd0 : {|exponent, fraction};
    assign shift = (exponent == 5'd0) ? 5'd0 : exponent - 5'd1;

    // Inf and NaN
    logic is_inf;
    logic is_nan;
    logic inf_negative;
    logic nan_flag;
    logic pinf_flag;
    logic ninf_flag;

    assign is_inf = special & (fraction == 10'd0) & !in_idle;
    assign is_nan = special & (fraction != 10'd0) & !in_idle;
    assign inf_negative = sign ^ in_weight[11];
    assign nan_flag = is_nan | (is_inf & weight_zero);
    assign pinf_flag = is_inf & !weight_zero & !inf_negative;
    assign ninf_flag = is_inf & !weight_zero & inf_negative;

    // Booth partial products. A negative sample negates every digit. Each
    // row is {~sign, 12 bits} with its sign extension replaced by the
    // constant 0x2AB000 (-(2^12 + 2^14 + ... + 2^22) mod 2^23) in the last
    // row, which also holds the +1 of each negated row.
    logic [5:0] row_neg;
    logic [22:0] rows [7];

    assign row_neg = digit_neg ^ {6{sign}};

    for (genvar i = 0; i < 6; i++) begin : g_row
      logic [11:0] multiple;

      assign multiple = ({12{digit_one[i]}} & {1'b0, significand}) | ({12{digit_two[i]}} & {significand, 1'b0});
      assign rows[i] = 23'({!row_neg[i], multiple ^ {12{row_neg[i]}}}) << (2 * i);
    end

    assign rows[6] = 23'h2AB000 | {12'd0, row_neg[5], 1'b0, row_neg[4], 1'b0, row_neg[3], 1'b0, row_neg[2], 1'b0, row_neg[1], 1'b0, row_neg[0]};

    // Carry-save reduction, 7 rows to 2
    logic [22:0] level1 [5];
    logic [22:0] level2 [4];
    logic [22:0] level3 [3];
    logic [22:0] product_sum;
    logic [22:0] product_carry;

    assign level1[0] = rows[0] ^ rows[1] ^ rows[2];
    assign level1[1] = carry_row(rows[0], rows[1], rows[2]);
    assign level1[2] = rows[3] ^ rows[4] ^ rows[5];
    assign level1[3] = carry_row(rows[3], rows[4], rows[5]);
    assign level1[4] = rows[6];
    assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
    assign level2[1] = carry_row(level1[0], level1[1], level1[2]);
    assign level2[2] = level1[3];
    assign level2[3] = level1[4];
    assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
    assign level3[1] = carry_row(level2[0], level2[1], level2[2]);
    assign level3[2] = level2[3];
    assign product_sum = level3[0] ^ level3[1] ^ level3[2];
    assign product_carry = carry_row(level3[0], level3[1], level3[2]);

    // Multiply registers
    logic [22:0] mul_sum;
    logic [22:0] mul_carry;
    logic [4:0] mul_shift;
    logic mul_nan;
    logic mul_pinf;
    logic mul_ninf;

    always_ff @(posedge mul_clk) begin
      mul_sum <= product_sum;
      mul_carry <= product_carry;
      mul_shift <= shift;
      mul_nan <= nan_flag;
      mul_pinf <= pinf_flag;
      mul_ninf <= ninf_flag;
    end

    // Carry-propagate add and align
    logic [22:0] product;
    logic [52:0] aligned;

    assign product = 23'(prefix_add({21'd0, mul_sum}, {21'd0, mul_carry}, 1'b0));
    assign aligned = align_product(product, mul_shift);

    logic [52:0] align_value;
    logic align_nan;
    logic align_pinf;
    logic align_ninf;

    always_ff @(posedge align_clk) begin
      align_value <= aligned;
      align_nan <= mul_nan;
      align_pinf <= mul_pinf;
      align_ninf <= mul_ninf;
    end

    // Accumulate
    logic [43:0] acc_high;
    logic [8:0] acc_low;
    logic acc_carry;
    logic acc_prev_sign;
    logic acc_add_sign;
    logic acc_ovf;
    logic acc_ovf_neg;
    logic acc_nan;
    logic acc_pinf;
    logic acc_ninf;
    logic [43:0] high_sum;
    logic [9:0] low_sum;

    // A first tap loads the product instead of the sum; the select sits
    // after the adders, off the loop path.
    assign high_sum = prefix_add(acc_high, align_value[52:9], acc_carry);
    assign low_sum = {1'b0, acc_low} + {1'b0, align_value[8:0]};

    // Total held now, with the pending carry merged
    logic [43:0] merged_high;

    assign merged_high = prefix_add(acc_high, 44'd0, acc_carry);

    // Overflow of the last add, from the signs of the total before it, of the
    // product and of the total now held. The check lags the add by one cycle,
    // so it is folded in at the next add or at the result.
    logic total_sign;
    logic step_overflow;
    logic ovf_total;
    logic ovf_negative;

    assign total_sign = merged_high[43];
    assign step_overflow = (acc_prev_sign == acc_add_sign) & (total_sign != acc_prev_sign);
    assign ovf_total = acc_ovf | step_overflow;
    assign ovf_negative = acc_ovf ? acc_ovf_neg : (step_overflow & acc_add_sign);

    // The first add of a pixel cannot overflow whatever the held sign is;
    // clearing it on restart keeps the reset state out of the check in
    // four-state simulation.
    always_ff @(posedge acc_clk) begin
      acc_high <= align_first ? align_value[52:9] : high_sum;
      acc_low <= align_first ? align_value[8:0] : low_sum[8:0];
      acc_carry <= !align_first & low_sum[9];
      acc_prev_sign <= !align_first & total_sign;
      acc_add_sign <= align_value[52];
      acc_ovf <= !align_first & ovf_total;
      acc_ovf_neg <= !align_first & ovf_negative;
      acc_nan <= (!align_first & acc_nan) | align_nan;
      acc_pinf <= (!align_first & acc_pinf) | align_pinf;
      acc_ninf <= (!align_first & acc_ninf) | align_ninf;
    end

    // Result
    logic [52:0] channel_total;
    logic [4:0] channel_flags;

    always_ff @(posedge res_clk) begin
      channel_total <= {merged_high, acc_low};
      channel_flags <= {ovf_negative, ovf_total, acc_ninf, acc_pinf, acc_nan};
    end

    assign res_total[53*h +: 53] = channel_total;
    assign res_flags[5*h +: 5] = channel_flags;

  end

endmodule

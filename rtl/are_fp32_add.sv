// ============================================================================
// are_fp32_add.sv
// Three-stage binary32 adder with element mask
// ============================================================================

module are_fp32_add (
  input  logic        clk,
  input  logic        add_enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // ==========================================================================
  // Stage 1: order, exponent difference, alignment
  // ==========================================================================

  // Unpack
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [7:0]  a_scale;
  logic [7:0]  b_scale;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];

  // Subnormals share the scale of exponent 1 and have no hidden bit
  assign a_scale = {a_exponent[7:1], a_exponent[0] | (a_exponent == 8'd0)};
  assign b_scale = {b_exponent[7:1], b_exponent[0] | (b_exponent == 8'd0)};

  assign a_significand = {a_exponent != 8'd0, a[22:0]};
  assign b_significand = {b_exponent != 8'd0, b[22:0]};

  assign a_nan = (a_exponent == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) && (b[22:0] != 23'd0);
  assign a_inf = (a_exponent == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf = (b_exponent == 8'hFF) && (b[22:0] == 23'd0);

  // Order by magnitude
  logic        a_larger;
  logic        equal_magnitude;
  logic        subtract;
  logic        large_sign;
  logic [7:0]  large_scale;
  logic [23:0] large_significand;

  assign a_larger        = a[30:0] >= b[30:0];
  assign equal_magnitude = a[30:0] == b[30:0];
  assign subtract        = a[31] ^ b[31];

  assign large_sign        = a_larger ? a[31] : b[31];
  assign large_scale       = a_larger ? a_scale : b_scale;
  assign large_significand = a_larger ? a_significand : b_significand;

  // Exponent difference
  logic [8:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic        b_scale_larger;
  logic        equal_scale;
  logic [7:0]  scale_difference;

  assign a_minus_b        = {1'b0, a_scale} - {1'b0, b_scale};
  assign b_minus_a        = b_scale - a_scale;
  assign b_scale_larger   = a_minus_b[8];
  assign equal_scale      = a_scale == b_scale;
  assign scale_difference = b_scale_larger ? b_minus_a : a_minus_b[7:0];

  // Align the smaller operand
  // The shifter is steered by the exponents alone, so it does not wait for
  // the full magnitude compare. Guard and round bits are kept below the
  // significand, then a sticky bit. The sticky bit comes from the trailing
  // zeros of the unshifted operand instead of the bits shifted out, which
  // keeps an OR tree off the end of the shifter. The sticky distance is
  // capped at 27, so a zero operand (24 trailing zeros) never sets it.
  logic [23:0] shift_input;
  logic [4:0]  shift_input_zeros;
  logic [4:0]  sticky_distance;
  logic [26:0] shifted;
  logic        shifted_sticky;
  logic [26:0] small_aligned;

  assign shift_input       = b_scale_larger ? a_significand : b_significand;
  assign shift_input_zeros = b_scale_larger ? trailing_zeros(a_significand) : trailing_zeros(b_significand);
  assign shifted           = {shift_input, 3'b000} >> scale_difference;
  assign sticky_distance   = (scale_difference > 8'd27) ? 5'd27 : scale_difference[4:0];
  assign shifted_sticky    = ({1'b0, shift_input_zeros} + 6'd3) < {1'b0, sticky_distance};

  // With equal exponents nothing is shifted, and the magnitude compare
  // decides which operand is the smaller one.
  assign small_aligned = (equal_scale && !a_larger) ? {a_significand, 3'b000} : {shifted[26:1], shifted[0] | shifted_sticky};

  function automatic logic [4:0] trailing_zeros(input logic [23:0] value);
    trailing_zeros = 5'd24;
    for (int i = 23; i >= 0; i--) begin
      if (value[i]) begin
        trailing_zeros = 5'(i);
      end
    end
  endfunction

  // Special results
  logic nan_result;
  logic inf_result;
  logic cancel_result;

  assign nan_result    = add_enable && (a_nan || b_nan || (a_inf && b_inf && subtract));
  assign inf_result    = add_enable && (a_inf || b_inf);
  assign cancel_result = subtract && equal_magnitude;

  // Stage 1 registers
  logic        stage1_sign;
  logic        stage1_subtract;
  logic [7:0]  stage1_scale;
  logic [23:0] stage1_large;
  logic [26:0] stage1_small;
  logic        stage1_nan;
  logic        stage1_inf;
  logic        stage1_cancel;

  // A masked element loads the values that a + (-0) would give, so the
  // mask stays out of the alignment path. The sum then returns a bit for
  // bit for every a, including -0, infinities and NaN payloads, because the
  // NaN and infinity results are raised only while adding.
  always_ff @(posedge clk) begin
    if (add_enable) begin
      stage1_sign     <= large_sign;
      stage1_subtract <= subtract;
      stage1_scale    <= large_scale;
      stage1_large    <= large_significand;
      stage1_small    <= small_aligned;
      stage1_cancel   <= cancel_result;
    end else begin
      stage1_sign     <= a[31];
      stage1_subtract <= !a[31];
      stage1_scale    <= a_scale;
      stage1_large    <= a_significand;
      stage1_small    <= 27'd0;
      stage1_cancel   <= !a[31] && (a[30:0] == 31'd0);
    end
  end

  always_ff @(posedge clk) begin
    stage1_nan <= nan_result;
    stage1_inf <= inf_result;
  end

  // ==========================================================================
  // Stage 2: add or subtract, leading-zero count
  // ==========================================================================

  // The larger magnitude comes first, so the difference is never negative.
  logic [27:0] augend;
  logic [27:0] addend;
  logic [27:0] total;

  assign augend = {1'b0, stage1_large, 3'b000};
  assign addend = {1'b0, stage1_small};
  assign total  = stage1_subtract ? augend - addend : augend + addend;

  // Normalization distance
  // A marker bit at the position of exponent 1 caps the count, so a result
  // that falls below the normal range comes out subnormal with no extra
  // compare. Scales of 28 and above shift the marker out.
  logic [27:0] limit_marker;
  logic [4:0]  normalize_shift;

  assign limit_marker    = 28'h800_0000 >> stage1_scale;
  assign normalize_shift = leading_zeros(total | limit_marker);

  function automatic logic [4:0] leading_zeros(input logic [27:0] value);
    leading_zeros = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (value[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  endfunction

  // Stage 2 registers
  logic        stage2_sign;
  logic [7:0]  stage2_scale;
  logic [27:0] stage2_total;
  logic [4:0]  stage2_shift;
  logic        stage2_nan;
  logic        stage2_inf;
  logic        stage2_cancel;

  always_ff @(posedge clk) begin
    stage2_sign   <= stage1_sign;
    stage2_scale  <= stage1_scale;
    stage2_total  <= total;
    stage2_shift  <= normalize_shift;
    stage2_nan    <= stage1_nan;
    stage2_inf    <= stage1_inf;
    stage2_cancel <= stage1_cancel;
  end

  // ==========================================================================
  // Stage 3: normalize, round, pack
  // ==========================================================================

  // Only a cancellation of operands whose exponents differ by at most one
  // shifts by more than two, and that result is exact. Rounding therefore
  // works on a short shift of at most two, in parallel with the full
  // normalization shifter, and the long shift is taken unrounded.
  logic        long_shift;
  logic [23:0] normalized;
  logic [27:0] short_normalized;
  logic [7:0]  base_exponent;

  assign long_shift       = stage2_shift > 5'd2;
  assign normalized       = 24'((stage2_total << stage2_shift) >> 4);
  assign short_normalized = stage2_total << stage2_shift[1:0];
  assign base_exponent    = stage2_scale - {3'd0, stage2_shift};

  // A subnormal result has no hidden bit and gets exponent field 0
  logic [7:0]  exact_exponent;
  logic [7:0]  short_exponent;

  assign exact_exponent = base_exponent + {7'd0, normalized[23]};
  assign short_exponent = base_exponent + {7'd0, short_normalized[27]};

  // Round to nearest even
  // The increment carries into the exponent, which also covers a subnormal
  // rounding up to the smallest normal and a rounding overflow.
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [30:0] rounded;

  assign guard    = short_normalized[3];
  assign sticky   = short_normalized[2:0] != 3'd0;
  assign round_up = guard && (sticky || short_normalized[4]);
  assign rounded  = {short_exponent, short_normalized[26:4]} + {30'd0, round_up};

  // Before rounding, only a carry out of the top binade overflows. Operand
  // scale 255 is excluded, so a masked NaN keeps its payload.
  logic        overflow;

  assign overflow = (stage2_shift == 5'd0) && (stage2_scale == 8'd254);

  // Result select
  logic [31:0] result;

  always_comb begin
    if (stage2_nan) begin
      result = 32'h7FC0_0000;
    end else if (stage2_cancel) begin
      result = 32'h0000_0000;
    end else if (stage2_inf || overflow) begin
      result = {stage2_sign, 8'hFF, 23'd0};
    end else if (long_shift) begin
      result = {stage2_sign, exact_exponent, normalized[22:0]};
    end else begin
      result = {stage2_sign, rounded};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule

// ============================================================================
// irc_inverter_fma.sv : pipelined complex fused multiply-add
// ============================================================================

module irc_inverter_fma #(
  parameter int TAG_BITS = 8
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       issue,
  input  logic                       negate,
  input  logic                       conjugate,
  input  logic                       negate_c,
  input  logic [TAG_BITS-1:0]        tag,
  input  logic signed [17:0]         a_i,
  input  logic signed [17:0]         a_q,
  input  logic signed [7:0]          a_exponent,
  input  logic signed [17:0]         b_i,
  input  logic signed [17:0]         b_q,
  input  logic signed [7:0]          b_exponent,
  input  logic signed [17:0]         c_i,
  input  logic signed [17:0]         c_q,
  input  logic signed [7:0]          c_exponent,

  output logic signed [17:0]         held_i,
  output logic signed [17:0]         held_q,
  output logic signed [7:0]          held_exponent,

  output logic                       result_valid,
  output logic [TAG_BITS-1:0]        result_tag,
  output logic signed [17:0]         result_i,
  output logic signed [17:0]         result_q,
  output logic signed [7:0]          result_exponent
);

  // --------------------------------------------------------------------------
  // Valid and tag pipeline
  // --------------------------------------------------------------------------

  localparam int STAGES = 8;

  logic [STAGES-1:0]   valid_q;
  logic [TAG_BITS-1:0] tag_q [STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= tag;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag_q[stage] <= tag_q[stage-1];
    end
  end

  assign result_valid = valid_q[STAGES-1];
  assign result_tag   = tag_q[STAGES-1];

  // --------------------------------------------------------------------------
  // Stage 0: operand register
  // --------------------------------------------------------------------------

  logic signed [17:0] a0_i_q;
  logic signed [17:0] a0_q_q;
  logic signed [7:0]  a0_exponent_q;
  logic signed [17:0] b0_i_q;
  logic signed [17:0] b0_q_q;
  logic signed [7:0]  b0_exponent_q;
  logic signed [17:0] c0_i_q;
  logic signed [17:0] c0_q_q;
  logic signed [7:0]  c0_exponent_q;
  logic               negate0_q;
  logic               conjugate0_q;
  logic               negate_c0_q;

  always_ff @(posedge clk) begin
    a0_i_q        <= a_i;
    a0_q_q        <= a_q;
    a0_exponent_q <= a_exponent;
    b0_i_q        <= b_i;
    b0_q_q        <= b_q;
    b0_exponent_q <= b_exponent;
    c0_i_q        <= c_i;
    c0_q_q        <= c_q;
    c0_exponent_q <= c_exponent;
    negate0_q     <= negate;
    conjugate0_q  <= conjugate;
    negate_c0_q   <= negate_c;
  end

  assign held_i        = c0_i_q;
  assign held_q        = c0_q_q;
  assign held_exponent = c0_exponent_q;

  // --------------------------------------------------------------------------
  // Stage 1: operand sums
  // --------------------------------------------------------------------------

  // The complex product takes three real products:
  // a_i b_i, a_q b_q and (a_i + a_q)(b_i + b_q).
  // A conjugated b enters the third product as b_i - b_q.
  logic signed [17:0] a1_i_q;
  logic signed [17:0] a1_q_q;
  logic signed [18:0] a1_sum_q;
  logic signed [7:0]  a1_exponent_q;
  logic signed [17:0] b1_i_q;
  logic signed [17:0] b1_q_q;
  logic signed [18:0] b1_sum_q;
  logic signed [7:0]  b1_exponent_q;
  logic signed [17:0] c1_i_q;
  logic signed [17:0] c1_q_q;
  logic signed [7:0]  c1_exponent_q;
  logic               negate1_q;
  logic               conjugate1_q;
  logic               negate_c1_q;

  always_ff @(posedge clk) begin
    a1_i_q        <= a0_i_q;
    a1_q_q        <= a0_q_q;
    a1_sum_q      <= 19'(a0_i_q) + 19'(a0_q_q);
    a1_exponent_q <= a0_exponent_q;
    b1_i_q        <= b0_i_q;
    b1_q_q        <= b0_q_q;
    b1_sum_q      <= conjugate0_q ? 19'(b0_i_q) - 19'(b0_q_q) : 19'(b0_i_q) + 19'(b0_q_q);
    b1_exponent_q <= b0_exponent_q;
    c1_i_q        <= c0_i_q;
    c1_q_q        <= c0_q_q;
    c1_exponent_q <= c0_exponent_q;
    negate1_q     <= negate0_q;
    conjugate1_q  <= conjugate0_q;
    negate_c1_q   <= negate_c0_q;
  end

  // --------------------------------------------------------------------------
  // Stage 2: products in carry-save form, exponents, accumulator sign
  // --------------------------------------------------------------------------

  // Product 0 is a_i b_i, 1 is a_q b_q and 2 the product of the sums. Every
  // pair is taken modulo 2^36, which holds the true real and imaginary sums.
  // A pair to be negated is stored inverted, so that the wide fanout of the
  // negate flags ends at these registers.
  logic [35:0] product_sum   [3];
  logic [35:0] product_carry [3];
  logic [35:0] product_mask  [3];
  logic [35:0] product_sum_q   [3];
  logic [35:0] product_carry_q [3];

  irc_inverter_multiplier #(
    .MULTIPLICAND_BITS (18),
    .MULTIPLIER_BITS   (18),
    .WIDTH             (36)
  ) u_real_product (
    .multiplicand (a1_i_q),
    .multiplier   (b1_i_q),
    .sum          (product_sum[0]),
    .carry        (product_carry[0])
  );

  irc_inverter_multiplier #(
    .MULTIPLICAND_BITS (18),
    .MULTIPLIER_BITS   (18),
    .WIDTH             (36)
  ) u_quadrature_product (
    .multiplicand (a1_q_q),
    .multiplier   (b1_q_q),
    .sum          (product_sum[1]),
    .carry        (product_carry[1])
  );

  irc_inverter_multiplier #(
    .MULTIPLICAND_BITS (19),
    .MULTIPLIER_BITS   (19),
    .WIDTH             (36)
  ) u_sum_product (
    .multiplicand (a1_sum_q),
    .multiplier   (b1_sum_q),
    .sum          (product_sum[2]),
    .carry        (product_carry[2])
  );

  // P1 and P2 are inverted as they enter the real part, P3 as it enters the
  // imaginary part, where P1 comes in with the opposite sign.
  assign product_mask[0] = {36{negate1_q}};
  assign product_mask[1] = {36{negate1_q == conjugate1_q}};
  assign product_mask[2] = {36{negate1_q}};

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      product_sum_q[index]   <= product_sum[index] ^ product_mask[index];
      product_carry_q[index] <= product_carry[index] ^ product_mask[index];
    end
  end

  logic               product_zero2_q;
  logic               accumulator_zero2_q;
  logic signed [9:0]  product_exponent2_q;
  logic signed [9:0]  accumulator_exponent2_q;
  logic signed [17:0] c2_i_q;
  logic signed [17:0] c2_q_q;
  logic               negate2_q;
  logic               conjugate2_q;

  always_ff @(posedge clk) begin
    product_zero2_q         <= (a1_i_q == '0 && a1_q_q == '0) || (b1_i_q == '0 && b1_q_q == '0);
    accumulator_zero2_q     <= c1_i_q == '0 && c1_q_q == '0;
    product_exponent2_q     <= 10'(a1_exponent_q) + 10'(b1_exponent_q);
    accumulator_exponent2_q <= 10'(c1_exponent_q) - 10'sd18;
    c2_i_q                  <= negate_c1_q ? -c1_i_q : c1_i_q;
    c2_q_q                  <= negate_c1_q ? -c1_q_q : c1_q_q;
    negate2_q               <= negate1_q;
    conjugate2_q            <= conjugate1_q;
  end

  // --------------------------------------------------------------------------
  // Stage 3: complex product, alignment distance
  // --------------------------------------------------------------------------

  // With P1 = a_i b_i, P2 = a_q b_q and P3 the sum product:
  // real = P1 - P2 and imaginary = P3 - P1 - P2, or P1 + P2 and P3 - P1 + P2
  // for a conjugated b, all negated on request. A negated pair arrives
  // inverted bit by bit and its 2 joins the constant row. All rows meet in
  // 3:2 compressors, so only one carry chain follows.
  function automatic logic [71:0] compress(logic [35:0] a, logic [35:0] b, logic [35:0] c);
    return {a ^ b ^ c, 36'((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  logic        first_negative;
  logic        second_negative;
  logic [35:0] real_rows      [5];
  logic [35:0] imaginary_rows [7];
  logic [35:0] real_first       [2];
  logic [35:0] real_second      [2];
  logic [35:0] real_third       [2];
  logic [35:0] imaginary_first  [2];
  logic [35:0] imaginary_second [2];
  logic [35:0] imaginary_third  [2];
  logic [35:0] imaginary_fourth [2];
  logic [35:0] imaginary_fifth  [2];
  logic [35:0] real_sum;
  logic [35:0] imaginary_sum;

  assign first_negative  = negate2_q;
  assign second_negative = negate2_q == conjugate2_q;

  assign real_rows[0] = product_sum_q[0];
  assign real_rows[1] = product_carry_q[0];
  assign real_rows[2] = product_sum_q[1];
  assign real_rows[3] = product_carry_q[1];
  assign real_rows[4] = {33'd0, first_negative & second_negative, first_negative ^ second_negative, 1'b0};

  // P3 and P1 are negated in turn, so exactly one of them adds its 2.
  assign imaginary_rows[0] = product_sum_q[2];
  assign imaginary_rows[1] = product_carry_q[2];
  assign imaginary_rows[2] = ~product_sum_q[0];
  assign imaginary_rows[3] = ~product_carry_q[0];
  assign imaginary_rows[4] = product_sum_q[1];
  assign imaginary_rows[5] = product_carry_q[1];
  assign imaginary_rows[6] = {33'd0, second_negative, !second_negative, 1'b0};

  assign {real_first[0], real_first[1]}   = compress(real_rows[0], real_rows[1], real_rows[2]);
  assign {real_second[0], real_second[1]} = compress(real_first[0], real_first[1], real_rows[3]);
  assign {real_third[0], real_third[1]}   = compress(real_second[0], real_second[1], real_rows[4]);

  assign {imaginary_first[0], imaginary_first[1]}   = compress(imaginary_rows[0], imaginary_rows[1], imaginary_rows[2]);
  assign {imaginary_second[0], imaginary_second[1]} = compress(imaginary_rows[3], imaginary_rows[4], imaginary_rows[5]);
  assign {imaginary_third[0], imaginary_third[1]}   = compress(imaginary_first[0], imaginary_first[1], imaginary_second[0]);
  assign {imaginary_fourth[0], imaginary_fourth[1]} = compress(imaginary_third[0], imaginary_third[1], imaginary_second[1]);
  assign {imaginary_fifth[0], imaginary_fifth[1]}   = compress(imaginary_fourth[0], imaginary_fourth[1], imaginary_rows[6]);

  assign real_sum      = real_third[0] + real_third[1];
  assign imaginary_sum = imaginary_fifth[0] + imaginary_fifth[1];

  logic signed [9:0] exponent_difference;
  logic              accumulator_big;

  assign accumulator_big     = product_zero2_q || (!accumulator_zero2_q && accumulator_exponent2_q > product_exponent2_q);
  assign exponent_difference = accumulator_big ? accumulator_exponent2_q - product_exponent2_q
                                               : product_exponent2_q - accumulator_exponent2_q;

  logic signed [35:0] product3_i_q;
  logic signed [35:0] product3_q_q;
  logic signed [35:0] accumulator3_i_q;
  logic signed [35:0] accumulator3_q_q;
  logic               accumulator_big3_q;
  logic [5:0]         distance3_q;
  logic signed [9:0]  top3_q;

  // Distances of 36 and more leave only the sign, as does the model's cap of
  // 63. A negative difference occurs only with a zero product.
  always_ff @(posedge clk) begin
    product3_i_q       <= real_sum;
    product3_q_q       <= imaginary_sum;
    accumulator3_i_q   <= {c2_i_q, 18'd0};
    accumulator3_q_q   <= {c2_q_q, 18'd0};
    accumulator_big3_q <= accumulator_big;
    distance3_q        <= (exponent_difference > 10'sd36 || exponent_difference < 10'sd0) ? 6'd36
                                                                                         : exponent_difference[5:0];
    top3_q             <= accumulator_big ? accumulator_exponent2_q : product_exponent2_q;
  end

  // --------------------------------------------------------------------------
  // Stage 4: alignment by a floor shift
  // --------------------------------------------------------------------------

  logic signed [35:0] small_i;
  logic signed [35:0] small_q;
  logic signed [35:0] big4_i_q;
  logic signed [35:0] big4_q_q;
  logic signed [35:0] small4_i_q;
  logic signed [35:0] small4_q_q;
  logic signed [9:0]  top4_q;

  assign small_i = accumulator_big3_q ? product3_i_q : accumulator3_i_q;
  assign small_q = accumulator_big3_q ? product3_q_q : accumulator3_q_q;

  always_ff @(posedge clk) begin
    big4_i_q   <= accumulator_big3_q ? accumulator3_i_q : product3_i_q;
    big4_q_q   <= accumulator_big3_q ? accumulator3_q_q : product3_q_q;
    small4_i_q <= small_i >>> distance3_q;
    small4_q_q <= small_q >>> distance3_q;
    top4_q     <= top3_q;
  end

  // --------------------------------------------------------------------------
  // Stage 5: sum and magnitude
  // --------------------------------------------------------------------------

  // The magnitude of a negative sum is taken as ~(sum - 1), computed beside
  // the sum, so no increment follows the adder. The minus one is a 3:2 step
  // with a row of ones ahead of the second adder, so that synthesis cannot
  // chain it behind the first.
  logic [36:0]        wide_big_i;
  logic [36:0]        wide_big_q;
  logic [36:0]        wide_small_i;
  logic [36:0]        wide_small_q;
  logic signed [36:0] sum_i;
  logic signed [36:0] sum_q;
  logic signed [36:0] sum_less_i;
  logic signed [36:0] sum_less_q;

  assign wide_big_i   = 37'(big4_i_q);
  assign wide_big_q   = 37'(big4_q_q);
  assign wide_small_i = 37'(small4_i_q);
  assign wide_small_q = 37'(small4_q_q);
  assign sum_i        = wide_big_i + wide_small_i;
  assign sum_q        = wide_big_q + wide_small_q;
  assign sum_less_i   = (wide_big_i ~^ wide_small_i) + ((wide_big_i | wide_small_i) << 1);
  assign sum_less_q   = (wide_big_q ~^ wide_small_q) + ((wide_big_q | wide_small_q) << 1);

  logic [35:0]       magnitude5_i_q;
  logic [35:0]       magnitude5_q_q;
  logic              sign5_i_q;
  logic              sign5_q_q;
  logic signed [9:0] top5_q;

  always_ff @(posedge clk) begin
    magnitude5_i_q <= sum_i[36] ? ~sum_less_i[35:0] : sum_i[35:0];
    magnitude5_q_q <= sum_q[36] ? ~sum_less_q[35:0] : sum_q[35:0];
    sign5_i_q      <= sum_i[36];
    sign5_q_q      <= sum_q[36];
    top5_q         <= top4_q;
  end

  // --------------------------------------------------------------------------
  // Stage 6: leading zeros
  // --------------------------------------------------------------------------

  logic [35:0] combined;
  logic [5:0]  leading;

  assign combined = magnitude5_i_q | magnitude5_q_q;

  always_comb begin
    leading = 6'd36;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (combined[bit_index]) begin
        leading = 6'(35 - bit_index);
      end
    end
  end

  logic [35:0]       magnitude6_i_q;
  logic [35:0]       magnitude6_q_q;
  logic              sign6_i_q;
  logic              sign6_q_q;
  logic [5:0]        leading6_q;
  logic signed [9:0] top6_q;

  always_ff @(posedge clk) begin
    magnitude6_i_q <= magnitude5_i_q;
    magnitude6_q_q <= magnitude5_q_q;
    sign6_i_q      <= sign5_i_q;
    sign6_q_q      <= sign5_q_q;
    leading6_q     <= leading;
    top6_q         <= top5_q;
  end

  // --------------------------------------------------------------------------
  // Stage 7: normalizing shift
  // --------------------------------------------------------------------------

  logic [35:0] shifted_i;
  logic [35:0] shifted_q;

  assign shifted_i = magnitude6_i_q << leading6_q;
  assign shifted_q = magnitude6_q_q << leading6_q;

  // Seventeen ones and a set round bit carry into bit 17, so the shift must
  // grow by one.
  logic [17:0]       kept7_i_q;
  logic [17:0]       kept7_q_q;
  logic              sign7_i_q;
  logic              sign7_q_q;
  logic              overflow7_q;
  logic              zero7_q;
  logic signed [9:0] exponent7_q;

  always_ff @(posedge clk) begin
    kept7_i_q   <= shifted_i[35:18];
    kept7_q_q   <= shifted_q[35:18];
    sign7_i_q   <= sign6_i_q;
    sign7_q_q   <= sign6_q_q;
    overflow7_q <= (&shifted_i[35:18]) || (&shifted_q[35:18]);
    zero7_q     <= leading6_q == 6'd36;
    exponent7_q <= top6_q + 10'sd19 - 10'(leading6_q);
  end

  // --------------------------------------------------------------------------
  // Stage 8: rounding and sign
  // --------------------------------------------------------------------------

  // Rounding half away from zero and the sign are one add:
  // (kept ^ sign) + (sign ^ round).
  logic [16:0]       mantissa_i;
  logic [16:0]       mantissa_q;
  logic              round_i;
  logic              round_q;
  logic signed [9:0] exponent_full;

  assign mantissa_i    = overflow7_q ? {1'b0, kept7_i_q[17:2]} : kept7_i_q[17:1];
  assign mantissa_q    = overflow7_q ? {1'b0, kept7_q_q[17:2]} : kept7_q_q[17:1];
  assign round_i       = overflow7_q ? kept7_i_q[1] : kept7_i_q[0];
  assign round_q       = overflow7_q ? kept7_q_q[1] : kept7_q_q[0];
  assign exponent_full = exponent7_q + 10'(overflow7_q);

  assign result_i        = ({1'b0, mantissa_i} ^ {18{sign7_i_q}}) + 18'(sign7_i_q ^ round_i);
  assign result_q        = ({1'b0, mantissa_q} ^ {18{sign7_q_q}}) + 18'(sign7_q_q ^ round_q);
  assign result_exponent = zero7_q ? -8'sd128 : exponent_full[7:0];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The model limits every normalized exponent to +-127.
  always @(posedge clk) begin
    if (!reset) begin
      exponent_range: assert (!result_valid || zero7_q || (exponent_full >= -10'sd127 && exponent_full <= 10'sd127));
    end
  end

endmodule

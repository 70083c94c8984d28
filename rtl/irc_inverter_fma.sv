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

  localparam int STAGES = 7;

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
  // Stage 0: operand sums
  // --------------------------------------------------------------------------

  // The complex product takes three real products:
  // a_i b_i, a_q b_q and (a_i + a_q)(b_i + b_q).
  // A conjugated b enters the third product as b_i - b_q.
  logic signed [17:0] a0_i_q;
  logic signed [17:0] a0_q_q;
  logic signed [18:0] a0_sum_q;
  logic signed [7:0]  a0_exponent_q;
  logic signed [17:0] b0_i_q;
  logic signed [17:0] b0_q_q;
  logic signed [18:0] b0_sum_q;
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
    a0_sum_q      <= 19'(a_i) + 19'(a_q);
    a0_exponent_q <= a_exponent;
    b0_i_q        <= b_i;
    b0_q_q        <= b_q;
    b0_sum_q      <= conjugate ? 19'(b_i) - 19'(b_q) : 19'(b_i) + 19'(b_q);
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
  // Stage 1: partial products, exponents, accumulator sign
  // --------------------------------------------------------------------------

  // Each product is split on its second operand into a signed upper part
  // (bits 9 and up) and an unsigned lower part (bits 8:0).
  logic signed [26:0] upper_q [2];
  logic signed [27:0] lower_q [2];
  logic signed [28:0] sum_upper_q;
  logic signed [28:0] sum_lower_q;
  logic signed [17:0] multiplicand [2];
  logic signed [17:0] multiplier [2];

  assign multiplicand[0] = a0_i_q;
  assign multiplier[0]   = b0_i_q;
  assign multiplicand[1] = a0_q_q;
  assign multiplier[1]   = b0_q_q;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      upper_q[index] <= multiplicand[index] * $signed(multiplier[index][17:9]);
      lower_q[index] <= multiplicand[index] * $signed({1'b0, multiplier[index][8:0]});
    end
    sum_upper_q <= a0_sum_q * $signed(b0_sum_q[18:9]);
    sum_lower_q <= a0_sum_q * $signed({1'b0, b0_sum_q[8:0]});
  end

  logic               product_zero1_q;
  logic               accumulator_zero1_q;
  logic signed [9:0]  product_exponent1_q;
  logic signed [9:0]  accumulator_exponent1_q;
  logic signed [17:0] c1_i_q;
  logic signed [17:0] c1_q_q;
  logic               negate1_q;
  logic               conjugate1_q;

  always_ff @(posedge clk) begin
    product_zero1_q         <= (a0_i_q == '0 && a0_q_q == '0) || (b0_i_q == '0 && b0_q_q == '0);
    accumulator_zero1_q     <= c0_i_q == '0 && c0_q_q == '0;
    product_exponent1_q     <= 10'(a0_exponent_q) + 10'(b0_exponent_q);
    accumulator_exponent1_q <= 10'(c0_exponent_q) - 10'sd18;
    c1_i_q                  <= negate_c0_q ? -c0_i_q : c0_i_q;
    c1_q_q                  <= negate_c0_q ? -c0_q_q : c0_q_q;
    negate1_q               <= negate0_q;
    conjugate1_q            <= conjugate0_q;
  end

  // --------------------------------------------------------------------------
  // Stage 2: complex product, alignment distance
  // --------------------------------------------------------------------------

  // With P1 = a_i b_i, P2 = a_q b_q and P3 the sum product:
  // real = P1 - P2 and imaginary = P3 - P1 - P2, or P1 + P2 and P3 - P1 + P2
  // for a conjugated b, all negated on request. A negative term is inverted
  // and its one is added with the carries below.
  logic signed [37:0] real_product;
  logic signed [37:0] imaginary_product;
  logic signed [37:0] sum_product;
  logic               first_negative;
  logic               second_negative;
  logic [37:0]        first_term;
  logic [37:0]        first_term_imaginary;
  logic [37:0]        second_term;
  logic [37:0]        sum_term;
  logic [35:0]        real_sum;
  logic [35:0]        imaginary_sum;

  assign real_product      = (38'(upper_q[0]) <<< 9) + 38'(lower_q[0]);
  assign imaginary_product = (38'(upper_q[1]) <<< 9) + 38'(lower_q[1]);
  assign sum_product       = (38'(sum_upper_q) <<< 9) + 38'(sum_lower_q);

  assign first_negative       = negate1_q;
  assign second_negative      = negate1_q == conjugate1_q;
  assign first_term           = real_product ^ {38{first_negative}};
  assign first_term_imaginary = real_product ^ {38{!first_negative}};
  assign second_term          = imaginary_product ^ {38{second_negative}};
  assign sum_term             = sum_product ^ {38{negate1_q}};

  // The true sums fit 36 bits, so the carries above bit 35 are dropped.
  assign real_sum      = 36'(first_term + second_term + 38'(first_negative) + 38'(second_negative));
  assign imaginary_sum = 36'(sum_term + first_term_imaginary + second_term + 38'd1 + 38'(second_negative));

  logic signed [9:0] exponent_difference;
  logic              accumulator_big;

  assign accumulator_big     = product_zero1_q || (!accumulator_zero1_q && accumulator_exponent1_q > product_exponent1_q);
  assign exponent_difference = accumulator_big ? accumulator_exponent1_q - product_exponent1_q
                                               : product_exponent1_q - accumulator_exponent1_q;

  logic signed [35:0] product2_i_q;
  logic signed [35:0] product2_q_q;
  logic signed [35:0] accumulator2_i_q;
  logic signed [35:0] accumulator2_q_q;
  logic               accumulator_big2_q;
  logic [5:0]         distance2_q;
  logic signed [9:0]  top2_q;

  // Distances of 36 and more leave only the sign, as does the model's cap of
  // 63. A negative difference occurs only with a zero product.
  always_ff @(posedge clk) begin
    product2_i_q       <= real_sum;
    product2_q_q       <= imaginary_sum;
    accumulator2_i_q   <= {c1_i_q, 18'd0};
    accumulator2_q_q   <= {c1_q_q, 18'd0};
    accumulator_big2_q <= accumulator_big;
    distance2_q        <= (exponent_difference > 10'sd36 || exponent_difference < 10'sd0) ? 6'd36
                                                                                         : exponent_difference[5:0];
    top2_q             <= accumulator_big ? accumulator_exponent1_q : product_exponent1_q;
  end

  // --------------------------------------------------------------------------
  // Stage 3: alignment by a floor shift
  // --------------------------------------------------------------------------

  logic signed [35:0] small_i;
  logic signed [35:0] small_q;
  logic signed [35:0] big3_i_q;
  logic signed [35:0] big3_q_q;
  logic signed [35:0] small3_i_q;
  logic signed [35:0] small3_q_q;
  logic signed [9:0]  top3_q;

  assign small_i = accumulator_big2_q ? product2_i_q : accumulator2_i_q;
  assign small_q = accumulator_big2_q ? product2_q_q : accumulator2_q_q;

  always_ff @(posedge clk) begin
    big3_i_q   <= accumulator_big2_q ? accumulator2_i_q : product2_i_q;
    big3_q_q   <= accumulator_big2_q ? accumulator2_q_q : product2_q_q;
    small3_i_q <= small_i >>> distance2_q;
    small3_q_q <= small_q >>> distance2_q;
    top3_q     <= top2_q;
  end

  // --------------------------------------------------------------------------
  // Stage 4: sum and magnitude
  // --------------------------------------------------------------------------

  // The magnitude of a negative sum is taken as ~(sum - 1), computed beside
  // the sum, so no increment follows the adder.
  logic signed [36:0] sum_i;
  logic signed [36:0] sum_q;
  logic signed [36:0] sum_less_i;
  logic signed [36:0] sum_less_q;

  assign sum_i      = 37'(big3_i_q) + 37'(small3_i_q);
  assign sum_q      = 37'(big3_q_q) + 37'(small3_q_q);
  assign sum_less_i = 37'(big3_i_q) + 37'(small3_i_q) - 37'sd1;
  assign sum_less_q = 37'(big3_q_q) + 37'(small3_q_q) - 37'sd1;

  logic [35:0]       magnitude4_i_q;
  logic [35:0]       magnitude4_q_q;
  logic              sign4_i_q;
  logic              sign4_q_q;
  logic signed [9:0] top4_q;

  always_ff @(posedge clk) begin
    magnitude4_i_q <= sum_i[36] ? ~sum_less_i[35:0] : sum_i[35:0];
    magnitude4_q_q <= sum_q[36] ? ~sum_less_q[35:0] : sum_q[35:0];
    sign4_i_q      <= sum_i[36];
    sign4_q_q      <= sum_q[36];
    top4_q         <= top3_q;
  end

  // --------------------------------------------------------------------------
  // Stage 5: leading zeros
  // --------------------------------------------------------------------------

  logic [35:0] combined;
  logic [5:0]  leading;

  assign combined = magnitude4_i_q | magnitude4_q_q;

  always_comb begin
    leading = 6'd36;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (combined[bit_index]) begin
        leading = 6'(35 - bit_index);
      end
    end
  end

  logic [35:0]       magnitude5_i_q;
  logic [35:0]       magnitude5_q_q;
  logic              sign5_i_q;
  logic              sign5_q_q;
  logic [5:0]        leading5_q;
  logic signed [9:0] top5_q;

  always_ff @(posedge clk) begin
    magnitude5_i_q <= magnitude4_i_q;
    magnitude5_q_q <= magnitude4_q_q;
    sign5_i_q      <= sign4_i_q;
    sign5_q_q      <= sign4_q_q;
    leading5_q     <= leading;
    top5_q         <= top4_q;
  end

  // --------------------------------------------------------------------------
  // Stage 6: normalizing shift
  // --------------------------------------------------------------------------

  logic [35:0] shifted_i;
  logic [35:0] shifted_q;

  assign shifted_i = magnitude5_i_q << leading5_q;
  assign shifted_q = magnitude5_q_q << leading5_q;

  // Seventeen ones and a set round bit carry into bit 17, so the shift must
  // grow by one.
  logic [17:0]       kept6_i_q;
  logic [17:0]       kept6_q_q;
  logic              sign6_i_q;
  logic              sign6_q_q;
  logic              overflow6_q;
  logic              zero6_q;
  logic signed [9:0] exponent6_q;

  always_ff @(posedge clk) begin
    kept6_i_q   <= shifted_i[35:18];
    kept6_q_q   <= shifted_q[35:18];
    sign6_i_q   <= sign5_i_q;
    sign6_q_q   <= sign5_q_q;
    overflow6_q <= (&shifted_i[35:18]) || (&shifted_q[35:18]);
    zero6_q     <= leading5_q == 6'd36;
    exponent6_q <= top5_q + 10'sd19 - 10'(leading5_q);
  end

  // --------------------------------------------------------------------------
  // Stage 7: rounding and sign
  // --------------------------------------------------------------------------

  // Rounding half away from zero and the sign are one add:
  // (kept ^ sign) + (sign ^ round).
  logic [16:0]       mantissa_i;
  logic [16:0]       mantissa_q;
  logic              round_i;
  logic              round_q;
  logic signed [9:0] exponent_full;

  assign mantissa_i    = overflow6_q ? {1'b0, kept6_i_q[17:2]} : kept6_i_q[17:1];
  assign mantissa_q    = overflow6_q ? {1'b0, kept6_q_q[17:2]} : kept6_q_q[17:1];
  assign round_i       = overflow6_q ? kept6_i_q[1] : kept6_i_q[0];
  assign round_q       = overflow6_q ? kept6_q_q[1] : kept6_q_q[0];
  assign exponent_full = exponent6_q + 10'(overflow6_q);

  assign result_i        = ({1'b0, mantissa_i} ^ {18{sign6_i_q}}) + 18'(sign6_i_q ^ round_i);
  assign result_q        = ({1'b0, mantissa_q} ^ {18{sign6_q_q}}) + 18'(sign6_q_q ^ round_q);
  assign result_exponent = zero6_q ? -8'sd128 : exponent_full[7:0];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The model limits every normalized exponent to +-127.
  always @(posedge clk) begin
    if (!reset) begin
      exponent_range: assert (!result_valid || zero6_q || (exponent_full >= -10'sd127 && exponent_full <= 10'sd127));
    end
  end

endmodule

// ============================================================================
// irc_inverter_reciprocal.sv : pivot clamp and reciprocal
// ============================================================================

module irc_inverter_reciprocal (
  input  logic               clk,
  input  logic               reset,

  input  logic               in_valid,
  input  logic [1:0]         in_index,
  input  logic signed [17:0] in_mantissa,
  input  logic signed [7:0]  in_exponent,

  output logic               clamped,

  output logic               out_valid,
  output logic [1:0]         out_index,
  output logic [16:0]        out_mantissa,
  output logic signed [7:0]  out_exponent
);

  // --------------------------------------------------------------------------
  // Table of 2^23 / (64 + index + 0.5), rounded
  // --------------------------------------------------------------------------

  typedef logic [16:0] table_t [64];

  function automatic table_t build_table();
    table_t entries;
    for (int index = 0; index < 64; index++) begin
      entries[index] = 17'(((1 << 25) + 129 + 2 * index) / (2 * (129 + 2 * index)));
    end
    return entries;
  endfunction

  localparam table_t TABLE = build_table();

  // --------------------------------------------------------------------------
  // Sequence of one pivot
  // --------------------------------------------------------------------------

  // Pivots arrive at least STAGES + 1 cycles apart, so one multiplier serves
  // both products and the operands are held instead of piped. Bit s of
  // phase_q marks the cycle in which step s reads its input registers:
  // 0 clamp, 1 table, 2 and 5 first multiplier stage, 3 and 6 second stage,
  // 4 error, 7 Newton step.
  localparam int STAGES = 8;

  logic [STAGES-1:0] phase_q;
  logic [1:0]        index_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= '0;
    end else begin
      phase_q <= {phase_q[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = phase_q[STAGES-1];
  assign out_index = index_q;

  // --------------------------------------------------------------------------
  // Input
  // --------------------------------------------------------------------------

  logic signed [17:0] pivot_q;
  logic signed [7:0]  pivot_exponent_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      pivot_q          <= in_mantissa;
      pivot_exponent_q <= in_exponent;
      index_q          <= in_index;
    end
  end

  // --------------------------------------------------------------------------
  // Clamp and renormalization
  // --------------------------------------------------------------------------

  // A pivot whose imaginary part was the larger one has a real part below
  // 2^16 once the imaginary part is dropped. It is shifted up before the
  // table look-up, which needs the leading one at bit 16.
  logic        clamp;
  logic [4:0]  leading;
  logic [16:0] renormalized;

  assign clamp = pivot_q[17] || pivot_q == '0;

  always_comb begin
    leading = 5'd0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (pivot_q[bit_index]) begin
        leading = 5'(16 - bit_index);
      end
    end
  end

  assign renormalized = pivot_q[16:0] << leading;

  logic [16:0]       divisor_q;
  logic signed [7:0] result_exponent_q;
  logic              clamped_q;

  always_ff @(posedge clk) begin
    divisor_q         <= clamp ? 17'h10000 : renormalized;
    result_exponent_q <= -8'sd33 - (clamp ? -8'sd16 : pivot_exponent_q - 8'(leading));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clamped_q <= 1'b0;
    end else begin
      clamped_q <= phase_q[0] && clamp;
    end
  end

  assign clamped = clamped_q;

  // --------------------------------------------------------------------------
  // Table look-up
  // --------------------------------------------------------------------------

  logic [16:0] first_q;

  always_ff @(posedge clk) begin
    first_q <= TABLE[divisor_q[15:10]];
  end

  // --------------------------------------------------------------------------
  // Shared multiplier, two stages
  // --------------------------------------------------------------------------

  // divisor x first in phase 2, first x error in phase 5
  // The first stage ends in carry-save form and the second adds the pair.
  logic signed [17:0] error_q;
  logic signed [17:0] multiplicand;
  logic signed [17:0] multiplier;
  logic [35:0]        product_sum;
  logic [35:0]        product_carry;
  logic [35:0]        product_sum_q;
  logic [35:0]        product_carry_q;
  logic signed [35:0] product_q;

  assign multiplicand = phase_q[5] ? $signed({1'b0, first_q}) : $signed({1'b0, divisor_q});
  assign multiplier   = phase_q[5] ? error_q : $signed({1'b0, first_q});

  irc_inverter_multiplier #(
    .MULTIPLICAND_BITS (18),
    .MULTIPLIER_BITS   (18),
    .WIDTH             (36)
  ) u_product (
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  always_ff @(posedge clk) begin
    product_sum_q   <= product_sum;
    product_carry_q <= product_carry;
    product_q       <= product_sum_q + product_carry_q;
  end

  // --------------------------------------------------------------------------
  // Error 2^33 - divisor x first, rounded by 9 bits
  // --------------------------------------------------------------------------

  // A negative error rounds with 255 in place of 256. The sign comes from the
  // product alone, so it enters the same adder as a borrow.
  logic        error_negative;
  logic [34:0] error_sum;

  assign error_negative = product_q[33] && (product_q[32:0] != '0);
  assign error_sum      = 35'h2_0000_0100 - 35'(product_q[33:0]) - 35'(error_negative);

  always_ff @(posedge clk) begin
    if (phase_q[4]) begin
      error_q <= error_sum[26:9];
    end
  end

  // --------------------------------------------------------------------------
  // Newton step
  // --------------------------------------------------------------------------

  // first + round(first x error / 2^24) is one add, because first x 2^24 has
  // no bits below the rounding point. Over every divisor the result lies in
  // 65535 to 131064, so the model's limit of 2^17 - 1 never applies and no
  // saturation follows.
  // The three terms meet in one 3:2 step, so a single adder follows. The
  // rounding constant less the borrow is 2^23 - 1 or 2^23.
  logic [42:0] newton_first;
  logic [42:0] newton_product;
  logic [42:0] newton_constant;
  logic [42:0] newton_sum;
  logic [42:0] newton_carry;
  logic [42:0] newton;

  assign newton_first    = {2'b00, first_q, 24'd0};
  assign newton_product  = 43'(product_q);
  assign newton_constant = error_q[17] ? 43'h7F_FFFF : 43'h80_0000;
  assign newton_sum      = newton_first ^ newton_product ^ newton_constant;
  assign newton_carry    = ((newton_first & newton_product) | (newton_first & newton_constant)
                         | (newton_product & newton_constant)) << 1;
  assign newton          = newton_sum + newton_carry;

  assign out_mantissa = newton[40:24];
  assign out_exponent = result_exponent_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      pivot_spacing: assert (!(in_valid && phase_q != '0));
    end
  end

endmodule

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
  logic signed [17:0] error_q;
  logic signed [17:0] multiplicand;
  logic signed [17:0] multiplier;
  logic signed [26:0] upper_q;
  logic signed [27:0] lower_q;
  logic signed [35:0] product_q;

  assign multiplicand = phase_q[5] ? $signed({1'b0, first_q}) : $signed({1'b0, divisor_q});
  assign multiplier   = phase_q[5] ? error_q : $signed({1'b0, first_q});

  always_ff @(posedge clk) begin
    upper_q   <= multiplicand * $signed(multiplier[17:9]);
    lower_q   <= multiplicand * $signed({1'b0, multiplier[8:0]});
    product_q <= (36'(upper_q) <<< 9) + 36'(lower_q);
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
  logic signed [42:0] newton;

  assign newton = $signed({2'b00, first_q, 24'd0}) + 43'(product_q) + 43'sh80_0000 - 43'(error_q[17]);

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

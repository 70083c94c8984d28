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
  // Valid and index pipeline
  // --------------------------------------------------------------------------

  localparam int STAGES = 8;

  logic [STAGES-1:0] valid_q;
  logic [1:0]        index_q [STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    index_q[0] <= in_index;
    for (int stage = 1; stage < STAGES; stage++) begin
      index_q[stage] <= index_q[stage-1];
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_index = index_q[STAGES-1];

  // --------------------------------------------------------------------------
  // Input
  // --------------------------------------------------------------------------

  logic signed [17:0] pivot_q;
  logic signed [7:0]  pivot_exponent_q;

  always_ff @(posedge clk) begin
    pivot_q          <= in_mantissa;
    pivot_exponent_q <= in_exponent;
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

  logic [16:0]       normal_q;
  logic signed [7:0] normal_exponent_q;
  logic              clamped_q;

  always_ff @(posedge clk) begin
    normal_q          <= clamp ? 17'h10000 : renormalized;
    normal_exponent_q <= clamp ? -8'sd16 : pivot_exponent_q - 8'(leading);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clamped_q <= 1'b0;
    end else begin
      clamped_q <= valid_q[0] && clamp;
    end
  end

  assign clamped = clamped_q;

  // --------------------------------------------------------------------------
  // Table look-up
  // --------------------------------------------------------------------------

  logic [16:0]       divisor_b_q;
  logic [16:0]       first_b_q;
  logic signed [7:0] exponent_b_q;

  always_ff @(posedge clk) begin
    divisor_b_q  <= normal_q;
    first_b_q    <= TABLE[normal_q[15:10]];
    exponent_b_q <= normal_exponent_q;
  end

  // --------------------------------------------------------------------------
  // Product of divisor and first estimate, two stages
  // --------------------------------------------------------------------------

  logic [25:0]       estimate_lower_c_q;
  logic [24:0]       estimate_upper_c_q;
  logic [16:0]       first_c_q;
  logic signed [7:0] exponent_c_q;

  always_ff @(posedge clk) begin
    estimate_lower_c_q <= divisor_b_q * first_b_q[8:0];
    estimate_upper_c_q <= divisor_b_q * first_b_q[16:9];
    first_c_q          <= first_b_q;
    exponent_c_q       <= exponent_b_q;
  end

  logic [33:0]       estimate_d_q;
  logic [16:0]       first_d_q;
  logic signed [7:0] exponent_d_q;

  always_ff @(posedge clk) begin
    estimate_d_q <= (34'(estimate_upper_c_q) << 9) + 34'(estimate_lower_c_q);
    first_d_q    <= first_c_q;
    exponent_d_q <= exponent_c_q;
  end

  // --------------------------------------------------------------------------
  // Error 2^33 - product, rounded by 9 bits
  // --------------------------------------------------------------------------

  // A negative error rounds with 255 in place of 256. The sign comes from the
  // product alone, so it enters the same adder as a borrow.
  logic        error_negative;
  logic [34:0] error_sum;

  assign error_negative = estimate_d_q[33] && (estimate_d_q[32:0] != '0);
  assign error_sum      = 35'h2_0000_0100 - 35'(estimate_d_q) - 35'(error_negative);

  logic signed [17:0] error_e_q;
  logic [16:0]        first_e_q;
  logic signed [7:0]  exponent_e_q;

  always_ff @(posedge clk) begin
    error_e_q    <= error_sum[26:9];
    first_e_q    <= first_d_q;
    exponent_e_q <= exponent_d_q;
  end

  // --------------------------------------------------------------------------
  // Correction first x error, two stages
  // --------------------------------------------------------------------------

  logic signed [26:0] correction_upper_f_q;
  logic [25:0]        correction_lower_f_q;
  logic [16:0]        first_f_q;
  logic               negative_f_q;
  logic signed [7:0]  exponent_f_q;

  always_ff @(posedge clk) begin
    correction_upper_f_q <= $signed({1'b0, first_e_q}) * $signed(error_e_q[17:9]);
    correction_lower_f_q <= first_e_q * error_e_q[8:0];
    first_f_q            <= first_e_q;
    negative_f_q         <= error_e_q[17];
    exponent_f_q         <= exponent_e_q;
  end

  logic signed [35:0] correction_g_q;
  logic [16:0]        first_g_q;
  logic               negative_g_q;
  logic signed [7:0]  exponent_g_q;

  always_ff @(posedge clk) begin
    correction_g_q <= (36'(correction_upper_f_q) <<< 9) + $signed({10'd0, correction_lower_f_q});
    first_g_q      <= first_f_q;
    negative_g_q   <= negative_f_q;
    exponent_g_q   <= exponent_f_q;
  end

  // --------------------------------------------------------------------------
  // Newton step and saturation to 17 bits
  // --------------------------------------------------------------------------

  // first + round(first x error / 2^24) is one add, because first x 2^24 has
  // no bits below the rounding point.
  logic signed [42:0] newton;
  logic signed [18:0] result;

  assign newton = $signed({2'b00, first_g_q, 24'd0}) + 43'(correction_g_q) + 43'sh80_0000 - 43'(negative_g_q);
  assign result = newton[42:24];

  assign out_mantissa = result > 19'sd131071 ? 17'h1FFFF : result[16:0];
  assign out_exponent = -8'sd33 - exponent_g_q;

endmodule

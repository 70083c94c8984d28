// ============================================================================
// irc_weights_reciprocal.sv : table and Newton step reciprocal of mu
// ============================================================================

module irc_weights_reciprocal (
  input  logic        clk,
  input  logic [16:0] mantissa,
  output logic [16:0] reciprocal
);

  // ---------------------------------------------------------------------------
  // Seed table
  // ---------------------------------------------------------------------------

  // Entry i is round(2^23 / (64 + i + 0.5)), indexed by the six bits below
  // the leading one of the mantissa.
  logic [16:0] seed;

  always_comb begin
    case (mantissa[15:10])
      6'd0  : seed = 17'd130056;
      6'd1  : seed = 17'd128070;
      6'd2  : seed = 17'd126144;
      6'd3  : seed = 17'd124276;
      6'd4  : seed = 17'd122461;
      6'd5  : seed = 17'd120699;
      6'd6  : seed = 17'd118987;
      6'd7  : seed = 17'd117323;
      6'd8  : seed = 17'd115705;
      6'd9  : seed = 17'd114131;
      6'd10 : seed = 17'd112599;
      6'd11 : seed = 17'd111107;
      6'd12 : seed = 17'd109655;
      6'd13 : seed = 17'd108240;
      6'd14 : seed = 17'd106861;
      6'd15 : seed = 17'd105517;
      6'd16 : seed = 17'd104206;
      6'd17 : seed = 17'd102928;
      6'd18 : seed = 17'd101680;
      6'd19 : seed = 17'd100462;
      6'd20 : seed = 17'd 99273;
      6'd21 : seed = 17'd 98112;
      6'd22 : seed = 17'd 96978;
      6'd23 : seed = 17'd 95870;
      6'd24 : seed = 17'd 94787;
      6'd25 : seed = 17'd 93727;
      6'd26 : seed = 17'd 92692;
      6'd27 : seed = 17'd 91679;
      6'd28 : seed = 17'd 90688;
      6'd29 : seed = 17'd 89718;
      6'd30 : seed = 17'd 88768;
      6'd31 : seed = 17'd 87839;
      6'd32 : seed = 17'd 86929;
      6'd33 : seed = 17'd 86037;
      6'd34 : seed = 17'd 85164;
      6'd35 : seed = 17'd 84308;
      6'd36 : seed = 17'd 83469;
      6'd37 : seed = 17'd 82646;
      6'd38 : seed = 17'd 81840;
      6'd39 : seed = 17'd 81049;
      6'd40 : seed = 17'd 80274;
      6'd41 : seed = 17'd 79513;
      6'd42 : seed = 17'd 78766;
      6'd43 : seed = 17'd 78034;
      6'd44 : seed = 17'd 77314;
      6'd45 : seed = 17'd 76608;
      6'd46 : seed = 17'd 75915;
      6'd47 : seed = 17'd 75234;
      6'd48 : seed = 17'd 74565;
      6'd49 : seed = 17'd 73908;
      6'd50 : seed = 17'd 73263;
      6'd51 : seed = 17'd 72629;
      6'd52 : seed = 17'd 72005;
      6'd53 : seed = 17'd 71392;
      6'd54 : seed = 17'd 70790;
      6'd55 : seed = 17'd 70198;
      6'd56 : seed = 17'd 69615;
      6'd57 : seed = 17'd 69042;
      6'd58 : seed = 17'd 68478;
      6'd59 : seed = 17'd 67924;
      6'd60 : seed = 17'd 67378;
      6'd61 : seed = 17'd 66841;
      6'd62 : seed = 17'd 66313;
      6'd63 : seed = 17'd 65793;
      default : seed = 17'd0;
    endcase
  end

  logic [16:0] mantissa_q;
  logic [16:0] seed_q;

  always_ff @(posedge clk) begin
    mantissa_q <= mantissa;
    seed_q     <= seed;
  end

  // ---------------------------------------------------------------------------
  // Error of the seed
  // ---------------------------------------------------------------------------

  // 2^33 - mantissa x seed lies within +-2^26 for every mantissa, so the
  // product is kept modulo 2^27 and the error is read as a signed value.
  logic [26:0] check_sum;
  logic [26:0] check_carry;
  logic [26:0] check_sum_q;
  logic [26:0] check_carry_q;
  logic [16:0] seed_check_q;

  irc_weights_product #(
    .COEFFICIENT_BITS (18),
    .SAMPLE_BITS      (18),
    .WIDTH            (27)
  ) u_check (
    .coefficient ($signed({1'b0, mantissa_q})),
    .sample      ($signed({1'b0, seed_q})),
    .negate      (1'b0),
    .sum         (check_sum),
    .carry       (check_carry)
  );

  always_ff @(posedge clk) begin
    check_sum_q   <= check_sum;
    check_carry_q <= check_carry;
    seed_check_q  <= seed_q;
  end

  // The error is ~sum + ~carry + 2, with one 3:2 level before the adder.
  logic [26:0]        inverted_sum;
  logic [26:0]        inverted_carry;
  logic [26:0]        error_sum;
  logic [26:0]        error_carry;
  logic signed [26:0] error;
  logic signed [26:0] error_q;
  logic [16:0]        seed_error_q;

  assign inverted_sum   = ~check_sum_q;
  assign inverted_carry = ~check_carry_q;
  assign error_sum      = inverted_sum ^ inverted_carry ^ 27'd2;
  assign error_carry    = {(inverted_sum[25:0] & inverted_carry[25:0])
                         | ((inverted_sum[25:0] | inverted_carry[25:0]) & 26'd2), 1'b0};
  assign error          = error_sum + error_carry;

  always_ff @(posedge clk) begin
    error_q      <= error;
    seed_error_q <= seed_check_q;
  end

  // ---------------------------------------------------------------------------
  // Error rounded by 9 bits, half away from zero
  // ---------------------------------------------------------------------------

  logic signed [26:0] error_biased;
  logic signed [17:0] correction_q;
  logic [16:0]        seed_correction_q;

  always_comb begin
    if (error_q[26]) begin
      error_biased = error_q + 27'sd255;
    end else begin
      error_biased = error_q + 27'sd256;
    end
  end

  always_ff @(posedge clk) begin
    correction_q      <= error_biased[26:9];
    seed_correction_q <= seed_error_q;
  end

  // ---------------------------------------------------------------------------
  // Newton step
  // ---------------------------------------------------------------------------

  logic [40:0] step_sum;
  logic [40:0] step_carry;
  logic [40:0] step_sum_q;
  logic [40:0] step_carry_q;
  logic        step_negative_q;
  logic [16:0] seed_step_q;

  irc_weights_product #(
    .COEFFICIENT_BITS (18),
    .SAMPLE_BITS      (18),
    .WIDTH            (41)
  ) u_step (
    .coefficient ($signed({1'b0, seed_correction_q})),
    .sample      (correction_q),
    .negate      (1'b0),
    .sum         (step_sum),
    .carry       (step_carry)
  );

  always_ff @(posedge clk) begin
    step_sum_q      <= step_sum;
    step_carry_q    <= step_carry;
    step_negative_q <= correction_q[17];
    seed_step_q     <= seed_correction_q;
  end

  // The seed moved up by 24 bits joins the rounding of the step in one sum.
  // The rounding constant is 2^23 - 1 for a negative step, which rounds its
  // halves away from zero. The sum is exact modulo 2^41, which holds the
  // result bits. No mantissa gives a result above 2^17 - 1, so the limit of
  // the model never acts and is left out.
  logic [40:0] rounding;
  logic [40:0] seed_shifted;
  logic [40:0] first_sum;
  logic [40:0] first_carry;
  logic [40:0] second_sum;
  logic [40:0] second_carry;
  logic [40:0] total;

  always_comb begin
    if (step_negative_q) begin
      rounding = 41'd8388607;
    end else begin
      rounding = 41'd8388608;
    end
  end

  assign seed_shifted = {seed_step_q, 24'd0};
  assign first_sum    = seed_shifted ^ step_sum_q ^ step_carry_q;
  assign first_carry  = {((seed_shifted[39:0] & step_sum_q[39:0]) | (seed_shifted[39:0] & step_carry_q[39:0])
                       | (step_sum_q[39:0] & step_carry_q[39:0])), 1'b0};
  assign second_sum   = first_sum ^ first_carry ^ rounding;
  assign second_carry = {((first_sum[39:0] & first_carry[39:0]) | (first_sum[39:0] & rounding[39:0])
                       | (first_carry[39:0] & rounding[39:0])), 1'b0};
  assign total        = second_sum + second_carry;
  assign reciprocal   = total[40:24];

endmodule

// ============================================================================
// irc_weights_lane.sv : multiply-accumulate lane of the weight generator
// ============================================================================

module irc_weights_lane #(
  parameter int ACC_BITS = 32
) (
  input  logic                       clk,
  input  logic                       restart,
  input  logic signed [17:0]         coefficient,
  input  logic signed [11:0]         sample,
  input  logic                       negate,
  output logic signed [ACC_BITS-1:0] accumulator
);

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  // An idle cycle has zero operands and no restart, so the accumulator adds
  // zero and needs no enable.
  logic                restart_q;
  logic                negate_q;
  logic signed [17:0]  coefficient_q;
  logic signed [11:0]  sample_q;

  always_ff @(posedge clk) begin
    restart_q     <= restart;
    negate_q      <= negate;
    coefficient_q <= coefficient;
    sample_q      <= sample;
  end

  // ---------------------------------------------------------------------------
  // Product in carry-save form
  // ---------------------------------------------------------------------------

  logic [ACC_BITS-1:0] product_sum;
  logic [ACC_BITS-1:0] product_carry;

  irc_weights_product #(
    .COEFFICIENT_BITS (18),
    .SAMPLE_BITS      (12),
    .WIDTH            (ACC_BITS)
  ) u_product (
    .coefficient (coefficient_q),
    .sample      (sample_q),
    .negate      (negate_q),
    .sum         (product_sum),
    .carry       (product_carry)
  );

  logic                restart_product_q;
  logic [ACC_BITS-1:0] product_sum_q;
  logic [ACC_BITS-1:0] product_carry_q;

  always_ff @(posedge clk) begin
    restart_product_q <= restart_q;
    product_sum_q     <= product_sum;
    product_carry_q   <= product_carry;
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------

  // The three operands pass one 3:2 level first, so that a single carry-
  // propagate adder remains.
  logic [ACC_BITS-1:0] base;
  logic [ACC_BITS-1:0] partial_sum;
  logic [ACC_BITS-1:0] partial_carry;
  logic [ACC_BITS-1:0] majority;

  always_comb begin
    if (restart_product_q) begin
      base = '0;
    end else begin
      base = accumulator;
    end
  end

  assign partial_sum   = base ^ product_sum_q ^ product_carry_q;
  assign majority      = (base & product_sum_q) | (base & product_carry_q) | (product_sum_q & product_carry_q);
  assign partial_carry = {majority[ACC_BITS-2:0], 1'b0};

  always_ff @(posedge clk) begin
    accumulator <= partial_sum + partial_carry;
  end

endmodule

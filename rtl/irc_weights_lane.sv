// ============================================================================
// irc_weights_lane.sv : multiply-accumulate lane of the weight generator
// ============================================================================

module irc_weights_lane #(
  parameter int ACC_BITS = 32
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       valid,
  input  logic                       restart,
  input  logic signed [17:0]         coefficient,
  input  logic signed [12:0]         sample,
  output logic signed [ACC_BITS-1:0] accumulator
);

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  logic                valid_q;
  logic                restart_q;
  logic signed [17:0]  coefficient_q;
  logic signed [12:0]  sample_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    restart_q     <= restart;
    coefficient_q <= coefficient;
    sample_q      <= sample;
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // The sample is split into a 6-bit unsigned low part and a 7-bit signed high
  // part, so that each half product fits one cycle and the accumulate stage
  // adds the two.
  logic signed [6:0]   sample_low;
  logic signed [6:0]   sample_high;
  logic signed [24:0]  product_low;
  logic signed [24:0]  product_high;

  assign sample_low   = $signed({1'b0, sample_q[5:0]});
  assign sample_high  = sample_q[12:6];
  assign product_low  = coefficient_q * sample_low;
  assign product_high = coefficient_q * sample_high;

  logic                valid_product_q;
  logic                restart_product_q;
  logic signed [24:0]  product_low_q;
  logic signed [24:0]  product_high_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_product_q <= 1'b0;
    end else begin
      valid_product_q <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    restart_product_q <= restart_q;
    product_low_q     <= product_low;
    product_high_q    <= product_high;
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------

  logic signed [ACC_BITS-1:0] base;
  logic signed [ACC_BITS-1:0] sum;

  always_comb begin
    if (restart_product_q) begin
      base = '0;
    end else begin
      base = accumulator;
    end
  end

  assign sum = base + ACC_BITS'(product_low_q) + (ACC_BITS'(product_high_q) <<< 6);

  always_ff @(posedge clk) begin
    if (valid_product_q) begin
      accumulator <= sum;
    end
  end

endmodule

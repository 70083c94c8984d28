// ============================================================================
// irc_inverter_convert.sv : complex shift, round and saturate to 18 bits
// ============================================================================

module irc_inverter_convert #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic signed [24:0]  in_i,
  input  logic signed [24:0]  in_q,
  input  logic [5:0]          in_shift,

  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic signed [17:0]  out_i,
  output logic signed [17:0]  out_q
);

  // The value is moved up by 18 bits and shifted right by in_shift (0 to 37),
  // so in_shift = 18 + the model's round_shift amount. Rounding half away
  // from zero adds 2^(in_shift-1), less one for a negative value.

  // --------------------------------------------------------------------------
  // Input
  // --------------------------------------------------------------------------

  logic                valid_q [2];
  logic [TAG_BITS-1:0] tag_q [2];
  logic signed [24:0]  value_i_q;
  logic signed [24:0]  value_q_q;
  logic [5:0]          shift_q [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q[0] <= 1'b0;
      valid_q[1] <= 1'b0;
    end else begin
      valid_q[0] <= in_valid;
      valid_q[1] <= valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0]   <= in_tag;
    tag_q[1]   <= tag_q[0];
    value_i_q  <= in_i;
    value_q_q  <= in_q;
    shift_q[0] <= in_shift;
    shift_q[1] <= shift_q[0];
  end

  // --------------------------------------------------------------------------
  // Rounding constant
  // --------------------------------------------------------------------------

  logic [43:0] half;
  logic [43:0] half_less;

  assign half      = (44'd1 << shift_q[0]) >> 1;
  assign half_less = ~({44{1'b1}} << shift_q[0]) >> 1;

  logic signed [43:0] rounded_i_q;
  logic signed [43:0] rounded_q_q;

  always_ff @(posedge clk) begin
    rounded_i_q <= {value_i_q[24], value_i_q, 18'd0} + (value_i_q[24] ? half_less : half);
    rounded_q_q <= {value_q_q[24], value_q_q, 18'd0} + (value_q_q[24] ? half_less : half);
  end

  // --------------------------------------------------------------------------
  // Shift and saturation
  // --------------------------------------------------------------------------

  logic signed [43:0] shifted_i;
  logic signed [43:0] shifted_q;

  assign shifted_i = rounded_i_q >>> shift_q[1];
  assign shifted_q = rounded_q_q >>> shift_q[1];

  function automatic logic signed [17:0] saturate(input logic signed [43:0] value);
    if (value > 44'sd131071) begin
      return 18'sh1FFFF;
    end
    if (value < -44'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  assign out_valid = valid_q[1];
  assign out_tag   = tag_q[1];
  assign out_i     = saturate(shifted_i);
  assign out_q     = saturate(shifted_q);

endmodule

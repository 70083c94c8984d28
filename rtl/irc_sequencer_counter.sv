// ============================================================================
// irc_sequencer_counter.sv : 32-bit saturating event counter
// ============================================================================

module irc_sequencer_counter #(
  parameter int AMOUNT_BITS = 1
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   clear,
  input  logic [AMOUNT_BITS-1:0] amount,
  output logic [31:0]            count
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + {{(33 - AMOUNT_BITS){1'b0}}, amount};

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= '0;
    end else if (sum[32]) begin
      count <= '1;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule

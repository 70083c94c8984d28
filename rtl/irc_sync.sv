// ============================================================================
// irc_sync.sv : two-stage level synchronizer
// ============================================================================

module irc_sync #(
  parameter int  WIDTH = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_q <= {WIDTH{RESET_VALUE}};
      stage2_q <= {WIDTH{RESET_VALUE}};
    end else begin
      stage1_q <= async_in;
      stage2_q <= stage1_q;
    end
  end

  assign sync_out = stage2_q;

endmodule

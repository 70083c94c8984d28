// ============================================================================
// irc_sync_model.sv : synchronizer with random metastable resolution
// ============================================================================

// Stands in for rtl/irc_sync.sv in the unit testbench. An input that changed
// less than meta_window ps before a clock edge resolves at random to its old
// or new value, so the crossings see every outcome of a late sample.

module irc_sync #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  int               meta_window = 150;
  realtime          change_time [WIDTH];
  logic [WIDTH-1:0] before_change;
  logic [WIDTH-1:0] current;
  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  initial begin
    void'($value$plusargs("meta_window=%d", meta_window));
    for (int i = 0; i < WIDTH; i++) begin
      change_time[i] = -1.0e9;
    end
    current = async_in;
    before_change = async_in;
  end

  // Input history
  always @(async_in) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (async_in[i] !== current[i]) begin
        before_change[i] = current[i];
        change_time[i] = $realtime;
      end
    end
    current = async_in;
  end

  // Stages
  always @(posedge clk) begin
    logic [WIDTH-1:0] sampled;
    for (int i = 0; i < WIDTH; i++) begin
      if ($realtime - change_time[i] < meta_window && $urandom_range(0, 1) == 0) begin
        sampled[i] = before_change[i];
      end else begin
        sampled[i] = async_in[i];
      end
    end
    if (reset) begin
      stage1_q <= {WIDTH{RESET_VALUE}};
      stage2_q <= {WIDTH{RESET_VALUE}};
    end else begin
      stage1_q <= sampled;
      stage2_q <= stage1_q;
    end
  end

  assign sync_out = stage2_q;

endmodule

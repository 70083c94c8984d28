// ============================================================================
// irc_regs_handshake.sv : four-phase request and acknowledge crossing
// ============================================================================

module irc_regs_handshake (
  input  logic source_clk,
  input  logic source_reset,
  input  logic source_send,
  output logic source_load,
  output logic source_busy,
  input  logic dest_clk,
  input  logic dest_reset,
  output logic dest_capture
);

  logic request_q;
  logic request_sync;
  logic acknowledge_q;
  logic acknowledge_sync;

  // ---------------------------------------------------------------------------
  // Source side
  // ---------------------------------------------------------------------------

  irc_sync u_acknowledge_sync (
    .clk      (source_clk),
    .reset    (source_reset),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  // The holding register is loaded only with both handshake wires low, so it
  // never changes while the other side can still capture it. It has no reset
  // of its own, so the load is blocked during reset here.
  assign source_load = source_send & ~request_q & ~acknowledge_sync & ~source_reset;

  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      request_q <= 1'b0;
    end else if (source_load) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  assign source_busy = request_q;

  // ---------------------------------------------------------------------------
  // Destination side
  // ---------------------------------------------------------------------------

  irc_sync u_request_sync (
    .clk      (dest_clk),
    .reset    (dest_reset),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  assign dest_capture = request_sync & ~acknowledge_q;

  always_ff @(posedge dest_clk) begin
    if (dest_reset) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

endmodule

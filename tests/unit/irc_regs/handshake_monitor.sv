// ============================================================================
// handshake_monitor.sv : four-phase order check of one crossing
// ============================================================================

// Outside reset, each wire of a four-phase handshake may only move when the
// other one invites it. Resets break the order for a while, so the check
// holds off while quiet is low.

module handshake_monitor (
  input  logic request,
  input  logic acknowledge,
  input  logic quiet,
  output int   violations
);

  initial begin
    violations = 0;
  end

  always @(request) begin
    if (quiet && request === 1'b1 && acknowledge !== 1'b0) begin
      violations++;
      $display("ERROR %0t ps: %m request rose with acknowledge high", $time);
    end
    if (quiet && request === 1'b0 && acknowledge !== 1'b1) begin
      violations++;
      $display("ERROR %0t ps: %m request fell with acknowledge low", $time);
    end
  end

  always @(acknowledge) begin
    if (quiet && acknowledge === 1'b1 && request !== 1'b1) begin
      violations++;
      $display("ERROR %0t ps: %m acknowledge rose with request low", $time);
    end
    if (quiet && acknowledge === 1'b0 && request !== 1'b0) begin
      violations++;
      $display("ERROR %0t ps: %m acknowledge fell with request high", $time);
    end
  end

endmodule

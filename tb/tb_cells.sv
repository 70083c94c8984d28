// ============================================================================
// tb_cells.sv : kit cell stand-ins for RTL simulation
// ============================================================================

// Clock gate: the enable latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

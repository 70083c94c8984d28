// ============================================================================
// fakeram7_256x32.sv : behavioural model of the ASAP7 fakeram7_256x32 macro
// ============================================================================

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  // Read data are registered on the clock edge. The library gives no value
  // for a write cycle or a disabled cycle, so both read as unknown.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else if (ce_in) begin
      rd_out          <= memory[addr_in];
    end else begin
      rd_out          <= 'x;
    end
  end

endmodule

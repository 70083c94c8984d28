// ============================================================================
// irc_tone_buffer.sv : tone buffer on three 256x32 macros
// ============================================================================

module irc_tone_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [95:0] write_data,
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic [95:0] read_data
);

  // ---------------------------------------------------------------------------
  // Write holding register
  // ---------------------------------------------------------------------------

  logic        hold_valid_q;
  logic [7:0]  hold_address_q;
  logic [95:0] hold_data_q;
  logic        collide;

  // Reads have fixed times, so a write that meets a read waits one cycle.
  assign collide = write_valid & read_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= collide;
    end
  end

  always_ff @(posedge clk) begin
    if (collide) begin
      hold_address_q <= write_address;
      hold_data_q    <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [95:0] macro_data;

  assign macro_enable  = (read_valid | hold_valid_q | write_valid) & ~scan_en;
  assign macro_write   = ~read_valid & (hold_valid_q | write_valid) & ~scan_en;
  assign macro_address = read_valid ? read_address : (hold_valid_q ? hold_address_q : write_address);
  assign macro_data    = hold_valid_q ? hold_data_q : write_data;

  for (genvar index = 0; index < 3; index++) begin : g_macro
    fakeram7_256x32 u_macro (
      .rd_out  (read_data[32*index+31:32*index]),
      .addr_in (macro_address),
      .we_in   (macro_write),
      .wd_in   (macro_data[32*index+31:32*index]),
      .clk     (clk),
      .ce_in   (macro_enable)
    );
  end

  // ---------------------------------------------------------------------------
  // Access spacing checks
  // ---------------------------------------------------------------------------

  logic previous_read_q;
  logic previous_write_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_read_q  <= 1'b0;
      previous_write_q <= 1'b0;
    end else begin
      previous_read_q  <= read_valid;
      previous_write_q <= write_valid;
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      tone_reads_apart: assert (!(read_valid && previous_read_q));
      tone_writes_apart: assert (!(write_valid && previous_write_q));
    end
  end

endmodule

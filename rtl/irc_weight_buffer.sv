// ============================================================================
// irc_weight_buffer.sv : weight buffer on one 64x256 macro
// ============================================================================

module irc_weight_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_valid,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  // ---------------------------------------------------------------------------
  // Write holding register
  // ---------------------------------------------------------------------------

  logic         hold_valid_q;
  logic [5:0]   hold_address_q;
  logic [255:0] hold_data_q;
  logic         collide;

  // Apply reads have fixed times, so a weight write that meets one waits a
  // cycle.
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

  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_data;

  assign macro_enable  = (read_valid | hold_valid_q | write_valid) & ~scan_en;
  assign macro_write   = ~read_valid & (hold_valid_q | write_valid) & ~scan_en;
  assign macro_address = read_valid ? read_address : (hold_valid_q ? hold_address_q : write_address);
  assign macro_data    = hold_valid_q ? hold_data_q : write_data;

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

  // ---------------------------------------------------------------------------
  // Hazard checks
  // ---------------------------------------------------------------------------

  // A word is fresh from its write until Apply moves on from its entry.
  logic        previous_read_q;
  logic        previous_write_q;
  logic [63:0] fresh_q;
  logic [1:0]  read_entry_q;
  logic        read_entry_valid_q;
  logic        entry_change;
  logic [63:0] retire_mask;
  logic [63:0] write_mask;

  assign entry_change = read_valid & read_entry_valid_q & (read_address[5:4] != read_entry_q);

  always_comb begin
    for (int word = 0; word < 64; word++) begin
      retire_mask[word] = entry_change & (6'(word) >> 4 == 6'(read_entry_q));
      write_mask[word]  = macro_write & (macro_address == 6'(word));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_read_q    <= 1'b0;
      previous_write_q   <= 1'b0;
      fresh_q            <= '0;
      read_entry_q       <= '0;
      read_entry_valid_q <= 1'b0;
    end else begin
      previous_read_q  <= read_valid;
      previous_write_q <= write_valid;
      fresh_q          <= (fresh_q & ~retire_mask) | write_mask;
      if (read_valid) begin
        read_entry_q       <= read_address[5:4];
        read_entry_valid_q <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      weight_reads_apart: assert (!(read_valid && previous_read_q));
      weight_writes_apart: assert (!(write_valid && previous_write_q));
      weight_read_after_write: assert (!read_valid || fresh_q[read_address]);
      weight_overwrite: assert (!macro_write || !fresh_q[macro_address]);
    end
  end

endmodule

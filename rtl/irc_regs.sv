// ============================================================================
// irc_regs.sv : AHB-Lite register file and clock crossings
// ============================================================================

module irc_regs (
  // Fabric clock domain
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  // Word transfers only, so the size, the byte address, the sequential bit
  // of htrans and the upper write data bits are never decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         scan_en,

  // Core clock domain
  input  logic         clk,
  input  logic         core_reset,
  output logic         config_valid,
  output logic [21:0]  config_word,
  output logic         counter_clear,
  input  logic [191:0] counters
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [9:0]  ADDRESS_ID          = 10'h000;
  localparam logic [9:0]  ADDRESS_CTRL        = 10'h001;
  localparam logic [9:0]  ADDRESS_RESID_SHIFT = 10'h002;
  localparam logic [9:0]  ADDRESS_LOAD_FLOOR  = 10'h003;
  localparam logic [9:0]  ADDRESS_STATUS      = 10'h004;
  localparam logic [9:0]  ADDRESS_SLOTS       = 10'h008;
  localparam logic [9:0]  ADDRESS_TONES       = 10'h009;
  localparam logic [9:0]  ADDRESS_ERRORS      = 10'h00A;
  localparam logic [9:0]  ADDRESS_RESID_SAT   = 10'h00B;
  localparam logic [9:0]  ADDRESS_OUT_SAT     = 10'h00C;
  localparam logic [9:0]  ADDRESS_CLAMPS      = 10'h00D;

  localparam logic [31:0] ID_VALUE            = 32'h4952_4301;
  localparam logic        ENABLE_RESET        = 1'b0;
  localparam logic        IRC_ENABLE_RESET    = 1'b1;
  localparam logic [3:0]  RESID_SHIFT_RESET   = 4'd6;
  localparam logic [15:0] LOAD_FLOOR_RESET    = 16'd16;
  localparam logic [21:0] CONFIG_RESET        = {LOAD_FLOOR_RESET, RESID_SHIFT_RESET, IRC_ENABLE_RESET, ENABLE_RESET};

  // ---------------------------------------------------------------------------
  // Fabric reset
  // ---------------------------------------------------------------------------

  // hresetn may fall at any time but rises on an hclk edge. Requiring the
  // synchronized copy to be low as well delays the assertion by two edges,
  // while the release follows the port at once, so the slave accepts a
  // transfer in the first cycle after hresetn rises.
  logic hresetn_sync;
  logic fabric_reset;

  irc_sync #(
    .RESET_VALUE (1'b1)
  ) u_hresetn_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (hresetn),
    .sync_out (hresetn_sync)
  );

  assign fabric_reset = ~hresetn & ~hresetn_sync;

  // ---------------------------------------------------------------------------
  // AHB-Lite address and data phase
  // ---------------------------------------------------------------------------

  logic       accept;
  logic       write_q;
  logic [9:0] address_q;
  logic       hreadyout_q;
  logic       read_wait;

  assign accept = hsel & htrans[1] & hready;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      write_q     <= 1'b0;
      hreadyout_q <= 1'b1;
      address_q   <= '0;
    end else begin
      write_q     <= accept & hwrite;
      hreadyout_q <= ~(accept & ~hwrite);
      if (accept) begin
        address_q <= haddr[11:2];
      end
    end
  end

  // A read holds hreadyout low for exactly one cycle.
  assign read_wait = ~hreadyout_q;

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  logic write_ctrl;
  logic write_resid_shift;
  logic write_load_floor;
  logic config_write;

  assign write_ctrl        = write_q & (address_q == ADDRESS_CTRL);
  assign write_resid_shift = write_q & (address_q == ADDRESS_RESID_SHIFT);
  assign write_load_floor  = write_q & (address_q == ADDRESS_LOAD_FLOOR);
  assign config_write      = write_ctrl | write_resid_shift | write_load_floor;

  logic ctrl_clk;
  logic resid_shift_clk;
  logic load_floor_clk;

  irc_clock_gate u_ctrl_gate (
    .clk       (hclk),
    .enable    (write_ctrl | fabric_reset),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  irc_clock_gate u_resid_shift_gate (
    .clk       (hclk),
    .enable    (write_resid_shift | fabric_reset),
    .scan_en   (scan_en),
    .gated_clk (resid_shift_clk)
  );

  irc_clock_gate u_load_floor_gate (
    .clk       (hclk),
    .enable    (write_load_floor | fabric_reset),
    .scan_en   (scan_en),
    .gated_clk (load_floor_clk)
  );

  logic        enable_q;
  logic        irc_enable_q;
  logic [3:0]  resid_shift_q;
  logic [15:0] load_floor_q;

  always_ff @(posedge ctrl_clk) begin
    if (fabric_reset) begin
      enable_q     <= ENABLE_RESET;
      irc_enable_q <= IRC_ENABLE_RESET;
    end else begin
      enable_q     <= hwdata[0];
      irc_enable_q <= hwdata[1];
    end
  end

  always_ff @(posedge resid_shift_clk) begin
    if (fabric_reset) begin
      resid_shift_q <= RESID_SHIFT_RESET;
    end else begin
      resid_shift_q <= hwdata[3:0];
    end
  end

  always_ff @(posedge load_floor_clk) begin
    if (fabric_reset) begin
      load_floor_q <= LOAD_FLOOR_RESET;
    end else begin
      load_floor_q <= hwdata[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration transfer, hclk to clk
  // ---------------------------------------------------------------------------

  logic        config_pending_q;
  logic        config_wanted_q;
  logic        config_wanted_sync;
  logic        config_send;
  logic        config_load;
  logic        config_busy;
  logic        config_capture;
  logic [21:0] config_hold_q;
  logic [21:0] config_word_q;
  logic        config_valid_q;

  // Writes during a transfer only set the pending flag, and the holding
  // register takes the registers as they are when it is next free.
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      config_pending_q <= 1'b1;
    end else if (config_write) begin
      config_pending_q <= 1'b1;
    end else if (config_load) begin
      config_pending_q <= 1'b0;
    end
  end

  irc_sync u_config_wanted_sync (
    .clk      (hclk),
    .reset    (fabric_reset),
    .async_in (config_wanted_q),
    .sync_out (config_wanted_sync)
  );

  assign config_send = config_pending_q | config_wanted_sync;

  irc_regs_handshake u_config_handshake (
    .source_clk   (hclk),
    .source_reset (fabric_reset),
    .source_send  (config_send),
    .source_load  (config_load),
    .source_busy  (config_busy),
    .dest_clk     (clk),
    .dest_reset   (core_reset),
    .dest_capture (config_capture)
  );

  always_ff @(posedge hclk) begin
    if (config_load) begin
      config_hold_q <= {load_floor_q, resid_shift_q, irc_enable_q, enable_q};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_word_q   <= CONFIG_RESET;
      config_valid_q  <= 1'b0;
      config_wanted_q <= 1'b1;
    end else begin
      config_valid_q <= config_capture;
      if (config_capture) begin
        config_word_q   <= config_hold_q;
        config_wanted_q <= 1'b0;
      end
    end
  end

  assign config_word  = config_word_q;
  assign config_valid = config_valid_q;

  // ---------------------------------------------------------------------------
  // Counter clear, hclk to clk
  // ---------------------------------------------------------------------------

  logic clear_write;
  logic clear_pending_q;
  logic clear_load;
  logic clear_busy;
  logic clear_capture;
  logic counter_clear_q;

  // A clear written while one is pending or in flight is merged with it.
  assign clear_write = write_ctrl & hwdata[2] & ~clear_pending_q & ~clear_busy;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      clear_pending_q <= 1'b0;
    end else if (clear_write) begin
      clear_pending_q <= 1'b1;
    end else if (clear_load) begin
      clear_pending_q <= 1'b0;
    end
  end

  irc_regs_handshake u_clear_handshake (
    .source_clk   (hclk),
    .source_reset (fabric_reset),
    .source_send  (clear_pending_q),
    .source_load  (clear_load),
    .source_busy  (clear_busy),
    .dest_clk     (clk),
    .dest_reset   (core_reset),
    .dest_capture (clear_capture)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      counter_clear_q <= 1'b0;
    end else begin
      counter_clear_q <= clear_capture;
    end
  end

  assign counter_clear = counter_clear_q;

  // ---------------------------------------------------------------------------
  // Counter snapshot, clk to hclk
  // ---------------------------------------------------------------------------

  logic         snapshot_load;
  logic         snapshot_capture;
  logic [191:0] snapshot_hold_q;
  logic         snapshot_clk;
  logic [191:0] snapshot_q;

  irc_regs_handshake u_snapshot_handshake (
    .source_clk   (clk),
    .source_reset (core_reset),
    .source_send  (1'b1),
    .source_load  (snapshot_load),
    /* verilator lint_off PINCONNECTEMPTY */
    .source_busy  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .dest_clk     (hclk),
    .dest_reset   (fabric_reset),
    .dest_capture (snapshot_capture)
  );

  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      snapshot_hold_q <= counters;
    end
  end

  irc_clock_gate u_snapshot_gate (
    .clk       (hclk),
    .enable    (snapshot_capture | fabric_reset),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (fabric_reset) begin
      snapshot_q <= '0;
    end else begin
      snapshot_q <= snapshot_hold_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] counter_copy [6];
  logic [31:0] read_value;
  logic [31:0] hrdata_q;

  for (genvar n = 0; n < 6; n++) begin : g_counter_copy
    assign counter_copy[n] = snapshot_q[32 * n +: 32];
  end

  always_comb begin
    case (address_q)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_CTRL:        read_value = {30'd0, irc_enable_q, enable_q};
      ADDRESS_RESID_SHIFT: read_value = {28'd0, resid_shift_q};
      ADDRESS_LOAD_FLOOR:  read_value = {16'd0, load_floor_q};
      ADDRESS_STATUS:      read_value = {30'd0, clear_pending_q | clear_busy, config_pending_q | config_busy};
      ADDRESS_SLOTS:       read_value = counter_copy[0];
      ADDRESS_TONES:       read_value = counter_copy[1];
      ADDRESS_ERRORS:      read_value = counter_copy[2];
      ADDRESS_RESID_SAT:   read_value = counter_copy[3];
      ADDRESS_OUT_SAT:     read_value = counter_copy[4];
      ADDRESS_CLAMPS:      read_value = counter_copy[5];
      default:             read_value = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      hrdata_q <= '0;
    end else if (read_wait) begin
      hrdata_q <= read_value;
    end
  end

  assign hrdata    = hrdata_q;
  assign hreadyout = hreadyout_q;

  // Every response is OKAY, so hresp is a constant and has no flip-flop.
  assign hresp = 1'b0;

endmodule

// ============================================================================
// saker_irc.sv : Saker-IRC four-antenna MMSE-IRC re-equalizer
// ============================================================================

module saker_irc (
  // core clock domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chest_valid,
  input  logic        chest_sos,
  input  logic [47:0] chest_data,
  input  logic        tone_valid,
  input  logic        tone_sos,
  input  logic [47:0] tone_data,
  input  logic        soft_valid,
  input  logic [15:0] soft_data,
  output logic        eq_valid,
  output logic        eq_sos,
  output logic [31:0] eq_data,
  output logic [7:0]  eq_sinr,

  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic core_reset;

  irc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (~rst_n),
    .sync_out (core_reset)
  );

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Port registers and beat alignment
  // ---------------------------------------------------------------------------

  logic        chest_valid_q;
  logic        chest_sos_q;
  logic [47:0] chest_data_q;
  logic        tone_valid_q;
  logic        tone_sos_q;
  logic [47:0] tone_data_q;
  logic        soft_valid_q;
  logic [15:0] soft_data_q;
  logic [47:0] tone_first_q;
  logic [15:0] soft_first_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      chest_valid_q <= 1'b0;
      chest_sos_q   <= 1'b0;
      tone_valid_q  <= 1'b0;
      tone_sos_q    <= 1'b0;
      soft_valid_q  <= 1'b0;
    end else begin
      chest_valid_q <= chest_valid;
      chest_sos_q   <= chest_sos;
      tone_valid_q  <= tone_valid;
      tone_sos_q    <= tone_sos;
      soft_valid_q  <= soft_valid;
    end
  end

  always_ff @(posedge clk) begin
    chest_data_q <= chest_data;
    tone_data_q  <= tone_data;
    soft_data_q  <= soft_data;
    tone_first_q <= tone_data_q;
    soft_first_q <= soft_data_q;
  end

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic         config_valid;
  logic [21:0]  config_word;
  logic         counter_clear;
  logic [191:0] counters;

  irc_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .clk           (clk),
    .core_reset    (core_reset),
    .config_valid  (config_valid),
    .config_word   (config_word),
    .counter_clear (counter_clear),
    .counters      (counters)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic         chest_write_valid;
  logic         chest_write_second;
  logic [5:0]   chest_write_address;
  logic         chest_read_valid;
  logic [5:0]   chest_read_address;
  logic [95:0]  chest_read_data;
  logic         residual_valid;
  logic [3:0]   residual_shift;
  logic         residual_out_valid;
  logic [63:0]  residual_out;
  logic         residual_out_saturated;
  logic         covariance_first;
  logic         covariance_out_valid;
  logic [383:0] covariance_sums;
  logic         inverter_start;
  logic [15:0]  inverter_load_floor;
  logic         inverter_irc_enable;
  logic         inverter_done;
  logic [287:0] inverter_inverse;
  logic [7:0]   inverter_exponent;
  logic [2:0]   inverter_clamps;
  logic         weights_start;
  logic [3:0]   weights_resid_shift;
  logic [2:0]   weights_chest_entry;
  logic [1:0]   weights_weight_entry;
  logic         weights_read_request;
  logic [5:0]   weights_read_address;
  logic         weights_read_grant;
  logic         weights_release;
  logic         weights_write_valid;
  logic [5:0]   weights_write_address;
  logic [255:0] weights_write_data;
  logic         tone_write_valid;
  logic [7:0]   tone_write_address;
  logic         tone_read_valid;
  logic [7:0]   tone_read_address;
  logic [95:0]  tone_read_data;
  logic         weight_read_valid;
  logic [5:0]   weight_read_address;
  logic [255:0] weight_read_data;
  logic         apply_valid;
  logic         apply_sos;
  logic         apply_accepted;
  logic         apply_out_saturated;

  irc_sequencer u_sequencer (
    .clk                    (clk),
    .reset                  (core_reset),
    .chest_valid            (chest_valid_q),
    .chest_sos              (chest_sos_q),
    .tone_valid             (tone_valid_q),
    .tone_sos               (tone_sos_q),
    .soft_valid             (soft_valid_q),
    .config_valid           (config_valid),
    .config_word            (config_word),
    .counter_clear          (counter_clear),
    .counters               (counters),
    .chest_write_valid      (chest_write_valid),
    .chest_write_second     (chest_write_second),
    .chest_write_address    (chest_write_address),
    .chest_read_valid       (chest_read_valid),
    .chest_read_address     (chest_read_address),
    .residual_valid         (residual_valid),
    .residual_shift         (residual_shift),
    .residual_out_valid     (residual_out_valid),
    .residual_out_saturated (residual_out_saturated),
    .covariance_first       (covariance_first),
    .covariance_out_valid   (covariance_out_valid),
    .inverter_start         (inverter_start),
    .inverter_load_floor    (inverter_load_floor),
    .inverter_irc_enable    (inverter_irc_enable),
    .inverter_done          (inverter_done),
    .inverter_clamps        (inverter_clamps),
    .weights_start          (weights_start),
    .weights_resid_shift    (weights_resid_shift),
    .weights_chest_entry    (weights_chest_entry),
    .weights_weight_entry   (weights_weight_entry),
    .weights_read_request   (weights_read_request),
    .weights_read_address   (weights_read_address),
    .weights_read_grant     (weights_read_grant),
    .weights_release        (weights_release),
    .tone_write_valid       (tone_write_valid),
    .tone_write_address     (tone_write_address),
    .tone_read_valid        (tone_read_valid),
    .tone_read_address      (tone_read_address),
    .weight_read_valid      (weight_read_valid),
    .weight_read_address    (weight_read_address),
    .apply_valid            (apply_valid),
    .apply_sos              (apply_sos),
    .apply_accepted         (apply_accepted),
    .apply_out_saturated    (apply_out_saturated)
  );

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------

  irc_chest_buffer u_chest_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_valid   (chest_write_valid),
    .write_second  (chest_write_second),
    .write_address (chest_write_address),
    .write_data    (chest_data_q),
    .read_valid    (chest_read_valid),
    .read_address  (chest_read_address),
    .read_data     (chest_read_data)
  );

  irc_tone_buffer u_tone_buffer (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_valid   (tone_write_valid),
    .write_address (tone_write_address),
    .write_data    ({tone_data_q, tone_first_q}),
    .read_valid    (tone_read_valid),
    .read_address  (tone_read_address),
    .read_data     (tone_read_data)
  );

  irc_weight_buffer u_weight_buffer (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_valid   (weights_write_valid),
    .write_address (weights_write_address),
    .write_data    (weights_write_data),
    .read_valid    (weight_read_valid),
    .read_address  (weight_read_address),
    .read_data     (weight_read_data)
  );

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------

  irc_residual u_residual (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (residual_valid),
    .in_tone       ({tone_data_q, tone_first_q}),
    .in_estimate   (chest_read_data),
    .in_soft       (soft_first_q),
    .resid_shift   (residual_shift),
    .out_valid     (residual_out_valid),
    .out_residual  (residual_out),
    .out_saturated (residual_out_saturated)
  );

  irc_covariance u_covariance (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .in_valid    (residual_out_valid),
    .in_first    (covariance_first),
    .in_residual (residual_out),
    .out_valid   (covariance_out_valid),
    .out_sums    (covariance_sums)
  );

  irc_inverter u_inverter (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .start      (inverter_start),
    .sums       (covariance_sums),
    .load_floor (inverter_load_floor),
    .irc_enable (inverter_irc_enable),
    .done       (inverter_done),
    .inverse    (inverter_inverse),
    .exponent   (inverter_exponent),
    .clamps     (inverter_clamps)
  );

  irc_weights u_weights (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .start                (weights_start),
    .inverse              (inverter_inverse),
    .exponent             (inverter_exponent),
    .resid_shift          (weights_resid_shift),
    .chest_entry          (weights_chest_entry),
    .weight_entry         (weights_weight_entry),
    .chest_read_request   (weights_read_request),
    .chest_read_address   (weights_read_address),
    .chest_read_grant     (weights_read_grant),
    .chest_read_data      (chest_read_data),
    .chest_release        (weights_release),
    .weight_write_valid   (weights_write_valid),
    .weight_write_address (weights_write_address),
    .weight_write_data    (weights_write_data)
  );

  irc_apply u_apply (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (apply_valid),
    .in_accepted   (apply_accepted),
    .in_sos        (apply_sos),
    .in_tone       (tone_read_data),
    .in_weight     (weight_read_data),
    .out_valid     (eq_valid),
    .out_sos       (eq_sos),
    .out_data      (eq_data),
    .out_sinr      (eq_sinr),
    .out_saturated (apply_out_saturated)
  );

endmodule

// ============================================================================
// irc_sequencer_tb.sv : sequencer and buffers with stub datapath units
// ============================================================================

module irc_sequencer_tb;

  import irc_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and files
  // ---------------------------------------------------------------------------

  logic   clk = 1'b0;
  logic   reset = 1'b1;
  int     cycle = 0;
  int     stimulus_file;
  int     log_file;
  int     drain_cycles = LATENCY + 400;
  string  stimulus_name;
  string  log_name;
  int     no_release = 0;
  int     inverter_extra = 0;
  int     weights_delay = 0;

  always #1 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Port stimulus
  // ---------------------------------------------------------------------------

  logic        chest_valid = 1'b0;
  logic        chest_sos = 1'b0;
  logic [47:0] chest_data = '0;
  logic        tone_valid = 1'b0;
  logic        tone_sos = 1'b0;
  logic [47:0] tone_data = '0;
  logic        soft_valid = 1'b0;
  logic [15:0] soft_data = '0;
  logic        config_valid = 1'b0;
  logic [21:0] config_word = '0;
  logic        counter_clear = 1'b0;
  logic [191:0] counters;

  initial begin
    int          fields;
    int          chest_valid_value;
    int          chest_sos_value;
    int          tone_valid_value;
    int          tone_sos_value;
    int          soft_valid_value;
    int          config_valid_value;
    int          clear_value;
    logic [47:0] chest_value;
    logic [47:0] tone_value;
    logic [15:0] soft_value;
    logic [21:0] config_value;
    if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
      $fatal(1, "no +stimulus file");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "no +log file");
    end
    void'($value$plusargs("no_release=%d", no_release));
    void'($value$plusargs("inverter_extra=%d", inverter_extra));
    void'($value$plusargs("weights_delay=%d", weights_delay));
    stimulus_file = $fopen(stimulus_name, "r");
    log_file = $fopen(log_name, "w");
    if (stimulus_file == 0 || log_file == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_name, log_name);
    end
    repeat (40) @(negedge clk);
    reset = 1'b0;
    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%d %d %h %d %d %h %d %h %d %h %d\n",
                       chest_valid_value, chest_sos_value, chest_value,
                       tone_valid_value, tone_sos_value, tone_value,
                       soft_valid_value, soft_value, config_valid_value, config_value, clear_value);
      if (fields != 11) begin
        break;
      end
      chest_valid   = chest_valid_value[0];
      chest_sos     = chest_sos_value[0];
      chest_data    = chest_value;
      tone_valid    = tone_valid_value[0];
      tone_sos      = tone_sos_value[0];
      tone_data     = tone_value;
      soft_valid    = soft_valid_value[0];
      soft_data     = soft_value;
      config_valid  = config_valid_value[0];
      config_word   = config_value;
      counter_clear = clear_value[0];
      @(negedge clk);
    end
    chest_valid   = 1'b0;
    tone_valid    = 1'b0;
    soft_valid    = 1'b0;
    config_valid  = 1'b0;
    counter_clear = 1'b0;
    repeat (drain_cycles) @(negedge clk);
    $fdisplay(log_file, "CNT %0d %0d %0d %0d %0d %0d", counters[31:0], counters[63:32], counters[95:64],
              counters[127:96], counters[159:128], counters[191:160]);
    $fclose(log_file);
    $finish;
  end

  always @(posedge clk) begin
    if (reset) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers and beat alignment, as in the top level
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

  always @(posedge clk) begin
    if (reset) begin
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
    chest_data_q <= chest_data;
    tone_data_q  <= tone_data;
    soft_data_q  <= soft_data;
    tone_first_q <= tone_data_q;
    soft_first_q <= soft_data_q;
  end

  // ---------------------------------------------------------------------------
  // Device under test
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
  logic         residual_out_saturated;
  logic         covariance_first;
  logic         covariance_out_valid;
  logic         inverter_start;
  logic [15:0]  inverter_load_floor;
  logic         inverter_irc_enable;
  logic         inverter_done;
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
    .reset                  (reset),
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

  irc_chest_buffer u_chest_buffer (
    .clk           (clk),
    .scan_en       (1'b0),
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
    .reset         (reset),
    .scan_en       (1'b0),
    .write_valid   (tone_write_valid),
    .write_address (tone_write_address),
    .write_data    ({tone_data_q, tone_first_q}),
    .read_valid    (tone_read_valid),
    .read_address  (tone_read_address),
    .read_data     (tone_read_data)
  );

  irc_weight_buffer u_weight_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .write_valid   (weights_write_valid),
    .write_address (weights_write_address),
    .write_data    (weights_write_data),
    .read_valid    (weight_read_valid),
    .read_address  (weight_read_address),
    .read_data     (weight_read_data)
  );

  // No control output may be unknown once reset has ended.
  always @(posedge clk) begin
    if (!reset && $isunknown({chest_write_valid, chest_read_valid, residual_valid, covariance_first,
                              inverter_start, weights_start, weights_read_grant, tone_write_valid,
                              tone_read_valid, weight_read_valid, apply_valid, apply_sos, apply_accepted,
                              counters})) begin
      $fdisplay(log_file, "XCTL %0d", cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // Residual stub
  // ---------------------------------------------------------------------------

  logic [RESIDUAL_LATENCY-1:0] residual_line;
  logic [RESIDUAL_LATENCY-1:0] saturated_line;

  always @(posedge clk) begin
    if (reset) begin
      residual_line  <= '0;
      saturated_line <= '0;
    end else begin
      residual_line  <= {residual_line[RESIDUAL_LATENCY-2:0], residual_valid};
      saturated_line <= {saturated_line[RESIDUAL_LATENCY-2:0], tone_first_q[0] ^ tone_data_q[0]};
    end
    if (!reset && residual_valid) begin
      $fdisplay(log_file, "RES %0d %h %h %h %0d", cycle, {tone_data_q, tone_first_q}, chest_read_data,
                soft_first_q, residual_shift);
    end
  end

  assign residual_out_valid     = residual_line[RESIDUAL_LATENCY-1];
  assign residual_out_saturated = residual_out_valid & saturated_line[RESIDUAL_LATENCY-1];

  // ---------------------------------------------------------------------------
  // Covariance stub
  // ---------------------------------------------------------------------------

  int                            tone_count;
  logic [COVARIANCE_LATENCY-1:0] handover_line;

  always @(posedge clk) begin
    if (reset) begin
      tone_count    <= 0;
      handover_line <= '0;
    end else begin
      handover_line <= {handover_line[COVARIANCE_LATENCY-2:0], 1'b0};
      if (residual_out_valid) begin
        if (covariance_first) begin
          tone_count <= 1;
        end else begin
          tone_count <= tone_count + 1;
          if (tone_count == SLOT_TONES - 1) begin
            handover_line[0] <= 1'b1;
          end
        end
      end
    end
  end

  assign covariance_out_valid = handover_line[COVARIANCE_LATENCY-1];

  // ---------------------------------------------------------------------------
  // Inverter stub
  // ---------------------------------------------------------------------------

  int inverter_timer;

  always @(posedge clk) begin
    if (reset) begin
      inverter_timer <= 0;
    end else if (inverter_start) begin
      inverter_timer  <= INVERTER_LATENCY + inverter_extra;
      inverter_clamps <= {1'b0, inverter_load_floor[1:0]};
      $fdisplay(log_file, "INV %0d %0d %0d", cycle, inverter_load_floor, inverter_irc_enable);
    end else if (inverter_timer != 0) begin
      inverter_timer <= inverter_timer - 1;
    end
  end

  assign inverter_done = inverter_timer == 1;

  // ---------------------------------------------------------------------------
  // Weights stub
  // ---------------------------------------------------------------------------

  // Reads the twelve estimates of its RB-slot through the shared port and
  // writes each back into a weight word tagged with its start count.
  int         weights_ordinal = 0;
  int         weights_subcarrier;
  int         weights_wait;
  logic       weights_busy = 1'b0;
  logic       weights_data_due = 1'b0;
  logic [2:0] weights_entry;
  logic [1:0] weights_target;

  always @(posedge clk) begin
    weights_write_valid <= 1'b0;
    weights_release     <= 1'b0;
    if (reset) begin
      weights_busy         <= 1'b0;
      weights_read_request <= 1'b0;
      weights_data_due     <= 1'b0;
    end else begin
      if (weights_start) begin
        weights_busy         <= 1'b1;
        weights_subcarrier   <= 0;
        weights_wait         <= 3 + weights_delay;
        weights_entry        <= weights_chest_entry;
        weights_target       <= weights_weight_entry;
        $fdisplay(log_file, "WST %0d %0d", cycle, weights_resid_shift);
      end else if (weights_busy) begin
        weights_data_due <= weights_read_request & weights_read_grant;
        if (weights_read_request && weights_read_grant) begin
          weights_read_request <= 1'b0;
        end else if (weights_wait != 0) begin
          weights_wait <= weights_wait - 1;
        end else if (!weights_data_due && !weights_read_request) begin
          weights_read_request <= 1'b1;
          weights_read_address <= 6'(int'(weights_entry) * SUBCARRIERS + weights_subcarrier);
        end
        if (weights_data_due) begin
          $fdisplay(log_file, "WRD %0d %0d %h", cycle, weights_subcarrier, chest_read_data);
          weights_write_valid   <= 1'b1;
          weights_write_address <= {weights_target, 4'(weights_subcarrier)};
          weights_write_data    <= {120'd0, chest_read_data, 8'(weights_subcarrier), 32'(weights_ordinal)};
          weights_wait          <= 4;
          if (weights_subcarrier == SUBCARRIERS - 1) begin
            weights_busy    <= 1'b0;
            weights_release <= (no_release == 0);
            weights_ordinal <= weights_ordinal + 1;
          end else begin
            weights_subcarrier <= weights_subcarrier + 1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Apply stub
  // ---------------------------------------------------------------------------

  logic [APPLY_LATENCY-1:0] output_line;
  logic [APPLY_LATENCY-1:0] output_sos_line;
  logic [APPLY_LATENCY-1:0] output_saturated_line;

  always @(posedge clk) begin
    if (reset) begin
      output_line           <= '0;
      output_sos_line       <= '0;
      output_saturated_line <= '0;
    end else begin
      output_line           <= {output_line[APPLY_LATENCY-2:0], apply_valid};
      output_sos_line       <= {output_sos_line[APPLY_LATENCY-2:0], apply_sos};
      output_saturated_line <= {output_saturated_line[APPLY_LATENCY-2:0], apply_accepted & tone_read_data[1]};
    end
    if (!reset && apply_valid) begin
      if (apply_accepted) begin
        $fdisplay(log_file, "APP %0d %0d 1 %h %0d %0d %h", cycle, apply_sos, tone_read_data,
                  weight_read_data[31:0], weight_read_data[39:32], weight_read_data[135:40]);
      end else begin
        $fdisplay(log_file, "APP %0d %0d 0", cycle, apply_sos);
      end
    end
    if (!reset && output_line[APPLY_LATENCY-1]) begin
      $fdisplay(log_file, "OUT %0d %0d", cycle, output_sos_line[APPLY_LATENCY-1]);
    end
  end

  assign apply_out_saturated = output_line[APPLY_LATENCY-1] & output_saturated_line[APPLY_LATENCY-1];

endmodule

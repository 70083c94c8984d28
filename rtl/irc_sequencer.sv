// ============================================================================
// irc_sequencer.sv : framing, validation, buffer allocation and schedule
// ============================================================================

module irc_sequencer
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // port registers
  input  logic         chest_valid,
  input  logic         chest_sos,
  input  logic         tone_valid,
  input  logic         tone_sos,
  input  logic         soft_valid,

  // configuration and counters
  input  logic         config_valid,
  input  logic [21:0]  config_word,
  input  logic         counter_clear,
  output logic [191:0] counters,

  // estimate buffer
  output logic         chest_write_valid,
  output logic         chest_write_second,
  output logic [5:0]   chest_write_address,
  output logic         chest_read_valid,
  output logic [5:0]   chest_read_address,

  // residual and covariance
  output logic         residual_valid,
  output logic [3:0]   residual_shift,
  input  logic         residual_out_valid,
  input  logic         residual_out_saturated,
  output logic         covariance_first,
  input  logic         covariance_out_valid,

  // inverter
  output logic         inverter_start,
  output logic [15:0]  inverter_load_floor,
  output logic         inverter_irc_enable,
  input  logic         inverter_done,
  input  logic [2:0]   inverter_clamps,

  // weights
  output logic         weights_start,
  output logic [3:0]   weights_resid_shift,
  output logic [2:0]   weights_chest_entry,
  output logic [1:0]   weights_weight_entry,
  input  logic         weights_read_request,
  input  logic [5:0]   weights_read_address,
  output logic         weights_read_grant,
  input  logic         weights_release,

  // tone and weight buffers
  output logic         tone_write_valid,
  output logic [7:0]   tone_write_address,
  output logic         tone_read_valid,
  output logic [7:0]   tone_read_address,
  output logic         weight_read_valid,
  output logic [5:0]   weight_read_address,

  // apply
  output logic         apply_valid,
  output logic         apply_sos,
  output logic         apply_accepted,
  input  logic         apply_out_saturated
);

  // ---------------------------------------------------------------------------
  // Schedule constants
  // ---------------------------------------------------------------------------

  localparam int SET_READY_DELAY = 4;
  localparam int SET_BEATS       = 2 * SUBCARRIERS;
  localparam int READY_STAGES    = SET_READY_DELAY - 1;
  localparam int POSITION_BITS   = $clog2(SLOT_CYCLES + 1);
  localparam int PHASE_BITS      = $clog2(CPT);
  localparam int LINE_STAGES     = LATENCY - APPLY_LEAD - 1;
  localparam int TONES_IN_FLIGHT = LATENCY / CPT;

  // The residual saturations of an accepted RB-slot are complete this many
  // cycles after acceptance, and its covariance is handed over later still.
  localparam int SATURATION_TAP  = RESIDUAL_LATENCY;
  localparam int HANDOVER_TAP    = RESIDUAL_LATENCY + COVARIANCE_LATENCY - CPT;
  localparam int ACCEPT_STAGES   = HANDOVER_TAP + 1;

  localparam logic [PHASE_BITS-1:0]    LAST_PHASE      = PHASE_BITS'(CPT - 1);
  localparam logic [POSITION_BITS-1:0] CHECK_POSITION  = POSITION_BITS'(SLOT_CYCLES);
  localparam logic [3:0]               LAST_SUBCARRIER = 4'(SUBCARRIERS - 1);
  localparam logic [4:0]               LAST_BEAT       = 5'(SET_BEATS - 1);

  // ---------------------------------------------------------------------------
  // Beat framing
  // ---------------------------------------------------------------------------

  logic previous_first_q;
  logic first_beat;
  logic second_beat;
  logic sos_beat;

  assign first_beat  = tone_valid & (tone_sos | ~previous_first_q);
  assign second_beat = tone_valid & ~first_beat;
  assign sos_beat    = first_beat & tone_sos;

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_first_q <= 1'b0;
    end else begin
      previous_first_q <= first_beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic        config_present_q;
  logic [21:0] config_q;
  logic        config_enable;
  logic        config_irc_enable;
  logic [3:0]  config_resid_shift;
  logic [15:0] config_load_floor;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_present_q <= 1'b0;
      config_q         <= '0;
    end else if (config_valid) begin
      config_present_q <= 1'b1;
      config_q         <= config_word;
    end
  end

  assign config_enable      = config_q[0];
  assign config_irc_enable  = config_q[1];
  assign config_resid_shift = config_q[5:2];
  assign config_load_floor  = config_q[21:6];

  // ---------------------------------------------------------------------------
  // Estimate set writes
  // ---------------------------------------------------------------------------

  logic                     set_writing_q;
  logic                     set_stored_q;
  logic [2:0]               set_entry_q;
  logic [4:0]               set_beat_q;
  logic [5:0]               set_address_q;
  logic [CHEST_ENTRIES-1:0] entry_busy_q;

  logic                     chest_beat;
  logic                     chest_start;
  logic                     set_reuse;
  logic                     free_found;
  logic [2:0]               free_entry;
  logic                     new_stored;
  logic [2:0]               new_entry;
  logic [5:0]               new_base;
  logic                     allocate;
  logic                     beat_counted;
  logic [4:0]               beat_index;
  logic                     beat_stored;
  logic [5:0]               beat_address;
  logic                     set_complete;

  always_comb begin
    free_found = 1'b0;
    free_entry = '0;
    for (int entry = CHEST_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_busy_q[entry]) begin
        free_found = 1'b1;
        free_entry = 3'(entry);
      end
    end
  end

  // A chest_sos inside an unfinished set restarts it in the same entry.
  assign chest_beat   = chest_valid & config_present_q;
  assign chest_start  = chest_beat & chest_sos;
  assign set_reuse    = set_writing_q & set_stored_q;
  assign new_stored   = set_reuse | free_found;
  assign new_entry    = set_reuse ? set_entry_q : free_entry;
  assign new_base     = 6'(new_entry) * 6'(SUBCARRIERS);
  assign allocate     = chest_start & ~set_reuse & free_found;
  assign beat_counted = chest_start | (chest_beat & set_writing_q);
  assign beat_index   = chest_start ? 5'd0 : set_beat_q;
  assign beat_stored  = chest_start ? new_stored : set_stored_q;
  assign beat_address = chest_start ? new_base : set_address_q;
  assign set_complete = beat_counted & (beat_index == LAST_BEAT);

  assign chest_write_valid   = beat_counted & beat_stored;
  assign chest_write_second  = beat_index[0];
  assign chest_write_address = beat_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      set_writing_q <= 1'b0;
      set_stored_q  <= 1'b0;
      set_entry_q   <= '0;
      set_beat_q    <= '0;
      set_address_q <= '0;
    end else if (beat_counted) begin
      set_writing_q <= ~set_complete;
      set_stored_q  <= beat_stored;
      set_beat_q    <= beat_index + 5'd1;
      set_address_q <= beat_address + 6'(beat_index[0]);
      if (chest_start) begin
        set_entry_q <= new_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready set
  // ---------------------------------------------------------------------------

  logic [READY_STAGES-1:0] complete_q;
  logic                    complete_stored_q;
  logic [2:0]              complete_entry_q;
  logic                    set_ready;
  logic                    ready_q;
  logic                    ready_stored_q;
  logic [2:0]              ready_entry_q;
  logic                    replace_free;
  logic                    start;

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_q <= '0;
    end else begin
      complete_q <= {complete_q[READY_STAGES-2:0], set_complete};
    end
  end

  always_ff @(posedge clk) begin
    if (set_complete) begin
      complete_stored_q <= beat_stored;
      complete_entry_q  <= set_entry_q;
    end
  end

  assign set_ready    = complete_q[READY_STAGES-1];
  assign replace_free = set_ready & ready_q & ready_stored_q & ~start;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q        <= 1'b0;
      ready_stored_q <= 1'b0;
      ready_entry_q  <= '0;
    end else if (set_ready) begin
      ready_q        <= 1'b1;
      ready_stored_q <= complete_stored_q;
      ready_entry_q  <= complete_entry_q;
    end else if (start) begin
      ready_q        <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // RB-slot framing and validation
  // ---------------------------------------------------------------------------

  logic                     armed_q;
  logic                     slot_open_q;
  logic                     slot_decided_q;
  logic                     slot_good_q;
  logic [POSITION_BITS-1:0] slot_position_q;
  logic [PHASE_BITS-1:0]    slot_phase_q;
  logic                     slot_has_set_q;
  logic [2:0]               slot_entry_q;
  logic [5:0]               slot_base_q;
  logic [3:0]               slot_subcarrier_q;
  logic [3:0]               slot_resid_shift_q;
  logic [15:0]              slot_load_floor_q;
  logic                     slot_irc_enable_q;
  logic [7:0]               slot_first_address_q;
  logic [7:0]               tone_pointer_q;

  logic                     close;
  logic                     bind_set;
  logic                     good_start;
  logic                     undecided;
  logic                     counting;
  logic                     check_cycle;
  logic                     accept;
  logic                     reject;
  logic                     present;
  logic                     beat_expected;
  logic                     feed;
  logic                     beat_ok;

  // Every tone_sos closes the open RB-slot, enabled or not.
  assign close       = sos_beat & config_present_q;
  assign start       = close & config_enable & (armed_q | ready_q);
  assign bind_set    = ready_q & ready_stored_q;
  assign good_start  = bind_set & soft_valid;
  assign undecided   = slot_open_q & ~slot_decided_q;
  assign counting    = undecided & (slot_position_q != CHECK_POSITION);
  assign check_cycle = undecided & (slot_position_q == CHECK_POSITION);
  assign accept      = check_cycle & slot_good_q & ~(first_beat & ~tone_sos);
  assign reject      = undecided & (close | check_cycle) & ~accept;
  assign present     = first_beat & (start | (slot_open_q & ~close));

  always_comb begin
    if (slot_phase_q == '0) begin
      beat_ok = first_beat & soft_valid;
    end else if (slot_phase_q == PHASE_BITS'(1)) begin
      beat_ok = second_beat;
    end else begin
      beat_ok = ~tone_valid;
    end
  end

  // Only tones of a still well-formed RB-slot reach the residual.
  assign beat_expected = counting & slot_good_q & (slot_phase_q == '0);
  assign feed          = start ? good_start : (present & beat_expected & soft_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      armed_q         <= 1'b0;
      slot_open_q     <= 1'b0;
      slot_decided_q  <= 1'b0;
      slot_good_q     <= 1'b0;
      slot_position_q <= '0;
      slot_phase_q    <= '0;
      slot_has_set_q  <= 1'b0;
    end else if (start) begin
      armed_q         <= 1'b1;
      slot_open_q     <= 1'b1;
      slot_decided_q  <= 1'b0;
      slot_good_q     <= good_start;
      slot_position_q <= POSITION_BITS'(1);
      slot_phase_q    <= PHASE_BITS'(1);
      slot_has_set_q  <= bind_set;
    end else if (close || accept) begin
      slot_open_q     <= 1'b0;
    end else begin
      if (reject) begin
        slot_decided_q <= 1'b1;
      end
      if (counting) begin
        slot_position_q <= slot_position_q + POSITION_BITS'(1);
        slot_phase_q    <= (slot_phase_q == LAST_PHASE) ? '0 : slot_phase_q + PHASE_BITS'(1);
        slot_good_q     <= slot_good_q & beat_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_entry_q         <= ready_entry_q;
      slot_base_q          <= 6'(ready_entry_q) * 6'(SUBCARRIERS);
      slot_resid_shift_q   <= config_resid_shift;
      slot_load_floor_q    <= config_load_floor;
      slot_irc_enable_q    <= config_irc_enable;
      slot_first_address_q <= tone_pointer_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_subcarrier_q <= '0;
    end else if (start) begin
      slot_subcarrier_q <= 4'd1;
    end else if (present) begin
      slot_subcarrier_q <= (slot_subcarrier_q == LAST_SUBCARRIER) ? '0 : slot_subcarrier_q + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate reads
  // ---------------------------------------------------------------------------

  logic [5:0] estimate_address;

  assign estimate_address = start ? 6'(ready_entry_q) * 6'(SUBCARRIERS) : slot_base_q + 6'(slot_subcarrier_q);

  assign chest_read_valid   = feed | weights_read_request;
  assign chest_read_address = feed ? estimate_address : weights_read_address;
  assign weights_read_grant = weights_read_request & ~feed;

  // ---------------------------------------------------------------------------
  // Residual and covariance
  // ---------------------------------------------------------------------------

  logic                        feed_q;
  logic                        feed_first_q;
  logic [RESIDUAL_LATENCY-1:0] first_line_q;
  logic [6:0]                  slot_saturations_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_q       <= 1'b0;
      feed_first_q <= 1'b0;
      first_line_q <= '0;
    end else begin
      feed_q       <= feed;
      feed_first_q <= start & good_start;
      first_line_q <= {first_line_q[RESIDUAL_LATENCY-2:0], feed_first_q & residual_valid};
    end
  end

  // A tone whose second beat is missing is dropped here.
  assign residual_valid   = feed_q & second_beat;
  assign residual_shift   = slot_resid_shift_q;
  assign covariance_first = first_line_q[RESIDUAL_LATENCY-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_saturations_q <= '0;
    end else if (residual_out_valid) begin
      slot_saturations_q <= (covariance_first ? 7'd0 : slot_saturations_q) + 7'(residual_out_saturated);
    end
  end

  // ---------------------------------------------------------------------------
  // Acceptance, inversion and weights
  // ---------------------------------------------------------------------------

  logic [ACCEPT_STAGES-1:0] accept_line_q;
  logic [3:0]               accepted_resid_shift_q;
  logic [15:0]              accepted_load_floor_q;
  logic                     accepted_irc_enable_q;
  logic [2:0]               accepted_chest_entry_q;
  logic [1:0]               accepted_weight_entry_q;
  logic [1:0]               weight_ring_q;
  logic [3:0]               inverting_resid_shift_q;
  logic [2:0]               inverting_chest_entry_q;
  logic [1:0]               inverting_weight_entry_q;
  logic [2:0]               release_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_line_q <= '0;
      weight_ring_q <= '0;
    end else begin
      accept_line_q <= {accept_line_q[ACCEPT_STAGES-2:0], accept};
      if (accept) begin
        weight_ring_q <= weight_ring_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      accepted_resid_shift_q  <= slot_resid_shift_q;
      accepted_load_floor_q   <= slot_load_floor_q;
      accepted_irc_enable_q   <= slot_irc_enable_q;
      accepted_chest_entry_q  <= slot_entry_q;
      accepted_weight_entry_q <= weight_ring_q;
    end
  end

  assign inverter_start      = covariance_out_valid & accept_line_q[HANDOVER_TAP];
  assign inverter_load_floor = accepted_load_floor_q;
  assign inverter_irc_enable = accepted_irc_enable_q;

  always_ff @(posedge clk) begin
    if (inverter_start) begin
      inverting_resid_shift_q  <= accepted_resid_shift_q;
      inverting_chest_entry_q  <= accepted_chest_entry_q;
      inverting_weight_entry_q <= accepted_weight_entry_q;
    end
  end

  assign weights_start        = inverter_done;
  assign weights_resid_shift  = inverting_resid_shift_q;
  assign weights_chest_entry  = inverting_chest_entry_q;
  assign weights_weight_entry = inverting_weight_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_entry_q <= '0;
    end else if (weights_start) begin
      release_entry_q <= inverting_chest_entry_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate entry free list
  // ---------------------------------------------------------------------------

  logic [CHEST_ENTRIES-1:0] allocate_mask;
  logic [CHEST_ENTRIES-1:0] replace_mask;
  logic [CHEST_ENTRIES-1:0] reject_mask;
  logic [CHEST_ENTRIES-1:0] release_mask;

  always_comb begin
    for (int entry = 0; entry < CHEST_ENTRIES; entry++) begin
      allocate_mask[entry] = allocate & (free_entry == 3'(entry));
      replace_mask[entry]  = replace_free & (ready_entry_q == 3'(entry));
      reject_mask[entry]   = reject & slot_has_set_q & (slot_entry_q == 3'(entry));
      release_mask[entry]  = weights_release & (release_entry_q == 3'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_busy_q <= '0;
    end else begin
      entry_busy_q <= (entry_busy_q & ~(replace_mask | reject_mask | release_mask)) | allocate_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // Tone buffer writes
  // ---------------------------------------------------------------------------

  logic       tone_pending_q;
  logic [7:0] tone_pending_address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tone_pointer_q <= '0;
      tone_pending_q <= 1'b0;
    end else begin
      tone_pointer_q <= tone_pointer_q + 8'(present);
      tone_pending_q <= present;
    end
  end

  always_ff @(posedge clk) begin
    tone_pending_address_q <= tone_pointer_q;
  end

  // A tone cut short by a tone_sos in its second beat is never written, and
  // never read, so that buffer accesses stay two cycles apart. Its RB-slot is
  // rejected, so its data are not used.
  assign tone_write_valid   = tone_pending_q & ~present;
  assign tone_write_address = tone_pending_address_q;

  // ---------------------------------------------------------------------------
  // Output delay line
  // ---------------------------------------------------------------------------

  logic [LINE_STAGES-1:0] present_line_q;
  logic [LINE_STAGES-1:0] sos_line_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      present_line_q <= '0;
    end else begin
      present_line_q <= {present_line_q[LINE_STAGES-2:0], present};
    end
  end

  always_ff @(posedge clk) begin
    sos_line_q <= {sos_line_q[LINE_STAGES-2:0], start};
  end

  // ---------------------------------------------------------------------------
  // Accepted RB-slot queue
  // ---------------------------------------------------------------------------

  localparam int QUEUE_DEPTH = WEIGHT_ENTRIES;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  logic [7:0]            queue_address_q [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head_q;
  logic [QUEUE_BITS-1:0] queue_tail_q;
  logic [QUEUE_BITS:0]   queue_count_q;
  logic                  pop;

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_address_q[queue_tail_q] <= slot_first_address_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (accept) begin
        queue_tail_q <= queue_tail_q + QUEUE_BITS'(1);
      end
      if (pop) begin
        queue_head_q <= queue_head_q + QUEUE_BITS'(1);
      end
      queue_count_q <= queue_count_q + (QUEUE_BITS + 1)'(accept) - (QUEUE_BITS + 1)'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Apply reads
  // ---------------------------------------------------------------------------

  logic       read_present;
  logic       read_sos;
  logic [7:0] read_pointer_q;
  logic       head_match;
  logic       read_accepted;
  logic       apply_slot_accepted_q;
  logic [1:0] apply_entry_q;
  logic [3:0] apply_subcarrier_q;
  logic [1:0] read_entry;
  logic [3:0] read_subcarrier;
  logic       apply_valid_q;
  logic       apply_sos_q;
  logic       apply_accepted_q;

  // An RB-slot was accepted when its first tone has the address at the head
  // of the queue.
  assign read_present    = present_line_q[LINE_STAGES-1];
  assign read_sos        = read_present & sos_line_q[LINE_STAGES-1];
  assign head_match      = (queue_count_q != '0) & (queue_address_q[queue_head_q] == read_pointer_q);
  assign pop             = read_sos & head_match;
  assign read_accepted   = read_sos ? head_match : apply_slot_accepted_q;
  assign read_entry      = pop ? apply_entry_q + 2'd1 : apply_entry_q;
  assign read_subcarrier = read_sos ? 4'd0 : apply_subcarrier_q;

  assign tone_read_valid     = read_present & ~present_line_q[LINE_STAGES-2];
  assign tone_read_address   = read_pointer_q;
  assign weight_read_valid   = read_present & read_accepted;
  assign weight_read_address = {read_entry, read_subcarrier};

  // The first accepted RB-slot takes weight entry 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer_q        <= '0;
      apply_slot_accepted_q <= 1'b0;
      apply_entry_q         <= 2'(WEIGHT_ENTRIES - 1);
      apply_subcarrier_q    <= '0;
    end else if (read_present) begin
      read_pointer_q        <= read_pointer_q + 8'd1;
      apply_slot_accepted_q <= read_accepted;
      apply_entry_q         <= read_entry;
      apply_subcarrier_q    <= (read_subcarrier == LAST_SUBCARRIER) ? '0 : read_subcarrier + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_valid_q    <= 1'b0;
      apply_sos_q      <= 1'b0;
      apply_accepted_q <= 1'b0;
    end else begin
      apply_valid_q    <= read_present;
      apply_sos_q      <= read_sos;
      apply_accepted_q <= read_present & read_accepted;
    end
  end

  assign apply_valid    = apply_valid_q;
  assign apply_sos      = apply_sos_q;
  assign apply_accepted = apply_accepted_q;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [6:0] saturation_amount;
  logic [2:0] clamp_amount;

  assign saturation_amount = accept_line_q[SATURATION_TAP] ? slot_saturations_q : 7'd0;
  assign clamp_amount      = inverter_done ? inverter_clamps : 3'd0;

  irc_sequencer_counter #(.AMOUNT_BITS(1)) u_slots (
    .clk    (clk),
    .reset  (reset),
    .clear  (counter_clear),
    .amount (accept),
    .count  (counters[31:0])
  );

  irc_sequencer_counter #(.AMOUNT_BITS(1)) u_tones (
    .clk    (clk),
    .reset  (reset),
    .clear  (counter_clear),
    .amount (present),
    .count  (counters[63:32])
  );

  irc_sequencer_counter #(.AMOUNT_BITS(1)) u_errors (
    .clk    (clk),
    .reset  (reset),
    .clear  (counter_clear),
    .amount (reject),
    .count  (counters[95:64])
  );

  irc_sequencer_counter #(.AMOUNT_BITS(7)) u_resid_sat (
    .clk    (clk),
    .reset  (reset),
    .clear  (counter_clear),
    .amount (saturation_amount),
    .count  (counters[127:96])
  );

  irc_sequencer_counter #(.AMOUNT_BITS(1)) u_out_sat (
    .clk    (clk),
    .reset  (reset),
    .clear  (counter_clear),
    .amount (apply_out_saturated),
    .count  (counters[159:128])
  );

  irc_sequencer_counter #(.AMOUNT_BITS(3)) u_clamps (
    .clk    (clk),
    .reset  (reset),
    .clear  (counter_clear),
    .amount (clamp_amount),
    .count  (counters[191:160])
  );

  // ---------------------------------------------------------------------------
  // Hazard checks
  // ---------------------------------------------------------------------------

  logic       inverting_q;
  logic [7:0] tones_in_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      inverting_q <= 1'b0;
    end else if (inverter_start) begin
      inverting_q <= 1'b1;
    end else if (inverter_done) begin
      inverting_q <= 1'b0;
    end
  end

  assign tones_in_flight = tone_pointer_q - read_pointer_q;

  always @(posedge clk) begin
    if (!reset) begin
      inverter_idle_at_start: assert (!(inverter_start && inverting_q));
      handover_on_time: assert (!accept_line_q[HANDOVER_TAP] || covariance_out_valid);
      entry_allocated_free: assert ((allocate_mask & entry_busy_q) == '0);
      entry_freed_busy: assert (((replace_mask | reject_mask | release_mask) & ~entry_busy_q) == '0);
      entry_freed_once: assert ((replace_mask & reject_mask) == '0 && (replace_mask & release_mask) == '0 && (reject_mask & release_mask) == '0);
      tone_buffer_depth: assert (tones_in_flight <= 8'(TONES_IN_FLIGHT));
      queue_not_full: assert (!accept || queue_count_q != (QUEUE_BITS + 1)'(QUEUE_DEPTH));
    end
  end

endmodule

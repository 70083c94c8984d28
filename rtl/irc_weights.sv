// ============================================================================
// irc_weights.sv : weights, gain and SINR of each subcarrier
// ============================================================================

module irc_weights
  import irc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              start,
  input  logic [287:0]      inverse,
  input  logic signed [7:0] exponent,
  input  logic [3:0]        resid_shift,
  input  logic [2:0]        chest_entry,
  input  logic [1:0]        weight_entry,

  output logic              chest_read_request,
  output logic [5:0]        chest_read_address,
  input  logic              chest_read_grant,
  input  logic [95:0]       chest_read_data,
  output logic              chest_release,

  output logic              weight_write_valid,
  output logic [5:0]        weight_write_address,
  output logic [255:0]      weight_write_data
);

  // ---------------------------------------------------------------------------
  // Sizes and schedule
  // ---------------------------------------------------------------------------

  localparam int PHASES      = 3 * CPT;
  localparam int G_TERMS     = 7;
  localparam int G_SUMS      = 8;
  localparam int G_PRODUCTS  = G_TERMS * G_SUMS;
  localparam int MU_PRODUCTS = 8;
  localparam int MU_LANES    = (MU_PRODUCTS + PHASES - 1) / PHASES;
  localparam int MU_PHASES   = (MU_PRODUCTS + MU_LANES - 1) / MU_LANES;
  localparam int G_LANES     = WEIGHTS_MULTIPLIERS - MU_LANES;
  localparam int G_BITS      = 32;
  localparam int MU_BITS     = 33;

  // Cycles from the first cycle of a subcarrier's slot (T), in engine time.
  // Products of phase p are accumulated at T + p + 2, the sums are joined at
  // T + PHASES + 2 and normalized in three more cycles.
  localparam int G_READY     = PHASES + 6;
  localparam int G_LOAD      = (G_READY - 1) % PHASES;
  localparam int MU_READY    = G_READY + MU_PHASES + 2 + (MU_LANES > 1 ? 1 : 0);
  localparam int FIELDS      = MU_READY + 2;
  localparam int SINR_DONE   = FIELDS + 3;
  localparam int WORD_DONE   = FIELDS + 5;
  localparam int TOKENS      = WORD_DONE + 1;
  localparam int WS_TAP      = (FIELDS - G_READY) / PHASES;
  localparam int G_TAP       = (WORD_DONE + 1 - G_READY) / PHASES;
  localparam int G_DEPTH     = G_TAP + 1;
  localparam int H_DEPTH     = (G_READY + MU_PHASES - 1) / PHASES + 1;

  if (G_LANES * PHASES < G_PRODUCTS) begin : g_lanes_check
    $error("irc_weights: too few multipliers for one subcarrier per 3 x CPT cycles");
  end

  // ---------------------------------------------------------------------------
  // Product tables
  // ---------------------------------------------------------------------------

  // Product n of g is term n % 7 of sum n / 7. Sum j is the in-phase (j even)
  // or quadrature (j odd) part of g for antenna j / 2. Term 0 is the diagonal
  // entry, then two terms for each other antenna b in increasing order, the
  // real part of R(a, b) first.
  function automatic int pair_index(int low, int high);
    return low * (7 - low) / 2 + high - low - 1;
  endfunction

  function automatic int other_antenna(int antenna, int term);
    int position;
    position = (term - 1) / 2;
    return (position >= antenna) ? position + 1 : position;
  endfunction

  function automatic int product_entry(int n);
    int antenna;
    int other;
    antenna = n / G_TERMS / 2;
    if (n % G_TERMS == 0) begin
      return antenna;
    end
    other = other_antenna(antenna, n % G_TERMS);
    if (antenna < other) begin
      return 4 + 2 * pair_index(antenna, other) + (n % G_TERMS - 1) % 2;
    end
    return 4 + 2 * pair_index(other, antenna) + (n % G_TERMS - 1) % 2;
  endfunction

  function automatic int product_component(int n);
    int antenna;
    int part;
    antenna = n / G_TERMS / 2;
    part    = (n / G_TERMS) % 2;
    if (n % G_TERMS == 0) begin
      return 2 * antenna + part;
    end
    return 2 * other_antenna(antenna, n % G_TERMS) + (part ^ ((n % G_TERMS - 1) % 2));
  endfunction

  // Im R(a, b) enters the in-phase sum negated above the diagonal and the
  // quadrature sum negated below it.
  function automatic bit product_negate(int n);
    int antenna;
    int other;
    antenna = n / G_TERMS / 2;
    if (n % G_TERMS == 0 || (n % G_TERMS - 1) % 2 == 0) begin
      return 1'b0;
    end
    other = other_antenna(antenna, n % G_TERMS);
    if ((n / G_TERMS) % 2 == 0) begin
      return antenna < other;
    end
    return antenna > other;
  endfunction

  // Lane m takes products m x PHASES to m x PHASES + PHASES - 1. A segment is
  // a run of products of one sum in one lane.
  function automatic int lane_product(int lane, int phase);
    if (lane * PHASES + phase < G_PRODUCTS) begin
      return lane * PHASES + phase;
    end
    return G_PRODUCTS - 1;
  endfunction

  function automatic bit product_restart(int n);
    return n % PHASES == 0 || n % G_TERMS == 0;
  endfunction

  function automatic int segment_of(int n);
    int count;
    count = -1;
    for (int i = 0; i <= n; i++) begin
      if (product_restart(i)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int segment_first(int segment);
    for (int i = 0; i < G_PRODUCTS; i++) begin
      if (product_restart(i) && segment_of(i) == segment) begin
        return i;
      end
    end
    return G_PRODUCTS;
  endfunction

  localparam int SEGMENTS = segment_of(G_PRODUCTS - 1) + 1;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // The control clock runs while busy. The engine clock also stops when the
  // next subcarrier's estimate has not arrived at a slot boundary, which
  // freezes the whole datapath, so every offset below holds in engine time.
  logic busy_q;
  logic advance;
  logic control_clk;
  logic engine_clk;

  irc_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (busy_q | start | reset),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  irc_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (advance | start | reset),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // ---------------------------------------------------------------------------
  // Engine sequence
  // ---------------------------------------------------------------------------

  logic [PHASES-1:0] phase_q;
  logic [3:0]        next_slot_q;
  logic [TOKENS-1:0] token_q;
  logic              prefetch_valid_q;
  logic              data_valid_q;
  logic              need_estimate;
  logic              consume;

  assign need_estimate = phase_q[PHASES-1] && next_slot_q != 4'(SUBCARRIERS);
  assign advance       = busy_q && !(need_estimate && !prefetch_valid_q && !data_valid_q);
  assign consume       = advance && need_estimate;

  always_ff @(posedge engine_clk) begin
    if (reset || start) begin
      phase_q     <= PHASES'(1) << (PHASES - 1);
      next_slot_q <= '0;
      token_q     <= '0;
    end else begin
      phase_q <= {phase_q[PHASES-2:0], phase_q[PHASES-1]};
      token_q <= {token_q[TOKENS-2:0], need_estimate};
      if (need_estimate) begin
        next_slot_q <= next_slot_q + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate reads
  // ---------------------------------------------------------------------------

  logic        request_q;
  logic [5:0]  chest_address_q;
  logic [3:0]  read_count_q;
  logic [95:0] prefetch_q;
  logic        release_q;
  logic        granted;
  logic        can_issue;

  assign granted   = request_q && chest_read_grant;
  assign can_issue = busy_q && !request_q && read_count_q != 4'(SUBCARRIERS)
                  && !((prefetch_valid_q || data_valid_q) && !consume);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      request_q        <= 1'b0;
      data_valid_q     <= 1'b0;
      prefetch_valid_q <= 1'b0;
      release_q        <= 1'b0;
      read_count_q     <= '0;
      chest_address_q  <= '0;
    end else begin
      request_q    <= start || (request_q && !chest_read_grant) || can_issue;
      data_valid_q <= granted;
      release_q    <= granted && read_count_q == 4'(SUBCARRIERS - 1);

      if (start) begin
        read_count_q    <= '0;
        chest_address_q <= 6'({chest_entry, 3'd0}) + 6'({chest_entry, 2'd0});
      end else if (granted) begin
        read_count_q    <= read_count_q + 4'd1;
        chest_address_q <= chest_address_q + 6'd1;
      end

      if (data_valid_q && !consume) begin
        prefetch_valid_q <= 1'b1;
      end else if (consume) begin
        prefetch_valid_q <= 1'b0;
      end
    end
  end

  // The wide data registers below have clock gates of their own in place of
  // load enables.
  logic prefetch_clk;

  irc_clock_gate u_prefetch_gate (
    .clk       (clk),
    .enable    (data_valid_q && !consume),
    .scan_en   (scan_en),
    .gated_clk (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_q <= chest_read_data;
  end

  assign chest_read_request = request_q;
  assign chest_read_address = chest_address_q;
  assign chest_release      = release_q;

  // ---------------------------------------------------------------------------
  // Estimate chain
  // ---------------------------------------------------------------------------

  // Stage i holds the estimate of the slot i slots back, for the mu products
  // that come two slots after the weight products.
  logic [95:0] estimate_q [H_DEPTH];
  logic        estimate_clk;

  irc_clock_gate u_estimate_gate (
    .clk       (clk),
    .enable    (advance && phase_q[PHASES-1]),
    .scan_en   (scan_en),
    .gated_clk (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (prefetch_valid_q) begin
      estimate_q[0] <= prefetch_q;
    end else begin
      estimate_q[0] <= chest_read_data;
    end
    for (int i = 1; i < H_DEPTH; i++) begin
      estimate_q[i] <= estimate_q[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Weight lanes
  // ---------------------------------------------------------------------------

  logic signed [17:0]       entry [16];
  logic signed [G_BITS-1:0] lane_sum [G_LANES];

  for (genvar n = 0; n < 16; n++) begin : g_entry
    assign entry[n] = inverse[18*n +: 18];
  end

  for (genvar m = 0; m < G_LANES; m++) begin : g_lane
    logic               restart;
    logic               negate;
    logic signed [17:0] coefficient;
    logic signed [11:0] picked;

    always_comb begin
      restart     = 1'b0;
      negate      = 1'b0;
      coefficient = '0;
      picked      = '0;
      for (int p = 0; p < PHASES; p++) begin
        if (m * PHASES + p < G_PRODUCTS && token_q[p]) begin
          restart     = product_restart(lane_product(m, p));
          negate      = product_negate(lane_product(m, p));
          coefficient = entry[product_entry(lane_product(m, p))];
          picked      = estimate_q[0][12*product_component(lane_product(m, p)) +: 12];
        end
      end
    end

    irc_weights_lane #(
      .ACC_BITS (G_BITS)
    ) u_lane (
      .clk         (engine_clk),
      .restart     (restart),
      .coefficient (coefficient),
      .sample      (picked),
      .negate      (negate),
      .accumulator (lane_sum[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Segments
  // ---------------------------------------------------------------------------

  // A segment that ends before its lane's last product is held when the next
  // segment of the lane restarts the accumulator.
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    localparam int FIRST = segment_first(s);
    localparam int LANE  = FIRST / PHASES;
    localparam bit HELD  = s + 1 < SEGMENTS && segment_first(s + 1) / PHASES == LANE;

    logic signed [G_BITS-1:0] value;

    if (HELD) begin : g_held
      localparam int CAPTURE = segment_first(s + 1) % PHASES + 2;

      logic signed [G_BITS-1:0] hold_q;
      logic                     hold_clk;

      irc_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (advance && token_q[CAPTURE]),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        hold_q <= lane_sum[LANE];
      end

      assign value = hold_q;
    end else begin : g_live
      assign value = lane_sum[LANE];
    end
  end

  // ---------------------------------------------------------------------------
  // Sums of g
  // ---------------------------------------------------------------------------

  logic signed [G_BITS-1:0] g_sum_q [G_SUMS];

  for (genvar j = 0; j < G_SUMS; j++) begin : g_join
    localparam int  SEGMENT = segment_of(G_TERMS * j);
    localparam bit  SPLIT   = (G_TERMS * j) / PHASES != (G_TERMS * j + G_TERMS - 1) / PHASES;

    if (SPLIT) begin : g_split
      always_ff @(posedge engine_clk) begin
        g_sum_q[j] <= g_segment[SEGMENT].value + g_segment[SEGMENT + 1].value;
      end
    end else begin : g_whole
      always_ff @(posedge engine_clk) begin
        g_sum_q[j] <= g_segment[SEGMENT].value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Joint shift of g
  // ---------------------------------------------------------------------------

  // magnitudes and their union above bit 16
  logic [30:0]       magnitude [G_SUMS];
  logic [30:0]       magnitude_q [G_SUMS];
  logic [G_SUMS-1:0] negative_q;
  logic [13:0]       high_bits;
  logic [13:0]       high_bits_q;

  always_comb begin
    high_bits = '0;
    for (int j = 0; j < G_SUMS; j++) begin
      if (g_sum_q[j][G_BITS-1]) begin
        magnitude[j] = 31'(-g_sum_q[j]);
      end else begin
        magnitude[j] = 31'(g_sum_q[j]);
      end
      high_bits = high_bits | magnitude[j][30:17];
    end
  end

  always_ff @(posedge engine_clk) begin
    high_bits_q <= high_bits;
    for (int j = 0; j < G_SUMS; j++) begin
      negative_q[j]  <= g_sum_q[j][G_BITS-1];
      magnitude_q[j] <= magnitude[j];
    end
  end

  // weight shift and the shifted magnitudes, one bit above the result
  logic [3:0]        weight_shift;
  logic [3:0]        weight_shift_q;
  logic [17:0]       shifted_q [G_SUMS];
  logic [G_SUMS-1:0] shifted_negative_q;

  always_comb begin
    weight_shift = '0;
    for (int b = 0; b < 14; b++) begin
      if (high_bits_q[b]) begin
        weight_shift = 4'(b + 1);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    weight_shift_q     <= weight_shift;
    shifted_negative_q <= negative_q;
    for (int j = 0; j < G_SUMS; j++) begin
      shifted_q[j] <= 18'({magnitude_q[j], 1'b0} >> weight_shift);
    end
  end

  // rounding, saturation and sign
  logic [17:0]  rounded [G_SUMS];
  logic [143:0] g_next;

  always_comb begin
    for (int j = 0; j < G_SUMS; j++) begin
      rounded[j] = 18'((19'(shifted_q[j]) + 19'd1) >> 1);
      if (shifted_negative_q[j]) begin
        g_next[18*j +: 18] = -rounded[j];
      end else if (rounded[j][17]) begin
        g_next[18*j +: 18] = 18'h1ffff;
      end else begin
        g_next[18*j +: 18] = rounded[j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Weight chain
  // ---------------------------------------------------------------------------

  // Stage 0 feeds the mu products, later stages keep the weights and their
  // shift until the word is written.
  logic [147:0] weights_q [G_DEPTH];
  logic         weights_clk;

  irc_clock_gate u_weights_gate (
    .clk       (clk),
    .enable    (advance && phase_q[G_LOAD]),
    .scan_en   (scan_en),
    .gated_clk (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    weights_q[0] <= {weight_shift_q, g_next};
    for (int i = 1; i < G_DEPTH; i++) begin
      weights_q[i] <= weights_q[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // mu lanes
  // ---------------------------------------------------------------------------

  logic signed [MU_BITS-1:0] mu_lane_sum [MU_LANES];

  for (genvar l = 0; l < MU_LANES; l++) begin : g_mu_lane
    logic               restart;
    logic signed [17:0] coefficient;
    logic signed [11:0] picked;

    always_comb begin
      restart     = 1'b0;
      coefficient = '0;
      picked      = '0;
      for (int q = 0; q < MU_PHASES; q++) begin
        if (l * MU_PHASES + q < MU_PRODUCTS && token_q[G_READY + q]) begin
          restart     = q == 0;
          coefficient = weights_q[0][18*(l * MU_PHASES + q) +: 18];
          picked      = estimate_q[(G_READY + q) / PHASES][12*(l * MU_PHASES + q) +: 12];
        end
      end
    end

    irc_weights_lane #(
      .ACC_BITS (MU_BITS)
    ) u_lane (
      .clk         (engine_clk),
      .restart     (restart),
      .coefficient (coefficient),
      .sample      (picked),
      .negate      (1'b0),
      .accumulator (mu_lane_sum[l])
    );
  end

  logic signed [MU_BITS-1:0] mu;

  if (MU_LANES > 1) begin : g_mu_join
    logic signed [MU_BITS-1:0] mu_q;

    always_ff @(posedge engine_clk) begin
      mu_q <= mu_lane_sum[0] + mu_lane_sum[1];
    end

    assign mu = mu_q;
  end else begin : g_mu_single
    assign mu = mu_lane_sum[0];
  end

  // ---------------------------------------------------------------------------
  // Normalization of mu
  // ---------------------------------------------------------------------------

  logic        mu_zero;
  logic [4:0]  mu_top;
  logic        mu_zero_q;
  logic [4:0]  mu_top_q;
  logic [31:0] mu_value_q;

  assign mu_zero = mu[MU_BITS-1] || mu == '0;

  always_comb begin
    mu_top = '0;
    for (int b = 0; b < 32; b++) begin
      if (mu[b]) begin
        mu_top = 5'(b);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    mu_zero_q  <= mu_zero;
    mu_top_q   <= mu_top;
    mu_value_q <= mu[31:0];
  end

  // The mantissa is mu x 2^(16 - top), rounded. A carry out of the rounding
  // gives exactly 2^17, which is 2^16 with the shift one larger.
  logic [17:0]       aligned;
  logic [17:0]       mantissa_rounded;
  logic [16:0]       mantissa_q;
  logic signed [5:0] gain_shift_next_q;
  logic              zero_next_q;

  assign aligned          = 18'({mu_value_q, 17'd0} >> mu_top_q);
  assign mantissa_rounded = 18'((19'(aligned) + 19'd1) >> 1);

  always_ff @(posedge engine_clk) begin
    zero_next_q <= mu_zero_q;
    if (mantissa_rounded[17]) begin
      mantissa_q        <= 17'h10000;
      gain_shift_next_q <= 6'($signed({1'b0, mu_top_q})) - 6'sd15;
    end else begin
      mantissa_q        <= mantissa_rounded[16:0];
      gain_shift_next_q <= 6'($signed({1'b0, mu_top_q})) - 6'sd16;
    end
  end

  // ---------------------------------------------------------------------------
  // Gain and SINR
  // ---------------------------------------------------------------------------

  logic [16:0]       reciprocal;
  logic signed [7:0] sinr;
  logic signed [9:0] scale_q;

  irc_weights_reciprocal u_reciprocal (
    .clk        (engine_clk),
    .mantissa   (mantissa_q),
    .reciprocal (reciprocal)
  );

  irc_weights_sinr u_sinr (
    .clk          (engine_clk),
    .index        (mantissa_q[15:10]),
    .gain_shift   (gain_shift_next_q),
    .weight_shift (weights_q[WS_TAP][147:144]),
    .scale        (scale_q),
    .sinr         (sinr)
  );

  // ---------------------------------------------------------------------------
  // Word fields
  // ---------------------------------------------------------------------------

  logic              zero_q;
  logic signed [5:0] gain_shift_q;
  logic signed [7:0] sinr_q;
  logic [16:0]       gain_q;

  always_ff @(posedge engine_clk) begin
    if (token_q[FIELDS]) begin
      zero_q <= zero_next_q;
      if (zero_next_q) begin
        gain_shift_q <= '0;
      end else begin
        gain_shift_q <= gain_shift_next_q;
      end
    end

    if (token_q[SINR_DONE]) begin
      if (zero_q) begin
        sinr_q <= -8'sd128;
      end else begin
        sinr_q <= sinr;
      end
    end

    if (zero_q) begin
      gain_q <= '0;
    end else begin
      gain_q <= reciprocal;
    end
  end

  // ---------------------------------------------------------------------------
  // Word writes
  // ---------------------------------------------------------------------------

  logic       write_valid_q;
  logic [3:0] word_count_q;
  logic [1:0] weight_entry_q;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      busy_q         <= 1'b0;
      write_valid_q  <= 1'b0;
      word_count_q   <= '0;
      weight_entry_q <= '0;
    end else begin
      write_valid_q <= token_q[WORD_DONE] && advance;

      if (start) begin
        busy_q         <= 1'b1;
        word_count_q   <= '0;
        weight_entry_q <= weight_entry;
      end else if (write_valid_q) begin
        word_count_q <= word_count_q + 4'd1;
        if (word_count_q == 4'(SUBCARRIERS - 1)) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  // The exponent and RESID_SHIFT terms of the octave are fixed for the RB-slot.
  // The constant 28 is the 16 of the mantissa plus the 12 of the model.
  always_ff @(posedge control_clk) begin
    if (start) begin
      scale_q <= 10'(exponent) - 10'({resid_shift, 1'b0}) + 10'sd28;
    end
  end

  assign weight_write_valid   = write_valid_q;
  assign weight_write_address = {weight_entry_q, word_count_q};
  assign weight_write_data    = {77'd0, zero_q, sinr_q, 8'(gain_shift_q), 1'b0, gain_q,
                                 weights_q[G_TAP][143:0]};

  // ---------------------------------------------------------------------------
  // Hazards
  // ---------------------------------------------------------------------------

  start_while_busy : assert property (@(posedge clk) disable iff (reset) !(start && busy_q));

  estimate_overrun : assert property (@(posedge clk) disable iff (reset)
                                      !(data_valid_q && prefetch_valid_q));

endmodule

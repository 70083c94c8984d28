// ============================================================================
// irc_residual.sv : residual e = r - h s of one tone
// ============================================================================

module irc_residual
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [95:0] in_tone,
  input  logic [95:0] in_estimate,
  input  logic [15:0] in_soft,
  input  logic [3:0]  resid_shift,
  output logic        out_valid,
  output logic [63:0] out_residual,
  output logic        out_saturated
);

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------

  // One lane computes one I or Q component with two multipliers, and the
  // eight components of a tone are spread over CPT groups of LANES.
  localparam int COMPONENTS      = 8;
  localparam int LANES           = RESIDUAL_MULTIPLIERS / 2;
  localparam int DIFFERENCE_BITS = 21;

  // Cycle of group 0 after in_valid. Operand, carry-save product and
  // difference registers follow, and the last group rounds in the cycle
  // before out_valid. At 0 the first group takes the ports directly.
  localparam int START = RESIDUAL_LATENCY - 3 - CPT;

  if (RESIDUAL_MULTIPLIERS % 2 != 0 || LANES * CPT < COMPONENTS) begin : lanes_check
    $error("irc_residual: RESIDUAL_MULTIPLIERS does not cover 16 products in CPT cycles");
  end

  if (START < 0 || CPT < 2) begin : latency_check
    $error("irc_residual: RESIDUAL_LATENCY too short for CPT");
  end

  // scan_en is unused because this unit runs on the ungated clock.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------

  logic [RESIDUAL_LATENCY:1] valid_q;
  logic [RESIDUAL_LATENCY:0] valid_at;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[RESIDUAL_LATENCY-1:1], in_valid};
    end
  end

  assign valid_at = {valid_q, in_valid};

  always_ff @(posedge clk) begin
    if (!reset && in_valid) begin
      assert (!(|valid_q[CPT-1:1]))
      else $error("irc_residual: in_valid closer than CPT cycles");
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic [95:0] tone_q;
  logic [95:0] estimate_q;
  logic [15:0] soft_q;
  logic [3:0]  shift_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tone_q     <= in_tone;
      estimate_q <= in_estimate;
      soft_q     <= in_soft;
      shift_q    <= resid_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Group sources
  // ---------------------------------------------------------------------------

  logic [CPT-1:0] group_active;
  logic [95:0]    group_tone     [CPT];
  logic [95:0]    group_estimate [CPT];
  logic [15:0]    group_soft     [CPT];
  logic [3:0]     group_shift    [CPT];

  for (genvar group = 0; group < CPT; group++) begin : source
    if (START + group == 0) begin : direct
      assign group_active[group]   = in_valid;
      assign group_tone[group]     = in_tone;
      assign group_estimate[group] = in_estimate;
      assign group_soft[group]     = in_soft;
      assign group_shift[group]    = resid_shift;
    end else begin : held
      assign group_active[group]   = valid_at[START+group];
      assign group_tone[group]     = tone_q;
      assign group_estimate[group] = estimate_q;
      assign group_soft[group]     = soft_q;
      assign group_shift[group]    = shift_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes: operand register, carry-save product, difference
  // ---------------------------------------------------------------------------

  // In-phase lanes subtract h_i s_i and add h_q s_q, quadrature lanes
  // subtract h_i s_q and h_q s_i. Both products are radix-4 Booth rows, and
  // a subtracted product flips the sign of every digit. A negative digit
  // adds the inverted multiple, and its +1 sits in the free low bits of the
  // next row.
  function automatic int rows_after(int rows, int levels);
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels(int rows);
    int levels;
    levels = 0;
    while (rows > 2) begin
      rows = 2 * (rows / 3) + rows % 3;
      levels++;
    end
    return levels;
  endfunction

  // Each row carries its sign bit inverted instead of a sign extension, and
  // one constant row takes back the 2^(PARTIAL-1) so added to every row.
  localparam int DIGITS  = 4;
  localparam int PARTIAL = 13;
  localparam int ROWS    = 2 * DIGITS + 2;
  localparam int LEVELS  = tree_levels(ROWS);

  function automatic logic [DIFFERENCE_BITS-1:0] sign_constant();
    logic [DIFFERENCE_BITS-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total += DIFFERENCE_BITS'(2) << (PARTIAL - 1 + 2 * digit);
    end
    return -total;
  endfunction

  localparam logic [DIFFERENCE_BITS-1:0] SIGN_CONSTANT = sign_constant();

  logic [DIFFERENCE_BITS-1:0] difference_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_gen
    logic signed [11:0]         sample;
    logic signed [11:0]         channel   [2];
    logic        [7:0]          symbol    [2];
    logic        [1:0]          negate;
    logic signed [11:0]         sample_q;
    logic signed [11:0]         channel_q [2];
    logic        [7:0]          symbol_q  [2];
    logic        [1:0]          negate_q;
    logic [DIFFERENCE_BITS-1:0] row       [ROWS];
    logic [DIFFERENCE_BITS-1:0] sum_q;
    logic [DIFFERENCE_BITS-1:0] carry_q;

    // operand select
    always_comb begin
      sample     = '0;
      channel[0] = '0;
      channel[1] = '0;
      symbol[0]    = '0;
      symbol[1]    = '0;
      negate     = 2'b01;
      for (int group = 0; group < CPT; group++) begin
        automatic int component = group * LANES + lane;
        automatic int antenna   = component / 2;
        if (component < COMPONENTS && group_active[group]) begin
          channel[0] |= group_estimate[group][24*antenna +: 12];
          channel[1] |= group_estimate[group][24*antenna+12 +: 12];
          if (component % 2 == 0) begin
            sample  |= group_tone[group][24*antenna +: 12];
            symbol[0] |= group_soft[group][7:0];
            symbol[1] |= group_soft[group][15:8];
          end else begin
            sample    |= group_tone[group][24*antenna+12 +: 12];
            symbol[0]   |= group_soft[group][15:8];
            symbol[1]   |= group_soft[group][7:0];
            negate[1] = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      sample_q  <= sample;
      channel_q <= channel;
      symbol_q  <= symbol;
      negate_q  <= negate;
    end

    // Booth rows of both products
    logic [DIGITS-1:0] negative [2];

    for (genvar product = 0; product < 2; product++) begin : multiply
      for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
        logic [2:0]         window;
        logic               one;
        logic               two;
        logic [PARTIAL-1:0] multiple;
        logic [PARTIAL-1:0] signed_multiple;

        if (digit == 0) begin : first
          assign window = {symbol_q[product][1:0], 1'b0};
        end else begin : next
          assign window = symbol_q[product][2*digit+1:2*digit-1];
        end

        assign one                      = window[1] ^ window[0];
        assign two                      = (window == 3'b011) | (window == 3'b100);
        assign negative[product][digit] = window[2] ^ negate_q[product];
        assign multiple                 = ({PARTIAL{one}} & PARTIAL'(channel_q[product]))
                                        | ({PARTIAL{two}} & (PARTIAL'(channel_q[product]) << 1));
        assign signed_multiple          = multiple ^ {PARTIAL{negative[product][digit]}};

        if (digit == 0) begin : first_row
          assign row[product*DIGITS] = DIFFERENCE_BITS'({~signed_multiple[PARTIAL-1], signed_multiple[PARTIAL-2:0]});
        end else begin : next_row
          assign row[product*DIGITS+digit] =
            (DIFFERENCE_BITS'({~signed_multiple[PARTIAL-1], signed_multiple[PARTIAL-2:0]}) << (2 * digit))
            | (DIFFERENCE_BITS'(negative[product][digit-1]) << (2 * digit - 2));
        end
      end
    end

    // Both last +1 corrections have weight 2^6, so they enter as a two-bit sum.
    assign row[ROWS-2] = SIGN_CONSTANT
                       | (DIFFERENCE_BITS'(negative[0][DIGITS-1] & negative[1][DIGITS-1]) << 7)
                       | (DIFFERENCE_BITS'(negative[0][DIGITS-1] ^ negative[1][DIGITS-1]) << 6);
    assign row[ROWS-1] = DIFFERENCE_BITS'(sample_q) << 6;

    // 3:2 compression
    for (genvar level = 0; level <= LEVELS; level++) begin : tree
      localparam int COUNT = rows_after(ROWS, level);

      logic [DIFFERENCE_BITS-1:0] value [COUNT];

      if (level == 0) begin : leaves
        for (genvar index = 0; index < COUNT; index++) begin : leaf
          assign value[index] = row[index];
        end
      end else begin : compress
        localparam int ABOVE  = rows_after(ROWS, level - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : adder
          logic [DIFFERENCE_BITS-1:0] a;
          logic [DIFFERENCE_BITS-1:0] b;
          logic [DIFFERENCE_BITS-1:0] c;

          assign a                = tree[level-1].value[3*group];
          assign b                = tree[level-1].value[3*group+1];
          assign c                = tree[level-1].value[3*group+2];
          assign value[2*group]   = a ^ b ^ c;
          assign value[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar index = 0; index < ABOVE % 3; index++) begin : pass
          assign value[2*GROUPS+index] = tree[level-1].value[3*GROUPS+index];
        end
      end
    end

    always_ff @(posedge clk) begin
      sum_q              <= tree[LEVELS].value[0];
      carry_q            <= tree[LEVELS].value[1];
      difference_q[lane] <= sum_q + carry_q;
    end
  end

  // The shift of a tone is taken with group 0 and moved on two cycles later,
  // before the next tone can replace it, since CPT is at least 2.
  logic [3:0] operand_shift_q;
  logic [3:0] round_shift_q;

  always_ff @(posedge clk) begin
    if (group_active[0]) begin
      operand_shift_q <= group_shift[0];
    end
    if (valid_at[START+2]) begin
      round_shift_q <= operand_shift_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding and saturation
  // ---------------------------------------------------------------------------

  // Rounds half away from zero: the floor is moved up by one when the half
  // bit is set, except for an exact tie of a negative value. The range is
  // checked on the floor, so only a short increment follows the shift.
  function automatic logic [8:0] requantize(logic [DIFFERENCE_BITS-1:0] difference,
                                             logic [3:0]                 shift);
    logic signed [DIFFERENCE_BITS-1:0] value;
    logic signed [DIFFERENCE_BITS-1:0] floor_value;
    logic [DIFFERENCE_BITS-1:0]        half_mask;
    logic                              half;
    logic                              sticky;
    logic                              round_up;
    logic                              in_range;
    logic signed [9:0]                 incremented;

    value       = difference;
    floor_value = value >>> shift;
    half_mask   = (DIFFERENCE_BITS'(1) << shift) >> 1;
    half        = |(value & half_mask);
    sticky      = |(value & (half_mask - 1'b1));
    round_up    = half & (~value[DIFFERENCE_BITS-1] | sticky);
    in_range    = floor_value[DIFFERENCE_BITS-1:8] == '0 || floor_value[DIFFERENCE_BITS-1:8] == '1;
    incremented = floor_value[9:0] + 10'(round_up);

    if (!in_range || incremented < -128) begin
      return {1'b1, floor_value[DIFFERENCE_BITS-1] ? 8'h80 : 8'h7F};
    end
    if (incremented > 127) begin
      return {1'b1, 8'h7F};
    end
    return {1'b0, incremented[7:0]};
  endfunction

  logic [CPT-1:0]   round_active;
  logic [7:0]       lane_residual  [LANES];
  logic [LANES-1:0] lane_saturated;

  for (genvar group = 0; group < CPT; group++) begin : round_group
    assign round_active[group] = valid_q[START+group+3];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : round_gen
    assign {lane_saturated[lane], lane_residual[lane]} = requantize(difference_q[lane], round_shift_q);
  end

  // ---------------------------------------------------------------------------
  // Output register, written one group at a time
  // ---------------------------------------------------------------------------

  logic [63:0] residual_q;
  logic        saturated_q;

  always_ff @(posedge clk) begin
    for (int group = 0; group < CPT; group++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int component = group * LANES + lane;
        if (component < COMPONENTS && round_active[group]) begin
          residual_q[8*component +: 8] <= lane_residual[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      saturated_q <= 1'b0;
    end else if (round_active[0]) begin
      saturated_q <= |lane_saturated;
    end else if (|round_active) begin
      saturated_q <= saturated_q | (|lane_saturated);
    end
  end

  assign out_valid     = valid_q[RESIDUAL_LATENCY];
  assign out_residual  = residual_q;
  assign out_saturated = saturated_q;

endmodule

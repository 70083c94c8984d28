// ============================================================================
// irc_apply.sv : equalized output y = gain x conj(g) r
// ============================================================================

module irc_apply
  import irc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic                     in_accepted,
  input  logic                     in_sos,
  input  logic [95:0]              in_tone,
  input  logic [255:0]             in_weight,
  output logic                     out_valid,
  output logic                     out_sos,
  output logic [2*OUTPUT_BITS-1:0] out_data,
  output logic [SINR_BITS-1:0]     out_sinr,
  output logic                     out_saturated
);

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------

  // Each component (I and Q) has eight products on lanes of its own. Product
  // j of a component runs on lane j / CPT in phase j % CPT.
  localparam int COMPONENT_PRODUCTS = 8;
  localparam int COMPONENT_LANES    = (COMPONENT_PRODUCTS + CPT - 1) / CPT;
  localparam int LANES              = 2 * COMPONENT_LANES;

  // The gain multiplier is not shared with the lanes. Tones may arrive at
  // any spacing of CPT cycles or more, so a lane slot left free by one tone
  // could be needed by the next, and at CPT = 3 this costs one multiplier
  // more than the 18 products alone would need.

  // Stages after in_valid: conj phases 1 to CPT (rows to carry-save), group
  // compression, accumulate, shift, round, gain entry, optional gain operand
  // register, gain rows to carry-save, gain sum and the output round. SPARE
  // fills the latency at low CPT.
  localparam int SHIFT_CYCLE  = CPT + 3;
  localparam int ROUND_CYCLE  = CPT + 4;
  localparam int ENTRY_CYCLE  = CPT + 5;
  localparam int SPARE        = APPLY_LATENCY - 9 - CPT;
  localparam int OUTPUT_CYCLE = APPLY_LATENCY - 1;

  // Tone fields step down a chain of registers, one per CPT cycles, and
  // the register for cycle d is (d - 1) / CPT.
  localparam int HOLDS = (OUTPUT_CYCLE - 1) / CPT;

  if (SPARE < 0 || SPARE > 1 || CPT < 2) begin : latency_check
    $error("irc_apply: APPLY_LATENCY does not match the stages for CPT");
  end

  // ---------------------------------------------------------------------------
  // Product table
  // ---------------------------------------------------------------------------

  // In-phase: g_i r_i and g_q r_q of each antenna. Quadrature: g_i r_q of
  // antennas 0 to 3, then g_q r_i of antennas 0 to 3, subtracted.
  function automatic int weight_offset(int component, int product);
    if (component == 0) begin
      return 36 * (product / 2) + 18 * (product % 2);
    end
    return (product < 4) ? 36 * product : 36 * (product - 4) + 18;
  endfunction

  function automatic int tone_offset(int component, int product);
    if (component == 0) begin
      return 24 * (product / 2) + 12 * (product % 2);
    end
    return (product < 4) ? 24 * product + 12 : 24 * (product - 4);
  endfunction

  function automatic logic [CPT-1:0] negated_phases(int component, int lane);
    logic [CPT-1:0] phases;
    phases = '0;
    for (int phase = 0; phase < CPT; phase++) begin
      phases[phase] = component == 1 && lane * CPT + phase >= 4;
    end
    return phases;
  endfunction

  function automatic logic [CPT-1:0] used_phases(int lane);
    logic [CPT-1:0] phases;
    phases = '0;
    for (int phase = 0; phase < CPT; phase++) begin
      phases[phase] = lane * CPT + phase < COMPONENT_PRODUCTS;
    end
    return phases;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic                       gated_clk;
  logic                       clock_enable;
  logic [OUTPUT_CYCLE:1]      valid_q;
  logic [OUTPUT_CYCLE:0]      valid_at;
  logic                       out_valid_q;

  assign clock_enable = reset | in_valid | (|valid_q) | out_valid_q;

  irc_clock_gate clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_at[OUTPUT_CYCLE-1:0];
    end
  end

  assign valid_at = {valid_q, in_valid};

  always_ff @(posedge clk) begin
    if (!reset && in_valid) begin
      assert (!(|valid_q[CPT-1:1]))
      else $error("irc_apply: in_valid closer than CPT cycles");
    end
  end

  // ---------------------------------------------------------------------------
  // Macro data register
  // ---------------------------------------------------------------------------

  logic [95:0]  tone_q;
  logic [178:0] weight_q;
  logic         accepted_q;
  logic         sos_q;
  logic [76:0]  unused_weight;

  assign unused_weight = in_weight[255:179];

  // The macro data register has a clock gate of its own, which saves a
  // hold multiplexer on each of its 277 bits.
  logic macro_clk;

  irc_clock_gate macro_gate (
    .clk       (clk),
    .enable    (reset | in_valid),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  always_ff @(posedge macro_clk) begin
    tone_q     <= in_tone;
    weight_q   <= in_weight[178:0];
    accepted_q <= in_accepted;
    sos_q      <= in_sos;
  end

  // ---------------------------------------------------------------------------
  // Tone field chain
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                     sos;
    logic                     force_zero;
    logic [SINR_BITS-1:0]     sinr;
    logic [MANTISSA_BITS-1:0] gain;
    logic [5:0]               amount;
  } fields_t;

  // The rounding shift gain_shift + 2 becomes a right shift of the sum
  // moved up by 18 bits, clamped to 0 to 51. Below 0 every nonzero sum
  // saturates and above 51 every sum rounds to zero, as at the limits.
  logic signed [8:0] shift_amount;
  fields_t           fields_next;
  fields_t           hold_q [1:HOLDS];

  always_comb begin
    shift_amount = 9'($signed(weight_q[169:162])) + 9'sd20;
    fields_next.sos        = sos_q;
    fields_next.force_zero = ~accepted_q | weight_q[178];
    fields_next.sinr       = weight_q[177:170];
    fields_next.gain       = weight_q[161:144];
    if (shift_amount < 0) begin
      fields_next.amount = 6'd0;
    end else if (shift_amount > 51) begin
      fields_next.amount = 6'd51;
    end else begin
      fields_next.amount = shift_amount[5:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_at[CPT]) begin
      hold_q[1] <= fields_next;
    end
    for (int hold = 2; hold <= HOLDS; hold++) begin
      if (valid_at[hold*CPT]) begin
        hold_q[hold] <= hold_q[hold-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Conj lanes: operand select
  // ---------------------------------------------------------------------------

  logic signed [MANTISSA_BITS-1:0] lane_weight [LANES];
  logic        [SAMPLE_BITS-1:0]   lane_sample [LANES];
  logic        [LANES-1:0]         lane_negate;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_gen
    localparam int             COMPONENT = lane / COMPONENT_LANES;
    localparam int             LOCAL     = lane % COMPONENT_LANES;
    localparam logic [CPT-1:0] NEGATED   = negated_phases(COMPONENT, LOCAL);
    localparam logic [CPT-1:0] USED      = used_phases(LOCAL);

    always_comb begin
      lane_weight[lane] = '0;
      lane_sample[lane] = '0;
      for (int phase = 0; phase < CPT; phase++) begin
        automatic int product = LOCAL * CPT + phase;
        if (product < COMPONENT_PRODUCTS && valid_at[1+phase]) begin
          lane_weight[lane] |= weight_q[weight_offset(COMPONENT, product) +: MANTISSA_BITS];
          lane_sample[lane] |= tone_q[tone_offset(COMPONENT, product) +: SAMPLE_BITS];
        end
      end
    end

    // An idle lane has zero operands, so a lane with one sign needs no select.
    if (NEGATED == '0) begin : positive
      assign lane_negate[lane] = 1'b0;
    end else if (NEGATED == USED) begin : negative
      assign lane_negate[lane] = 1'b1;
    end else begin : mixed
      assign lane_negate[lane] = |(valid_at[CPT:1] & NEGATED);
    end
  end

  // ---------------------------------------------------------------------------
  // Booth multipliers with carry-save outputs
  // ---------------------------------------------------------------------------

  // Multipliers 0 to LANES - 1 are the conj lanes (18 x 12, rows of 33 bits)
  // and multiplier LANES the gain (18 x 18, rows of 36 bits). Each recodes
  // its second operand in radix 4 and compresses the rows with 3:2 adders.
  // A negative digit adds the inverted multiple, and its +1 sits in the
  // free low bits of the next row. Each row carries its sign bit inverted
  // instead of a sign extension, and one constant row takes back the
  // 2^(PARTIAL-1) so added to every row. The last +1 falls below the
  // constant's lowest set bit, so it shares that row.
  localparam int PARTIAL = MANTISSA_BITS + 1;

  function automatic logic [63:0] sign_constant(int digits);
    logic [63:0] total;
    total = '0;
    for (int digit = 0; digit < digits; digit++) begin
      total += 64'(1) << (PARTIAL - 1 + 2 * digit);
    end
    return -total;
  endfunction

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

  localparam int LANE_BITS = 33;
  localparam int GAIN_BITS = 36;

  logic signed [MANTISSA_BITS-1:0] gain_z;
  logic signed [MANTISSA_BITS-1:0] gain_operand;
  logic [LANE_BITS-1:0]            lane_sum   [LANES];
  logic [LANE_BITS-1:0]            lane_carry [LANES];
  logic [GAIN_BITS-1:0]            gain_sum;
  logic [GAIN_BITS-1:0]            gain_carry;

  for (genvar multiplier = 0; multiplier <= LANES; multiplier++) begin : multiply
    localparam bit GAIN   = multiplier == LANES;
    localparam int BITS   = GAIN ? MANTISSA_BITS : SAMPLE_BITS;
    localparam int WIDTH  = GAIN ? GAIN_BITS : LANE_BITS;
    localparam int DIGITS = BITS / 2;
    localparam int ROWS   = DIGITS + 1;
    localparam int LEVELS = tree_levels(ROWS);

    localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(sign_constant(DIGITS));

    logic signed [MANTISSA_BITS-1:0] multiplicand;
    logic [BITS-1:0]                 recoded;
    logic                            negate;
    logic [DIGITS-1:0]               one;
    logic [DIGITS-1:0]               two;
    logic [DIGITS-1:0]               negative;
    logic [WIDTH-1:0]                row [ROWS];

    if (GAIN) begin : gain_operands
      assign multiplicand = gain_z;
      assign recoded      = gain_operand;
      assign negate       = 1'b0;
    end else begin : lane_operands
      assign multiplicand = lane_weight[multiplier];
      assign recoded      = lane_sample[multiplier];
      assign negate       = lane_negate[multiplier];
    end

    // radix-4 digits
    for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
      logic [2:0]         window;
      logic [PARTIAL-1:0] multiple;
      logic [PARTIAL-1:0] signed_multiple;

      if (digit == 0) begin : first
        assign window = {recoded[1:0], 1'b0};
      end else begin : next
        assign window = recoded[2*digit+1:2*digit-1];
      end

      assign one[digit]      = window[1] ^ window[0];
      assign two[digit]      = (window == 3'b011) | (window == 3'b100);
      assign negative[digit] = window[2] ^ negate;
      assign multiple        = ({PARTIAL{one[digit]}} & PARTIAL'(multiplicand))
                             | ({PARTIAL{two[digit]}} & (PARTIAL'(multiplicand) << 1));
      assign signed_multiple = multiple ^ {PARTIAL{negative[digit]}};

      if (digit == 0) begin : first_row
        assign row[digit] = WIDTH'({~signed_multiple[PARTIAL-1], signed_multiple[PARTIAL-2:0]});
      end else begin : next_row
        assign row[digit] = (WIDTH'({~signed_multiple[PARTIAL-1], signed_multiple[PARTIAL-2:0]}) << (2 * digit))
                          | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
      end
    end

    assign row[DIGITS] = SIGN_CONSTANT | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

    // 3:2 compression
    for (genvar level = 0; level <= LEVELS; level++) begin : tree
      localparam int COUNT = rows_after(ROWS, level);

      logic [WIDTH-1:0] value [COUNT];

      if (level == 0) begin : leaves
        for (genvar index = 0; index < COUNT; index++) begin : leaf
          assign value[index] = row[index];
        end
      end else begin : compress
        localparam int ABOVE  = rows_after(ROWS, level - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : adder
          logic [WIDTH-1:0] a;
          logic [WIDTH-1:0] b;
          logic [WIDTH-1:0] c;

          assign a                  = tree[level-1].value[3*group];
          assign b                  = tree[level-1].value[3*group+1];
          assign c                  = tree[level-1].value[3*group+2];
          assign value[2*group]     = a ^ b ^ c;
          assign value[2*group+1]   = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar index = 0; index < ABOVE % 3; index++) begin : pass
          assign value[2*GROUPS+index] = tree[level-1].value[3*GROUPS+index];
        end
      end
    end

    if (GAIN) begin : gain_result
      assign gain_sum   = tree[LEVELS].value[0];
      assign gain_carry = tree[LEVELS].value[1];
    end else begin : lane_result
      assign lane_sum[multiplier]   = tree[LEVELS].value[0];
      assign lane_carry[multiplier] = tree[LEVELS].value[1];
    end
  end

  logic [LANE_BITS-1:0] lane_sum_q   [LANES];
  logic [LANE_BITS-1:0] lane_carry_q [LANES];

  always_ff @(posedge gated_clk) begin
    lane_sum_q   <= lane_sum;
    lane_carry_q <= lane_carry;
  end

  // ---------------------------------------------------------------------------
  // Group sums and accumulation over the phases
  // ---------------------------------------------------------------------------

  // The lane pairs of one component are compressed to one pair, which is
  // added into the sum in the next cycle. All rows are taken modulo 2^33,
  // the width of the exact sum.
  localparam int GROUP_ROWS   = 2 * COMPONENT_LANES;
  localparam int GROUP_LEVELS = tree_levels(GROUP_ROWS);

  logic [LANE_BITS-1:0] group_sum_q   [2];
  logic [LANE_BITS-1:0] group_carry_q [2];
  logic signed [32:0]   sum_q         [2];

  for (genvar component = 0; component < 2; component++) begin : component_gen
    for (genvar level = 0; level <= GROUP_LEVELS; level++) begin : tree
      localparam int COUNT = rows_after(GROUP_ROWS, level);

      logic [LANE_BITS-1:0] value [COUNT];

      if (level == 0) begin : leaves
        for (genvar local_lane = 0; local_lane < COMPONENT_LANES; local_lane++) begin : leaf
          assign value[2*local_lane]   = lane_sum_q[component*COMPONENT_LANES+local_lane];
          assign value[2*local_lane+1] = lane_carry_q[component*COMPONENT_LANES+local_lane];
        end
      end else begin : compress
        localparam int ABOVE  = rows_after(GROUP_ROWS, level - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : adder
          logic [LANE_BITS-1:0] a;
          logic [LANE_BITS-1:0] b;
          logic [LANE_BITS-1:0] c;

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

    logic signed [32:0] base;

    assign base = valid_at[3] ? '0 : sum_q[component];

    always_ff @(posedge gated_clk) begin
      group_sum_q[component]   <= tree[GROUP_LEVELS].value[0];
      group_carry_q[component] <= tree[GROUP_LEVELS].value[1];
      sum_q[component]         <= base + group_sum_q[component] + group_carry_q[component];
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and round to z, 18 bits
  // ---------------------------------------------------------------------------

  localparam int AMOUNT_HOLD = (SHIFT_CYCLE - 1) / CPT;
  localparam int GAIN_HOLD   = (ROUND_CYCLE - 1) / CPT;
  localparam int OUTPUT_HOLD = (OUTPUT_CYCLE - 1) / CPT;

  logic [17:0]              floor_q    [2];
  logic                     range_q    [2];
  logic                     negative_q [2];
  logic                     half_q     [2];
  logic                     sticky_q   [2];
  logic signed [17:0]       z_q        [2];
  logic                     z_saturated_q [2];
  logic [MANTISSA_BITS-1:0] z_gain_q;

  for (genvar component = 0; component < 2; component++) begin : round_gen
    logic signed [50:0] extended;
    logic signed [50:0] floor_value;
    logic [50:0]        half_mask;
    logic [18:0]        rounded;
    logic               round_up;

    assign extended    = {sum_q[component], 18'd0};
    assign floor_value = extended >>> hold_q[AMOUNT_HOLD].amount;
    assign half_mask   = (51'd1 << hold_q[AMOUNT_HOLD].amount) >> 1;

    always_ff @(posedge gated_clk) begin
      floor_q[component]    <= floor_value[17:0];
      range_q[component]    <= floor_value[50:17] == '0 || floor_value[50:17] == '1;
      negative_q[component] <= sum_q[component][32];
      half_q[component]     <= |(extended & half_mask);
      sticky_q[component]   <= |(extended & (half_mask - 51'd1));
    end

    // Half away from zero: up on the half bit, except at an exact negative tie
    assign round_up = half_q[component] & (~negative_q[component] | sticky_q[component]);
    assign rounded  = {floor_q[component][17], floor_q[component]} + 19'(round_up);

    always_ff @(posedge gated_clk) begin
      if (valid_at[ROUND_CYCLE]) begin
        if (!range_q[component]) begin
          z_q[component]           <= negative_q[component] ? 18'sh20000 : 18'sh1FFFF;
          z_saturated_q[component] <= 1'b1;
        end else if (rounded[18] != rounded[17]) begin
          z_q[component]           <= 18'sh1FFFF;
          z_saturated_q[component] <= 1'b1;
        end else begin
          z_q[component]           <= rounded[17:0];
          z_saturated_q[component] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_at[ROUND_CYCLE]) begin
      z_gain_q <= hold_q[GAIN_HOLD].gain;
    end
  end

  // ---------------------------------------------------------------------------
  // Gain product, z_i then z_q a cycle later
  // ---------------------------------------------------------------------------

  logic signed [17:0] entry_z;
  logic               entry_saturated;
  logic               gain_saturated;

  always_comb begin
    entry_z         = '0;
    entry_saturated = 1'b0;
    if (valid_at[ENTRY_CYCLE]) begin
      entry_z         = z_q[0];
      entry_saturated = z_saturated_q[0];
    end
    if (valid_at[ENTRY_CYCLE+1]) begin
      entry_z         = z_q[1];
      entry_saturated = z_saturated_q[1];
    end
  end

  if (SPARE == 1) begin : operand_register
    always_ff @(posedge gated_clk) begin
      gain_z         <= entry_z;
      gain_operand   <= z_gain_q;
      gain_saturated <= entry_saturated;
    end
  end else begin : operand_direct
    assign gain_z         = entry_z;
    assign gain_operand   = z_gain_q;
    assign gain_saturated = entry_saturated;
  end

  logic [GAIN_BITS-1:0] gain_sum_q;
  logic [GAIN_BITS-1:0] gain_carry_q;
  logic                 gain_saturated_q;
  logic signed [35:0]   scaled_q;
  logic                 scaled_saturated_q;

  always_ff @(posedge gated_clk) begin
    gain_sum_q         <= gain_sum;
    gain_carry_q       <= gain_carry;
    gain_saturated_q   <= gain_saturated;
    scaled_q           <= gain_sum_q + gain_carry_q;
    scaled_saturated_q <= gain_saturated_q;
  end

  // ---------------------------------------------------------------------------
  // Output round to 16 bits
  // ---------------------------------------------------------------------------

  logic [16:0]             scaled_floor;
  logic                    scaled_up;
  logic signed [17:0]      scaled_rounded;
  logic [OUTPUT_BITS-1:0]  y;
  logic                    y_saturated;
  logic [OUTPUT_BITS-1:0]  y_i_q;
  logic                    y_i_saturated_q;

  assign scaled_floor   = scaled_q[35:19];
  assign scaled_up      = scaled_q[18] & (~scaled_q[35] | (|scaled_q[17:0]));
  assign scaled_rounded = {scaled_floor[16], scaled_floor} + 18'(scaled_up);

  always_comb begin
    if (scaled_rounded > 18'sd32767) begin
      y           = 16'h7FFF;
      y_saturated = 1'b1;
    end else if (scaled_rounded < -18'sd32768) begin
      y           = 16'h8000;
      y_saturated = 1'b1;
    end else begin
      y           = scaled_rounded[15:0];
      y_saturated = 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_at[OUTPUT_CYCLE-1]) begin
      y_i_q           <= y;
      y_i_saturated_q <= y_saturated | scaled_saturated_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  logic                     out_sos_q;
  logic [2*OUTPUT_BITS-1:0] result_q;
  logic [SINR_BITS-1:0]     out_sinr_q;
  logic                     out_saturated_q;
  logic                     output_sos;
  logic                     output_zero;
  logic [SINR_BITS-1:0]     output_sinr;
  logic                     output_data;

  assign output_sos  = hold_q[OUTPUT_HOLD].sos;
  assign output_zero = hold_q[OUTPUT_HOLD].force_zero;
  assign output_sinr = hold_q[OUTPUT_HOLD].sinr;
  assign output_data = valid_at[OUTPUT_CYCLE] & ~output_zero;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      out_valid_q     <= 1'b0;
      out_sos_q       <= 1'b0;
      result_q        <= '0;
      out_sinr_q      <= '0;
      out_saturated_q <= 1'b0;
    end else begin
      out_valid_q     <= valid_at[OUTPUT_CYCLE];
      out_sos_q       <= valid_at[OUTPUT_CYCLE] & output_sos;
      result_q        <= output_data ? {y, y_i_q} : '0;
      out_saturated_q <= output_data & (y_saturated | scaled_saturated_q | y_i_saturated_q);
      if (!valid_at[OUTPUT_CYCLE]) begin
        out_sinr_q <= '0;
      end else if (output_zero) begin
        out_sinr_q <= 8'h80;
      end else begin
        out_sinr_q <= output_sinr;
      end
    end
  end

  assign out_valid     = out_valid_q;
  assign out_sos       = out_sos_q;
  assign out_data      = result_q;
  assign out_sinr      = out_sinr_q;
  assign out_saturated = out_saturated_q;

endmodule

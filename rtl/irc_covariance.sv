// ============================================================================
// irc_covariance.sv : residual covariance over one RB-slot
// ============================================================================

module irc_covariance
  import irc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic                         in_first,
  input  logic [4*2*RESIDUAL_BITS-1:0] in_residual,
  output logic                         out_valid,
  output logic [16*SUM_BITS-1:0]       out_sums
);

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------

  // Product k of a tone runs on lane k / CPT in phase k % CPT and goes to
  // accumulator k / 2. The two products of one accumulator are consecutive,
  // so they always fall in different phases.
  localparam int PRODUCTS = 32;
  localparam int TERMS    = 16;
  localparam int LANES    = COVARIANCE_MULTIPLIERS;

  // Cycle of phase 0 after in_valid. Operand, half product, product and
  // accumulate registers follow, and the last phase loads the sums in the
  // cycle before out_valid.
  localparam int START = COVARIANCE_LATENCY - 3 - CPT;

  if (LANES * CPT < PRODUCTS) begin : lanes_check
    $error("irc_covariance: COVARIANCE_MULTIPLIERS does not cover 32 products in CPT cycles");
  end

  if (START < 0 || CPT < 2) begin : latency_check
    $error("irc_covariance: COVARIANCE_LATENCY too short for CPT");
  end

  // ---------------------------------------------------------------------------
  // Product table
  // ---------------------------------------------------------------------------

  // Residual bytes: 2a is e_a in-phase, 2a + 1 quadrature.
  function automatic int pair_first(int pair);
    return (pair < 3) ? 0 : (pair < 5) ? 1 : 2;
  endfunction

  function automatic int pair_second(int pair);
    return (pair < 3) ? pair + 1 : (pair < 5) ? pair - 1 : 3;
  endfunction

  function automatic int operand_x(int product);
    automatic int term   = product / 2;
    automatic int second = product % 2;
    automatic int pair   = (term - 4) / 2;
    if (term < 4) begin
      return 2 * term + second;
    end
    if ((term - 4) % 2 == 0) begin
      return 2 * pair_first(pair) + second;
    end
    return 2 * pair_first(pair) + 1 - second;
  endfunction

  function automatic int operand_y(int product);
    automatic int term   = product / 2;
    automatic int second = product % 2;
    automatic int pair   = (term - 4) / 2;
    if (term < 4) begin
      return 2 * term + second;
    end
    return 2 * pair_second(pair) + second;
  endfunction

  // a_i b_q of an imaginary entry is subtracted
  function automatic bit negated(int product);
    automatic int term = product / 2;
    return term >= 4 && (term - 4) % 2 == 1 && product % 2 == 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic                        gated_clk;
  logic                        clock_enable;
  logic [COVARIANCE_LATENCY-1:1] valid_q;
  logic                        out_valid_q;

  assign clock_enable = reset | in_valid | (|valid_q) | out_valid_q;

  irc_clock_gate clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Tone count and control pipeline
  // ---------------------------------------------------------------------------

  // The count rests at SLOT_TONES outside a slot, so tones before the first
  // in_first and after the 72nd never complete one.
  logic [6:0]                    count_q;
  logic                          tone_last;
  logic [COVARIANCE_LATENCY-1:1] first_q;
  logic [COVARIANCE_LATENCY-1:1] last_q;
  logic [COVARIANCE_LATENCY-1:0] valid_at;
  logic [COVARIANCE_LATENCY-1:0] first_at;
  logic [COVARIANCE_LATENCY-1:0] last_at;

  assign tone_last = in_valid & ~in_first & (count_q == 7'(SLOT_TONES - 1));

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      count_q <= 7'(SLOT_TONES);
    end else if (in_valid) begin
      if (in_first) begin
        count_q <= 7'd1;
      end else if (count_q != 7'(SLOT_TONES)) begin
        count_q <= count_q + 7'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid_q <= '0;
      first_q <= '0;
      last_q  <= '0;
    end else begin
      valid_q <= valid_at[COVARIANCE_LATENCY-2:0];
      first_q <= first_at[COVARIANCE_LATENCY-2:0];
      last_q  <= last_at[COVARIANCE_LATENCY-2:0];
    end
  end

  assign valid_at = {valid_q, in_valid};
  assign first_at = {first_q, in_valid & in_first};
  assign last_at  = {last_q, tone_last};

  always_ff @(posedge clk) begin
    if (!reset && in_valid) begin
      assert (!(|valid_q[CPT-1:1]))
      else $error("irc_covariance: in_valid closer than CPT cycles");
    end
  end

  // ---------------------------------------------------------------------------
  // Input register and phase sources
  // ---------------------------------------------------------------------------

  logic [63:0] residual_in_q;
  logic [63:0] phase_residual [CPT];

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      residual_in_q <= in_residual;
    end
  end

  for (genvar phase = 0; phase < CPT; phase++) begin : source
    if (START + phase == 0) begin : direct
      assign phase_residual[phase] = in_residual;
    end else begin : held
      assign phase_residual[phase] = residual_in_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes: operand register, two-stage 8x8 product
  // ---------------------------------------------------------------------------

  logic signed [15:0] lane_product [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_gen
    logic        [7:0]  operand_x_next;
    logic        [7:0]  operand_y_next;
    logic signed [7:0]  operand_x_q;
    logic signed [7:0]  operand_y_q;
    logic signed [11:0] low_q;
    logic signed [11:0] high_q;

    // operand select
    always_comb begin
      operand_x_next = '0;
      operand_y_next = '0;
      for (int phase = 0; phase < CPT; phase++) begin
        automatic int product = lane * CPT + phase;
        if (product < PRODUCTS && valid_at[START+phase]) begin
          operand_x_next |= phase_residual[phase][8*operand_x(product) +: 8];
          operand_y_next |= phase_residual[phase][8*operand_y(product) +: 8];
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      operand_x_q <= operand_x_next;
      operand_y_q <= operand_y_next;
    end

    // low nibble unsigned, high nibble signed
    always_ff @(posedge gated_clk) begin
      low_q  <= 12'(operand_x_q * $signed({1'b0, operand_y_q[3:0]}));
      high_q <= 12'(operand_x_q * $signed(operand_y_q[7:4]));
    end

    assign lane_product[lane] = (16'(high_q) <<< 4) + 16'(low_q);
  end

  // ---------------------------------------------------------------------------
  // Product registers, one per accumulator
  // ---------------------------------------------------------------------------

  // A subtracted product is stored inverted and its +1 is carried into the
  // accumulate adder, to keep the negation out of the loop.
  logic [TERMS-1:0][15:0] product_q;
  logic [TERMS-1:0]       carry_q;
  logic [TERMS-1:0]       clear_q;

  for (genvar term = 0; term < TERMS; term++) begin : route
    localparam int FIRST        = 2 * term;
    localparam int SECOND       = 2 * term + 1;
    localparam int FIRST_LANE   = FIRST / CPT;
    localparam int SECOND_LANE  = SECOND / CPT;
    localparam int FIRST_PHASE  = FIRST % CPT;
    localparam int SECOND_PHASE = SECOND % CPT;
    localparam int EARLY_PHASE  = (FIRST_PHASE < SECOND_PHASE) ? FIRST_PHASE : SECOND_PHASE;
    localparam bit NEGATED      = negated(SECOND);
    localparam int LANE_LAST    = (FIRST_LANE * CPT + CPT - 1 < PRODUCTS) ? FIRST_LANE * CPT + CPT - 1 : PRODUCTS - 1;
    localparam bit OWN_LANE     = FIRST_LANE == SECOND_LANE && (FIRST_LANE * CPT) / 2 == term
                                  && LANE_LAST / 2 == term;

    logic        second_select;
    logic        invert;
    logic [15:0] product_next;

    assign second_select = valid_at[START+SECOND_PHASE+2];
    assign invert        = NEGATED & second_select;

    // Idle lanes carry zero, so a lane that serves this accumulator alone
    // needs no select.
    if (OWN_LANE) begin : own_lane
      assign product_next = lane_product[FIRST_LANE] ^ {16{invert}};
    end else begin : shared_lanes
      logic first_select;
      assign first_select = valid_at[START+FIRST_PHASE+2];
      assign product_next = ({16{first_select}} & lane_product[FIRST_LANE])
                          | ({16{second_select}} & (lane_product[SECOND_LANE] ^ {16{invert}}));
    end

    always_ff @(posedge gated_clk) begin
      product_q[term] <= product_next;
      carry_q[term]   <= invert;
      clear_q[term]   <= first_at[START+EARLY_PHASE+2];
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  logic [TERMS-1:0][SUM_BITS-1:0] accumulator_q;
  logic [TERMS-1:0][SUM_BITS-1:0] accumulator_next;
  logic [TERMS-1:0][SUM_BITS-1:0] sums_q;

  // The carry enters through an extra low bit of both operands.
  for (genvar term = 0; term < TERMS; term++) begin : accumulate
    logic [SUM_BITS-1:0] base;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SUM_BITS:0]   total;
    /* verilator lint_on UNUSEDSIGNAL */

    assign base  = clear_q[term] ? '0 : accumulator_q[term];
    assign total = {base, 1'b1} + {{(SUM_BITS - 16){product_q[term][15]}}, product_q[term], carry_q[term]};
    assign accumulator_next[term] = total[SUM_BITS:1];
  end

  always_ff @(posedge gated_clk) begin
    accumulator_q <= accumulator_next;
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  // Every accumulator has its final value at the adder output in the last
  // phase, since those that finished earlier add zero in it. The sums have
  // a clock gate of their own, which saves a hold multiplexer on each of
  // their 384 bits.
  logic result_clk;

  irc_clock_gate result_gate (
    .clk       (clk),
    .enable    (reset | last_at[COVARIANCE_LATENCY-1]),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    sums_q <= accumulator_next;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= last_at[COVARIANCE_LATENCY-1];
    end
  end

  assign out_valid = out_valid_q;
  assign out_sums  = sums_q;

endmodule

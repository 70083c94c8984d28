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

  // Cycle of group 0 after in_valid, so that the last group rounds in the
  // cycle before out_valid. At 0 the first group takes the ports directly.
  localparam int START = RESIDUAL_LATENCY - 1 - CPT;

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

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[RESIDUAL_LATENCY-1:1], in_valid};
    end
  end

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
      assign group_active[group]   = valid_q[START+group];
      assign group_tone[group]     = tone_q;
      assign group_estimate[group] = estimate_q;
      assign group_soft[group]     = soft_q;
      assign group_shift[group]    = shift_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes: exact difference (r << 6) - h_i u - h_q v
  // ---------------------------------------------------------------------------

  // In-phase lanes use u = s_i and v = -s_q, quadrature lanes u = s_q and
  // v = s_i, so every lane has the same form. -s_q needs nine bits for -128.
  logic signed [DIFFERENCE_BITS-1:0] difference_q [LANES];
  logic [3:0]                        round_shift_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_gen
    logic signed [11:0] sample;
    logic signed [11:0] channel_i;
    logic signed [11:0] channel_q;
    logic signed [8:0]  soft_u;
    logic signed [8:0]  soft_v;

    always_comb begin
      sample     = '0;
      channel_i  = '0;
      channel_q  = '0;
      soft_u     = '0;
      soft_v     = '0;
      for (int group = 0; group < CPT; group++) begin
        automatic int component = group * LANES + lane;
        automatic int antenna   = component / 2;
        if (component < COMPONENTS && group_active[group]) begin
          channel_i |= group_estimate[group][24*antenna +: 12];
          channel_q |= group_estimate[group][24*antenna+12 +: 12];
          if (component % 2 == 0) begin
            sample |= group_tone[group][24*antenna +: 12];
            soft_u |= 9'($signed(group_soft[group][7:0]));
            soft_v |= -9'($signed(group_soft[group][15:8]));
          end else begin
            sample |= group_tone[group][24*antenna+12 +: 12];
            soft_u |= 9'($signed(group_soft[group][15:8]));
            soft_v |= 9'($signed(group_soft[group][7:0]));
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      difference_q[lane] <= (DIFFERENCE_BITS'(sample) <<< 6)
                            - channel_i * soft_u
                            - channel_q * soft_v;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < CPT; group++) begin
      if (group_active[group]) begin
        round_shift_q <= group_shift[group];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding and saturation
  // ---------------------------------------------------------------------------

  // Rounds half away from zero: the floor is moved up by one when the half
  // bit is set, except for an exact tie of a negative value.
  function automatic logic [8:0] requantize(logic signed [DIFFERENCE_BITS-1:0] value,
                                             logic [3:0] shift);
    logic signed [DIFFERENCE_BITS-1:0] floor_value;
    logic [DIFFERENCE_BITS-1:0]        half_mask;
    logic                              half;
    logic                              sticky;
    logic                              round_up;
    logic signed [DIFFERENCE_BITS-1:0] rounded;
    logic [7:0]                        result;

    floor_value = value >>> shift;
    half_mask   = (DIFFERENCE_BITS'(1) << shift) >> 1;
    half        = |(value & half_mask);
    sticky      = |(value & (half_mask - 1'b1));
    round_up    = half & (~value[DIFFERENCE_BITS-1] | sticky);
    rounded     = floor_value + DIFFERENCE_BITS'(round_up);

    if (rounded > 127) begin
      result = 8'h7F;
    end else if (rounded < -128) begin
      result = 8'h80;
    end else begin
      result = rounded[7:0];
    end
    return {rounded != DIFFERENCE_BITS'($signed(result)), result};
  endfunction

  logic [CPT-1:0]   round_active;
  logic [7:0]       lane_residual  [LANES];
  logic [LANES-1:0] lane_saturated;

  for (genvar group = 0; group < CPT; group++) begin : round_group
    assign round_active[group] = valid_q[START+group+1];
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

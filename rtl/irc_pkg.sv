// ============================================================================
// irc_pkg.sv : sizing parameters and unit latencies
// ============================================================================

package irc_pkg;

  // ---------------------------------------------------------------------------
  // Throughput and latency
  // ---------------------------------------------------------------------------

  localparam int CPT            = 2;
  localparam int LATENCY        = 200 * CPT;
  localparam int SLOT_TONES     = 72;
  localparam int SUBCARRIERS    = 12;
  localparam int SLOT_CYCLES    = SLOT_TONES * CPT;

  // ---------------------------------------------------------------------------
  // Unit latencies, from input valid cycle to output valid cycle
  // ---------------------------------------------------------------------------

  localparam int RESIDUAL_LATENCY   = CPT + 3;
  localparam int COVARIANCE_LATENCY = 6;
  localparam int INVERTER_LATENCY   = 140;
  localparam int APPLY_LATENCY      = 12;

  // Apply reads the tone buffer and the weights this many cycles ahead of the
  // output, one cycle for the macro read and APPLY_LATENCY for the pipeline.
  localparam int APPLY_LEAD         = APPLY_LATENCY + 1;

  // Weight word k must be issued no later than this many cycles after the
  // inverter finishes, plus 3 x CPT cycles for each earlier subcarrier.
  localparam int WEIGHTS_FIRST      = 40;

  // ---------------------------------------------------------------------------
  // Multipliers per unit
  // ---------------------------------------------------------------------------

  localparam int RESIDUAL_PRODUCTS   = 16;
  localparam int COVARIANCE_PRODUCTS = 32;
  localparam int WEIGHTS_PRODUCTS    = 24;
  localparam int APPLY_PRODUCTS      = 18;

  localparam int RESIDUAL_MULTIPLIERS   = (RESIDUAL_PRODUCTS + CPT - 1) / CPT;
  localparam int COVARIANCE_MULTIPLIERS = (COVARIANCE_PRODUCTS + CPT - 1) / CPT;
  localparam int WEIGHTS_MULTIPLIERS    = (WEIGHTS_PRODUCTS + CPT - 1) / CPT;
  // The gain product cannot share a multiplier with conj(g) r, since tones may
  // come at any spacing of CPT cycles or more.
  localparam int APPLY_MULTIPLIERS      = (APPLY_PRODUCTS - 2 + CPT - 1) / CPT + (2 + CPT - 1) / CPT;

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------

  localparam int CHEST_ENTRIES  = 5;
  localparam int WEIGHT_ENTRIES = 4;
  localparam int TONE_WORDS     = 256;

  // ---------------------------------------------------------------------------
  // Formats
  // ---------------------------------------------------------------------------

  localparam int SAMPLE_BITS     = 12;
  localparam int SOFT_BITS       = 8;
  localparam int RESIDUAL_BITS   = 8;
  localparam int SUM_BITS        = 24;
  localparam int MANTISSA_BITS   = 18;
  localparam int EXPONENT_BITS   = 8;
  localparam int OUTPUT_BITS     = 16;
  localparam int SINR_BITS       = 8;

endpackage

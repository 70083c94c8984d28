// ============================================================================
// irc_weights_product.sv : Booth product in carry-save form
// ============================================================================

module irc_weights_product #(
  parameter int COEFFICIENT_BITS = 18,
  parameter int SAMPLE_BITS      = 13,
  parameter int WIDTH            = 32
) (
  input  logic signed [COEFFICIENT_BITS-1:0] coefficient,
  input  logic signed [SAMPLE_BITS-1:0]      sample,
  input  logic                               negate,
  output logic [WIDTH-1:0]                   sum,
  output logic [WIDTH-1:0]                   carry
);

  // sum + carry equals coefficient x sample, negated if asked, modulo
  // 2^WIDTH. The carry-propagate add is left to the next stage, which adds
  // its own operands in the same adder. The negation flips the sign of every
  // Booth digit.

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int DIGITS   = (SAMPLE_BITS + 1) / 2;
  localparam int MULTIPLE = COEFFICIENT_BITS + 1;
  localparam int ROWS     = DIGITS + 1;

  function automatic int rows_after(int levels);
    int rows;
    rows = ROWS;
    for (int k = 0; k < levels; k++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Each row carries its sign bit inverted instead of a sign extension. The
  // constant row takes back 2^(MULTIPLE - 1) of every row.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (MULTIPLE - 1 + 2 * k));
    end
    return total;
  endfunction

  localparam int               LEVELS   = level_count();
  localparam logic [WIDTH-1:0] CONSTANT = sign_constant();

  if (2 * DIGITS - 2 >= MULTIPLE - 1) begin : g_constant_check
    $error("irc_weights_product: the last negate bit overlaps the constant");
  end

  // ---------------------------------------------------------------------------
  // Booth digits
  // ---------------------------------------------------------------------------

  logic [2*DIGITS:0]   window_bits;
  logic [MULTIPLE-1:0] extended;
  logic [DIGITS-1:0]   negative;
  logic [MULTIPLE-1:0] selected [DIGITS];

  assign window_bits = {(2 * DIGITS)'(sample), 1'b0};
  assign extended    = MULTIPLE'(coefficient);

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0]          window;
    logic                one;
    logic                two;
    logic [MULTIPLE-1:0] multiple;

    assign window      = window_bits[2*k +: 3];
    assign one         = window[1] ^ window[0];
    assign two         = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign negative[k] = window[2] ^ negate;

    always_comb begin
      if (one) begin
        multiple = extended;
      end else if (two) begin
        multiple = {extended[MULTIPLE-2:0], 1'b0};
      end else begin
        multiple = '0;
      end
    end

    assign selected[k] = multiple ^ {MULTIPLE{negative[k]}};
  end

  // ---------------------------------------------------------------------------
  // Rows and 3:2 levels
  // ---------------------------------------------------------------------------

  // The +1 of a negated digit goes into the free low bits of the next row,
  // and that of the last digit into the constant row.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_rows
      for (genvar k = 0; k < DIGITS; k++) begin : g_row
        logic [WIDTH-1:0] shifted;

        assign shifted = WIDTH'({~selected[k][MULTIPLE-1], selected[k][MULTIPLE-2:0]}) << (2 * k);

        if (k == 0) begin : g_first
          assign row[k] = shifted;
        end else begin : g_next
          assign row[k] = shifted | (WIDTH'(negative[k-1]) << (2 * k - 2));
        end
      end

      assign row[DIGITS] = CONSTANT | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);

      for (genvar g = 0; g < PREVIOUS / 3; g++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a          = g_level[level-1].row[3*g];
        assign b          = g_level[level-1].row[3*g+1];
        assign c          = g_level[level-1].row[3*g+2];
        assign majority   = (a & b) | (a & c) | (b & c);
        assign row[2*g]   = a ^ b ^ c;
        assign row[2*g+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
        assign row[2*(PREVIOUS/3)+r] = g_level[level-1].row[3*(PREVIOUS/3)+r];
      end
    end
  end

  assign sum   = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule

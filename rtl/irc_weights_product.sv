// ============================================================================
// irc_weights_product.sv : signed product in carry-save form
// ============================================================================

module irc_weights_product #(
  parameter int COEFFICIENT_BITS = 18,
  parameter int SAMPLE_BITS      = 13,
  parameter int WIDTH            = 32
) (
  input  logic signed [COEFFICIENT_BITS-1:0] coefficient,
  input  logic signed [SAMPLE_BITS-1:0]      sample,
  output logic [WIDTH-1:0]                   sum,
  output logic [WIDTH-1:0]                   carry
);

  // sum + carry equals coefficient x sample modulo 2^WIDTH. The carry-
  // propagate add is left to the next stage, which adds its own operands in
  // the same adder.

  // ---------------------------------------------------------------------------
  // Reduction sizes
  // ---------------------------------------------------------------------------

  function automatic int rows_after(int levels);
    int rows;
    rows = SAMPLE_BITS;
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

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] extended;

  assign extended = WIDTH'(coefficient);

  // ---------------------------------------------------------------------------
  // Partial products and 3:2 levels
  // ---------------------------------------------------------------------------

  // The sign bit of the sample weighs -2^(SAMPLE_BITS-1), so its row is the
  // complement of the shifted coefficient, and the +1 that completes the
  // negation goes into bit 0 of row 1, which is always zero.
  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    localparam int COUNT = rows_after(k);

    logic [WIDTH-1:0] row [COUNT];

    if (k == 0) begin : g_rows
      for (genvar i = 0; i < SAMPLE_BITS; i++) begin : g_row
        if (i == SAMPLE_BITS - 1) begin : g_sign
          assign row[i] = sample[i] ? ~(extended << i) : '0;
        end else if (i == 1) begin : g_second
          assign row[i] = (sample[i] ? (extended << i) : '0) | WIDTH'(sample[SAMPLE_BITS-1]);
        end else begin : g_plain
          assign row[i] = sample[i] ? (extended << i) : '0;
        end
      end
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(k - 1);

      for (genvar g = 0; g < PREVIOUS / 3; g++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a            = g_level[k-1].row[3*g];
        assign b            = g_level[k-1].row[3*g+1];
        assign c            = g_level[k-1].row[3*g+2];
        assign majority     = (a & b) | (a & c) | (b & c);
        assign row[2*g]     = a ^ b ^ c;
        assign row[2*g+1]   = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
        assign row[2*(PREVIOUS/3)+r] = g_level[k-1].row[3*(PREVIOUS/3)+r];
      end
    end
  end

  assign sum   = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule

// ============================================================================
// irc_inverter_multiplier.sv : signed Booth product in carry-save form
// ============================================================================

module irc_inverter_multiplier #(
  parameter int MULTIPLICAND_BITS = 18,
  parameter int MULTIPLIER_BITS   = 18,
  parameter int WIDTH             = 36
) (
  input  logic signed [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic signed [MULTIPLIER_BITS-1:0]   multiplier,
  output logic        [WIDTH-1:0]             sum,
  output logic        [WIDTH-1:0]             carry
);

  // sum + carry equals the product modulo 2^WIDTH, so the caller adds the
  // pair once, together with any other terms.

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------

  localparam int DIGITS = (MULTIPLIER_BITS + 1) / 2;
  localparam int ROWS   = DIGITS + 1;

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

  localparam int LEVELS = tree_levels(ROWS);

  // --------------------------------------------------------------------------
  // Radix-4 Booth rows
  // --------------------------------------------------------------------------

  // A negative digit adds the inverted multiple, and the missing ones of all
  // digits form the last row, each at the weight of its digit.
  logic [2*DIGITS:0] extended;
  logic [WIDTH-1:0]  row [ROWS];
  logic [DIGITS-1:0] negative;

  assign extended = {(2*DIGITS)'(multiplier), 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
    logic [2:0]                        window;
    logic                              one;
    logic                              two;
    logic signed [MULTIPLICAND_BITS:0] multiple;

    assign window          = extended[2*digit +: 3];
    assign one             = window[1] ^ window[0];
    assign two             = (window == 3'b011) | (window == 3'b100);
    assign negative[digit] = window[2];
    assign multiple        = ({(MULTIPLICAND_BITS+1){one}} & (MULTIPLICAND_BITS+1)'(multiplicand))
                           | ({(MULTIPLICAND_BITS+1){two}} & ((MULTIPLICAND_BITS+1)'(multiplicand) << 1));
    assign row[digit]      = WIDTH'($signed(multiple ^ {(MULTIPLICAND_BITS+1){window[2]}})) << (2 * digit);
  end

  always_comb begin
    row[DIGITS] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      row[DIGITS][2*digit] = negative[digit];
    end
  end

  // --------------------------------------------------------------------------
  // 3:2 compression
  // --------------------------------------------------------------------------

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

  assign sum   = tree[LEVELS].value[0];
  assign carry = tree[LEVELS].value[1];

endmodule

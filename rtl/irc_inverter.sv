// ============================================================================
// irc_inverter.sv : LDL^H inverse of the loaded covariance
// ============================================================================

module irc_inverter
  import irc_pkg::SLOT_CYCLES;
  import irc_pkg::INVERTER_LATENCY;
  import irc_inverter_program::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               start,
  input  logic [383:0]       sums,
  input  logic [15:0]        load_floor,
  input  logic               irc_enable,

  output logic               done,
  output logic [287:0]       inverse,
  output logic signed [7:0]  exponent,
  output logic [2:0]         clamps
);

  // --------------------------------------------------------------------------
  // Clock gate and step counter
  // --------------------------------------------------------------------------

  localparam int LAST_STEP   = SLOT_CYCLES - 1;
  localparam int OUTPUT_STEP = INVERTER_LATENCY - 1;

  logic       gated_clk;
  logic       busy;
  logic [7:0] step_q;
  logic [7:0] step_next;

  assign busy = step_q != 8'd0;

  irc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy || start || reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_comb begin
    if (start) begin
      step_next = 8'd1;
    end else if (!busy || step_q == 8'(LAST_STEP)) begin
      step_next = 8'd0;
    end else begin
      step_next = step_q + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      step_q <= 8'd0;
    end else begin
      step_q <= step_next;
    end
  end

  // --------------------------------------------------------------------------
  // Control word of the step
  // --------------------------------------------------------------------------

  control_t control_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      control_q <= '0;
    end else begin
      control_q <= control_word(step_next);
    end
  end

  // --------------------------------------------------------------------------
  // Diagonal loading and block shift
  // --------------------------------------------------------------------------

  // The sums stay on the port for the whole inverse, so only the loaded
  // diagonal and the enable are captured.
  logic signed [24:0] diagonal_q [4];
  logic               enable_q;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      for (int a = 0; a < 4; a++) begin
        diagonal_q[a] <= 25'($signed(sums[24*a +: 24])) + 25'(load_floor);
      end
      enable_q <= irc_enable;
    end
  end

  logic signed [24:0] pair_maximum_q [2];
  logic signed [24:0] maximum_q;
  logic [24:0]        magnitude_q;
  logic [4:0]         length_q;
  logic [4:0]         length;

  always_comb begin
    length = 5'd0;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (magnitude_q[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    pair_maximum_q[0] <= diagonal_q[0] > diagonal_q[1] ? diagonal_q[0] : diagonal_q[1];
    pair_maximum_q[1] <= diagonal_q[2] > diagonal_q[3] ? diagonal_q[2] : diagonal_q[3];
    maximum_q         <= pair_maximum_q[0] > pair_maximum_q[1] ? pair_maximum_q[0] : pair_maximum_q[1];
    magnitude_q       <= maximum_q[24] ? 25'(-maximum_q) : 25'(maximum_q);
    length_q          <= length;
  end

  // --------------------------------------------------------------------------
  // Load values in the order of the program
  // --------------------------------------------------------------------------

  // Index 0 to 9: N00 N10 N20 N30 N11 N21 N31 N22 N32 N33. Entry (i, j) below
  // the diagonal is conj(R(j, i)), so its imaginary part is negated.
  logic signed [24:0] load_i;
  logic signed [24:0] load_q;
  logic               load_pair;
  logic [2:0]         pair;
  logic [1:0]         diagonal_index;
  logic signed [23:0] pair_real;
  logic signed [23:0] pair_imaginary;

  always_comb begin
    load_pair      = 1'b1;
    pair           = 3'd0;
    diagonal_index = 2'd0;
    case (control_q.index)
      4'd0:    load_pair = 1'b0;
      4'd1:    pair = 3'd0;
      4'd2:    pair = 3'd1;
      4'd3:    pair = 3'd2;
      4'd4: begin
        load_pair      = 1'b0;
        diagonal_index = 2'd1;
      end
      4'd5:    pair = 3'd3;
      4'd6:    pair = 3'd4;
      4'd7: begin
        load_pair      = 1'b0;
        diagonal_index = 2'd2;
      end
      4'd8:    pair = 3'd5;
      default: begin
        load_pair      = 1'b0;
        diagonal_index = 2'd3;
      end
    endcase
  end

  assign pair_real      = $signed(sums[96 + 48*pair +: 24]);
  assign pair_imaginary = $signed(sums[120 + 48*pair +: 24]);

  always_comb begin
    if (!load_pair) begin
      load_i = diagonal_q[diagonal_index];
      load_q = '0;
    end else if (enable_q) begin
      load_i = 25'(pair_real);
      load_q = -25'(pair_imaginary);
    end else begin
      load_i = '0;
      load_q = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Operand sources
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic signed [17:0] i;
    logic signed [17:0] q;
    logic signed [7:0]  exponent;
  } value_t;

  logic signed [17:0] converted_i_q;
  logic signed [17:0] converted_q_q;
  logic [16:0]        reciprocal_q [4];
  logic signed [7:0]  reciprocal_exponent_q [4];
  value_t             entry_q [ENTRIES];
  value_t             source [SOURCES];

  always_comb begin
    source[SOURCE_ZERO]      = '{i: 18'sd0, q: 18'sd0, exponent: -8'sd128};
    source[SOURCE_ONE]       = '{i: 18'sd65536, q: 18'sd0, exponent: -8'sd16};
    source[SOURCE_CONVERTED] = '{i: converted_i_q, q: converted_q_q, exponent: 8'sd0};
    for (int pivot = 0; pivot < 4; pivot++) begin
      source[SOURCE_INVERSE + pivot] = '{i: $signed({1'b0, reciprocal_q[pivot]}), q: 18'sd0,
                                         exponent: reciprocal_exponent_q[pivot]};
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      source[SOURCE_ENTRY + entry] = entry_q[entry];
    end
  end

  value_t operand_a;
  value_t operand_b;
  value_t operand_c;

  assign operand_a = source[control_q.select_a];
  assign operand_b = source[control_q.select_b];
  assign operand_c = source[control_q.select_c];

  // --------------------------------------------------------------------------
  // Fused multiply-add
  // --------------------------------------------------------------------------

  localparam int TAG_BITS = ENTRY_BITS + 3;

  logic                       result_valid;
  logic [TAG_BITS-1:0]        result_tag;
  logic signed [17:0]         result_i;
  logic signed [17:0]         result_q;
  logic signed [7:0]          result_exponent;
  logic signed [17:0]         held_i;
  logic signed [17:0]         held_q;
  logic signed [7:0]          held_exponent;
  logic                       result_write;
  logic [ENTRY_BITS-1:0]      result_destination;
  logic                       result_pivot;
  logic                       result_track;

  irc_inverter_fma #(
    .TAG_BITS (TAG_BITS)
  ) u_fma (
    .clk             (gated_clk),
    .reset           (reset),
    .issue           (control_q.issue),
    .negate          (control_q.negate),
    .conjugate       (control_q.conjugate),
    .negate_c        (control_q.negate_c),
    .tag             ({control_q.write, control_q.destination, control_q.pivot, control_q.track}),
    .a_i             (operand_a.i),
    .a_q             (operand_a.q),
    .a_exponent      (operand_a.exponent),
    .b_i             (operand_b.i),
    .b_q             (operand_b.q),
    .b_exponent      (operand_b.exponent),
    .c_i             (operand_c.i),
    .c_q             (operand_c.q),
    .c_exponent      (operand_c.exponent),
    .held_i          (held_i),
    .held_q          (held_q),
    .held_exponent   (held_exponent),
    .result_valid    (result_valid),
    .result_tag      (result_tag),
    .result_i        (result_i),
    .result_q        (result_q),
    .result_exponent (result_exponent)
  );

  assign {result_write, result_destination, result_pivot, result_track} = result_tag;

  always_ff @(posedge gated_clk) begin
    if (result_valid && result_write) begin
      entry_q[result_destination] <= '{i: result_i, q: result_q, exponent: result_exponent};
    end
  end

  // --------------------------------------------------------------------------
  // Pivot reciprocals
  // --------------------------------------------------------------------------

  logic               reciprocal_valid;
  logic [1:0]         reciprocal_index;
  logic [16:0]        reciprocal_mantissa;
  logic signed [7:0]  reciprocal_exponent;
  logic               clamped;

  irc_inverter_reciprocal u_reciprocal (
    .clk          (gated_clk),
    .reset        (reset),
    .in_valid     (result_valid && result_pivot),
    .in_index     (result_destination[1:0]),
    .in_mantissa  (result_i),
    .in_exponent  (result_exponent),
    .clamped      (clamped),
    .out_valid    (reciprocal_valid),
    .out_index    (reciprocal_index),
    .out_mantissa (reciprocal_mantissa),
    .out_exponent (reciprocal_exponent)
  );

  always_ff @(posedge gated_clk) begin
    if (reciprocal_valid) begin
      reciprocal_q[reciprocal_index]          <= reciprocal_mantissa;
      reciprocal_exponent_q[reciprocal_index] <= reciprocal_exponent;
    end
  end

  logic [2:0] clamp_count_q;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      clamp_count_q <= 3'd0;
    end else if (clamped) begin
      clamp_count_q <= clamp_count_q + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Largest diagonal exponent of the inverse
  // --------------------------------------------------------------------------

  // R^-1(3,3) is the last reciprocal itself, the other three diagonal entries
  // come from the multiply-add.
  // The three comparisons run side by side, so that the result exponent,
  // late from the multiply-add, meets one comparator before the register.
  logic signed [7:0] top_q;
  logic              result_above;
  logic              reciprocal_above;
  logic              reciprocal_over_result;

  assign result_above           = result_valid && result_track && result_exponent > top_q;
  assign reciprocal_above       = reciprocal_valid && reciprocal_index == 2'd3 && reciprocal_exponent > top_q;
  assign reciprocal_over_result = reciprocal_exponent > result_exponent;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      top_q <= -8'sd128;
    end else if (reciprocal_above && (!result_above || reciprocal_over_result)) begin
      top_q <= reciprocal_exponent;
    end else if (result_above) begin
      top_q <= result_exponent;
    end
  end

  // --------------------------------------------------------------------------
  // Load and block conversion
  // --------------------------------------------------------------------------

  // A block read takes the accumulator port of the multiply-add in its issue
  // slot and is converted one step later, from the operand register.
  logic              block_read_q;
  logic [3:0]        block_position_q;
  logic signed [9:0] block_distance;
  logic [5:0]        block_shift;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      block_read_q <= 1'b0;
    end else begin
      block_read_q <= control_q.convert;
    end
  end

  always_ff @(posedge gated_clk) begin
    block_position_q <= control_q.index;
  end

  assign block_distance = 10'(top_q) - 10'(held_exponent) + 10'sd18;

  always_comb begin
    if (block_distance < 10'sd0) begin
      block_shift = 6'd0;
    end else if (block_distance > 10'sd37) begin
      block_shift = 6'd37;
    end else begin
      block_shift = block_distance[5:0];
    end
  end

  logic               convert_valid;
  logic [4:0]         convert_tag;
  logic signed [17:0] convert_i;
  logic signed [17:0] convert_q;
  logic               convert_block;
  logic [3:0]         convert_position;

  irc_inverter_convert #(
    .TAG_BITS (5)
  ) u_convert (
    .clk       (gated_clk),
    .reset     (reset),
    .in_valid  (control_q.load || block_read_q),
    .in_tag    ({block_read_q, block_position_q}),
    .in_i      (block_read_q ? 25'(held_i) : load_i),
    .in_q      (block_read_q ? 25'(held_q) : load_q),
    .in_shift  (block_read_q ? block_shift : 6'(length_q) + 6'd1),
    .out_valid (convert_valid),
    .out_tag   (convert_tag),
    .out_i     (convert_i),
    .out_q     (convert_q)
  );

  assign {convert_block, convert_position} = convert_tag;

  always_ff @(posedge gated_clk) begin
    if (convert_valid && !convert_block) begin
      converted_i_q <= convert_i;
      converted_q_q <= convert_q;
    end
  end

  // Positions 0 to 3 are the real diagonal, 4 to 9 the pairs in port order.
  // The program issues no position above 9. The pair addresses are four
  // bits wide and the pair writes stop at position 9, so that no write can
  // leave the array or alias onto a lower entry.
  logic signed [17:0] block_q [16];
  logic [3:0]         pair_real_address;
  logic [3:0]         pair_imaginary_address;

  assign pair_real_address      = {convert_position[2:0], 1'b0} - 4'd4;
  assign pair_imaginary_address = {convert_position[2:0], 1'b1} - 4'd4;

  always_ff @(posedge gated_clk) begin
    if (convert_valid && convert_block) begin
      if (convert_position < 4'd4) begin
        block_q[convert_position] <= convert_i;
      end else if (convert_position <= 4'd9) begin
        block_q[pair_real_address]      <= convert_i;
        block_q[pair_imaginary_address] <= convert_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  logic               done_q;
  logic [287:0]       inverse_q;
  logic signed [7:0]  exponent_q;
  logic [2:0]         clamps_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      done_q <= 1'b0;
    end else begin
      done_q <= step_q == 8'(OUTPUT_STEP);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step_q == 8'(OUTPUT_STEP)) begin
      for (int entry = 0; entry < 16; entry++) begin
        inverse_q[18*entry +: 18] <= block_q[entry];
      end
      exponent_q <= top_q - 8'(length_q) + 8'sd17;
      clamps_q   <= clamp_count_q;
    end
  end

  assign done     = done_q;
  assign inverse  = inverse_q;
  assign exponent = exponent_q;
  assign clamps   = clamps_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      start_spacing: assert (!(start && busy));
      converter_shared: assert (!(control_q.load && block_read_q));
      port_shared: assert (!(control_q.issue && control_q.convert));
      latency_budget: assert (OUTPUT_STEP >= PROGRAM_LENGTH && LAST_STEP >= OUTPUT_STEP);
    end
  end

endmodule

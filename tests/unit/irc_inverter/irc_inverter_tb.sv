// ============================================================================
// irc_inverter_tb.sv : bit-exact testbench of irc_inverter
// ============================================================================

module irc_inverter_tb;

  import irc_pkg::*;

  localparam int CATEGORIES = 9;

  logic               clk;
  logic               reset;
  logic               scan_en;
  logic               start;
  logic [383:0]       sums;
  logic [15:0]        load_floor;
  logic               irc_enable;
  logic               done;
  logic [287:0]       inverse;
  logic signed [7:0]  exponent;
  logic [2:0]         clamps;

  irc_inverter dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .start      (start),
    .sums       (sums),
    .load_floor (load_floor),
    .irc_enable (irc_enable),
    .done       (done),
    .inverse    (inverse),
    .exponent   (exponent),
    .clamps     (clamps)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Block write positions
  // --------------------------------------------------------------------------

  // The inverter drops a block write above position 9 without a trace in
  // its outputs' format, so such a write is caught here, on the clock and
  // enable of the write itself.
  int         block_writes;
  logic [9:0] positions_written;

  initial begin
    block_writes      = 0;
    positions_written = '0;
  end

  always @(posedge dut.gated_clk) begin
    if (dut.convert_valid && dut.convert_block) begin
      block_position: assert (dut.convert_position <= 4'd9)
        else $error("block write at position %0d, above 9", dut.convert_position);
      if (dut.convert_position <= 4'd9) begin
        positions_written[dut.convert_position] <= 1'b1;
      end
      block_writes <= block_writes + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Vector loop
  // --------------------------------------------------------------------------

  int           file;
  int           fields;
  int           category;
  int           renormalized;
  logic [383:0] vector_sums;
  logic [15:0]  vector_floor;
  logic [3:0]   vector_enable;
  logic [287:0] expected_inverse;
  logic [7:0]   expected_exponent;
  logic [3:0]   expected_clamps;
  int           cases;
  int           errors;
  int           timing_errors;
  int           checked [CATEGORIES];
  int           failed [CATEGORIES];
  int           gap;
  int           start_gap;
  string        path;
  logic [287:0] held_inverse;
  logic [7:0]   held_exponent;
  logic [2:0]   held_clamps;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=<file>");
    end
    start_gap = SLOT_CYCLES;
    void'($value$plusargs("start_gap=%d", start_gap));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int index = 0; index < CATEGORIES; index++) begin
      checked[index] = 0;
      failed[index]  = 0;
    end
    cases         = 0;
    errors        = 0;
    timing_errors = 0;
    scan_en       = 1'b0;
    start         = 1'b0;
    sums          = '0;
    load_floor    = '0;
    irc_enable    = 1'b0;
    reset         = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);
    if (done !== 1'b0) begin
      $display("ERROR: done is not low after reset");
      errors++;
    end
    held_inverse  = inverse;
    held_exponent = exponent;
    held_clamps   = clamps;

    // reset in the middle of an inverse, then the same vectors from the start
    fields = $fscanf(file, "%d %d %h %h %h %h %h %h\n", category, renormalized, vector_sums,
                     vector_floor, vector_enable, expected_inverse, expected_exponent, expected_clamps);
    if (fields != 8) begin
      $fatal(1, "no vectors read from %s", path);
    end
    start      = 1'b1;
    sums       = vector_sums;
    load_floor = vector_floor;
    irc_enable = vector_enable[0];
    @(negedge clk);
    start = 1'b0;
    repeat (60) @(negedge clk);
    reset = 1'b1;
    repeat (2) @(negedge clk);
    reset = 1'b0;
    repeat (SLOT_CYCLES) begin
      @(negedge clk);
      if (done !== 1'b0) begin
        $display("ERROR: done after a reset in the middle of an inverse");
        timing_errors++;
      end
    end
    void'($rewind(file));

    forever begin
      fields = $fscanf(file, "%d %d %h %h %h %h %h %h\n", category, renormalized, vector_sums,
                       vector_floor, vector_enable, expected_inverse, expected_exponent, expected_clamps);
      if (fields != 8) begin
        break;
      end
      start      = 1'b1;
      sums       = vector_sums;
      load_floor = vector_floor;
      irc_enable = vector_enable[0];
      gap        = start_gap + (($urandom % 8 == 0) ? int'($urandom % 12) : 0);
      for (int cycle = 1; cycle < gap; cycle++) begin
        @(negedge clk);
        start      = 1'b0;
        load_floor = 16'($urandom);
        irc_enable = 1'($urandom);
        if (done !== (cycle == INVERTER_LATENCY)) begin
          if (timing_errors < 10) begin
            $display("ERROR: case %0d: done is %b in cycle %0d after start", cases, done, cycle);
          end
          timing_errors++;
        end
        if (cycle == INVERTER_LATENCY) begin
          checked[category]++;
          if (inverse !== expected_inverse || exponent !== expected_exponent ||
              clamps !== expected_clamps[2:0]) begin
            failed[category]++;
            if (errors < 10) begin
              $display("ERROR: case %0d (category %0d): inverse %h exponent %h clamps %0d, expected %h %h %0d",
                     cases, category, inverse, exponent, clamps, expected_inverse,
                     expected_exponent, expected_clamps);
            end
            errors++;
          end
          held_inverse  = inverse;
          held_exponent = exponent;
          held_clamps   = clamps;
        end else if (inverse !== held_inverse || exponent !== held_exponent || clamps !== held_clamps) begin
          if (timing_errors < 10) begin
            $display("ERROR: case %0d: outputs changed in cycle %0d after start", cases, cycle);
          end
          timing_errors++;
        end
      end
      @(negedge clk);
      cases++;
    end
    $fclose(file);

    for (int index = 0; index < CATEGORIES; index++) begin
      $display("category %0d: %0d checked, %0d failed", index, checked[index], failed[index]);
    end
    if (cases == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
    if (positions_written != '1) begin
      $fatal(1, "FAIL: block writes reached positions %b only", positions_written);
    end
    $display("block writes: %0d, every one at a position from 0 to 9", block_writes);
    if (errors != 0 || timing_errors != 0) begin
      $fatal(1, "FAIL: %0d of %0d cases differ, %0d timing errors", errors, cases, timing_errors);
    end
    $display("PASS: %0d cases bit-exact, done after %0d cycles", cases, INVERTER_LATENCY);
    $finish;
  end

endmodule

// ============================================================================
// tb_irc_covariance.sv : irc_covariance against model vectors
// ============================================================================

module tb_irc_covariance;

  import irc_pkg::*;

  logic         clk;
  logic         reset;
  logic         in_valid;
  logic         in_first;
  logic [63:0]  in_residual;
  logic         out_valid;
  logic [383:0] out_sums;

  irc_covariance dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_residual (in_residual),
    .out_valid   (out_valid),
    .out_sums    (out_sums)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Vector replay
  // ---------------------------------------------------------------------------

  // Inputs of cycle n are driven and outputs of cycle n checked at its
  // falling edge. out_valid is compared in every cycle, and out_sums in
  // every cycle in which the vectors know it, to check that it is held.
  initial begin
    string        path;
    int           file;
    int           cycles;
    int           outputs;
    int           compared;
    int           held;
    int           errors;
    int           fields;
    logic         line_reset;
    logic         expect_valid;
    logic         expect_known;
    logic [383:0] expect_sums;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    if ($fscanf(file, "%d %d\n", cycles, outputs) != 2 || cycles == 0) begin
      $fatal(1, "bad header in %s", path);
    end

    compared = 0;
    held     = 0;
    errors   = 0;
    reset    = 1'b1;
    in_valid = 1'b0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      fields = $fscanf(file, "%h %h %h %h %h %h %h\n", line_reset, in_valid, in_first, in_residual,
                       expect_valid, expect_known, expect_sums);
      if (fields != 7) begin
        $fatal(1, "short vector file at cycle %0d", cycle);
      end
      reset = line_reset;

      if (out_valid !== expect_valid) begin
        errors++;
        $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expect_valid);
      end
      if (expect_valid) begin
        compared++;
      end else if (expect_known) begin
        held++;
      end
      if (expect_known && out_sums !== expect_sums) begin
        errors++;
        $display("cycle %0d: sums %h\n  expected %h", cycle, out_sums, expect_sums);
      end
    end

    $display("irc_covariance CPT=%0d: %0d cycles, %0d results compared, %0d held cycles, %0d errors",
             CPT, cycles, compared, held, errors);
    if (compared != outputs || compared == 0) begin
      $fatal(1, "compared %0d results, vectors hold %0d", compared, outputs);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule

// ============================================================================
// tb_irc_residual.sv : irc_residual against model vectors
// ============================================================================

module tb_irc_residual;

  import irc_pkg::*;

  logic        clk;
  logic        reset;
  logic        in_valid;
  logic [95:0] in_tone;
  logic [95:0] in_estimate;
  logic [15:0] in_soft;
  logic [3:0]  resid_shift;
  logic        out_valid;
  logic [63:0] out_residual;
  logic        out_saturated;

  irc_residual dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_tone       (in_tone),
    .in_estimate   (in_estimate),
    .in_soft       (in_soft),
    .resid_shift   (resid_shift),
    .out_valid     (out_valid),
    .out_residual  (out_residual),
    .out_saturated (out_saturated)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Vector replay
  // ---------------------------------------------------------------------------

  // Inputs of cycle n are driven and outputs of cycle n checked at its
  // falling edge. Every cycle is compared, valid or not.
  initial begin
    string       path;
    int          file;
    int          cycles;
    int          outputs;
    int          compared;
    int          errors;
    int          fields;
    logic        line_reset;
    logic        expect_valid;
    logic [63:0] expect_residual;
    logic        expect_saturated;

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
    errors   = 0;
    reset    = 1'b1;
    in_valid = 1'b0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h\n", line_reset, in_valid, in_tone,
                       in_estimate, in_soft, resid_shift, expect_valid, expect_residual,
                       expect_saturated);
      if (fields != 9) begin
        $fatal(1, "short vector file at cycle %0d", cycle);
      end
      reset = line_reset;

      if (out_valid !== expect_valid) begin
        errors++;
        $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expect_valid);
      end else if (expect_valid) begin
        compared++;
        if (out_residual !== expect_residual || out_saturated !== expect_saturated) begin
          errors++;
          $display("cycle %0d: residual %h sat %b, expected %h sat %b", cycle, out_residual,
                   out_saturated, expect_residual, expect_saturated);
        end
      end
    end

    $display("irc_residual CPT=%0d: %0d cycles, %0d tones compared, %0d errors", CPT, cycles,
             compared, errors);
    if (compared != outputs || compared == 0) begin
      $fatal(1, "compared %0d tones, vectors hold %0d", compared, outputs);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule

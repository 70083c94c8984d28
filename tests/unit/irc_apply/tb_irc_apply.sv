// ============================================================================
// tb_irc_apply.sv : irc_apply against model vectors
// ============================================================================

module tb_irc_apply;

  import irc_pkg::*;

  logic         clk;
  logic         reset;
  logic         in_valid;
  logic         in_accepted;
  logic         in_sos;
  logic [95:0]  in_tone;
  logic [255:0] in_weight;
  logic         out_valid;
  logic         out_sos;
  logic [31:0]  out_data;
  logic [7:0]   out_sinr;
  logic         out_saturated;

  irc_apply dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_accepted   (in_accepted),
    .in_sos        (in_sos),
    .in_tone       (in_tone),
    .in_weight     (in_weight),
    .out_valid     (out_valid),
    .out_sos       (out_sos),
    .out_data      (out_data),
    .out_sinr      (out_sinr),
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
  // falling edge. Every output is compared in every cycle, since all of
  // them must be zero without out_valid.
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
    logic        expect_sos;
    logic [31:0] expect_data;
    logic [7:0]  expect_sinr;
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
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", line_reset, in_valid,
                       in_accepted, in_sos, in_tone, in_weight, expect_valid, expect_sos,
                       expect_data, expect_sinr, expect_saturated);
      if (fields != 11) begin
        $fatal(1, "short vector file at cycle %0d", cycle);
      end
      reset = line_reset;

      if (expect_valid) begin
        compared++;
      end
      if (out_valid !== expect_valid || out_sos !== expect_sos || out_data !== expect_data
          || out_sinr !== expect_sinr || out_saturated !== expect_saturated) begin
        errors++;
        $display("cycle %0d: valid %b sos %b data %h sinr %h sat %b, expected %b %b %h %h %b",
                 cycle, out_valid, out_sos, out_data, out_sinr, out_saturated, expect_valid,
                 expect_sos, expect_data, expect_sinr, expect_saturated);
      end
    end

    $display("irc_apply CPT=%0d: %0d cycles, %0d tones compared, %0d errors", CPT, cycles,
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

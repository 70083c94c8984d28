// ============================================================================
// scan_shift_tb.sv : scan shift bench of the saker_irc netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk  = 1'b0;
  logic        hclk = 1'b0;
  logic [15:0] clk_in  = '0;
  logic [15:0] hclk_in = '0;
  logic [15:0] hclk_chains;
  wire  [15:0] scan_out;

  logic [15:0] pattern [0:8191];
  int          cycles;
  int          log;
  bit          clk_done  = 1'b0;
  bit          hclk_done = 1'b0;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  saker_irc dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .chest_valid (1'b0),
    .chest_sos   (1'b0),
    .chest_data  (48'd0),
    .tone_valid  (1'b0),
    .tone_sos    (1'b0),
    .tone_data   (48'd0),
    .soft_valid  (1'b0),
    .soft_data   (16'd0),
    .eq_valid    (),
    .eq_sos      (),
    .eq_data     (),
    .eq_sinr     (),
    .hclk        (hclk),
    .hresetn     (1'b1),
    .hsel        (1'b0),
    .haddr       (12'd0),
    .htrans      (2'd0),
    .hwrite      (1'b0),
    .hsize       (3'd0),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hrdata      (),
    .hreadyout   (),
    .hresp       (),
    .scan_en     (1'b1),
    .scan_in     ((clk_in & ~hclk_chains) | (hclk_in & hclk_chains)),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Setup
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("hclk_chains=%h", hclk_chains)) begin
      $display("SCAN BENCH ERROR: +cycles and +hclk_chains are required");
      $finish;
    end
    $readmemh("pattern.hex", pattern);
    log = $fopen("scan_out.log", "w");
  end

  // --------------------------------------------------------------------------
  // Shift on clk and hclk
  // --------------------------------------------------------------------------

  // The two clocks run at unrelated periods, so a chain that crosses domains
  // loses its alignment with the pattern.
  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk_in = pattern[cycle];
      #5 $fdisplay(log, "clk %0d %b", cycle, scan_out);
      clk = 1'b1;
      #5 clk = 1'b0;
    end
    clk_done = 1'b1;
  end

  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      hclk_in = pattern[cycle];
      #7 $fdisplay(log, "hclk %0d %b", cycle, scan_out);
      hclk = 1'b1;
      #7 hclk = 1'b0;
    end
    hclk_done = 1'b1;
  end

  initial begin
    wait (clk_done && hclk_done);
    $fclose(log);
    $display("SCAN BENCH DONE");
    $finish;
  end

endmodule

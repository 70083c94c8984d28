// ============================================================================
// four_state_tb.sv : unknown-value check of irc_regs after reset
// ============================================================================

`timescale 1ps/1ps

module four_state_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         core_reset = 1'bx;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = 'x;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 'x;
  logic [2:0]   hsize = 'x;
  logic [31:0]  hwdata = 'x;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         config_valid;
  logic [21:0]  config_word;
  logic         counter_clear;
  logic [191:0] counters = 'x;
  int           errors = 0;

  always #444 clk = ~clk;
  always #2000 hclk = ~hclk;

  irc_regs dut (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .clk           (clk),
    .core_reset    (core_reset),
    .config_valid  (config_valid),
    .config_word   (config_word),
    .counter_clear (counter_clear),
    .counters      (counters)
  );

  // Outputs are checked on every edge once both resets have been applied.
  bit checking = 1'b0;

  always @(negedge hclk) begin
    if (checking && ($isunknown(hrdata) || $isunknown(hreadyout) || $isunknown(hresp))) begin
      errors++;
      $display("ERROR %0t ps: unknown AHB output", $time);
    end
  end

  always @(negedge clk) begin
    if (checking && ($isunknown(config_valid) || $isunknown(config_word) || $isunknown(counter_clear))) begin
      errors++;
      $display("ERROR %0t ps: unknown core output", $time);
    end
  end

  initial begin
    #3000 core_reset = 1'b1;
    #(40 * 889) checking = 1'b1;
    @(posedge clk) core_reset <= 1'b0;
    repeat (6) @(posedge hclk);
    #1000 hresetn = 1'b1;

    // Counters defined from here on, as the sequencer resets them
    counters = '0;

    // Write LOAD_FLOOR, then read it and a counter
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 12'h00C;
    @(posedge hclk) #1000;
    hwdata = 32'h0000_0123;
    hwrite = 1'b0;
    haddr = 12'h00C;
    @(posedge hclk) #1000;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (40) @(posedge hclk);
    if (config_word !== {16'h0123, 4'd6, 2'b10}) begin
      errors++;
      $display("ERROR: configuration %h", config_word);
    end
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

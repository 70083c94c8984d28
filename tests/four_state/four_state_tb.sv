// ============================================================================
// four_state_tb.sv : unknown-value check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        chest_valid = 1'b0;
  logic        chest_sos = 1'b0;
  logic [47:0] chest_data = '0;
  logic        tone_valid = 1'b0;
  logic        tone_sos = 1'b0;
  logic [47:0] tone_data = '0;
  logic        soft_valid = 1'b0;
  logic [15:0] soft_data = '0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire         eq_valid;
  wire         eq_sos;
  wire  [31:0] eq_data;
  wire  [7:0]  eq_sinr;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [15:0] scan_out;

  always #0.4445 clk = ~clk;
  always #2.0 hclk = ~hclk;

  saker_irc dut (.*);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [11:0] read_address;
  int  failures = 0;
  bit  checking = 1'b0;
  bit  reading = 1'b0;

  always @(posedge clk) begin
    if (checking && ($isunknown(eq_valid) || $isunknown(eq_sos))) begin
      failures++;
      if (failures < 10)
        $display("four-state: unknown core output at %0t: eq_valid=%b eq_sos=%b", $time, eq_valid, eq_sos);
    end
  end

  always @(posedge hclk) begin
    if (checking && ($isunknown(hreadyout) || $isunknown(hresp))) begin
      failures++;
      if (failures < 10)
        $display("four-state: unknown bus output at %0t: hreadyout=%b hresp=%b", $time, hreadyout, hresp);
    end
    if (reading && hreadyout && $isunknown(hrdata)) begin
      failures++;
      if (failures < 10)
        $display("four-state: unknown read data at %0t from 0x%03h: %h", $time, read_address, hrdata);
    end
  end

  // ---------------------------------------------------------------------------
  // Bus access
  // ---------------------------------------------------------------------------

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    hsel   <= 1'b1;
    haddr  <= address;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    hsel   <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= data;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
  endtask

  task automatic bus_read(input logic [11:0] address);
    @(posedge hclk);
    hsel   <= 1'b1;
    haddr  <= address;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    read_address <= address;
    @(posedge hclk);
    hsel   <= 1'b0;
    htrans <= 2'b00;
    reading <= 1'b1;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    reading <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    repeat (40) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (4) @(posedge clk);
    checking <= 1'b1;

    // registers after reset
    for (int address = 0; address <= 'h34; address += 4)
      bus_read(address[11:0]);

    // one estimate set and one RB-slot into unwritten memories
    bus_write(12'h004, 32'h0000_0003);
    repeat (200) @(posedge clk);
    @(posedge clk);
    for (int beat = 0; beat < 24; beat++) begin
      chest_valid <= 1'b1;
      chest_sos   <= (beat == 0);
      chest_data  <= {24{2'b01}} ^ beat;
      @(posedge clk);
    end
    chest_valid <= 1'b0;
    chest_sos   <= 1'b0;
    repeat (10) @(posedge clk);
    for (int tone = 0; tone < 72; tone++) begin
      tone_valid <= 1'b1;
      tone_sos   <= (tone == 0);
      tone_data  <= {4{12'h123}} ^ tone;
      soft_valid <= 1'b1;
      soft_data  <= 16'h2020;
      @(posedge clk);
      tone_sos   <= 1'b0;
      soft_valid <= 1'b0;
      tone_data  <= {4{12'h321}} ^ tone;
      @(posedge clk);
    end
    tone_valid <= 1'b0;
    repeat (700) @(posedge clk);

    for (int address = 0; address <= 'h34; address += 4)
      bus_read(address[11:0]);

    if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d unknown values", failures);
    $finish;
  end

  initial begin
    #20000;
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule

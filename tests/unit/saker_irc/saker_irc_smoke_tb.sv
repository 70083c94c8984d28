// ============================================================================
// saker_irc_smoke_tb.sv : top-level smoke run against the port model
// ============================================================================

`timescale 1ns / 1ps

module saker_irc_smoke_tb;

  // ---------------------------------------------------------------------------
  // Clocks, resets and files
  // ---------------------------------------------------------------------------

  logic  clk = 1'b0;
  logic  hclk = 1'b0;
  logic  rst_n = 1'b0;
  logic  hresetn = 1'b0;
  int    cycle = 0;
  int    stimulus_file;
  int    command_file;
  int    log_file;
  string stimulus_name;
  string command_name;
  string log_name;
  logic  stimulus_done = 1'b0;

  always #0.4445 clk = ~clk;
  always #2.0 hclk = ~hclk;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("commands=%s", command_name)
        || !$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "needs +stimulus, +commands and +log");
    end
    stimulus_file = $fopen(stimulus_name, "r");
    command_file = $fopen(command_name, "r");
    log_file = $fopen(log_name, "w");
    if (stimulus_file == 0 || command_file == 0 || log_file == 0) begin
      $fatal(1, "cannot open the run files");
    end
  end

  // Both resets are held for 40 core cycles. hresetn rises on a falling hclk
  // edge, so that it is stable at the next rising edge.
  initial begin
    repeat (40) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        chest_valid = 1'b0;
  logic        chest_sos = 1'b0;
  logic [47:0] chest_data = '0;
  logic        tone_valid = 1'b0;
  logic        tone_sos = 1'b0;
  logic [47:0] tone_data = '0;
  logic        soft_valid = 1'b0;
  logic [15:0] soft_data = '0;
  logic        eq_valid;
  logic        eq_sos;
  logic [31:0] eq_data;
  logic [7:0]  eq_sinr;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [15:0] scan_out;

  saker_irc u_saker_irc (
    .clk         (clk),
    .rst_n       (rst_n),
    .chest_valid (chest_valid),
    .chest_sos   (chest_sos),
    .chest_data  (chest_data),
    .tone_valid  (tone_valid),
    .tone_sos    (tone_sos),
    .tone_data   (tone_data),
    .soft_valid  (soft_valid),
    .soft_data   (soft_data),
    .eq_valid    (eq_valid),
    .eq_sos      (eq_sos),
    .eq_data     (eq_data),
    .eq_sinr     (eq_sinr),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Port stimulus, one line per core cycle from cycle 0
  // ---------------------------------------------------------------------------

  initial begin
    int          fields;
    int          chest_valid_value;
    int          chest_sos_value;
    int          tone_valid_value;
    int          tone_sos_value;
    int          soft_valid_value;
    logic [47:0] chest_value;
    logic [47:0] tone_value;
    logic [15:0] soft_value;
    wait (rst_n);
    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%d %d %h %d %d %h %d %h\n", chest_valid_value, chest_sos_value,
                       chest_value, tone_valid_value, tone_sos_value, tone_value, soft_valid_value, soft_value);
      if (fields != 8) begin
        break;
      end
      chest_valid = chest_valid_value[0];
      chest_sos   = chest_sos_value[0];
      chest_data  = chest_value;
      tone_valid  = tone_valid_value[0];
      tone_sos    = tone_sos_value[0];
      tone_data   = tone_value;
      soft_valid  = soft_valid_value[0];
      soft_data   = soft_value;
      @(negedge clk);
    end
    chest_valid = 1'b0;
    tone_valid  = 1'b0;
    soft_valid  = 1'b0;
    stimulus_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite commands
  // ---------------------------------------------------------------------------

  // Inputs change and hreadyout is sampled on the falling edge of hclk.
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = address;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) begin
      @(negedge hclk);
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr  = address;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    data = hrdata;
  endtask

  initial begin
    int          fields;
    int          when;
    string       kind;
    logic [11:0] address;
    logic [31:0] data;
    wait (hresetn && rst_n);
    @(posedge hclk);
    while (!$feof(command_file)) begin
      fields = $fscanf(command_file, "%d %s %h %h\n", when, kind, address, data);
      if (fields != 4) begin
        break;
      end
      while (cycle < when) begin
        @(posedge hclk);
      end
      if (kind == "W") begin
        ahb_write(address, data);
      end else begin
        ahb_read(address, data);
        $fdisplay(log_file, "AHB %0d %03h %08h", cycle, address, data);
      end
    end
    wait (stimulus_done);
    repeat (20) @(posedge hclk);
    $fclose(log_file);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Observation
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (u_saker_irc.config_valid) begin
        $fdisplay(log_file, "CFG %0d %06h", cycle, u_saker_irc.config_word);
      end
      if (eq_valid) begin
        $fdisplay(log_file, "EQ %0d %0d %08h %02h", cycle, eq_sos, eq_data, eq_sinr);
      end else if (eq_sos || eq_data != '0 || eq_sinr != '0) begin
        $fdisplay(log_file, "EQZ %0d", cycle);
      end
    end
  end

endmodule

// ============================================================================
// saker_irc_tb.sv : self-checking top-level testbench of saker_irc
// ============================================================================

`timescale 1ns/1ps

module saker_irc_tb;

  // ---------------------------------------------------------------------------
  // Case file layout
  // ---------------------------------------------------------------------------

  localparam int TONE_DEPTH    = 65536;
  localparam int CHEST_DEPTH   = 16384;
  localparam int EXPECT_DEPTH  = 32768;
  localparam int CONTROL_DEPTH = 8192;
  localparam logic [23:0] SENTINEL = 24'hFFFFFF;
  localparam logic [31:0] MAGIC    = 32'h5341_4B52;

  localparam logic [7:0] OP_HEADER           = 8'h00;
  localparam logic [7:0] OP_WRITE            = 8'h01;
  localparam logic [7:0] OP_READ             = 8'h02;
  localparam logic [7:0] OP_READ_MIN         = 8'h03;
  localparam logic [7:0] OP_OTHER            = 8'h04;
  localparam logic [7:0] OP_NO_TRANSFER      = 8'h05;
  localparam logic [7:0] OP_DELAY            = 8'h06;
  localparam logic [7:0] OP_POLL             = 8'h07;
  localparam logic [7:0] OP_MONITOR          = 8'h08;
  localparam logic [7:0] OP_FABRIC_RESET     = 8'h09;
  localparam logic [7:0] OP_CORE_RESET_AFTER = 8'h0A;
  localparam logic [7:0] OP_CORE_RESET       = 8'h10;
  localparam logic [7:0] OP_MASK             = 8'h11;
  localparam logic [7:0] OP_END              = 8'h1F;

  localparam int KIND_NONE   = 0;
  localparam int KIND_SAKER  = 1;
  localparam int KIND_OTHER  = 2;
  localparam int KIND_NOTRAN = 3;

  localparam int TAG_CHECK   = 0;
  localparam int TAG_MIN     = 1;
  localparam int TAG_POLL    = 2;
  localparam int TAG_MONITOR = 3;
  localparam int TAG_WRITE   = 4;

  localparam int PRINT_LIMIT  = 40;
  localparam int POLL_LIMIT   = 2000;
  localparam int END_PATIENCE = 6000;
  localparam int HISTORY      = 1024;
  localparam int LAG_CYCLES   = 250;

  logic [95:0]  tone_memory    [TONE_DEPTH];
  logic [79:0]  chest_memory   [CHEST_DEPTH];
  logic [71:0]  expect_memory  [EXPECT_DEPTH];
  logic [159:0] control_memory [CONTROL_DEPTH];

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        chest_valid = 1'b0;
  logic        chest_sos   = 1'b0;
  logic [47:0] chest_data  = '0;
  logic        tone_valid  = 1'b0;
  logic        tone_sos    = 1'b0;
  logic [47:0] tone_data   = '0;
  logic        soft_valid  = 1'b0;
  logic [15:0] soft_data   = '0;
  logic        eq_valid;
  logic        eq_sos;
  logic [31:0] eq_data;
  logic [7:0]  eq_sinr;

  logic        hclk        = 1'b0;
  logic        hresetn     = 1'b0;
  logic        hsel        = 1'b0;
  logic [11:0] haddr       = '0;
  logic [1:0]  htrans      = 2'b00;
  logic        hwrite      = 1'b0;
  logic [2:0]  hsize       = 3'd2;
  logic [31:0] hwdata      = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        scan_en     = 1'b0;
  logic [15:0] scan_in     = '0;
  logic [15:0] scan_out;

  // The bus returns the ready of the slave that owns the data phase.
  logic        data_phase_ours = 1'b0;
  logic        other_ready     = 1'b1;

  assign hready = data_phase_ours ? hreadyout : other_ready;

  saker_irc dut (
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
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run selection and case files
  // ---------------------------------------------------------------------------

  string test = "";
  bit    trace = 1'b0;
  real   period_ns = 0.889;
  bit    loaded = 1'b0;
  bit    junk_enable = 1'b0;
  bit    figures_enable = 1'b0;
  int    latency = 0;
  int    end_cycle = 0;

  int    errors = 0;
  int    printed [2] = '{default: 0};

  // Output and bus mismatches have separate print budgets, so that a broken
  // datapath does not hide the register checks.
  function automatic void report(int group, string text);
    errors++;
    if (printed[group] < PRINT_LIMIT) begin
      $display("MISMATCH %s", text);
    end else if (printed[group] == PRINT_LIMIT) begin
      $display("MISMATCH (further %s mismatches are counted but not printed)", group == 0 ? "output" : "bus");
    end
    printed[group]++;
  endfunction

  function automatic void fail(string text);
    report(1, text);
  endfunction

  // Index 0 of each memory is poisoned first, because a missing file leaves
  // the memory as it was and Verilator only warns.
  localparam logic [23:0] POISON = 24'hFFFFFE;

  initial begin
    bit ready;
    ready = 1'b1;
    tone_memory[0][95:72]     = POISON;
    chest_memory[0][79:56]    = POISON;
    expect_memory[0][71:48]   = POISON;
    control_memory[0][135:128] = 8'hFF;
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME given");
      ready = 1'b0;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    if (ready) begin
      $readmemh({"tests/cases/", test, ".tone.hex"}, tone_memory);
      $readmemh({"tests/cases/", test, ".chest.hex"}, chest_memory);
      $readmemh({"tests/cases/", test, ".expect.hex"}, expect_memory);
      $readmemh({"tests/cases/", test, ".control.hex"}, control_memory);
      if (control_memory[0][135:128] != OP_HEADER || control_memory[0][63:32] != MAGIC
          || tone_memory[0][95:72] == POISON || chest_memory[0][79:56] == POISON
          || expect_memory[0][71:48] == POISON) begin
        $display("BENCH FAIL: case files of run '%s' are missing or unreadable", test);
        ready = 1'b0;
      end
    end
    if (!ready) begin
      $finish(0);
    end else begin
      latency        = int'(control_memory[0][127:112]);
      end_cycle      = int'(control_memory[0][95:64]);
      junk_enable    = control_memory[0][0];
      figures_enable = control_memory[0][1];
      loaded         = 1'b1;
      $display("RUN %s: %s", test, describe(test));
    end
  end

  function automatic string describe(string name);
    case (name)
      "workload":     return "both carriers' 400 RB-slots at full rate, bit-exact, counters read during and after traffic";
      "gaps":         return "gaps of 22 and 23 cycles and 3-cycle spacing inside RB-slots, random gaps between them";
      "lengths":      return "RB-slots of 71, 60, 36, 1 and 73 tones inside a full-rate burst";
      "interferer":   return "strong interferer of 100+100j with 1 LSB noise, and a 20 dB fade on antenna 0";
      "sinr":         return "subcarriers at -6, 0 and +20 dB give three distinct SINR codes";
      "protocol":     return "missing soft symbol, second beat and estimate set, lost tone_sos, cut sets, short slots";
      "config":       return "RESID_SHIFT, LOAD_FLOOR, IRC_EN and ENABLE between RB-slots, counter clear";
      "saturation":   return "residual and output saturation, clamped pivots, extreme inputs, zero estimates";
      "core_reset":   return "rst_n alone for 32 cycles in mid-traffic, before, during and after a set";
      "fabric_reset": return "hresetn alone for 6 hclk cycles in mid-traffic, accesses in the first cycle after it";
      "reset_sweep":  return "both resets together, and each reset swept over a configuration transfer";
      "registers":    return "reset values, access types, unmapped addresses, wait states and hready low";
      default:        return "unnamed run";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // The halves are rounded to the 1 ps grid so that the period stays exact.
  initial begin
    real high;
    real low;
    #0.001;
    high = $floor(period_ns * 500.0) / 1000.0;
    low  = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #1.300;
    forever begin
      hclk = 1'b1;
      #2.0 hclk = 1'b0;
      #2.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Shared state of the two clock sides
  // ---------------------------------------------------------------------------

  int  cycle = 0;
  int  mask_until = 0;
  int  core_release = -1;
  bit  core_request = 1'b0;
  int  core_request_at = 0;
  int  core_request_length = 0;
  bit  end_seen = 1'b0;
  bit  hclk_done = 1'b0;
  bit  finished = 1'b0;

  // counts for the counter bounds
  int  tones_in = 0;
  int  slots_in = 0;
  int  tones_out = 0;
  int  slots_out = 0;
  int  tones_out_history [HISTORY] = '{default: 0};
  int  slots_out_history [HISTORY] = '{default: 0};

  // ---------------------------------------------------------------------------
  // Core side: resets, masks and stimulus
  // ---------------------------------------------------------------------------

  int          clk_index = 1;
  int          tone_index = 0;
  int          chest_index = 0;
  logic [31:0] junk = 32'h1234_5678;
  bit          previous_first = 1'b0;
  int          first_input = -1;
  int          core_resets = 0;

  int          pending_cycle [512] = '{default: 0};
  int          pending_head = 0;
  int          pending_tail = 0;

  function automatic logic [31:0] next_junk(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  always @(posedge clk) begin
    logic [159:0] operation;
    logic [95:0]  tone;
    logic [79:0]  chest;
    logic         first;

    cycle = cycle + 1;
    tones_out_history[cycle % HISTORY] = tones_out;
    slots_out_history[cycle % HISTORY] = slots_out;

    // core reset
    if (cycle == core_release) begin
      rst_n <= 1'b1;
      if (trace) $display("TRACE %0t cycle %0d rst_n rises", $time, cycle);
    end
    if (core_request && cycle >= core_request_at) begin
      core_request = 1'b0;
      rst_n <= 1'b0;
      core_release = cycle + core_request_length;
      core_resets++;
    end

    // clk-side operations
    while (loaded && clk_index < CONTROL_DEPTH && int'(control_memory[clk_index][159:136]) <= cycle) begin
      operation = control_memory[clk_index];
      if (operation[135:128] == OP_CORE_RESET) begin
        rst_n <= 1'b0;
        core_release = cycle + int'(operation[127:112]);
        core_resets++;
      end else if (operation[135:128] == OP_MASK) begin
        if (int'(operation[159:136]) + int'(operation[127:112]) > mask_until) begin
          mask_until = int'(operation[159:136]) + int'(operation[127:112]);
        end
      end else if (operation[135:128] == OP_END) begin
        end_seen = 1'b1;
      end
      clk_index++;
      if (operation[135:128] == OP_END) begin
        break;
      end
    end

    // stimulus
    junk = next_junk(junk);
    tone = loaded ? tone_memory[tone_index] : '0;
    if (loaded && tone[95:72] != SENTINEL && int'(tone[95:72]) == cycle) begin
      tone_valid <= 1'b1;
      tone_sos   <= tone[65];
      soft_valid <= tone[66];
      soft_data  <= tone[63:48];
      tone_data  <= tone[47:0];
      first = tone[65] || !previous_first;
      previous_first = first;
      if (first) begin
        tones_in++;
      end
      if (tone[65]) begin
        slots_in++;
      end
      if (tone[67]) begin
        pending_cycle[pending_tail % 512] = cycle;
        pending_tail++;
      end
      if (first_input < 0) begin
        first_input = cycle;
      end
      tone_index++;
    end else begin
      previous_first = 1'b0;
      tone_valid <= 1'b0;
      tone_sos   <= junk_enable ? junk[0] : 1'b0;
      soft_valid <= junk_enable ? junk[1] : 1'b0;
      soft_data  <= junk_enable ? junk[31:16] : 16'h0;
      tone_data  <= junk_enable ? {junk[15:0], junk} : 48'h0;
    end

    chest = loaded ? chest_memory[chest_index] : '0;
    if (loaded && chest[79:56] != SENTINEL && int'(chest[79:56]) == cycle) begin
      chest_valid <= 1'b1;
      chest_sos   <= chest[49];
      chest_data  <= chest[47:0];
      if (first_input < 0) begin
        first_input = cycle;
      end
      chest_index++;
    end else begin
      chest_valid <= 1'b0;
      chest_sos   <= junk_enable ? junk[2] : 1'b0;
      chest_data  <= junk_enable ? {junk, junk[31:16]} : 48'h0;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: output check
  // ---------------------------------------------------------------------------

  int outputs_compared = 0;
  int outputs_valid = 0;
  int output_errors = 0;
  int expect_index = 0;
  int first_output = -1;
  int last_output = -1;
  int latency_min = 1 << 30;
  int latency_max = -1;

  always @(negedge clk) begin
    logic [71:0] record;
    logic        expected_valid;
    logic        expected_sos;
    logic [31:0] expected_data;
    logic [7:0]  expected_sinr;
    bit          judged;
    int          measured;
    string       ports;

    if (loaded && !finished) begin
      judged = cycle >= mask_until;
      record = expect_memory[expect_index];
      while (record[71:48] != SENTINEL && int'(record[71:48]) < cycle) begin
        expect_index++;
        record = expect_memory[expect_index];
      end
      expected_valid = record[71:48] != SENTINEL && int'(record[71:48]) == cycle;
      expected_sos   = expected_valid ? record[40] : 1'b0;
      expected_sinr  = expected_valid ? record[39:32] : 8'h00;
      expected_data  = expected_valid ? record[31:0] : 32'h0;
      if (expected_valid) begin
        expect_index++;
      end

      if (judged) begin
        outputs_compared++;
        ports = "";
        if (eq_valid !== expected_valid) ports = {ports, " eq_valid"};
        if (eq_sos !== expected_sos) ports = {ports, " eq_sos"};
        if (eq_data !== expected_data) ports = {ports, " eq_data"};
        if (eq_sinr !== expected_sinr) ports = {ports, " eq_sinr"};
        if (ports != "") begin
          output_errors++;
          report(0, $sformatf("cycle %0d%s: expected valid %0d sos %0d data 0x%08h sinr %0d, actual valid %0d sos %0d data 0x%08h sinr %0d",
                         cycle, ports, expected_valid, expected_sos, expected_data, $signed(expected_sinr),
                         eq_valid, eq_sos, eq_data, $signed(eq_sinr)));
        end
        if (eq_valid === 1'b1) begin
          outputs_valid++;
          tones_out++;
          if (eq_sos === 1'b1) begin
            slots_out++;
          end
          if (first_output < 0) begin
            first_output = cycle;
          end
          last_output = cycle;
          if (pending_head == pending_tail) begin
            fail($sformatf("cycle %0d eq_valid with no tone waiting for its output", cycle));
          end else begin
            measured = cycle - pending_cycle[pending_head % 512];
            pending_head++;
            if (measured < latency_min) latency_min = measured;
            if (measured > latency_max) latency_max = measured;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric side: AHB-Lite master and control sequencer
  // ---------------------------------------------------------------------------

  typedef struct {
    int          kind;
    int          tag;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [1:0]  trans;
    logic [2:0]  size;
    int          waits;
    int          index;
  } transfer_t;

  transfer_t   address_phase = '{default: 0};
  transfer_t   data_phase = '{default: 0};
  transfer_t   draining = '{default: 0};
  int          drain_edges = 0;
  int          drain_waits = 0;
  int          hclk_index = 1;
  int          fabric_left = 0;
  int          delay_left = 0;
  int          other_left = 0;
  int          data_waits = 0;
  bit          ahb_live = 1'b0;
  bit          poll_outstanding = 1'b0;
  int          poll_count = 0;
  int          monitor_next = 0;
  logic [31:0] monitor_last [6] = '{default: '0};
  int          monitor_reads = 0;
  int          reads_checked = 0;
  int          writes_done = 0;
  int          fabric_resets = 0;
  logic        sampled_hreadyout = 1'b1;
  logic [31:0] sampled_hrdata = '0;
  logic        sampled_hresp = 1'b0;

  always @(negedge hclk) begin
    sampled_hreadyout = hreadyout;
    sampled_hrdata    = hrdata;
    sampled_hresp     = hresp;
  end

  function automatic transfer_t saker_transfer(logic [159:0] operation, int tag, int index);
    transfer_t item;
    item.kind  = KIND_SAKER;
    item.tag   = tag;
    item.write = operation[135:128] == OP_WRITE;
    item.addr  = operation[43:32];
    item.data  = operation[31:0];
    item.mask  = operation[95:64];
    item.trans = operation[111:110];
    item.size  = operation[109:107];
    item.waits = 0;
    item.index = index;
    return item;
  endfunction

  function automatic transfer_t read_of(logic [11:0] addr, int tag, int index);
    transfer_t item;
    item.kind  = KIND_SAKER;
    item.tag   = tag;
    item.write = 1'b0;
    item.addr  = addr;
    item.data  = 0;
    item.mask  = 32'hFFFF_FFFF;
    item.trans = 2'b10;
    item.size  = 3'd2;
    item.waits = 0;
    item.index = index;
    return item;
  endfunction

  function automatic void complete_read(transfer_t item, logic [31:0] value);
    logic [159:0] operation;
    int           counter;
    int           low;
    int           high;

    reads_checked++;
    operation = control_memory[item.index];
    case (item.tag)
      TAG_CHECK: begin
        if ((value & item.mask) !== (item.data & item.mask)) begin
          fail($sformatf("cycle %0d AHB read 0x%03h (operation %0d) expected 0x%08h mask 0x%08h actual 0x%08h",
                         cycle, item.addr, item.index, item.data, item.mask, value));
        end
      end
      TAG_MIN: begin
        if (value != 0 && value < item.data) begin
          fail($sformatf("cycle %0d AHB read 0x%03h (operation %0d) expected 0 or at least %0d, actual %0d",
                         cycle, item.addr, item.index, item.data, value));
        end
      end
      TAG_POLL: begin
        poll_outstanding = 1'b0;
        poll_count++;
        if ((value & operation[95:64]) == operation[31:0]) begin
          poll_count = 0;
          hclk_index++;
        end else if (poll_count >= POLL_LIMIT) begin
          fail($sformatf("cycle %0d AHB poll of 0x%03h (operation %0d) still reads 0x%08h after %0d reads",
                         cycle, item.addr, item.index, value, poll_count));
          poll_count = 0;
          hclk_index++;
        end
      end
      TAG_MONITOR: begin
        counter = int'(item.data);
        monitor_reads++;
        if (value < monitor_last[counter]) begin
          fail($sformatf("cycle %0d counter 0x%03h went down from %0d to %0d",
                         cycle, item.addr, monitor_last[counter], value));
        end
        monitor_last[counter] = value;
        if (counter <= 1 && cycle > LAG_CYCLES) begin
          low  = counter == 0 ? slots_out_history[(cycle - LAG_CYCLES) % HISTORY]
                              : tones_out_history[(cycle - LAG_CYCLES) % HISTORY];
          high = counter == 0 ? slots_in : tones_in;
          if (int'(value) < low || int'(value) > high) begin
            fail($sformatf("cycle %0d counter 0x%03h reads %0d outside [%0d, %0d] (torn or lagging)",
                           cycle, item.addr, value, low, high));
          end
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge hclk) begin
    bit           bus_ready;
    bit           released;
    logic [159:0] operation;
    logic [7:0]   code;

    released = 1'b0;
    bus_ready = data_phase_ours ? sampled_hreadyout : other_ready;

    // The hclk domain enters reset two edges after hresetn falls, so the
    // transfer accepted on the falling edge must still complete normally.
    if (fabric_left > 0 && draining.kind == KIND_SAKER) begin
      drain_edges++;
      if (sampled_hreadyout === 1'b1) begin
        if (draining.write ? drain_waits != 0 : drain_waits != 1) begin
          fail($sformatf("cycle %0d AHB %s 0x%03h under way when hresetn fell took %0d wait states",
                         cycle, draining.write ? "write" : "read", draining.addr, drain_waits));
        end else if (!draining.write && (draining.tag == TAG_CHECK || draining.tag == TAG_MIN)) begin
          complete_read(draining, sampled_hrdata);
        end
        draining = '{default: 0};
      end else if (drain_edges >= 2) begin
        fail($sformatf("cycle %0d AHB transfer 0x%03h under way when hresetn fell did not complete before the reset",
                       cycle, draining.addr));
        draining = '{default: 0};
      end else begin
        drain_waits++;
      end
    end

    if (fabric_left > 0) begin
      fabric_left--;
      if (fabric_left == 0) begin
        hresetn <= 1'b1;
        released = 1'b1;
        ahb_live = 1'b1;
      end
    end

    if (fabric_left == 0 && loaded) begin
      // bus checks
      if (ahb_live && !released) begin
        if (sampled_hresp !== 1'b0) begin
          fail($sformatf("cycle %0d hresp is %b, not OKAY", cycle, sampled_hresp));
        end
        if (data_phase.kind != KIND_SAKER && sampled_hreadyout !== 1'b1) begin
          fail($sformatf("cycle %0d hreadyout low with no read of ours in its data phase", cycle));
        end
      end
      if (released) begin
        bus_ready = 1'b1;
        data_phase = '{default: 0};
      end

      // data phase
      if (bus_ready) begin
        if (data_phase.kind == KIND_SAKER) begin
          if (data_phase.write && data_waits != 0) begin
            fail($sformatf("cycle %0d AHB write 0x%03h took %0d wait states, expected none",
                           cycle, data_phase.addr, data_waits));
          end
          if (!data_phase.write && data_waits != 1) begin
            fail($sformatf("cycle %0d AHB read 0x%03h took %0d wait states, expected one",
                           cycle, data_phase.addr, data_waits));
          end
          if (data_phase.write) begin
            writes_done++;
          end else begin
            complete_read(data_phase, sampled_hrdata);
          end
        end
        data_phase = '{default: 0};
        data_waits = 0;
        if (address_phase.kind == KIND_SAKER || address_phase.kind == KIND_OTHER) begin
          data_phase = address_phase;
          other_left = address_phase.kind == KIND_OTHER ? address_phase.waits : 0;
        end
        address_phase = '{default: 0};
      end else begin
        data_waits++;
        if (data_phase.kind == KIND_OTHER && other_left > 0) begin
          other_left--;
        end
        if (data_phase.kind == KIND_SAKER && data_waits > 16) begin
          fail($sformatf("cycle %0d AHB transfer 0x%03h stalled for %0d cycles", cycle, data_phase.addr, data_waits));
          data_phase = '{default: 0};
          data_waits = 0;
        end
      end

      // next operation
      if (delay_left > 0) begin
        delay_left--;
      end
      while (bus_ready && address_phase.kind == KIND_NONE && delay_left == 0 && fabric_left == 0
             && !hclk_done && hclk_index < CONTROL_DEPTH) begin
        operation = control_memory[hclk_index];
        code = operation[135:128];
        if (code == OP_END) begin
          hclk_done = 1'b1;
          break;
        end
        if (code == OP_CORE_RESET || code == OP_MASK) begin
          hclk_index++;
          continue;
        end
        if (int'(operation[159:136]) > cycle) begin
          break;
        end
        case (code)
          OP_WRITE, OP_READ: begin
            address_phase = saker_transfer(operation, code == OP_WRITE ? TAG_WRITE : TAG_CHECK, hclk_index);
            hclk_index++;
          end
          OP_READ_MIN: begin
            address_phase = saker_transfer(operation, TAG_MIN, hclk_index);
            hclk_index++;
          end
          OP_OTHER: begin
            address_phase.kind  = KIND_OTHER;
            address_phase.write = operation[0];
            address_phase.addr  = operation[43:32];
            address_phase.data  = 32'hDEAD_0000 | 32'(hclk_index);
            address_phase.trans = 2'b10;
            address_phase.size  = 3'd2;
            address_phase.waits = int'(operation[127:112]);
            address_phase.index = hclk_index;
            hclk_index++;
          end
          OP_NO_TRANSFER: begin
            address_phase.kind  = KIND_NOTRAN;
            address_phase.write = 1'b1;
            address_phase.addr  = operation[43:32];
            address_phase.data  = operation[31:0];
            address_phase.trans = operation[111:110];
            address_phase.size  = 3'd2;
            address_phase.index = hclk_index;
            hclk_index++;
          end
          OP_DELAY: begin
            delay_left = int'(operation[127:112]);
            hclk_index++;
          end
          OP_POLL: begin
            if (!poll_outstanding) begin
              address_phase = read_of(operation[43:32], TAG_POLL, hclk_index);
              poll_outstanding = 1'b1;
            end
            break;
          end
          OP_MONITOR: begin
            if (cycle >= int'(operation[63:32])) begin
              hclk_index++;
            end else begin
              address_phase = read_of(12'h020 + 12'(4 * monitor_next), TAG_MONITOR, hclk_index);
              address_phase.data = 32'(monitor_next);
              monitor_next = (monitor_next + 1) % 6;
            end
          end
          OP_FABRIC_RESET: begin
            hresetn <= 1'b0;
            fabric_left = int'(operation[127:112]);
            fabric_resets++;
            ahb_live = 1'b0;
            poll_outstanding = 1'b0;
            address_phase = '{default: 0};
            draining = data_phase;
            drain_edges = 0;
            drain_waits = 0;
            data_phase = '{default: 0};
            data_waits = 0;
            hclk_index++;
            break;
          end
          OP_CORE_RESET_AFTER: begin
            core_request_at = cycle + int'(operation[63:32]);
            core_request_length = int'(operation[127:112]);
            core_request = 1'b1;
            hclk_index++;
          end
          default: begin
            fail($sformatf("control operation %0d has unknown code 0x%02h", hclk_index, code));
            hclk_index++;
          end
        endcase
      end
    end

    if (trace && address_phase.kind != KIND_NONE && bus_ready) begin
      $display("TRACE %0t cycle %0d address phase kind %0d %s 0x%03h htrans %0d (operation %0d)", $time, cycle,
               address_phase.kind, address_phase.write ? "write" : "read", address_phase.addr, address_phase.trans,
               address_phase.index);
    end
    if (trace && (released || (fabric_left > 0 && hresetn))) begin
      $display("TRACE %0t cycle %0d hresetn %s", $time, cycle, released ? "rises" : "falls");
    end

    // drive the bus
    if (fabric_left > 0) begin
      hsel   <= 1'b0;
      htrans <= 2'b00;
      hwrite <= 1'b0;
      haddr  <= '0;
      hsize  <= 3'd2;
      hwdata <= draining.kind == KIND_SAKER && draining.write ? draining.data : 32'h0;
      data_phase_ours <= draining.kind == KIND_SAKER;
      other_ready     <= 1'b1;
    end else begin
      case (address_phase.kind)
        KIND_SAKER, KIND_OTHER, KIND_NOTRAN: begin
          hsel   <= address_phase.kind != KIND_OTHER;
          htrans <= address_phase.trans;
          hwrite <= address_phase.write;
          haddr  <= address_phase.addr;
          hsize  <= address_phase.size;
        end
        default: begin
          hsel   <= junk_enable ? junk[3] : 1'b0;
          htrans <= junk_enable ? {1'b0, junk[4]} : 2'b00;
          hwrite <= junk_enable ? junk[5] : 1'b0;
          haddr  <= junk_enable ? junk[17:6] : 12'h0;
          hsize  <= junk_enable ? junk[20:18] : 3'd2;
        end
      endcase
      if ((data_phase.kind == KIND_SAKER || data_phase.kind == KIND_OTHER) && data_phase.write) begin
        hwdata <= data_phase.data;
      end else begin
        hwdata <= junk_enable ? ~junk : 32'h0;
      end
      data_phase_ours <= data_phase.kind == KIND_SAKER;
      other_ready     <= data_phase.kind != KIND_OTHER || other_left == 0;
    end
  end

  // ---------------------------------------------------------------------------
  // End of run, figures and watchdog
  // ---------------------------------------------------------------------------

  int end_wait = 0;

  always @(posedge clk) begin
    if (loaded && !finished) begin
      if (end_seen) begin
        end_wait++;
        if ((hclk_done && address_phase.kind == KIND_NONE && data_phase.kind == KIND_NONE) || end_wait > END_PATIENCE) begin
          finish_run();
        end
      end else if (cycle > end_cycle + END_PATIENCE) begin
        fail($sformatf("watchdog: cycle %0d passed the end of the run at %0d", cycle, end_cycle));
        finish_run();
      end
    end
  end

  function automatic void finish_run();
    int remaining;
    finished = 1'b1;
    if (!hclk_done) begin
      fail($sformatf("AHB operations stopped at %0d of the control file", hclk_index));
    end
    if (tone_memory[tone_index][95:72] != SENTINEL) begin
      fail($sformatf("tone stimulus stopped at record %0d", tone_index));
    end
    if (chest_memory[chest_index][79:56] != SENTINEL) begin
      fail($sformatf("estimate stimulus stopped at record %0d", chest_index));
    end
    if (expect_memory[expect_index][71:48] != SENTINEL) begin
      fail($sformatf("expected outputs remain from record %0d (cycle %0d)", expect_index,
                     int'(expect_memory[expect_index][71:48])));
    end
    remaining = pending_tail - pending_head;
    if (remaining != 0) begin
      fail($sformatf("%0d tones never produced their output", remaining));
    end

    $display("SUMMARY %s: %0d cycles of outputs judged, %0d tones out, %0d expected, %0d cycles with output mismatches",
             test, outputs_compared, outputs_valid, expect_index, output_errors);
    $display("SUMMARY %s: %0d AHB reads checked (%0d counter monitor reads), %0d writes, %0d core and %0d fabric resets",
             test, reads_checked, monitor_reads, writes_done, core_resets, fabric_resets);
    if (outputs_valid > 0) begin
      $display("SUMMARY %s: latency %0d to %0d cycles over %0d tones (specified %0d)",
               test, latency_min, latency_max, outputs_valid, latency);
      if (latency_min != latency || latency_max != latency) begin
        fail($sformatf("latency %0d to %0d cycles, specified %0d for every tone", latency_min, latency_max, latency));
      end
    end
    if (figures_enable) begin
      if (outputs_valid < 2 || first_input < 0) begin
        fail("no outputs to measure the figures from");
      end else begin
        $display("FIGURE cycles %0d", last_output - first_input + 1);
        if ((last_output - first_output) % (outputs_valid - 1) == 0) begin
          $display("FIGURE cycles_per_tone %0d", (last_output - first_output) / (outputs_valid - 1));
        end else begin
          $display("FIGURE cycles_per_tone %.3f", real'(last_output - first_output) / real'(outputs_valid - 1));
        end
        $display("FIGURE latency_cycles %0d", latency_max);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("SUMMARY %s: %0d mismatches in all", test, errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endfunction

  // Simulated-time guard, in case the clocks stop.
  initial begin
    #1.0;
    wait (loaded);
    #((real'(end_cycle) + 2.0 * END_PATIENCE) * period_ns + 1000.0);
    if (!finished) begin
      $display("MISMATCH watchdog: simulation time ran out at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish(0);
    end
  end

endmodule

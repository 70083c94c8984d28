// ============================================================================
// tb_irc_regs.sv : unit testbench of the register file
// ============================================================================

`timescale 1ps/1ps

module tb_irc_regs;

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------

  localparam int CLK_HIGH    = 444;
  localparam int CLK_LOW     = 445;
  localparam int CLK_PERIOD  = CLK_HIGH + CLK_LOW;
  localparam int HCLK_PERIOD = 4000;
  localparam int DRIVE_DELAY = 1000;

  // A counter read may lag the core by two round trips of 16 hclk cycles,
  // plus the two cycles of the read itself.
  localparam int LAG_LIMIT   = (34 * HCLK_PERIOD) / CLK_PERIOD + 1;

  // Configuration latency limit after a lone write
  localparam int CONFIG_LATENCY_LIMIT = 12;

  // ---------------------------------------------------------------------------
  // Options
  // ---------------------------------------------------------------------------

  int    fabric_low_cycles = 6;
  int    core_low_cycles   = 32;
  int    reset_rounds      = 400;
  int    burst_rounds      = 300;
  int    mix_transfers     = 3000;
  int    hclk_jitter       = 25;
  string reset_values_file = "reset_values.hex";

  // ---------------------------------------------------------------------------
  // Word addresses
  // ---------------------------------------------------------------------------

  localparam int WORD_ID          = 0;
  localparam int WORD_CTRL        = 1;
  localparam int WORD_RESID_SHIFT = 2;
  localparam int WORD_LOAD_FLOOR  = 3;
  localparam int WORD_STATUS      = 4;
  localparam int WORD_SLOTS       = 8;
  localparam int WORD_CLAMPS      = 13;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic clk;
  logic hclk;
  bit   clk_running = 1;

  initial begin
    clk = 1'b0;
    #($urandom_range(0, CLK_PERIOD - 1));
    forever begin
      if (clk_running) begin
        clk = 1'b1;
      end
      #(CLK_HIGH);
      clk = 1'b0;
      #(CLK_LOW);
    end
  end

  function automatic int jitter();
    return int'($urandom_range(0, 2 * hclk_jitter)) - hclk_jitter;
  endfunction

  initial begin
    void'($value$plusargs("hclk_jitter=%d", hclk_jitter));
    hclk = 1'b0;
    #($urandom_range(0, HCLK_PERIOD - 1));
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2 + jitter());
      hclk = 1'b0;
      #(HCLK_PERIOD / 2 + jitter());
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en;
  logic         rst_n;
  logic         rst_n_sync;
  logic         core_reset_q;
  logic         config_valid;
  logic [21:0]  config_word;
  logic         counter_clear;
  logic [191:0] counters;

  logic         dummy_active;
  logic         dummy_ready;

  assign scan_en = 1'b0;
  assign hready  = dummy_active ? dummy_ready : hreadyout;

  irc_regs dut (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .clk           (clk),
    .core_reset    (core_reset_q),
    .config_valid  (config_valid),
    .config_word   (config_word),
    .counter_clear (counter_clear),
    .counters      (counters)
  );

  // Core reset synchronizer of the top, which ends the core reset on the
  // third clk edge after rst_n rises
  irc_sync u_rst_n_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    core_reset_q <= ~rst_n_sync;
  end

  // ---------------------------------------------------------------------------
  // Error reporting and statistics
  // ---------------------------------------------------------------------------

  int errors = 0;

  // Monitors start once both resets have reached the flip-flops.
  bit checking = 1'b0;

  // Low within 20 hclk cycles of a reset, when the handshakes may be out of
  // their four-phase order
  logic    handshake_quiet = 1'b0;
  realtime reset_edge_time = 0.0;

  initial begin
    #(10 * HCLK_PERIOD);
    checking = 1'b1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endfunction

  int reads_checked = 0;
  int writes_checked = 0;
  int counter_reads_checked = 0;
  int configs_received = 0;
  int config_captures_checked = 0;
  int snapshot_captures_checked = 0;
  int clears_received = 0;
  int fabric_resets = 0;
  int core_resets = 0;
  int both_resets = 0;
  int first_cycle_accesses = 0;
  int max_lag = 0;
  int max_config_latency = 0;
  real snapshot_period_min = 1.0e9;
  real snapshot_period_sum = 0.0;
  int  snapshot_periods    = 0;

  // ---------------------------------------------------------------------------
  // Expected reset values, generated from the model
  // ---------------------------------------------------------------------------

  logic [31:0] reset_values [0:16];
  logic [21:0] config_default;

  // ---------------------------------------------------------------------------
  // Register mirror and the history of configuration states
  // ---------------------------------------------------------------------------

  logic [1:0]  mirror_ctrl;
  logic [3:0]  mirror_resid_shift;
  logic [15:0] mirror_load_floor;
  logic [21:0] history [$];
  int          history_match = 0;

  function automatic logic [21:0] mirror_word();
    return {mirror_load_floor, mirror_resid_shift, mirror_ctrl};
  endfunction

  function automatic logic [21:0] word_after_write(logic [11:0] address, logic [31:0] data);
    logic [21:0] word;
    word = mirror_word();
    case (int'(address[11:2]))
      WORD_CTRL:        word[1:0]  = data[1:0];
      WORD_RESID_SHIFT: word[5:2]  = data[3:0];
      WORD_LOAD_FLOOR:  word[21:6] = data[15:0];
      default:          ;
    endcase
    return word;
  endfunction

  function automatic bit is_config_address(logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    return word == WORD_CTRL || word == WORD_RESID_SHIFT || word == WORD_LOAD_FLOOR;
  endfunction

  function automatic void mirror_reset();
    mirror_ctrl        = config_default[1:0];
    mirror_resid_shift = config_default[5:2];
    mirror_load_floor  = config_default[21:6];
    history.push_back(mirror_word());
  endfunction

  function automatic void mirror_write(logic [11:0] address, logic [31:0] data);
    logic [21:0] word;
    if (is_config_address(address)) begin
      word = word_after_write(address, data);
      mirror_ctrl        = word[1:0];
      mirror_resid_shift = word[5:2];
      mirror_load_floor  = word[21:6];
      history.push_back(word);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core model: counters, clear and reset
  // ---------------------------------------------------------------------------

  longint  tlog [$];
  longint  count_base = 0;
  realtime discontinuity_time = 0.0;
  logic    core_reset_sampled = 1'b0;

  function automatic logic [31:0] counter_value(int n, longint base);
    longint value;
    value = longint'(n + 1) * base;
    if (value > 64'hFFFF_FFFF) begin
      return 32'hFFFF_FFFF;
    end
    return value[31:0];
  endfunction

  // Counters change in mid-cycle, so each core edge samples one entry of tlog.
  always @(negedge clk) begin
    if (core_reset_q || counter_clear) begin
      count_base = 0;
      discontinuity_time = $realtime;
    end else if ($urandom_range(0, 63) == 0) begin
      count_base += longint'($urandom_range(1, 1 << 14));
    end else begin
      count_base += 1;
    end
    for (int n = 0; n < 6; n++) begin
      counters[32 * n +: 32] = counter_value(n, count_base);
    end
    tlog.push_back(count_base);
  end

  // Core outputs
  int config_count = 0;
  int clear_count = 0;

  always @(negedge clk) begin
    if (checking && core_reset_sampled) begin
      if (config_word !== config_default) begin
        fail($sformatf("config_word %h during core reset", config_word));
      end
      if (config_valid !== 1'b0 || counter_clear !== 1'b0) begin
        fail("core pulse during core reset");
      end
    end
    core_reset_sampled = core_reset_q;

    if (checking && config_valid === 1'b1) begin
      configs_received++;
      config_count++;
      check_config(config_word);
    end
    if (checking && counter_clear === 1'b1) begin
      clears_received++;
      clear_count++;
    end
  end

  function automatic void show_history();
    int first;
    first = (history.size() > 8) ? history.size() - 8 : 0;
    for (int i = first; i < history.size(); i++) begin
      $display("  state %0d %h%s", i, history[i], (i == history_match) ? " last received" : "");
    end
  endfunction

  // A received configuration must be a state that the registers held, and
  // the states must arrive in the order that they were written.
  function automatic void check_config(logic [21:0] word);
    for (int i = history_match; i < history.size(); i++) begin
      if (history[i] == word) begin
        history_match = i;
        return;
      end
    end
    for (int i = 0; i < history_match; i++) begin
      if (history[i] == word) begin
        fail($sformatf("configuration %h arrived out of order", word));
        show_history();
        return;
      end
    end
    fail($sformatf("configuration %h was never written", word));
    show_history();
  endfunction

  // ---------------------------------------------------------------------------
  // Crossing monitors
  // ---------------------------------------------------------------------------

  // Each holding register must be stable for one clk period (the max delay of
  // the crossing) before the edge that captures it on the other side.
  realtime config_hold_time   = -1.0e9;
  realtime snapshot_hold_time = -1.0e9;
  bit      config_capture_next = 1'b0;
  bit      snapshot_capture_next = 1'b0;
  realtime snapshot_capture_time = -1.0;

  // The holding registers change only on edges of their own clock.
  logic [21:0]  config_hold_seen   = '0;
  logic [191:0] snapshot_hold_seen = '0;

  always @(posedge hclk) begin
    realtime edge_time;
    edge_time = $realtime;
    #1;
    if (dut.config_hold_q !== config_hold_seen) begin
      config_hold_seen = dut.config_hold_q;
      config_hold_time = edge_time;
    end
  end

  always @(posedge clk) begin
    realtime edge_time;
    edge_time = $realtime;
    #1;
    if (dut.snapshot_hold_q !== snapshot_hold_seen) begin
      snapshot_hold_seen = dut.snapshot_hold_q;
      snapshot_hold_time = edge_time;
    end
  end

  always @(negedge clk) begin
    config_capture_next = dut.config_capture;
  end

  always @(negedge hclk) begin
    snapshot_capture_next = dut.snapshot_capture;
  end

  always @(posedge clk) begin
    realtime edge_time;
    if (checking && config_capture_next) begin
      edge_time = $realtime;
      #1;
      if (config_hold_time > edge_time - CLK_PERIOD) begin
        fail($sformatf("configuration holding register changed %0t ps before its capture", edge_time - config_hold_time));
      end
      config_captures_checked++;
    end
  end

  always @(posedge hclk) begin
    realtime edge_time;
    if (checking && snapshot_capture_next) begin
      edge_time = $realtime;
      #1;
      if (snapshot_hold_time > edge_time - CLK_PERIOD) begin
        fail($sformatf("snapshot holding register changed %0t ps before its capture", edge_time - snapshot_hold_time));
      end
      // Round trips that a reset or a stopped clock stretched are left out.
      if (snapshot_capture_time >= 0.0 && handshake_quiet && edge_time - snapshot_capture_time < 40.0 * HCLK_PERIOD) begin
        snapshot_period_min = (edge_time - snapshot_capture_time < snapshot_period_min) ? edge_time - snapshot_capture_time : snapshot_period_min;
        snapshot_period_sum += edge_time - snapshot_capture_time;
        snapshot_periods++;
      end
      snapshot_capture_time = edge_time;
    end
  end

  // The six values of a snapshot must come from one core cycle.
  logic [191:0] snapshot_seen = '0;

  always @(negedge hclk) begin
    if (checking && dut.snapshot_q !== snapshot_seen) begin
      snapshot_seen = dut.snapshot_q;
      for (int n = 1; n < 6; n++) begin
        if (snapshot_seen[32 * n +: 32] !== counter_value(n, longint'(snapshot_seen[31:0]))) begin
          fail($sformatf("torn snapshot, counter %0d is %h with SLOTS %h", n, snapshot_seen[32 * n +: 32], snapshot_seen[31:0]));
        end
      end
      snapshot_captures_checked++;
    end
  end

  // Four-phase order, checked from 20 hclk cycles after the last reset edge
  int      config_violations;
  int      clear_violations;
  int      snapshot_violations;

  // Sampled on the edges of both clocks, ahead of the flip-flops that the
  // reset clears, so the monitors hold off before the first reset edge.
  always @(posedge clk or posedge hclk) begin
    if (dut.fabric_reset || core_reset_q) begin
      reset_edge_time = $realtime;
    end
    handshake_quiet = checking && ($realtime - reset_edge_time > 20.0 * HCLK_PERIOD);
  end

  handshake_monitor u_config_monitor (
    .request     (dut.u_config_handshake.request_q),
    .acknowledge (dut.u_config_handshake.acknowledge_q),
    .quiet       (handshake_quiet),
    .violations  (config_violations)
  );

  handshake_monitor u_clear_monitor (
    .request     (dut.u_clear_handshake.request_q),
    .acknowledge (dut.u_clear_handshake.acknowledge_q),
    .quiet       (handshake_quiet),
    .violations  (clear_violations)
  );

  handshake_monitor u_snapshot_monitor (
    .request     (dut.u_snapshot_handshake.request_q),
    .acknowledge (dut.u_snapshot_handshake.acknowledge_q),
    .quiet       (handshake_quiet),
    .violations  (snapshot_violations)
  );

  // Handshake phase at the start of a reset, for coverage
  int config_phase_hits [3][4] = '{default: '{default: 0}};
  int snapshot_phase_hits [3][4] = '{default: '{default: 0}};

  function automatic int config_phase();
    return {dut.u_config_handshake.request_q, dut.u_config_handshake.acknowledge_q};
  endfunction

  function automatic int snapshot_phase();
    return {dut.u_snapshot_handshake.request_q, dut.u_snapshot_handshake.acknowledge_q};
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  typedef enum int {
    KIND_READ,
    KIND_WRITE,
    KIND_OTHER,
    KIND_IDLE
  } kind_t;

  typedef struct {
    kind_t       kind;
    logic [11:0] address;
    logic [31:0] data;
    int          waits;
    int          id;
  } transfer_t;

  transfer_t   transfer_queue [$];
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_valid = 1'b0;
  bit          data_valid = 1'b0;
  int          data_cycles = 0;
  int          other_waits = 0;
  int          issued = 0;
  int          finished = 0;
  logic [31:0] results [int];
  realtime     finish_times [int];

  realtime fabric_fall_time = 0.0;
  realtime fabric_release_time = -1.0e9;
  int      fabric_low_ps = 0;
  bit      release_armed = 1'b0;

  function automatic int push(kind_t kind, logic [11:0] address, logic [31:0] data, int waits);
    transfer_t transfer;
    transfer.kind    = kind;
    transfer.address = {address[11:2], 2'($urandom_range(0, 3))};
    transfer.data    = data;
    transfer.waits   = waits;
    transfer.id      = issued;
    issued++;
    transfer_queue.push_back(transfer);
    return transfer.id;
  endfunction

  function automatic void finish(transfer_t transfer, logic [31:0] read_data, int cycles, bit aborted);
    if (transfer.id != finished) begin
      fail($sformatf("transfer %0d finished out of order", transfer.id));
    end
    finished++;
    finish_times[transfer.id] = $realtime;
    if (aborted) begin
      results[transfer.id] = 'x;
      return;
    end
    if (transfer.kind == KIND_READ) begin
      if (cycles != 2) begin
        fail($sformatf("read of %h took %0d cycles instead of 2", transfer.address, cycles));
      end
      results[transfer.id] = read_data;
      check_read(transfer.address, read_data);
    end else if (transfer.kind == KIND_WRITE) begin
      if (cycles != 1) begin
        fail($sformatf("write of %h took %0d cycles instead of 1", transfer.address, cycles));
      end
      mirror_write(transfer.address, transfer.data);
      writes_checked++;
    end
  endfunction

  // A write in its data phase may still complete before the slave enters
  // reset, so its state is a legal configuration as well. Its data is put on
  // hwdata at once, as a master with hwdata in a flip-flop would have done at
  // the start of the data phase.
  function automatic void flush_master();
    if (data_valid) begin
      if (data_phase.kind == KIND_WRITE) begin
        hwdata = data_phase.data;
        if (is_config_address(data_phase.address)) begin
          history.push_back(word_after_write(data_phase.address, data_phase.data));
        end
      end
      finish(data_phase, 'x, 0, 1);
    end
    if (address_valid) begin
      finish(address_phase, 'x, 0, 1);
    end
    while (transfer_queue.size() > 0) begin
      finish(transfer_queue.pop_front(), 'x, 0, 1);
    end
    data_valid    = 1'b0;
    address_valid = 1'b0;
    dummy_active  = 1'b0;
    dummy_ready   = 1'b1;
  endfunction

  task automatic drive_address();
    if (address_valid && address_phase.kind != KIND_IDLE) begin
      hsel   = (address_phase.kind != KIND_OTHER);
      htrans = $urandom_range(0, 1) ? 2'b10 : 2'b11;
      haddr  = address_phase.address;
      hwrite = (address_phase.kind == KIND_WRITE) || (address_phase.kind == KIND_OTHER && $urandom_range(0, 1) == 1);
      hsize  = 3'($urandom_range(0, 7));
    end else begin
      hsel   = address_valid ? 1'($urandom_range(0, 1)) : 1'b0;
      htrans = address_valid ? 2'($urandom_range(0, 1)) : 2'b00;
      haddr  = 12'($urandom());
      hwrite = 1'($urandom_range(0, 1));
      hsize  = 3'($urandom_range(0, 7));
    end
  endtask

  initial begin
    logic [31:0] read_data;
    bit          ready;
    bit          advance;
    hsel         = 1'b0;
    haddr        = '0;
    htrans       = 2'b00;
    hwrite       = 1'b0;
    hsize        = 3'd2;
    hwdata       = '0;
    dummy_active = 1'b0;
    dummy_ready  = 1'b1;
    forever begin
      @(negedge hclk);
      ready     = hready;
      read_data = hrdata;
      if (hresp !== 1'b0) begin
        fail("hresp is not OKAY");
      end

      // Phase bookkeeping at the edge_time
      @(posedge hclk);
      if (data_valid) begin
        data_cycles++;
      end
      advance = ready;
      if (ready) begin
        if (data_valid) begin
          finish(data_phase, read_data, data_cycles, 0);
          data_valid = 1'b0;
        end
        if (address_valid) begin
          if (address_phase.kind == KIND_IDLE) begin
            finish(address_phase, 'x, 0, 0);
          end else begin
            data_phase  = address_phase;
            data_valid  = 1'b1;
            data_cycles = 0;
            other_waits = address_phase.waits;
          end
          address_valid = 1'b0;
        end
      end

      // Outputs for the next cycle
      #(DRIVE_DELAY);
      if (!hresetn && release_armed && $realtime - fabric_fall_time >= fabric_low_ps) begin
        hresetn = 1'b1;
        fabric_release_time = $realtime;
      end
      if (advance && hresetn && transfer_queue.size() > 0) begin
        address_phase = transfer_queue.pop_front();
        address_valid = 1'b1;
      end
      if (advance || !address_valid) begin
        drive_address();
      end
      if (!hresetn) begin
        hsel   = 1'b0;
        htrans = 2'b00;
      end
      if (advance && hresetn) begin
        hwdata = (data_valid && data_phase.kind == KIND_WRITE) ? data_phase.data : $urandom();
      end
      if (data_valid && data_phase.kind == KIND_OTHER) begin
        dummy_active = 1'b1;
        dummy_ready  = (other_waits == 0);
        if (other_waits > 0) begin
          other_waits--;
        end
      end else begin
        dummy_active = 1'b0;
        dummy_ready  = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read checks
  // ---------------------------------------------------------------------------

  longint  last_counter_read [6] = '{default: 0};
  realtime last_counter_time [6] = '{default: 0.0};

  function automatic void check_read(logic [11:0] address, logic [31:0] value);
    int word;
    word = int'(address[11:2]);
    reads_checked++;
    case (word)
      WORD_ID:          expect_value(address, value, reset_values[WORD_ID]);
      WORD_CTRL:        expect_value(address, value, {30'd0, mirror_ctrl});
      WORD_RESID_SHIFT: expect_value(address, value, {28'd0, mirror_resid_shift});
      WORD_LOAD_FLOOR:  expect_value(address, value, {16'd0, mirror_load_floor});
      WORD_STATUS: begin
        if (value[31:2] != 0) begin
          fail($sformatf("STATUS reads %h", value));
        end
      end
      default: begin
        if (word >= WORD_SLOTS && word <= WORD_CLAMPS) begin
          check_counter(word - WORD_SLOTS, value);
        end else begin
          expect_value(address, value, 32'd0);
        end
      end
    endcase
  endfunction

  function automatic void expect_value(logic [11:0] address, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) begin
      fail($sformatf("read of %h gave %h, expected %h", address, value, expected));
    end
  endfunction

  // A counter read must equal the counter of one core cycle within the lag
  // limit, and must not fall unless a reset or clear came in between.
  function automatic void check_counter(int n, logic [31:0] value);
    int      last;
    int      lag;
    bit      found;
    realtime window;
    counter_reads_checked++;
    window = real'(LAG_LIMIT * CLK_PERIOD);
    if (value == 0 && $realtime - fabric_release_time < window) begin
      return;
    end
    last  = tlog.size() - 1;
    found = 1'b0;
    for (int i = last; i >= 0 && i >= last - LAG_LIMIT; i--) begin
      if (counter_value(n, tlog[i]) == value) begin
        lag   = last - i;
        found = 1'b1;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("counter %0d reads %h, not a value of the last %0d core cycles", n, value, LAG_LIMIT));
      return;
    end
    if (lag > max_lag) begin
      max_lag = lag;
    end
    if (last_counter_time[n] > discontinuity_time + window && last_counter_time[n] > fabric_release_time + window) begin
      if (longint'(value) < last_counter_read[n]) begin
        fail($sformatf("counter %0d fell from %h to %h", n, last_counter_read[n], value));
      end
    end
    last_counter_read[n] = longint'(value);
    last_counter_time[n] = $realtime;
  endfunction

  // ---------------------------------------------------------------------------
  // Bus tasks
  // ---------------------------------------------------------------------------

  task automatic wait_done(int id);
    wait (finished > id);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    wait_done(push(KIND_WRITE, address, data, 0));
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    int id;
    id = push(KIND_READ, address, 'x, 0);
    wait_done(id);
    data = results[id];
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) begin
      @(posedge hclk);
    end
  endtask

  task automatic wait_idle();
    wait (finished == issued);
  endtask

  function automatic logic [11:0] word_address(int word);
    return 12'(word << 2);
  endfunction

  function automatic logic [31:0] random_config_data(int word);
    logic [31:0] data;
    data = $urandom();
    if (word == WORD_CTRL) begin
      data[2] = 1'b0;
    end
    return data;
  endfunction

  function automatic int random_config_word();
    return $urandom_range(WORD_CTRL, WORD_LOAD_FLOOR);
  endfunction

  // Waits for every transfer to land, then checks that the core holds the
  // latest state and that STATUS is clear.
  task automatic settle(string label);
    logic [31:0] status;
    wait_idle();
    hclk_cycles(60);
    read(word_address(WORD_STATUS), status);
    if (status !== 32'd0) begin
      fail($sformatf("%s: STATUS reads %h after settling", label, status));
    end
    if (config_word !== mirror_word()) begin
      fail($sformatf("%s: core holds %h, registers hold %h", label, config_word, mirror_word()));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset tasks
  // ---------------------------------------------------------------------------

  // hresetn falls at the current time and rises at the first drive point
  // after the low time, synchronously to hclk.
  task automatic fabric_reset(int low_cycles);
    hresetn          = 1'b0;
    hsel             = 1'b0;
    htrans           = 2'b00;
    flush_master();
    mirror_reset();
    fabric_fall_time = $realtime;
    fabric_low_ps    = low_cycles * HCLK_PERIOD;
    release_armed    = 1'b1;
    wait (hresetn === 1'b1);
    release_armed    = 1'b0;
    fabric_resets++;
  endtask

  task automatic core_reset(int low_cycles);
    rst_n = 1'b0;
    #(low_cycles * CLK_PERIOD);
    rst_n = 1'b1;
    wait (core_reset_q === 1'b0);
    core_resets++;
  endtask

  // First transfers after hresetn, queued while it is low. The counter read
  // is the first, and returns zero because no snapshot can land before it.
  task automatic first_cycle_access();
    int          read_id;
    int          write_id;
    int          check_id;
    int          word;
    realtime     release_time;
    logic [31:0] data;
    wait (hresetn === 1'b0);
    #1;
    word     = random_config_word();
    data     = random_config_data(word);
    read_id  = push(KIND_READ, word_address($urandom_range(WORD_SLOTS, WORD_CLAMPS)), 'x, 0);
    write_id = push(KIND_WRITE, word_address(word), data, 0);
    check_id = push(KIND_READ, word_address(word), 'x, 0);
    wait (hresetn === 1'b1);
    release_time = $realtime;
    wait_done(check_id);
    if (results[read_id] !== 32'd0) begin
      fail($sformatf("first counter read after hresetn gave %h", results[read_id]));
    end
    if (finish_times[read_id] - release_time > 3.0 * HCLK_PERIOD) begin
      fail("first transfer after hresetn was not accepted in the first cycle");
    end
    first_cycle_accesses++;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Reset values, read from the first cycle after hresetn while the core is
  // still in reset
  task automatic test_reset_values();
    int          ids [0:15];
    logic [31:0] expected;
    $display("%0t ps: %s", $time, "test_reset_values");
    for (int word = 0; word < 16; word++) begin
      ids[word] = push(KIND_READ, word_address(word), 'x, 0);
    end
    wait (hresetn === 1'b1);
    first_cycle_accesses++;
    wait_done(ids[15]);
    for (int word = 0; word < 16; word++) begin
      expected = reset_values[word];
      if (word == WORD_STATUS) begin
        // The defaults are still on their way to the core.
        expected[0] = 1'b1;
      end
      if (results[ids[word]] !== expected) begin
        fail($sformatf("reset value of %h is %h, expected %h", word_address(word), results[ids[word]], expected));
      end
    end
    if (finish_times[ids[0]] - fabric_release_time > 3.0 * HCLK_PERIOD) begin
      fail("first read after hresetn was not accepted in the first cycle");
    end
  endtask

  // Every word address written with random data and read back
  task automatic test_register_map();
    logic [31:0] data;
    $display("%0t ps: %s", $time, "test_register_map");
    for (int word = 0; word < 1024; word++) begin
      data = (word == WORD_CTRL) ? random_config_data(word) : $urandom();
      void'(push(KIND_WRITE, word_address(word), data, 0));
      void'(push(KIND_READ, word_address(word), 'x, 0));
      if (word % 64 == 0) begin
        void'(push(KIND_READ, word_address(WORD_CTRL), 'x, 0));
        void'(push(KIND_READ, word_address(WORD_RESID_SHIFT), 'x, 0));
        void'(push(KIND_READ, word_address(WORD_LOAD_FLOOR), 'x, 0));
      end
    end
    settle("register map");
  endtask

  // Random traffic with other slaves, wait states and idle cycles
  task automatic test_bus_mix();
    int word;
    $display("%0t ps: %s", $time, "test_bus_mix");
    for (int i = 0; i < mix_transfers; i++) begin
      case ($urandom_range(0, 9))
        0, 1, 2: begin
          word = random_config_word();
          void'(push(KIND_WRITE, word_address(word), random_config_data(word), 0));
        end
        3, 4, 5: void'(push(KIND_READ, word_address($urandom_range(0, 15)), 'x, 0));
        6:       void'(push(KIND_READ, word_address($urandom_range(0, 1023)), 'x, 0));
        7:       void'(push(KIND_OTHER, 12'($urandom()), $urandom(), $urandom_range(0, 3)));
        8:       void'(push(KIND_IDLE, 12'd0, 'x, 0));
        default: void'(push(KIND_WRITE, word_address($urandom_range(0, 1023)), $urandom(), 0));
      endcase
      if (i % 200 == 0) begin
        wait_idle();
      end
    end
    settle("bus mix");
  endtask

  // Bursts of back-to-back configuration writes at swept phases
  task automatic test_config_bursts();
    int      word;
    int      count_before;
    realtime write_time;
    real     latency;
    $display("%0t ps: %s", $time, "test_config_bursts");
    for (int round = 0; round < burst_rounds; round++) begin
      for (int i = $urandom_range(1, 16); i > 0; i--) begin
        word = random_config_word();
        void'(push(KIND_WRITE, word_address(word), random_config_data(word), 0));
        if ($urandom_range(0, 3) == 0) begin
          void'(push(KIND_READ, word_address(word), 'x, 0));
        end
      end
      wait_idle();
      hclk_cycles($urandom_range(0, 30));
      if (round % 10 == 0) begin
        settle("configuration burst");

        // Latency of a lone write
        count_before = config_count;
        word = random_config_word();
        write(word_address(word), random_config_data(word));
        write_time = $realtime;
        wait (config_count != count_before);
        latency = ($realtime - write_time) / HCLK_PERIOD;
        if (latency > CONFIG_LATENCY_LIMIT) begin
          fail($sformatf("configuration took %.1f hclk cycles to arrive", latency));
        end
        if (int'(latency + 0.999) > max_config_latency) begin
          max_config_latency = int'(latency + 0.999);
        end
      end
    end
    settle("configuration bursts");
  endtask

  // Counter reads, back to back and with gaps
  task automatic test_counter_reads();
    $display("%0t ps: %s", $time, "test_counter_reads");
    for (int i = 0; i < 1000; i++) begin
      void'(push(KIND_READ, word_address($urandom_range(WORD_SLOTS, WORD_CLAMPS)), 'x, 0));
      if ($urandom_range(0, 3) == 0) begin
        void'(push(KIND_IDLE, 12'd0, 'x, 0));
      end
    end
    wait_idle();
  endtask

  // Counter clear, a second clear merged with a pending one, and a CTRL
  // write of 0 three cycles after the clear
  task automatic test_counter_clear();
    logic [31:0] status;
    int          id;
    int          clears_before;
    $display("%0t ps: %s", $time, "test_counter_clear");

    settle("before clear");
    clears_before = clear_count;
    void'(push(KIND_WRITE, word_address(WORD_CTRL), 32'h7, 0));
    id = push(KIND_READ, word_address(WORD_STATUS), 'x, 0);
    wait_done(id);
    if (results[id][1] !== 1'b1) begin
      fail("STATUS[1] is not set right after a clear");
    end
    settle("clear");
    if (clear_count - clears_before != 1) begin
      fail($sformatf("one clear gave %0d pulses", clear_count - clears_before));
    end

    // Clear followed by CTRL = 0 three cycles later
    clears_before = clear_count;
    void'(push(KIND_WRITE, word_address(WORD_CTRL), 32'h7, 0));
    void'(push(KIND_IDLE, 12'd0, 'x, 0));
    void'(push(KIND_IDLE, 12'd0, 'x, 0));
    void'(push(KIND_WRITE, word_address(WORD_CTRL), 32'h0, 0));
    settle("clear then CTRL = 0");
    if (clear_count - clears_before != 1) begin
      fail($sformatf("clear then CTRL = 0 gave %0d pulses", clear_count - clears_before));
    end

    // Clears while one is pending are merged
    clears_before = clear_count;
    for (int i = 0; i < 3; i++) begin
      void'(push(KIND_WRITE, word_address(WORD_CTRL), 32'h6, 0));
    end
    settle("merged clears");
    if (clear_count - clears_before != 1) begin
      fail($sformatf("three merged clears gave %0d pulses", clear_count - clears_before));
    end

    // A clear after STATUS[1] fell is a new one
    clears_before = clear_count;
    write(word_address(WORD_CTRL), 32'h6);
    do begin
      read(word_address(WORD_STATUS), status);
    end while (status[1]);
    write(word_address(WORD_CTRL), 32'h6);
    settle("clear after clear");
    if (clear_count - clears_before != 2) begin
      fail($sformatf("two separate clears gave %0d pulses", clear_count - clears_before));
    end
  endtask

  // Core reset alone: the registers are kept and the core asks again
  task automatic test_core_reset_alone();
    int word;
    int count_before;
    int clears_before;
    $display("%0t ps: %s", $time, "test_core_reset_alone");
    for (int round = 0; round < 8; round++) begin
      word = random_config_word();
      write(word_address(word), random_config_data(word));
      settle("before core reset");
      count_before  = config_count;
      clears_before = clear_count;
      #($urandom_range(0, 4 * HCLK_PERIOD));
      core_reset(core_low_cycles);
      settle("core reset alone");
      if (config_count - count_before != 1) begin
        fail($sformatf("core reset alone gave %0d configurations", config_count - count_before));
      end
      if (clear_count != clears_before) begin
        fail("core reset alone gave a counter clear");
      end
    end
  endtask

  // Fabric reset alone: the defaults go to the core exactly once
  task automatic test_fabric_reset_alone();
    int          count_before;
    int          clears_before;
    logic [31:0] data;
    $display("%0t ps: %s", $time, "test_fabric_reset_alone");
    for (int round = 0; round < 8; round++) begin
      write(word_address(WORD_CTRL), 32'h1);
      write(word_address(WORD_LOAD_FLOOR), $urandom());
      settle("before fabric reset");
      count_before  = config_count;
      clears_before = clear_count;
      #($urandom_range(0, 4 * HCLK_PERIOD));
      fork
        fabric_reset(fabric_low_cycles);
        begin
          hclk_cycles(1);
          read(word_address(WORD_CTRL), data);
        end
      join
      settle("fabric reset alone");
      if (config_count - count_before != 1) begin
        fail($sformatf("fabric reset alone gave %0d configurations", config_count - count_before));
      end
      if (config_word !== config_default) begin
        fail("fabric reset alone did not send the defaults");
      end
      if (data !== {30'd0, config_default[1:0]}) begin
        fail($sformatf("first CTRL read after hresetn gave %h", data));
      end
      if (clear_count != clears_before) begin
        fail("fabric reset alone gave a counter clear");
      end
    end
  endtask

  // The bus never waits on the core: clk stopped, and then the core in reset
  task automatic test_core_stalled();
    int word;
    $display("%0t ps: %s", $time, "test_core_stalled");
    for (int round = 0; round < 2; round++) begin
      #($urandom_range(0, 4 * HCLK_PERIOD));
      if (round == 1) begin
        rst_n = 1'b0;
        wait (core_reset_q === 1'b1);
      end
      clk_running = 1'b0;
      for (int i = 0; i < 300; i++) begin
        case ($urandom_range(0, 3))
          0: begin
            word = random_config_word();
            void'(push(KIND_WRITE, word_address(word), random_config_data(word), 0));
          end
          1:       void'(push(KIND_WRITE, word_address(WORD_CTRL), 32'h4 | 32'($urandom_range(0, 3)), 0));
          default: void'(push(KIND_READ, word_address($urandom_range(0, 15)), 'x, 0));
        endcase
      end
      wait_idle();
      clk_running = 1'b1;
      if (round == 1) begin
        #(core_low_cycles * CLK_PERIOD);
        rst_n = 1'b1;
        wait (core_reset_q === 1'b0);
        core_resets++;
      end
      settle("core stalled");
    end
  endtask

  // Resets at their minimum length, alone and together, started in every
  // phase of the crossings
  task automatic test_reset_sweep();
    int      kind;
    int      word;
    int      offset;
    $display("%0t ps: %s", $time, "test_reset_sweep");
    for (int round = 0; round < reset_rounds; round++) begin
      kind = round % 3;

      // Traffic
      for (int i = $urandom_range(1, 6); i > 0; i--) begin
        word = random_config_word();
        void'(push(KIND_WRITE, word_address(word), random_config_data(word), 0));
      end
      if ($urandom_range(0, 1) == 0) begin
        void'(push(KIND_WRITE, word_address(WORD_CTRL), {29'd0, 1'b1, 2'($urandom_range(0, 3))}, 0));
      end
      #($urandom_range(0, 16 * HCLK_PERIOD));
      config_phase_hits[kind][config_phase()]++;
      snapshot_phase_hits[kind][snapshot_phase()]++;

      case (kind)
        0: begin
          fork
            fabric_reset(fabric_low_cycles);
            first_cycle_access();
          join
        end
        1: begin
          core_reset(core_low_cycles);
        end
        default: begin
          offset = $urandom_range(0, 20000);
          fork
            begin
              if ($urandom_range(0, 1) == 0) begin
                #(offset);
              end
              fabric_reset(fabric_low_cycles);
            end
            first_cycle_access();
            begin
              if ($urandom_range(0, 1) == 0) begin
                #(offset);
              end
              core_reset(core_low_cycles);
            end
          join
          both_resets++;
        end
      endcase
      settle($sformatf("reset round %0d", round));
    end

    for (int kind_index = 0; kind_index < 3; kind_index++) begin
      for (int phase = 0; phase < 4; phase++) begin
        if (config_phase_hits[kind_index][phase] == 0 || snapshot_phase_hits[kind_index][phase] == 0) begin
          fail($sformatf("reset kind %0d never started in handshake phase %0d", kind_index, phase));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int count_before;

    void'($value$plusargs("fabric_low_cycles=%d", fabric_low_cycles));
    void'($value$plusargs("core_low_cycles=%d", core_low_cycles));
    void'($value$plusargs("reset_rounds=%d", reset_rounds));
    void'($value$plusargs("burst_rounds=%d", burst_rounds));
    void'($value$plusargs("mix_transfers=%d", mix_transfers));
    void'($value$plusargs("reset_values=%s", reset_values_file));
    $readmemh(reset_values_file, reset_values);
    if ($isunknown(reset_values[16])) begin
      $fatal(1, "cannot read %s", reset_values_file);
    end
    config_default = reset_values[16][21:0];

    // Power-up with both resets, the core held until the reset values are read
    rst_n            = 1'b0;
    hresetn          = 1'b0;
    mirror_reset();
    history_match    = 0;
    fabric_fall_time = 0.0;
    fabric_low_ps    = 20 * HCLK_PERIOD;
    release_armed    = 1'b1;
    test_reset_values();
    release_armed    = 1'b0;
    fabric_resets++;
    count_before     = config_count;
    #($urandom_range(0, HCLK_PERIOD));
    rst_n = 1'b1;
    wait (core_reset_q === 1'b0);
    settle("power-up");
    if (config_count - count_before != 1 || config_word !== config_default) begin
      fail($sformatf("power-up gave %0d configurations", config_count - count_before));
    end

    test_register_map();
    test_bus_mix();
    test_counter_reads();
    test_counter_clear();
    test_core_reset_alone();
    test_fabric_reset_alone();
    test_core_stalled();
    test_config_bursts();
    test_reset_sweep();
    test_counter_reads();

    $display("reads checked              %0d", reads_checked);
    $display("writes checked             %0d", writes_checked);
    $display("counter reads checked      %0d", counter_reads_checked);
    $display("configurations received    %0d", configs_received);
    $display("configuration captures     %0d", config_captures_checked);
    $display("snapshot captures          %0d", snapshot_captures_checked);
    $display("counter clears             %0d", clears_received);
    $display("fabric resets              %0d", fabric_resets);
    $display("core resets                %0d", core_resets);
    $display("resets together            %0d", both_resets);
    $display("first-cycle accesses       %0d", first_cycle_accesses);
    $display("largest counter lag        %0d clk cycles (limit %0d)", max_lag, LAG_LIMIT);
    $display("largest config latency     %0d hclk cycles (limit %0d)", max_config_latency, CONFIG_LATENCY_LIMIT);
    $display("snapshot round trip        %.1f hclk cycles, %.1f at least", snapshot_period_sum / snapshot_periods / HCLK_PERIOD, snapshot_period_min / HCLK_PERIOD);
    for (int kind = 0; kind < 3; kind++) begin
      $display("reset kind %0d phase hits    configuration %0d %0d %0d %0d, snapshot %0d %0d %0d %0d", kind,
               config_phase_hits[kind][0], config_phase_hits[kind][1], config_phase_hits[kind][2], config_phase_hits[kind][3],
               snapshot_phase_hits[kind][0], snapshot_phase_hits[kind][1], snapshot_phase_hits[kind][2], snapshot_phase_hits[kind][3]);
    end
    errors += config_violations + clear_violations + snapshot_violations;
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule

// ============================================================================
// tb_irc_weights.sv : unit testbench of the weight generator
// ============================================================================

module tb_irc_weights;

  import irc_pkg::*;

  localparam int MAX_CASES   = 4096;
  localparam int WORDS       = SUBCARRIERS;
  localparam int STEP        = 3 * CPT;
  localparam int CYCLE_LIMIT = 2000000;

  localparam int GRANT_ALTERNATE = 0;
  localparam int GRANT_RANDOM    = 1;
  localparam int GRANT_ALWAYS    = 2;
  localparam int GRANT_SPARSE    = 3;
  localparam int GRANT_RESET     = 4;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic              clk;
  logic              reset;
  logic              start;
  logic [287:0]      inverse;
  logic signed [7:0] exponent;
  logic [3:0]        resid_shift;
  logic [2:0]        chest_entry;
  logic [1:0]        weight_entry;
  logic              chest_read_request;
  logic [5:0]        chest_read_address;
  logic              chest_read_grant;
  logic [95:0]       chest_read_data;
  logic              chest_release;
  logic              weight_write_valid;
  logic [5:0]        weight_write_address;
  logic [255:0]      weight_write_data;
  logic              allowed;

  assign chest_read_grant = chest_read_request & allowed;

  irc_weights dut (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .start                (start),
    .inverse              (inverse),
    .exponent             (exponent),
    .resid_shift          (resid_shift),
    .chest_entry          (chest_entry),
    .weight_entry         (weight_entry),
    .chest_read_request   (chest_read_request),
    .chest_read_address   (chest_read_address),
    .chest_read_grant     (chest_read_grant),
    .chest_read_data      (chest_read_data),
    .chest_release        (chest_release),
    .weight_write_valid   (weight_write_valid),
    .weight_write_address (weight_write_address),
    .weight_write_data    (weight_write_data)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [287:0] inverse_memory  [MAX_CASES];
  logic [23:0]  param_memory    [MAX_CASES];
  logic [95:0]  estimate_memory [MAX_CASES * WORDS];
  logic [255:0] expected_memory [MAX_CASES * WORDS];
  logic [31:0]  count_memory    [1];

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  int          cases;
  int          cycle;
  int          errors;
  int          first_budget;
  int          started;
  int          next_start;
  int          start_cycle   [MAX_CASES];
  int          reads_done    [MAX_CASES];
  int          writes_done   [MAX_CASES];
  bit          released      [MAX_CASES];
  int          read_case;
  int          write_case;
  int          last_grant;
  int          last_write;
  int          worst_slack;
  int          worst_slack_word;
  int          worst_first;
  int          checked_deadlines;
  logic [95:0] chest_memory  [60];
  logic [95:0] pending_data;
  bit          pending_valid;
  int          grant_mode;
  int          reset_at;
  int          reset_end;
  int          aborted;
  int          words_checked;
  int          words_before_reset;

  function automatic int field(int index, int low, int width);
    return (int'(param_memory[index]) >> low) & ((1 << width) - 1);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // One cycle, driven and checked at the falling edge
  // ---------------------------------------------------------------------------

  task automatic step();
    int entry;
    int word;
    int deadline;
    bit granted;

    @(negedge clk);
    cycle++;

    // read data of the grant in the previous cycle, junk otherwise
    if (pending_valid) begin
      chest_read_data = pending_data;
    end else begin
      chest_read_data = {$urandom, $urandom, $urandom};
    end
    pending_valid = 1'b0;

    // grant pattern of this cycle
    case (grant_mode)
      GRANT_ALTERNATE : allowed = ~allowed;
      GRANT_RANDOM,
      GRANT_RESET     : allowed = allowed ? 1'($urandom) : 1'b1;
      GRANT_ALWAYS    : allowed = 1'b1;
      default         : allowed = ($urandom % 8) == 0;
    endcase
    granted = chest_read_request && allowed;

    // estimate reads
    if (chest_read_request) begin
      if (read_case >= started || reads_done[read_case] >= WORDS) begin
        fail("read request with no read outstanding");
      end
    end
    if (granted && read_case < started) begin
      entry = field(read_case, 12, 4);
      if (chest_read_address != 6'(entry * 12 + reads_done[read_case])) begin
        fail($sformatf("case %0d read address %0d, expected %0d", read_case,
                       chest_read_address, entry * 12 + reads_done[read_case]));
      end
      pending_data  = chest_memory[chest_read_address];
      pending_valid = 1'b1;
      reads_done[read_case]++;
      last_grant = cycle;
    end

    // release
    if (chest_release) begin
      if (read_case >= started || reads_done[read_case] != WORDS || last_grant != cycle - 1) begin
        fail("release not in the cycle after the last read");
      end else begin
        released[read_case] = 1'b1;
        read_case++;
      end
    end

    // weight words
    if (weight_write_valid) begin
      if (write_case >= started) begin
        fail("weight write with no RB-slot in progress");
      end else begin
        word  = writes_done[write_case];
        entry = field(write_case, 16, 4);
        if (weight_write_address != 6'(entry * 16 + word)) begin
          fail($sformatf("case %0d word %0d address %0d, expected %0d", write_case, word,
                         weight_write_address, entry * 16 + word));
        end
        if (weight_write_data !== expected_memory[write_case * WORDS + word]) begin
          fail($sformatf("case %0d word %0d\n  got      %h\n  expected %h", write_case, word,
                         weight_write_data, expected_memory[write_case * WORDS + word]));
        end
        if (cycle - last_write < 2) begin
          fail("weight writes closer than 2 cycles");
        end
        if (field(write_case, 20, 4) != GRANT_SPARSE && field(write_case, 20, 4) != GRANT_RESET) begin
          deadline = start_cycle[write_case] + first_budget + STEP * word;
          checked_deadlines++;
          if (cycle > deadline) begin
            fail($sformatf("case %0d word %0d issued at %0d, deadline %0d", write_case, word,
                           cycle - start_cycle[write_case], deadline - start_cycle[write_case]));
          end
          if (deadline - cycle < worst_slack) begin
            worst_slack      = deadline - cycle;
            worst_slack_word = word;
          end
          if (word == 0 && cycle - start_cycle[write_case] > worst_first) begin
            worst_first = cycle - start_cycle[write_case];
          end
        end
        last_write = cycle;
        words_checked++;
        writes_done[write_case]++;
        if (writes_done[write_case] == WORDS) begin
          write_case++;
        end
      end
    end

    // reset in the middle of an RB-slot, which abandons it
    if (cycle == reset_at) begin
      reset         = 1'b1;
      reset_end     = cycle + 4;
      words_before_reset += writes_done[started - 1];
      read_case     = started;
      write_case    = started;
      pending_valid = 1'b0;
      next_start    = cycle + 8;
      aborted++;
    end
    if (cycle == reset_end) begin
      reset = 1'b0;
    end

    // next start
    start        = 1'b0;
    resid_shift  = 4'($urandom);
    chest_entry  = 3'($urandom);
    weight_entry = 2'($urandom);
    if (started < cases && cycle >= next_start && !reset) begin
      entry = field(started, 12, 4);
      if (read_case == started || field(read_case, 12, 4) != entry) begin
        for (int k = 0; k < WORDS; k++) begin
          chest_memory[entry * 12 + k] = estimate_memory[started * WORDS + k];
        end
        start        = 1'b1;
        inverse      = inverse_memory[started];
        exponent     = param_memory[started][7:0];
        resid_shift  = param_memory[started][11:8];
        chest_entry  = param_memory[started][14:12];
        weight_entry = param_memory[started][17:16];
        grant_mode   = int'(param_memory[started][23:20]);
        start_cycle[started] = cycle;
        if (grant_mode == GRANT_RESET) begin
          reset_at = cycle + 2 + int'($urandom % 70);
        end
        next_start = cycle + SLOT_CYCLES + (($urandom % 4 == 0) ? int'($urandom % 40) : 0);
        started++;
      end
    end

    // a sparse RB-slot runs alone, since it may take longer than a slot
    if (started > 0 && param_memory[started - 1][23:20] == 4'(GRANT_SPARSE)) begin
      if (write_case < started && next_start <= cycle + 1) begin
        next_start = cycle + 2;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    string directory;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "FAIL tb_irc_weights: no +vectors=DIR given");
    end
    if (!$value$plusargs("first_budget=%d", first_budget)) begin
      first_budget = WEIGHTS_FIRST;
    end
    count_memory[0] = '0;
    $readmemh({directory, "/count.hex"}, count_memory);
    cases = int'(count_memory[0]);
    if (cases == 0 || cases > MAX_CASES) begin
      $fatal(1, "FAIL tb_irc_weights: %0d cases in %s", cases, directory);
    end
    $readmemh({directory, "/inverse.hex"}, inverse_memory, 0, cases - 1);
    $readmemh({directory, "/params.hex"}, param_memory, 0, cases - 1);
    $readmemh({directory, "/estimates.hex"}, estimate_memory, 0, cases * WORDS - 1);
    $readmemh({directory, "/expected.hex"}, expected_memory, 0, cases * WORDS - 1);

    cycle             = 0;
    errors            = 0;
    started           = 0;
    read_case         = 0;
    write_case        = 0;
    last_grant        = -10;
    last_write        = -10;
    worst_slack       = 1 << 30;
    worst_slack_word  = -1;
    worst_first       = 0;
    checked_deadlines = 0;
    pending_valid     = 1'b0;
    grant_mode        = GRANT_ALWAYS;
    next_start        = CYCLE_LIMIT;
    reset_at          = -1;
    reset_end         = -1;
    aborted           = 0;
    words_checked      = 0;
    words_before_reset = 0;
    allowed           = 1'b0;
    start             = 1'b0;
    inverse           = '0;
    exponent          = '0;
    resid_shift       = '0;
    chest_entry       = '0;
    weight_entry      = '0;
    chest_read_data   = '0;
    for (int n = 0; n < MAX_CASES; n++) begin
      reads_done[n]  = 0;
      writes_done[n] = 0;
      released[n]    = 1'b0;
    end

    reset = 1'b1;
    repeat (8) step();
    reset = 1'b0;
    next_start = cycle + 3;

    while ((write_case < cases || read_case < cases) && cycle < CYCLE_LIMIT) begin
      step();
      if (started > write_case && cycle - start_cycle[write_case] > 20 * SLOT_CYCLES) begin
        fail($sformatf("case %0d stalled with %0d reads and %0d words", write_case,
                       reads_done[write_case], writes_done[write_case]));
        break;
      end
    end
    repeat (4 * SLOT_CYCLES) step();

    if (write_case != cases || read_case != cases) begin
      fail($sformatf("%0d of %0d RB-slots written, %0d released", write_case, cases, read_case));
    end
    $display("RESULT CPT %0d: %0d RB-slots, %0d abandoned by a reset, %0d words checked, %0d deadlines checked",
             CPT, cases, aborted, words_checked, checked_deadlines);
    if (words_checked != (cases - aborted) * WORDS + words_before_reset) begin
      fail($sformatf("%0d words checked, %0d expected", words_checked,
                     (cases - aborted) * WORDS + words_before_reset));
    end
    $display("RESULT first word at most %0d cycles after start, least slack %0d cycles (word %0d)",
             worst_first, worst_slack, worst_slack_word);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_irc_weights: %0d errors", errors);
    end
    $display("PASS tb_irc_weights");
    $finish;
  end

endmodule

--- a/tests/unit/irc_sequencer/Makefile
+++ b/tests/unit/irc_sequencer/Makefile
@@ -7,6 +7,7 @@
 SEEDS     ?= 8
 SOURCES   := $(ROOT)/rtl/irc_pkg.sv \
              $(ROOT)/rtl/irc_sequencer_counter.sv \
+             $(ROOT)/rtl/irc_sequencer_causes.sv \
              $(ROOT)/rtl/irc_sequencer.sv \
              $(ROOT)/rtl/irc_tone_buffer.sv \
              $(ROOT)/rtl/irc_chest_buffer.sv \
@@ -17,11 +18,12 @@
              irc_sequencer_tb.sv
 SIMULATOR := $(BUILD)/obj/irc_sequencer_tb
 
-.PHONY: all test exhaust cpt3 four-state check-fails check-assertions lint clean
+.PHONY: all test exhaust entries cpt3 four-state check-fails check-assertions lint clean
 
-all: test exhaust cpt3 four-state check-assertions check-fails
+all: test exhaust entries cpt3 four-state check-assertions check-fails
 
 $(SIMULATOR): $(SOURCES)
+	mkdir -p $(BUILD)
 	verilator --binary --timing -j 2 -Wno-fatal --assert -Wno-UNUSEDPARAM \
 	  --top-module irc_sequencer_tb -Mdir $(BUILD)/obj -o irc_sequencer_tb $(SOURCES) > $(BUILD)/build.log
 
@@ -34,11 +36,22 @@
 	python3 sequencer_vectors.py check --directory $(BUILD)/vectors --seeds $(SEEDS)
 
 # Weights that never release their estimate entry use up the free list.
+# Such weights break the protocol, so every dropped set must also trip the
+# assertion entry_found. The error limit lets the run go on to its end.
 exhaust: $(SIMULATOR)
 	python3 sequencer_vectors.py generate --exhaust --directory $(BUILD)/vectors
 	$(SIMULATOR) +stimulus=$(BUILD)/vectors/stimulus_exhaust.txt +log=$(BUILD)/vectors/log_exhaust.txt \
-	  +no_release=1 > $(BUILD)/vectors/run_exhaust.txt 2>&1
-	python3 sequencer_vectors.py check --exhaust --directory $(BUILD)/vectors
+	  +no_release=1 +verilator+error+limit+100 > $(BUILD)/vectors/run_exhaust.txt 2>&1 || true
+	python3 sequencer_vectors.py check --exhaust --directory $(BUILD)/vectors \
+	  --assertions $(BUILD)/vectors/run_exhaust.txt
+
+# Three RB-slots in flight and three sets back to back after each tone_sos,
+# the last one for the next RB-slot. No set may be dropped.
+entries: $(SIMULATOR)
+	python3 sequencer_vectors.py generate --entries --directory $(BUILD)/vectors
+	$(SIMULATOR) +stimulus=$(BUILD)/vectors/stimulus_entries.txt +log=$(BUILD)/vectors/log_entries.txt \
+	  > $(BUILD)/vectors/run_entries.txt 2>&1
+	python3 sequencer_vectors.py check --entries --directory $(BUILD)/vectors
 
 # The same run on a build at three cycles per tone, from a copy of the
 # package with CPT changed.
@@ -89,7 +102,8 @@
 
 lint:
 	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module irc_sequencer \
-	  $(ROOT)/rtl/irc_pkg.sv $(ROOT)/rtl/irc_sequencer_counter.sv $(ROOT)/rtl/irc_sequencer.sv
+	  $(ROOT)/rtl/irc_pkg.sv $(ROOT)/rtl/irc_sequencer_counter.sv $(ROOT)/rtl/irc_sequencer_causes.sv \
+	  $(ROOT)/rtl/irc_sequencer.sv
 
 clean:
 	rm -rf $(BUILD)/obj $(BUILD)/vectors
--- a/tests/unit/irc_sequencer/irc_sequencer_tb.sv
+++ b/tests/unit/irc_sequencer/irc_sequencer_tb.sv
@@ -39,7 +39,7 @@
   logic        config_valid = 1'b0;
   logic [21:0] config_word = '0;
   logic        counter_clear = 1'b0;
-  logic [191:0] counters;
+  logic [195:0] counters;
 
   initial begin
     int          fields;
@@ -97,8 +97,8 @@
     config_valid  = 1'b0;
     counter_clear = 1'b0;
     repeat (drain_cycles) @(negedge clk);
-    $fdisplay(log_file, "CNT %0d %0d %0d %0d %0d %0d", counters[31:0], counters[63:32], counters[95:64],
-              counters[127:96], counters[159:128], counters[191:160]);
+    $fdisplay(log_file, "CNT %0d %0d %0d %0d %0d %0d %0d", counters[31:0], counters[63:32], counters[95:64],
+              counters[127:96], counters[159:128], counters[191:160], counters[195:192]);
     $fclose(log_file);
     $finish;
   end
@@ -125,6 +125,7 @@
   logic [15:0] soft_data_q;
   logic [47:0] tone_first_q;
   logic [15:0] soft_first_q;
+  logic [CHEST_WRITE_DELAY-1:0][47:0] chest_delay_q;
 
   always @(posedge clk) begin
     if (reset) begin
@@ -147,6 +148,13 @@
     soft_first_q <= soft_data_q;
   end
 
+  always @(posedge clk) begin
+    chest_delay_q[0] <= chest_data_q;
+    for (int stage = 1; stage < CHEST_WRITE_DELAY; stage++) begin
+      chest_delay_q[stage] <= chest_delay_q[stage - 1];
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Device under test
   // ---------------------------------------------------------------------------
@@ -246,7 +254,7 @@
     .write_valid   (chest_write_valid),
     .write_second  (chest_write_second),
     .write_address (chest_write_address),
-    .write_data    (chest_data_q),
+    .write_data    (chest_delay_q[CHEST_WRITE_DELAY-1]),
     .read_valid    (chest_read_valid),
     .read_address  (chest_read_address),
     .read_data     (chest_read_data)
@@ -287,6 +295,23 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Estimate writes and rejection causes
+  // ---------------------------------------------------------------------------
+
+  logic [3:0] causes_seen = '0;
+
+  // A change of REJECT_CAUSE is logged with the cycle of the edge that made it.
+  always @(posedge clk) begin
+    if (!reset && chest_write_valid) begin
+      $fdisplay(log_file, "CWR %0d %0d %0d", cycle, chest_write_second, chest_write_address);
+    end
+    if (!reset && counters[195:192] !== causes_seen) begin
+      $fdisplay(log_file, "CAU %0d %0d", cycle - 1, counters[195:192]);
+    end
+    causes_seen <= counters[195:192];
+  end
+
+  // ---------------------------------------------------------------------------
   // Residual stub
   // ---------------------------------------------------------------------------
 
--- a/tests/unit/irc_sequencer/sequencer_vectors.py
+++ b/tests/unit/irc_sequencer/sequencer_vectors.py
@@ -11,24 +11,32 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
 sys.path.insert(0, os.path.join(ROOT, "model"))
 
-from saker_model import Beat, Config, Cycle, Framer, SakerModel  # noqa: E402
+from saker_model import SET_ENTRY_DELAY, Beat, Config, Cycle, Framer, SakerModel  # noqa: E402
 
 # ----------------------------------------------------------------------------
 # Schedule of the build and of the testbench stubs
 # ----------------------------------------------------------------------------
 
-RESIDUAL_LATENCY = 4
 COVARIANCE_LATENCY = 6
 INVERTER_LATENCY = 140
 APPLY_LATENCY = 12
 APPLY_LEAD = APPLY_LATENCY + 1
 RESIDUAL_CYCLE = 2
+CHEST_WRITE_DELAY = 3
+SUBCARRIERS = 12
+
+# The weights stub reads subcarrier 11 this many cycles after weights_start,
+# plus one cycle for each read that a residual read holds off.
+STUB_READS = 83
+STUB_HOLDS = 12
 
 
 def set_cpt(cpt):
     """Cycle offsets of the schedule, from the first beat of tone 0."""
     global CPT, LATENCY, SLOT_CYCLES, HANDOVER_CYCLE, APPLY_CYCLE, DECISION_CYCLE, SATURATION_CYCLE
+    global RESIDUAL_LATENCY
     CPT = cpt
+    RESIDUAL_LATENCY = CPT + 3
     LATENCY = 200 * CPT
     SLOT_CYCLES = 72 * CPT
     HANDOVER_CYCLE = 71 * CPT + RESIDUAL_CYCLE + RESIDUAL_LATENCY + COVARIANCE_LATENCY
@@ -83,17 +91,24 @@
         return Config(enable=enable, irc_enable=self.rng.randrange(2),
                       resid_shift=self.rng.randrange(16), load_floor=self.rng.randrange(1 << 16))
 
-    def estimate_set(self, begin, beats=24, restart_at=None):
-        """24 beats from cycle begin with random gaps. Returns the last beat's cycle."""
+    def estimate_set(self, begin, beats=24, restart_at=None, gaps=True):
+        """24 beats from cycle begin, with random gaps unless gaps is False.
+        Returns the last beat's cycle."""
         number = begin
         last = begin
         for index in range(beats):
             sos = index == 0 or index == restart_at
             self.chest(number, int(sos), self.rng.getrandbits(48))
             last = number
-            number += 1 + (self.rng.randrange(1, 4) if self.rng.random() < 0.2 else 0)
+            number += 1 + (self.rng.randrange(1, 4) if gaps and self.rng.random() < 0.2 else 0)
         return last
 
+    def slot_tones(self, start):
+        for index in range(72):
+            number = start + CPT * index
+            self.tone(number, int(index == 0), self.rng.getrandbits(48), self.rng.getrandbits(16))
+            self.tone(number + 1, 0, self.rng.getrandbits(48))
+
     def write(self, path, last_cycle):
         configs = dict(self.configs)
         with open(path, "w") as handle:
@@ -225,12 +240,62 @@
     return stimulus, last
 
 
+# Directed run of the estimate entries
+ENTRY_OFFSETS = [49, 50, 51]
+
+
+def build_entries():
+    """RB-slots 144 cycles apart. After each of the last three tone_sos, sets
+    A and B arrive from T0 + 1 without gaps and C, the set of the next
+    RB-slot, from T0 + 49, 50 or 51. RB-slots n - 2 and n - 1 still hold
+    their entries then."""
+    rng = random.Random(49)
+    stimulus = Stimulus(rng)
+    stimulus.config(40, stimulus.random_config())
+    starts = [100 + SLOT_CYCLES * index for index in range(3 + len(ENTRY_OFFSETS))]
+    stimulus.estimate_set(45, gaps=False)
+    for index, start in enumerate(starts):
+        stimulus.slot_tones(start)
+        if index < 2:
+            stimulus.estimate_set(start + 1, gaps=False)
+        elif index < 2 + len(ENTRY_OFFSETS):
+            stimulus.estimate_set(start + 1, gaps=False)
+            stimulus.estimate_set(start + 25, gaps=False)
+            stimulus.estimate_set(start + ENTRY_OFFSETS[index - 2], gaps=False)
+    return stimulus, starts[-1] + SLOT_CYCLES + 20
+
+
 # ----------------------------------------------------------------------------
 # Expected events from the model
 # ----------------------------------------------------------------------------
 
 class FramingModel(SakerModel):
-    """Keeps every RB-slot of the run instead of computing its outputs."""
+    """Keeps every RB-slot of the run instead of computing its outputs.
+    stored maps the cycle of each entry allocation to its outcome."""
+
+    def __init__(self, cpt, release=True):
+        super().__init__(cpt=cpt)
+        self.release = release
+        self.slots = []
+        self.stored = {}
+
+    def _allocate(self, cycle):
+        entry = super()._allocate(cycle)
+        self.stored[cycle] = entry is not None
+        return entry
+
+    # Accepted RB-slots hold their entry until the weights stub releases it,
+    # and for good with +no_release.
+    def _entry_state(self, entry, cycle):
+        slot = entry.slot
+        if entry.released is not None or slot is None or "decided" not in slot or slot["causes"]:
+            return super()._entry_state(entry, cycle)
+        if not self.release:
+            return "held"
+        last_read = slot["start"] + HANDOVER_CYCLE + INVERTER_LATENCY + STUB_READS
+        if cycle <= last_read:
+            return "held"
+        return "maybe" if cycle <= last_read + STUB_HOLDS else "free"
 
     def _finish(self, slot, outputs, counters):
         slot["well_formed"] = self._well_formed(slot)
@@ -249,11 +314,51 @@
     return cycles
 
 
-def expected_events(stimulus, last, stored_sets=None):
-    """stored_sets: with entries never released, the number of RB-slots that
-    still find their set stored. Every later one is rejected."""
-    model = FramingModel(cpt=CPT)
-    model.slots = []
+def expected_writes(stimulus, last, model):
+    """Every counted beat of a stored set, CHEST_WRITE_DELAY cycles after it
+    arrives, as (cycle, second, subcarrier)."""
+    first_config = min(cycle for cycle, _ in stimulus.configs)
+    writes = []
+    count = None
+    stored = False
+    for number in range(first_config, last + 1):
+        beat = stimulus.events.get(number, Cycle()).chest
+        if not beat.valid:
+            continue
+        if beat.sos:
+            if count is None or not stored:
+                stored = model.stored[number + SET_ENTRY_DELAY]
+            count = 0
+        if count is None:
+            continue
+        if stored:
+            writes.append((number + 1 + CHEST_WRITE_DELAY, count & 1, count >> 1))
+        count += 1
+        if count == 24:
+            count = None
+    return writes
+
+
+def expected_causes(model, clear):
+    """Each change of REJECT_CAUSE as (cycle, value), and the last value. A
+    clear in the cycle of a cause wins."""
+    edges = {}
+    for cycle, bits in model.cause_log:
+        edges[cycle + 1] = edges.get(cycle + 1, 0) | bits
+    if clear is not None:
+        edges.setdefault(clear, 0)
+    value = 0
+    changes = []
+    for edge in sorted(edges):
+        new = 0 if edge == clear else value | edges[edge]
+        if new != value:
+            changes.append((edge, new))
+            value = new
+    return changes, value
+
+
+def expected_events(stimulus, last, release=True):
+    model = FramingModel(cpt=CPT, release=release)
     outputs, _ = model.run(stimulus.events, stimulus.configs, last_cycle=last)
     first_config = min(cycle for cycle, _ in stimulus.configs)
     closes = [number for number in sos_cycles(stimulus, last) if number >= first_config]
@@ -266,14 +371,11 @@
     out = []
     increments = {name: [] for name in ("slots", "tones", "errors", "resid_sat", "out_sat", "clamps")}
     ordinal = 0
-    for number, slot in enumerate(model.slots):
-        if stored_sets is not None and number >= stored_sets:
-            slot["set"] = None
-            slot["well_formed"] = False
+    for slot in model.slots:
         start = slot["start"]
         config = slot["config"]
         estimates = None
-        if slot["set"] is not None:
+        if slot["set"] is not None and not slot["set"]["dropped"]:
             beats = slot["set"]["beats"]
             estimates = [(beats[2 * k + 1] << 48) | beats[2 * k] for k in range(12)]
 
@@ -321,9 +423,16 @@
     counts = []
     for name in ("slots", "tones", "errors", "resid_sat", "out_sat", "clamps"):
         counts.append(sum(1 for cycle in increments[name] if clear is None or cycle > clear))
-    summary = {"slots": len(model.slots), "accepted": ordinal}
+    causes, final_causes = expected_causes(model, clear)
+    counts.append(final_causes)
+    summary = {"slots": len(model.slots), "accepted": ordinal,
+               "dropped": sum(1 for stored in model.stored.values() if not stored),
+               "entry_use": model.entry_use,
+               "most_in_use": max((count for _, count in model.entry_use), default=0),
+               "unclear": model.unclear}
     return {"RES": residual, "INV": inverter, "WST": weights, "WRD": reads, "APP": sorted(apply),
-            "OUT": sorted(out), "CNT": [tuple(counts)], "XCTL": []}, summary
+            "OUT": sorted(out), "CNT": [tuple(counts)], "XCTL": [], "CAU": causes,
+            "CWR": expected_writes(stimulus, last, model)}, summary
 
 
 # ----------------------------------------------------------------------------
@@ -331,7 +440,8 @@
 # ----------------------------------------------------------------------------
 
 def parse_log(path):
-    events = {"RES": [], "INV": [], "WST": [], "WRD": [], "APP": [], "OUT": [], "CNT": [], "XCTL": []}
+    events = {"RES": [], "INV": [], "WST": [], "WRD": [], "APP": [], "OUT": [], "CNT": [], "XCTL": [],
+              "CAU": [], "CWR": []}
     with open(path) as handle:
         for line in handle:
             fields = line.split()
@@ -359,6 +469,11 @@
                 events[kind].append(int(fields[1]))
             elif kind == "CNT":
                 events[kind].append(tuple(int(value) for value in fields[1:]))
+            elif kind == "CAU":
+                events[kind].append((int(fields[1]), int(fields[2])))
+            elif kind == "CWR":
+                address = int(fields[3])
+                events[kind].append((int(fields[1]), int(fields[2]), address % SUBCARRIERS))
     return events
 
 
@@ -393,48 +508,88 @@
     parser.add_argument("--log", default="log", help="simulation log name before the seed")
     parser.add_argument("--exhaust", action="store_true",
                         help="nine good RB-slots for a run in which no entry is released")
+    parser.add_argument("--entries", action="store_true",
+                        help="three sets after each tone_sos with three RB-slots in flight")
+    parser.add_argument("--assertions", help="simulator output whose assertion failures are checked")
     parser.add_argument("--inject", action="store_true",
                         help="corrupt one expected event, to see the check fail")
     arguments = parser.parse_args()
     set_cpt(arguments.cpt)
     os.makedirs(arguments.directory, exist_ok=True)
 
-    # With no entry released, five sets find an entry, and every later set is
-    # not stored, so its RB-slot is rejected.
+    # Runs as (name, stimulus and last cycle, entries released)
     runs = []
     for seed in range(arguments.seeds):
         kinds = None
         if seed == 0:
             kinds = ["good", "good"] + KINDS + ["good", "cut", "good", "short", "good", "good"]
-        runs.append((seed, kinds, False, None))
+        runs.append((seed, lambda seed=seed, kinds=kinds: build(seed, kinds), True))
     if arguments.exhaust:
-        runs = [("exhaust", ["good"] * 9, True, 5)]
+        runs = [("exhaust", lambda: build(100, ["good"] * 9, plain_sets=True), False)]
+    if arguments.entries:
+        runs = [("entries", build_entries, True)]
 
     failures = 0
-    for seed, kinds, plain_sets, stored_sets in runs:
-        stimulus, last = build(seed if isinstance(seed, int) else 100, kinds, plain_sets)
-        stimulus_path = os.path.join(arguments.directory, "stimulus_%s.txt" % seed)
-        log_path = os.path.join(arguments.directory, "%s_%s.txt" % (arguments.log, seed))
+    for name, builder, release in runs:
+        stimulus, last = builder()
+        stimulus_path = os.path.join(arguments.directory, "stimulus_%s.txt" % name)
+        log_path = os.path.join(arguments.directory, "%s_%s.txt" % (arguments.log, name))
         if arguments.command == "generate":
             stimulus.write(stimulus_path, last)
             continue
-        expected, summary = expected_events(stimulus, last, stored_sets)
-        if arguments.inject and seed == 0:
+        expected, summary = expected_events(stimulus, last, release)
+        if arguments.inject and name == 0:
             cycle, sos, accepted = expected["APP"][-1][:3]
             expected["APP"][-1] = (cycle, sos, 1 - accepted)
         if not os.path.exists(log_path):
-            print("seed %s: no simulation log %s" % (seed, log_path))
+            print("seed %s: no simulation log %s" % (name, log_path))
             failures += 1
             continue
-        result = compare(expected, parse_log(log_path), "seed %s" % seed)
-        print("seed %s: %d RB-slots, %d accepted, %d residual tones, %d outputs: %s" % (
-            seed, summary["slots"], summary["accepted"], len(expected["RES"]), len(expected["OUT"]),
-            "pass" if result == 0 else "FAIL"))
+        result = compare(expected, parse_log(log_path), "seed %s" % name)
+        result += check_run(name, expected, summary, arguments.assertions)
+        print("seed %s: %d RB-slots, %d accepted, %d sets dropped, %d residual tones, %d outputs: %s" % (
+            name, summary["slots"], summary["accepted"], summary["dropped"], len(expected["RES"]),
+            len(expected["OUT"]), "pass" if result == 0 else "FAIL"))
         failures += result
     if arguments.command == "check":
         print("irc_sequencer: %s" % ("PASS" if failures == 0 else "FAIL (%d)" % failures))
         sys.exit(1 if failures else 0)
 
 
+def check_run(name, expected, summary, assertions):
+    """Checks of the run itself, beside the event comparison."""
+    failures = []
+    for cycle, reason in summary["unclear"]:
+        failures.append("stimulus outside the interface at %d: %s" % (cycle, reason))
+
+    # ERRORS and the causes of bits 0 to 2 move together
+    for counts in expected["CNT"]:
+        if (counts[2] != 0) != (counts[6] & 7 != 0):
+            failures.append("ERRORS %d with REJECT_CAUSE %d" % (counts[2], counts[6]))
+
+    # The run must stress what it is named for.
+    if name == "exhaust" and (summary["accepted"], summary["dropped"]) != (5, 4):
+        failures.append("%d accepted and %d dropped, 5 and 4 wanted" % (summary["accepted"], summary["dropped"]))
+    if name == "entries":
+        if summary["dropped"] or summary["accepted"] != summary["slots"]:
+            failures.append("a set dropped or an RB-slot rejected in the model")
+        full = sum(1 for _, count in summary["entry_use"] if count == 4)
+        if summary["most_in_use"] != 4 or full != 2 * len(ENTRY_OFFSETS):
+            failures.append("%d sets met four entries in use, %d wanted" % (full, 2 * len(ENTRY_OFFSETS)))
+
+    # Every dropped set trips entry_found, and nothing else fails.
+    if assertions is not None:
+        with open(assertions) as handle:
+            failed = [line for line in handle if "Assertion failed" in line]
+        found = sum(1 for line in failed if "entry_found" in line)
+        if found != summary["dropped"] or len(failed) != found:
+            failures.append("%d assertion failures, %d of them entry_found, for %d dropped sets"
+                            % (len(failed), found, summary["dropped"]))
+
+    for failure in failures:
+        print("seed %s: %s" % (name, failure))
+    return len(failures)
+
+
 if __name__ == "__main__":
     main()

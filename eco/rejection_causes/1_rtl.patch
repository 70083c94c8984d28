diff -ruN base/rtl/irc_regs.sv work/rtl/irc_regs.sv
--- a/rtl/irc_regs.sv
+++ b/rtl/irc_regs.sv
@@ -28,31 +28,32 @@
   output logic         config_valid,
   output logic [21:0]  config_word,
   output logic         counter_clear,
-  input  logic [191:0] counters
+  input  logic [195:0] counters
 );
 
   // ---------------------------------------------------------------------------
   // Register map
   // ---------------------------------------------------------------------------
 
-  localparam logic [9:0]  ADDRESS_ID          = 10'h000;
-  localparam logic [9:0]  ADDRESS_CTRL        = 10'h001;
-  localparam logic [9:0]  ADDRESS_RESID_SHIFT = 10'h002;
-  localparam logic [9:0]  ADDRESS_LOAD_FLOOR  = 10'h003;
-  localparam logic [9:0]  ADDRESS_STATUS      = 10'h004;
-  localparam logic [9:0]  ADDRESS_SLOTS       = 10'h008;
-  localparam logic [9:0]  ADDRESS_TONES       = 10'h009;
-  localparam logic [9:0]  ADDRESS_ERRORS      = 10'h00A;
-  localparam logic [9:0]  ADDRESS_RESID_SAT   = 10'h00B;
-  localparam logic [9:0]  ADDRESS_OUT_SAT     = 10'h00C;
-  localparam logic [9:0]  ADDRESS_CLAMPS      = 10'h00D;
-
-  localparam logic [31:0] ID_VALUE            = 32'h4952_4301;
-  localparam logic        ENABLE_RESET        = 1'b0;
-  localparam logic        IRC_ENABLE_RESET    = 1'b1;
-  localparam logic [3:0]  RESID_SHIFT_RESET   = 4'd6;
-  localparam logic [15:0] LOAD_FLOOR_RESET    = 16'd16;
-  localparam logic [21:0] CONFIG_RESET        = {LOAD_FLOOR_RESET, RESID_SHIFT_RESET, IRC_ENABLE_RESET, ENABLE_RESET};
+  localparam logic [9:0]  ADDRESS_ID           = 10'h000;
+  localparam logic [9:0]  ADDRESS_CTRL         = 10'h001;
+  localparam logic [9:0]  ADDRESS_RESID_SHIFT  = 10'h002;
+  localparam logic [9:0]  ADDRESS_LOAD_FLOOR   = 10'h003;
+  localparam logic [9:0]  ADDRESS_STATUS       = 10'h004;
+  localparam logic [9:0]  ADDRESS_REJECT_CAUSE = 10'h005;
+  localparam logic [9:0]  ADDRESS_SLOTS        = 10'h008;
+  localparam logic [9:0]  ADDRESS_TONES        = 10'h009;
+  localparam logic [9:0]  ADDRESS_ERRORS       = 10'h00A;
+  localparam logic [9:0]  ADDRESS_RESID_SAT    = 10'h00B;
+  localparam logic [9:0]  ADDRESS_OUT_SAT      = 10'h00C;
+  localparam logic [9:0]  ADDRESS_CLAMPS       = 10'h00D;
+
+  localparam logic [31:0] ID_VALUE             = 32'h4952_4302;
+  localparam logic        ENABLE_RESET         = 1'b0;
+  localparam logic        IRC_ENABLE_RESET     = 1'b1;
+  localparam logic [3:0]  RESID_SHIFT_RESET    = 4'd6;
+  localparam logic [15:0] LOAD_FLOOR_RESET     = 16'd16;
+  localparam logic [21:0] CONFIG_RESET         = {LOAD_FLOOR_RESET, RESID_SHIFT_RESET, IRC_ENABLE_RESET, ENABLE_RESET};
 
   // ---------------------------------------------------------------------------
   // Fabric reset
@@ -296,9 +297,9 @@
 
   logic         snapshot_load;
   logic         snapshot_capture;
-  logic [191:0] snapshot_hold_q;
+  logic [195:0] snapshot_hold_q;
   logic         snapshot_clk;
-  logic [191:0] snapshot_q;
+  logic [195:0] snapshot_q;
 
   irc_regs_handshake u_snapshot_handshake (
     .source_clk   (clk),
@@ -348,18 +349,19 @@
 
   always_comb begin
     case (address_q)
-      ADDRESS_ID:          read_value = ID_VALUE;
-      ADDRESS_CTRL:        read_value = {30'd0, irc_enable_q, enable_q};
-      ADDRESS_RESID_SHIFT: read_value = {28'd0, resid_shift_q};
-      ADDRESS_LOAD_FLOOR:  read_value = {16'd0, load_floor_q};
-      ADDRESS_STATUS:      read_value = {30'd0, clear_pending_q | clear_busy, config_pending_q | config_busy};
-      ADDRESS_SLOTS:       read_value = counter_copy[0];
-      ADDRESS_TONES:       read_value = counter_copy[1];
-      ADDRESS_ERRORS:      read_value = counter_copy[2];
-      ADDRESS_RESID_SAT:   read_value = counter_copy[3];
-      ADDRESS_OUT_SAT:     read_value = counter_copy[4];
-      ADDRESS_CLAMPS:      read_value = counter_copy[5];
-      default:             read_value = '0;
+      ADDRESS_ID:           read_value = ID_VALUE;
+      ADDRESS_CTRL:         read_value = {30'd0, irc_enable_q, enable_q};
+      ADDRESS_RESID_SHIFT:  read_value = {28'd0, resid_shift_q};
+      ADDRESS_LOAD_FLOOR:   read_value = {16'd0, load_floor_q};
+      ADDRESS_STATUS:       read_value = {30'd0, clear_pending_q | clear_busy, config_pending_q | config_busy};
+      ADDRESS_REJECT_CAUSE: read_value = {28'd0, snapshot_q[195:192]};
+      ADDRESS_SLOTS:        read_value = counter_copy[0];
+      ADDRESS_TONES:        read_value = counter_copy[1];
+      ADDRESS_ERRORS:       read_value = counter_copy[2];
+      ADDRESS_RESID_SAT:    read_value = counter_copy[3];
+      ADDRESS_OUT_SAT:      read_value = counter_copy[4];
+      ADDRESS_CLAMPS:       read_value = counter_copy[5];
+      default:              read_value = '0;
     endcase
   end
 
diff -ruN base/rtl/irc_sequencer.sv work/rtl/irc_sequencer.sv
--- a/rtl/irc_sequencer.sv
+++ b/rtl/irc_sequencer.sv
@@ -19,7 +19,7 @@
   input  logic         config_valid,
   input  logic [21:0]  config_word,
   input  logic         counter_clear,
-  output logic [191:0] counters,
+  output logic [195:0] counters,
 
   // estimate buffer
   output logic         chest_write_valid,
@@ -706,6 +706,25 @@
     .count  (counters[191:160])
   );
 
+  irc_sequencer_causes u_causes (
+    .clk         (clk),
+    .reset       (reset),
+    .clear       (counter_clear),
+    .start       (start),
+    .bind_set    (bind_set),
+    .soft_valid  (soft_valid),
+    .update      (counting & ~close),
+    .first_phase (slot_phase_q == '0),
+    .first_beat  (first_beat),
+    .beat_ok     (beat_ok),
+    .tone_sos    (tone_sos),
+    .close       (close),
+    .check_cycle (check_cycle),
+    .reject      (reject),
+    .set_dropped (chest_start & ~new_stored),
+    .causes      (counters[195:192])
+  );
+
   // ---------------------------------------------------------------------------
   // Hazard checks
   // ---------------------------------------------------------------------------
diff -ruN base/rtl/irc_sequencer_causes.sv work/rtl/irc_sequencer_causes.sv
--- a/rtl/irc_sequencer_causes.sv
+++ b/rtl/irc_sequencer_causes.sv
@@ -0,0 +1,77 @@
+// ============================================================================
+// irc_sequencer_causes.sv : rejection causes of the RB-slots
+// ============================================================================
+
+module irc_sequencer_causes (
+  input  logic       clk,
+  input  logic       reset,
+  input  logic       clear,
+
+  // RB-slot framing
+  input  logic       start,
+  input  logic       bind_set,
+  input  logic       soft_valid,
+  input  logic       update,
+  input  logic       first_phase,
+  input  logic       first_beat,
+  input  logic       beat_ok,
+  input  logic       tone_sos,
+  input  logic       close,
+  input  logic       check_cycle,
+  input  logic       reject,
+  input  logic       set_dropped,
+
+  output logic [3:0] causes
+);
+
+  // ---------------------------------------------------------------------------
+  // Causes of the open RB-slot
+  // ---------------------------------------------------------------------------
+
+  // A slot's good flag falls exactly when one of these rises, so that every
+  // rejected slot has a cause and an accepted one none. The beat that closes
+  // a slot starts the next one, and its causes go to the new slot.
+  logic slot_no_set_q;
+  logic slot_no_soft_q;
+  logic slot_timing_q;
+  logic beat_no_soft;
+  logic beat_timing;
+
+  assign beat_no_soft = first_phase & first_beat & ~soft_valid;
+  assign beat_timing  = ~beat_ok & ~(first_phase & first_beat);
+
+  always_ff @(posedge clk) begin
+    if (start) begin
+      slot_no_set_q  <= ~bind_set;
+      slot_no_soft_q <= ~soft_valid;
+      slot_timing_q  <= 1'b0;
+    end else if (update) begin
+      slot_no_soft_q <= slot_no_soft_q | beat_no_soft;
+      slot_timing_q  <= slot_timing_q | beat_timing;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Sticky causes
+  // ---------------------------------------------------------------------------
+
+  // An early tone_sos and a first beat without tone_sos at the check position
+  // exist only in the rejection cycle itself.
+  logic       reject_timing;
+  logic [3:0] causes_q;
+  logic [3:0] causes_new;
+
+  assign reject_timing = slot_timing_q | (close & ~check_cycle) | (check_cycle & first_beat & ~tone_sos);
+  assign causes_new    = {set_dropped, reject & reject_timing, reject & slot_no_soft_q, reject & slot_no_set_q};
+
+  always_ff @(posedge clk) begin
+    if (reset || clear) begin
+      causes_q <= '0;
+    end else begin
+      causes_q <= causes_q | causes_new;
+    end
+  end
+
+  assign causes = causes_q;
+
+endmodule
diff -ruN base/rtl/saker_irc.sv work/rtl/saker_irc.sv
--- a/rtl/saker_irc.sv
+++ b/rtl/saker_irc.sv
@@ -104,7 +104,7 @@
   logic         config_valid;
   logic [21:0]  config_word;
   logic         counter_clear;
-  logic [191:0] counters;
+  logic [195:0] counters;
 
   irc_regs u_regs (
     .hclk          (hclk),
--- a/design.json
+++ b/design.json
@@ -17,6 +17,7 @@
     "rtl/irc_residual.sv",
     "rtl/irc_sequencer.sv",
     "rtl/irc_sequencer_counter.sv",
+    "rtl/irc_sequencer_causes.sv",
     "rtl/irc_sync.sv",
     "rtl/irc_tone_buffer.sv",
     "rtl/irc_weight_buffer.sv",

diff -ruN base/rtl/irc_pkg.sv work/rtl/irc_pkg.sv
--- a/rtl/irc_pkg.sv
+++ b/rtl/irc_pkg.sv
@@ -52,6 +52,7 @@
   // ---------------------------------------------------------------------------
 
   localparam int CHEST_ENTRIES  = 5;
+  localparam int CHEST_WRITE_DELAY = 3;
   localparam int WEIGHT_ENTRIES = 4;
   localparam int TONE_WORDS     = 256;
 
diff -ruN base/rtl/irc_sequencer.sv work/rtl/irc_sequencer.sv
--- a/rtl/irc_sequencer.sv
+++ b/rtl/irc_sequencer.sv
@@ -139,30 +139,77 @@
   assign config_load_floor  = config_q[21:6];
 
   // ---------------------------------------------------------------------------
+  // Estimate set framing
+  // ---------------------------------------------------------------------------
+
+  logic       set_writing_q;
+  logic [4:0] set_beat_q;
+
+  logic       chest_beat;
+  logic       chest_start;
+  logic       beat_counted;
+  logic [4:0] beat_index;
+  logic       set_complete;
+
+  // A chest_sos inside an unfinished set restarts it in the same entry.
+  assign chest_beat   = chest_valid & config_present_q;
+  assign chest_start  = chest_beat & chest_sos;
+  assign beat_counted = chest_start | (chest_beat & set_writing_q);
+  assign beat_index   = chest_start ? 5'd0 : set_beat_q;
+  assign set_complete = beat_counted & (beat_index == LAST_BEAT);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      set_writing_q <= 1'b0;
+      set_beat_q    <= '0;
+    end else if (beat_counted) begin
+      set_writing_q <= ~set_complete;
+      set_beat_q    <= beat_index + 5'd1;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Estimate set writes
   // ---------------------------------------------------------------------------
 
-  logic                     set_writing_q;
-  logic                     set_stored_q;
-  logic [2:0]               set_entry_q;
-  logic [4:0]               set_beat_q;
-  logic [5:0]               set_address_q;
-  logic [CHEST_ENTRIES-1:0] entry_busy_q;
-
-  logic                     chest_beat;
-  logic                     chest_start;
-  logic                     set_reuse;
-  logic                     free_found;
-  logic [2:0]               free_entry;
-  logic                     new_stored;
-  logic [2:0]               new_entry;
-  logic [5:0]               new_base;
-  logic                     allocate;
-  logic                     beat_counted;
-  logic [4:0]               beat_index;
-  logic                     beat_stored;
-  logic [5:0]               beat_address;
-  logic                     set_complete;
+  // Beats are written, and a new set takes its entry, CHEST_WRITE_DELAY
+  // cycles after they arrive. By then a set that ended before the chest_sos
+  // is ready, and the set that it replaced has freed its entry.
+  logic [CHEST_WRITE_DELAY-1:0] write_beat_q;
+  logic [CHEST_WRITE_DELAY-1:0] write_start_q;
+  logic [CHEST_WRITE_DELAY-1:0] write_restart_q;
+  logic [CHEST_WRITE_DELAY-1:0] write_second_q;
+  logic                         set_stored_q;
+  logic [2:0]                   set_entry_q;
+  logic [5:0]                   set_address_q;
+  logic [CHEST_ENTRIES-1:0]     entry_busy_q;
+
+  logic                         write_beat;
+  logic                         write_start;
+  logic                         set_reuse;
+  logic                         free_found;
+  logic [2:0]                   free_entry;
+  logic                         new_stored;
+  logic [2:0]                   new_entry;
+  logic [5:0]                   new_base;
+  logic                         allocate;
+  logic                         beat_stored;
+  logic [5:0]                   beat_address;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      write_beat_q  <= '0;
+      write_start_q <= '0;
+    end else begin
+      write_beat_q  <= {write_beat_q[CHEST_WRITE_DELAY-2:0], beat_counted};
+      write_start_q <= {write_start_q[CHEST_WRITE_DELAY-2:0], chest_start};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    write_restart_q <= {write_restart_q[CHEST_WRITE_DELAY-2:0], set_writing_q};
+    write_second_q  <= {write_second_q[CHEST_WRITE_DELAY-2:0], beat_index[0]};
+  end
 
   always_comb begin
     free_found = 1'b0;
@@ -175,37 +222,29 @@
     end
   end
 
-  // A chest_sos inside an unfinished set restarts it in the same entry.
-  assign chest_beat   = chest_valid & config_present_q;
-  assign chest_start  = chest_beat & chest_sos;
-  assign set_reuse    = set_writing_q & set_stored_q;
+  assign write_beat   = write_beat_q[CHEST_WRITE_DELAY-1];
+  assign write_start  = write_start_q[CHEST_WRITE_DELAY-1];
+  assign set_reuse    = write_restart_q[CHEST_WRITE_DELAY-1] & set_stored_q;
   assign new_stored   = set_reuse | free_found;
   assign new_entry    = set_reuse ? set_entry_q : free_entry;
   assign new_base     = 6'(new_entry) * 6'(SUBCARRIERS);
-  assign allocate     = chest_start & ~set_reuse & free_found;
-  assign beat_counted = chest_start | (chest_beat & set_writing_q);
-  assign beat_index   = chest_start ? 5'd0 : set_beat_q;
-  assign beat_stored  = chest_start ? new_stored : set_stored_q;
-  assign beat_address = chest_start ? new_base : set_address_q;
-  assign set_complete = beat_counted & (beat_index == LAST_BEAT);
+  assign allocate     = write_start & ~set_reuse & free_found;
+  assign beat_stored  = write_start ? new_stored : set_stored_q;
+  assign beat_address = write_start ? new_base : set_address_q;
 
-  assign chest_write_valid   = beat_counted & beat_stored;
-  assign chest_write_second  = beat_index[0];
+  assign chest_write_valid   = write_beat & beat_stored;
+  assign chest_write_second  = write_second_q[CHEST_WRITE_DELAY-1];
   assign chest_write_address = beat_address;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      set_writing_q <= 1'b0;
       set_stored_q  <= 1'b0;
       set_entry_q   <= '0;
-      set_beat_q    <= '0;
       set_address_q <= '0;
-    end else if (beat_counted) begin
-      set_writing_q <= ~set_complete;
+    end else if (write_beat) begin
       set_stored_q  <= beat_stored;
-      set_beat_q    <= beat_index + 5'd1;
-      set_address_q <= beat_address + 6'(beat_index[0]);
-      if (chest_start) begin
+      set_address_q <= beat_address + 6'(chest_write_second);
+      if (write_start) begin
         set_entry_q <= new_entry;
       end
     end
@@ -233,9 +272,11 @@
     end
   end
 
+  // The entry of a set is known from CHEST_WRITE_DELAY cycles after its
+  // chest_sos, long before its 24th beat.
   always_ff @(posedge clk) begin
     if (set_complete) begin
-      complete_stored_q <= beat_stored;
+      complete_stored_q <= set_stored_q;
       complete_entry_q  <= set_entry_q;
     end
   end
@@ -721,7 +762,7 @@
     .close       (close),
     .check_cycle (check_cycle),
     .reject      (reject),
-    .set_dropped (chest_start & ~new_stored),
+    .set_dropped (write_start & ~new_stored),
     .causes      (counters[195:192])
   );
 
@@ -748,6 +789,7 @@
     if (!reset) begin
       inverter_idle_at_start: assert (!(inverter_start && inverting_q));
       handover_on_time: assert (!accept_line_q[HANDOVER_TAP] || covariance_out_valid);
+      entry_found: assert (!write_start || new_stored);
       entry_allocated_free: assert ((allocate_mask & entry_busy_q) == '0);
       entry_freed_busy: assert (((replace_mask | reject_mask | release_mask) & ~entry_busy_q) == '0);
       entry_freed_once: assert ((replace_mask & reject_mask) == '0 && (replace_mask & release_mask) == '0 && (reject_mask & release_mask) == '0);
diff -ruN base/rtl/saker_irc.sv work/rtl/saker_irc.sv
--- a/rtl/saker_irc.sv
+++ b/rtl/saker_irc.sv
@@ -229,13 +229,23 @@
   // Buffers
   // ---------------------------------------------------------------------------
 
+  // Estimate beats reach the buffer with the sequencer's write delay
+  logic [irc_pkg::CHEST_WRITE_DELAY-1:0][47:0] chest_delay_q;
+
+  always_ff @(posedge clk) begin
+    chest_delay_q[0] <= chest_data_q;
+    for (int stage = 1; stage < irc_pkg::CHEST_WRITE_DELAY; stage++) begin
+      chest_delay_q[stage] <= chest_delay_q[stage - 1];
+    end
+  end
+
   irc_chest_buffer u_chest_buffer (
     .clk           (clk),
     .scan_en       (scan_en),
     .write_valid   (chest_write_valid),
     .write_second  (chest_write_second),
     .write_address (chest_write_address),
-    .write_data    (chest_data_q),
+    .write_data    (chest_delay_q[irc_pkg::CHEST_WRITE_DELAY-1]),
     .read_valid    (chest_read_valid),
     .read_address  (chest_read_address),
     .read_data     (chest_read_data)

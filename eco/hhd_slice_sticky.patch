--- a/rtl/hhd_slice.sv
+++ b/rtl/hhd_slice.sv
@@ -42,6 +42,8 @@
   localparam logic [6:0] OFFSET_EMITTED = 7'h03;
   localparam logic [6:0] OFFSET_EMIT_DROPS = 7'h04;
   localparam logic [6:0] OFFSET_FORCED_CLEARS = 7'h05;
+  localparam logic [6:0] OFFSET_STICKY_THRESHOLD = 7'h06;
+  localparam logic [6:0] OFFSET_STICKY_DROP = 7'h07;
 
   // First three rounds of prefix_hash
   function automatic logic [31:0] hash_early(input logic [31:0] value);
@@ -123,6 +125,8 @@
   logic write_emitted;
   logic write_emit_drops;
   logic write_forced_clears;
+  logic write_sticky_threshold;
+  logic write_sticky_drop;
 
   assign cfg_hit = port_cfg_valid & (port_cfg_addr[9:7] == {1'b1, port_slice_id});
   assign cfg_offset = port_cfg_addr[6:0];
@@ -131,6 +135,8 @@
   assign write_emitted = cfg_hit & port_cfg_write & (cfg_offset == OFFSET_EMITTED);
   assign write_emit_drops = cfg_hit & port_cfg_write & (cfg_offset == OFFSET_EMIT_DROPS);
   assign write_forced_clears = cfg_hit & port_cfg_write & (cfg_offset == OFFSET_FORCED_CLEARS);
+  assign write_sticky_threshold = cfg_hit & port_cfg_write & (cfg_offset == OFFSET_STICKY_THRESHOLD);
+  assign write_sticky_drop = cfg_hit & port_cfg_write & (cfg_offset == OFFSET_STICKY_DROP);
 
   logic config_clk;
 
@@ -158,6 +164,17 @@
     end
   end
 
+  // Sticky threshold on the free-running clock, so that the configuration gate's enable is unchanged
+  logic [5:0] sticky_threshold;
+
+  always_ff @(posedge clk) begin
+    if (!port_rst_n) begin
+      sticky_threshold <= '0;
+    end else if (write_sticky_threshold) begin
+      sticky_threshold <= port_cfg_wdata[5:0];
+    end
+  end
+
   // Window epoch and clear after reset
 
   logic window_epoch;
@@ -452,6 +469,14 @@
 
   assign chosen_current = |(key_way & ~compare_stale);
 
+  // Drop a miss whose least way is sticky, since every other way then is too. On a miss the
+  // chosen count is the least way's forwarded count, a stale way counting 0, so the decision
+  // needs no mask inside the minimum select.
+  logic sticky_drop;
+
+  assign sticky_drop = stage5_valid & stage5_key & ~(|compare_hit) & (sticky_threshold != '0)
+                     & (chosen_count[COUNT_BITS-1 -: 6] >= sticky_threshold);
+
   // Build the key's new entry
   logic [COUNT_BITS-1:0] new_count;
   logic [ERROR_BITS-1:0] new_error;
@@ -508,7 +533,7 @@
         next_write_mask = '0;
         next_write_entry = key_entry;
       end else if (stage5_key) begin
-        next_write_mask = key_way;
+        next_write_mask = key_way & {WAYS{~sticky_drop}};
         next_write_entry = key_entry;
       end else begin
         next_write_mask = sweep_clear;
@@ -788,6 +813,17 @@
     end
   end
 
+  // Sticky drop flag, never losing a drop to a clearing write
+  logic sticky_drop_flag;
+
+  always_ff @(posedge clk) begin
+    if (!port_rst_n) begin
+      sticky_drop_flag <= 1'b0;
+    end else begin
+      sticky_drop_flag <= (write_sticky_drop ? port_cfg_wdata[0] : sticky_drop_flag) | sticky_drop;
+    end
+  end
+
   // Counters and register reads
 
   logic [31:0] emitted;
@@ -837,6 +873,8 @@
       OFFSET_EMITTED: read_value = emitted;
       OFFSET_EMIT_DROPS: read_value = emit_drops;
       OFFSET_FORCED_CLEARS: read_value = forced_clears;
+      OFFSET_STICKY_THRESHOLD: read_value = {26'b0, sticky_threshold};
+      OFFSET_STICKY_DROP: read_value = {31'b0, sticky_drop_flag};
       default: read_value = '0;
     endcase
   end
@@ -871,8 +909,14 @@
   assert property (@(posedge clk) disable iff (checks_off) port_key_valid |-> clear_done);
   assert property (@(posedge clk) disable iff (checks_off) port_key_valid |-> (port_key_epoch == (window_epoch ^ port_win_end)));
 
-  // A key at the port is in the write register seven edges later, so the macro takes it at the eighth
-  assert property (@(posedge clk) disable iff (checks_off) $past(key_valid, 7) |-> $onehot(write_mask));
+  // A key at the port is in the write register seven edges later, so the macro takes it at the
+  // eighth, unless the sticky rule dropped it
+  assert property (@(posedge clk) disable iff (checks_off)
+    $past(key_valid, 7) |-> ($past(sticky_drop) ? (write_mask == '0) : $onehot(write_mask)));
+
+  // A dropped key had a current least way, so it emits nothing
+  assert property (@(posedge clk) disable iff (checks_off)
+    sticky_drop |-> (((stage5_least & compare_stale) == '0) & (request_count == 0)));
 
   // Every way stale in a sweep's view is cleared, except the way of a key one cycle ahead
   assert property (@(posedge clk) disable iff (checks_off)

--- a/tb/hhd_tb_pkg.sv
+++ b/tb/hhd_tb_pkg.sv
@@ -42,6 +42,7 @@
   localparam int PARAM_HOLD_HIGH = 9;
   localparam int PARAM_STALL_END = 10;
   localparam int PARAM_FLAGGED = 11;
+  localparam int PARAM_STICKY_CYCLE = 12;
   localparam int PARAM_TEST_MODE_START = 13;
   localparam int PARAM_TEST_MODE_END = 14;
   localparam int PARAM_TEST_MODE_KEYS = 15;
@@ -80,6 +81,8 @@
   localparam logic [6:0] OFFSET_EMITTED = 7'h03;
   localparam logic [6:0] OFFSET_EMIT_DROPS = 7'h04;
   localparam logic [6:0] OFFSET_FORCED_CLEARS = 7'h05;
+  localparam logic [6:0] OFFSET_STICKY_THRESHOLD = 7'h06;
+  localparam logic [6:0] OFFSET_STICKY_DROP = 7'h07;
 
   // Register kinds
   typedef enum logic [2:0] {
@@ -97,7 +100,7 @@
     logic [31:0] width_mask;
   } register_info_t;
 
-  localparam int REGISTER_COUNT = 42;
+  localparam int REGISTER_COUNT = 50;
 
   function automatic logic [9:0] slice_register(input int slice, input logic [6:0] offset);
     return SLICE_REGISTERS + 10'(slice * 128) + {3'b000, offset};
@@ -168,8 +171,8 @@
       13: info.addr = REG_ATTACKS;
       14, 15, 16, 17: info.addr = REG_REGION_DROPS + 10'(index - 14);
       default: begin
-        slice = (index - 18) / 6;
-        case ((index - 18) % 6)
+        slice = (index - 18) / 8;
+        case ((index - 18) % 8)
           0: begin
             info.addr = slice_register(slice, OFFSET_PREFIX_LEN);
             info.kind = KIND_SETTING;
@@ -188,7 +191,17 @@
           end
           3: info.addr = slice_register(slice, OFFSET_EMITTED);
           4: info.addr = slice_register(slice, OFFSET_EMIT_DROPS);
-          default: info.addr = slice_register(slice, OFFSET_FORCED_CLEARS);
+          5: info.addr = slice_register(slice, OFFSET_FORCED_CLEARS);
+          6: begin
+            info.addr = slice_register(slice, OFFSET_STICKY_THRESHOLD);
+            info.kind = KIND_SETTING;
+            info.width_mask = 32'h3F;
+          end
+          default: begin
+            info.addr = slice_register(slice, OFFSET_STICKY_DROP);
+            info.kind = KIND_SETTING;
+            info.width_mask = 32'h1;
+          end
         endcase
       end
     endcase
@@ -215,6 +228,10 @@
       end
     end else if (addr >= SLICE_REGISTERS && addr[6:0] == OFFSET_THRESHOLD) begin
       value = data & 32'h00FF_FFFF;
+    end else if (addr >= SLICE_REGISTERS && addr[6:0] == OFFSET_STICKY_THRESHOLD) begin
+      value = data & 32'h3F;
+    end else if (addr >= SLICE_REGISTERS && addr[6:0] == OFFSET_STICKY_DROP) begin
+      value = data & 32'h1;
     end
     return value;
   endfunction
@@ -235,7 +252,7 @@
     if (addr < 10'h100) begin
       return addr == 10'h087 || addr > 10'h08B;
     end
-    return addr[6:0] > OFFSET_FORCED_CLEARS;
+    return addr[6:0] > OFFSET_STICKY_DROP;
   endfunction
 
   // Traffic and bench random numbers (xorshift32)
--- a/tb/hhd_tb.sv
+++ b/tb/hhd_tb.sv
@@ -2099,7 +2099,7 @@
       case (i % 4)
         0: addr = 10'h007 + 10'(bench_random() % 121);
         1: addr = (i < 4) ? 10'h087 : 10'h08C + 10'(bench_random() % 116);
-        default: addr = slice_register(int'(bench_random() % 4), 7'h06 + 7'(bench_random() % 122));
+        default: addr = slice_register(int'(bench_random() % 4), 7'h08 + 7'(bench_random() % 120));
       endcase
       write_register(addr, bench_random());
       expect_register(addr, 32'h0, "unlisted offset");
@@ -2199,6 +2199,128 @@
     end
   endtask
 
+  // Sticky thresholds and flags of every slice, as the last settings left them
+  task automatic read_sticky(output logic [31:0] thresholds [LEVELS], output logic [31:0] flags [LEVELS]);
+    for (int s = 0; s < LEVELS; s++) begin
+      read_register(slice_register(s, OFFSET_STICKY_THRESHOLD), thresholds[s]);
+      read_register(slice_register(s, OFFSET_STICKY_DROP), flags[s]);
+    end
+  endtask
+
+  task automatic expect_sticky(input logic [31:0] thresholds [LEVELS], input logic [31:0] flags [LEVELS],
+                               input string what);
+    for (int s = 0; s < LEVELS; s++) begin
+      expect_register(slice_register(s, OFFSET_STICKY_THRESHOLD), thresholds[s], what);
+      expect_register(slice_register(s, OFFSET_STICKY_DROP), flags[s], what);
+    end
+  endtask
+
+  task automatic run_sticky_registers();
+    int tag;
+    logic [9:0] addr;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] value;
+    logic [31:0] thresholds [LEVELS];
+    logic [31:0] flags [LEVELS];
+    logic [31:0] zeros [LEVELS];
+    background_forward = 1'b1;
+    bus_valid_percent = 10;
+    for (int s = 0; s < LEVELS; s++) begin
+      zeros[s] = 32'h0;
+    end
+
+    // Sticky thresholds before the keys, then new thresholds and flags while they flow
+    wait_cycle(100);
+    apply_config(0);
+    fork
+      watch_windows();
+    join_none
+    wait_cycle(param(PARAM_STICKY_CYCLE));
+    note("sticky thresholds and flags written while keys flow");
+    apply_config(1);
+    wait_reports();
+    note("every expected window reported");
+    check_registers();
+    check_key_tally();
+
+    // A ring reset with only forwarded frames in flight leaves both registers as they were
+    read_sticky(thresholds, flags);
+    take_ring();
+    wait_ring_idle();
+    ring_rst_request = 1'b0;
+    note("ring reset with sticky thresholds and flags set");
+    repeat (6) @(negedge ring_clk);
+    queue_first_access(1'b0, slice_register(1, OFFSET_STICKY_THRESHOLD), 32'h0, 2, tag);
+    ring_rst_request = 1'b1;
+    @(negedge ring_clk);
+    finish_first_access(tag, "ring reset", thresholds[1]);
+    give_ring();
+    expect_sticky(thresholds, flags, "after the ring reset");
+
+    // A ring reset while a write of the sticky threshold crosses: the old or the new value
+    take_ring();
+    background_forward = 1'b0;
+    wait_ring_idle();
+    addr = slice_register(2, OFFSET_STICKY_THRESHOLD);
+    old_value = thresholds[2];
+    new_value = old_value ^ 32'h2A;
+    ring_send(1'b1, addr, new_value, tag);
+    while (own_state[tag] == OWN_QUEUED) begin
+      @(negedge ring_clk);
+    end
+    @(negedge ring_clk);
+    ring_rst_request = 1'b0;
+    note("ring reset while a write of the sticky threshold crosses");
+    repeat (40) @(negedge ring_clk);
+    queue_first_access(1'b0, addr, 32'h0, 2, tag);
+    ring_rst_request = 1'b1;
+    @(negedge ring_clk);
+    tx_hold = 1'b0;
+    ring_wait(tag);
+    background_forward = 1'b1;
+    give_ring();
+    value = own_rdata[tag];
+    if (own_state[tag] != OWN_ANSWERED || own_status[tag] != STATUS_DONE) begin
+      fail("first access after the second ring reset not done");
+    end else if (value != old_value && value != new_value) begin
+      fail($sformatf("sticky threshold reads %08h after a ring reset cut its write, expected %08h or %08h", value,
+                     old_value, new_value));
+    end else begin
+      note($sformatf("sticky threshold kept the %s value through the ring reset", value == new_value ? "new" : "old"));
+    end
+    thresholds[2] = value;
+    expect_sticky(thresholds, flags, "after the second ring reset");
+
+    // A core reset clears both registers, from the first access after it
+    take_ring();
+    background_forward = 1'b0;
+    wait_ring_idle();
+    key_hold = 1'b1;
+    restart_reports();
+    rst_request = 1'b0;
+    note("core reset with sticky thresholds and flags set");
+    repeat (400) @(negedge clk);
+    queue_first_access(1'b0, slice_register(0, OFFSET_STICKY_THRESHOLD), 32'h0, 1, tag);
+    rst_request = 1'b1;
+    @(negedge clk);
+    finish_first_access(tag, "core reset", 32'h0);
+    ring_send(1'b0, slice_register(0, OFFSET_STICKY_DROP), 32'h0, tag);
+    ring_wait(tag);
+    give_ring();
+    if (own_state[tag] != OWN_ANSWERED || own_status[tag] != STATUS_DONE || own_rdata[tag] != 32'h0) begin
+      fail($sformatf("sticky drop flag of slice 0 right after the core reset: %s %08h",
+                     own_state[tag] == OWN_ANSWERED ? status_name(own_status[tag]) : "no answer", own_rdata[tag]));
+    end
+    expect_sticky(zeros, zeros, "after the core reset");
+
+    // The register works again after the reset
+    write_register(slice_register(3, OFFSET_STICKY_THRESHOLD), 32'hFFFF_FF85);
+    expect_register(slice_register(3, OFFSET_STICKY_THRESHOLD), 32'h5, "sticky threshold written after the core reset");
+    write_register(slice_register(3, OFFSET_STICKY_DROP), 32'h3);
+    expect_register(slice_register(3, OFFSET_STICKY_DROP), 32'h1, "sticky drop flag written after the core reset");
+  endtask
+
   // Main sequence
 
   initial begin : main
@@ -2267,6 +2389,7 @@
       "last_key": run_plain("last_key");
       "overrun_regions": run_plain("overrun_regions");
       "bus_and_registers": run_bus_and_registers();
+      "sticky_registers": run_sticky_registers();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();

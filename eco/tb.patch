--- a/tb/phecda_tb_pkg.sv
+++ b/tb/phecda_tb_pkg.sv
@@ -18,7 +18,7 @@
   localparam logic [5:0] REG_STATUS      = 6'h0D;
 
   localparam logic [31:0] PART_ID = 32'h50484344;
-  localparam logic [31:0] PART_REVISION = 32'h0000_0001;
+  localparam logic [31:0] PART_REVISION = 32'h0000_0002;
 
   localparam int STATUS_OVERRUN     = 0;
   localparam int STATUS_IGNORED     = 1;
--- a/tb/phecda_tb.sv
+++ b/tb/phecda_tb.sv
@@ -334,6 +334,7 @@
   int           ring_returned = 0;
   bit           ring_busy = 1'b0;
   bit           ring_check_idle = 1'b0;
+  realtime      ring_start_at = 0.0;   // first edge of the last packet sent
   logic [31:0]  mirror [64];
 
   function automatic string packet_field(int position);
@@ -438,6 +439,7 @@
     entry.ticket = ticket;
 
     @(posedge ring_clk);
+    ring_start_at = $realtime;
     entry.first = ring_cycle + chips;
     ring_pending.push_back(entry);
     for (int i = 0; i < PACKET_BITS; i++) begin
@@ -585,6 +587,7 @@
   window_t     droppable [$];    // lanes may run over their FIFOs here
   logic [23:0] lane_queue [2][$];
   bit          background_on = 1'b0;
+  bit [1:0]    background_lanes = 2'b11;
   bit          filler_on = 1'b0;
   bit          lane_ignored [2];
   realtime     fill_from = -1.0e9;
@@ -630,7 +633,7 @@
         log_event(lane, rise, period, lane_ignored[lane] ? KIND_IGNORED : KIND_BINNED, word);
         lane_sent_at[lane] = rise;
       end
-    end else if (background_on && (arrival_end < guard_from || rise > guard_until)) begin
+    end else if (background_on && background_lanes[lane] && (arrival_end < guard_from || rise > guard_until)) begin
       word = {1'b1, 10'($urandom), 13'($urandom)};
       log_event(lane, rise, period, lane_ignored[lane] ? KIND_IGNORED : KIND_OUTSIDE, word);
     end
@@ -901,6 +904,185 @@
     end
   endtask
 
+  // STATUS READS AROUND A CORE RESET
+  // From the write that sets core_reset every status read is 0 until the
+  // first snapshot after the reset is in the ring registers. Later reads show
+  // the core since the reset, and with no frame or flood since it only
+  // OUTSIDE counts and STATUS holds ready alone.
+  localparam int PHASE_BEFORE = 0;   // before the set write
+  localparam int PHASE_SET    = 1;   // core_reset set
+  localparam int PHASE_AFTER  = 2;   // core_reset cleared or rst_n released
+
+  logic [31:0] status_before [6];
+  realtime     reset_set_at = -1.0e9;   // set write in effect at the dut
+  realtime     reset_end_at = -1.0e9;   // clear write in effect, or rst_n high
+
+  function automatic string status_name(logic [5:0] address);
+    case (address)
+      REG_ACCEPTED:    return "ACCEPTED";
+      REG_DROPPED:     return "DROPPED";
+      REG_OUTSIDE:     return "OUTSIDE";
+      REG_GATED:       return "GATED";
+      REG_PASS_CYCLES: return "PASS_CYCLES";
+      default:         return "STATUS";
+    endcase
+  endfunction
+
+  // Events that the core can have counted since the reset by the time at, and
+  // those that a snapshot read then must hold, since it is at most 2 us old.
+  // The lanes ignore their pads while the reset holds them.
+  function automatic void outside_bounds(input realtime at, output longint low, output longint high);
+    realtime arrival;
+    low = 0;
+    high = 0;
+    for (int i = event_log.size() - 1; i >= 0; i--) begin
+      if (event_log[i].rise < reset_set_at - 1000.0) begin
+        break;
+      end
+      arrival = event_log[i].rise + event_log[i].period + 120.0;
+      if (arrival >= reset_set_at - 200.0 && event_log[i].rise <= at
+          && !(event_log[i].rise > reset_set_at + 1000.0 && arrival < reset_end_at - 200.0)) begin
+        high++;
+        if (event_log[i].kind == KIND_OUTSIDE && event_log[i].rise > reset_end_at + 1000.0
+            && arrival + 300.0 < at - 2000.0) begin
+          low++;
+        end
+      end
+    end
+  endfunction
+
+  // Index 0 to 5 is ACCEPTED to STATUS
+  task automatic reset_read(input string label, input int index, input int phase);
+    logic [5:0] address;
+    logic [31:0] data;
+    realtime at;
+    realtime since;
+    realtime sweep;
+    longint low;
+    longint high;
+    string name;
+    string was;
+    address = 6'(REG_ACCEPTED + index);
+    dut_read(address, data);
+    at = ring_start_at + (14 + dut_hop()) * 100.0;
+    name = status_name(address);
+    was = $sformatf("%h before the set write", status_before[index]);
+    if (phase == PHASE_BEFORE) begin
+      status_before[index] = data;
+      if (address == REG_STATUS && !data[STATUS_READY]) begin
+        fail($sformatf("%s: STATUS %h before the set write, expected ready", label, data));
+      end
+      return;
+    end
+    if (phase == PHASE_SET) begin
+      if (data != 0) begin
+        fail($sformatf("%s: %s reads %h while core_reset is set, expected 0 (%s)", label, name, data, was));
+      end
+      return;
+    end
+
+    // Within 2 us of the end a read may still find no snapshot
+    since = at - reset_end_at;
+    sweep = 512.0 * period_ns;
+    if (data == 0 && since < 2000.0) begin
+      return;
+    end
+    case (address)
+      REG_OUTSIDE: begin
+        outside_bounds(at, low, high);
+        if (data > high) begin
+          fail($sformatf("%s: OUTSIDE reads %0d %0.2f us after the reset, but at most %0d events count since it (%s)",
+                         label, data, since / 1000.0, high, was));
+        end else if (since >= 2000.0 && data < low) begin
+          fail($sformatf("%s: OUTSIDE reads %0d %0.2f us after the reset, below the %0d events of a snapshot since it",
+                         label, data, since / 1000.0, low));
+        end
+      end
+      REG_STATUS: begin
+        if ((data & ~(32'd1 << STATUS_READY)) != 0) begin
+          fail($sformatf("%s: STATUS reads %h %0.2f us after the reset, where a snapshot since it holds ready alone (%s)",
+                         label, data, since / 1000.0, was));
+        end else if (data[STATUS_READY] && since < sweep) begin
+          fail($sformatf("%s: STATUS reads %h %0.2f us after the reset, before the init sweep can end (%s)",
+                         label, data, since / 1000.0, was));
+        end else if (!data[STATUS_READY] && since > sweep + 3000.0) begin
+          fail($sformatf("%s: STATUS reads %h %0.2f us after the reset, so ready has not reached the ring registers",
+                         label, data, since / 1000.0));
+        end
+      end
+      default: begin
+        if (data != 0) begin
+          fail($sformatf("%s: %s reads %h %0.2f us after the reset with no frame or flood since, expected 0 (%s)",
+                         label, name, data, since / 1000.0, was));
+        end
+      end
+    endcase
+  endtask
+
+  // A core reset with every status register read before the set write, while
+  // core_reset is set (held only) and again 2 us or more after the reset ends.
+  // The read of register first follows the end after delay ring cycles, so
+  // its data field starts 1.5 to 1.9 us after the clear write. With chip set,
+  // rst_n ends the reset instead of a clear write.
+  task automatic reset_watch(input logic [2:0] resets, input string label, input bit held, input bit chip,
+                             input int first, input int delay);
+    logic [31:0] base;
+    int ticket;
+    int end_step;
+    int phase;
+    int index;
+    base = mirror[REG_CONTROL] & 32'h18;
+    end_step = held ? 12 : 6;
+    for (int step = 0; step < end_step + 7; step++) begin
+
+      // Set write, then the clear write or rst_n that ends the reset
+      for (int half = 0; half < 2; half++) begin
+        if (step == (half == 0 ? 6 : end_step)) begin
+          if (half == 0 || !chip) begin
+            ring_post(dut_hop(), 1'b1, REG_CONTROL, (half == 0) ? base | resets : base, 1'b0, 1'b0, '0, ticket);
+          end
+          if (half == 0) begin
+            core_unsettled = 1'b1;
+            reset_set_at = $realtime + 90.0;
+            flags_clear();
+            fork
+              begin
+                #1000;
+                core_held = 1'b1;
+                stream_active = 1'b0;
+                frame_pending = 1'b0;
+              end
+            join_none
+          end else if (chip) begin
+            reset_end_at = $realtime + 200.0;
+            chip_reset(200.0);
+          end else begin
+            reset_end_at = $realtime + 90.0;
+            core_held = 1'b0;
+            declare_uncertain(reset_set_at - 300.0, reset_end_at + 1000.0, 2'b11);
+            epoch_from = reset_set_at - 300.0;
+            fork
+              begin
+                #1000;
+                core_unsettled = 1'b0;
+              end
+            join_none
+          end
+        end
+      end
+      if (step == end_step) begin
+        repeat (delay) @(posedge ring_clk);
+      end
+
+      phase = (step < 6) ? PHASE_BEFORE : (step < end_step) ? PHASE_SET : PHASE_AFTER;
+      index = (step == end_step) ? first : (step < end_step) ? step % 6 : step - end_step - 1;
+      reset_read(label, index, phase);
+    end
+    $display("%s: reset %b held at the dut from %0.1f to %0.1f ns", label, resets, reset_set_at, reset_end_at);
+    $display("%s: before the set write ACCEPTED %0d DROPPED %0d OUTSIDE %0d GATED %0d PASS_CYCLES %0d STATUS %h", label,
+             status_before[0], status_before[1], status_before[2], status_before[3], status_before[4], status_before[5]);
+  endtask
+
   // FRAMES
   int      max_pass_cycles = 0;
 
@@ -1403,8 +1585,9 @@
     wait_stream_end("frame after chip reset");
     check_counters("after lane_reset[0]");
 
-    // Core reset alone in traffic between frames
-    control_pulse(3'b001, "core_reset");
+    // Core reset alone in traffic between frames, held for a read of every
+    // status register while it is set
+    reset_watch(3'b001, "core_reset", 1'b1, 1'b0, 0, 2);
     check_registers("after core_reset");
     wait_ready(status);
     queue_pattern(150, 4, 8);
@@ -1416,7 +1599,7 @@
     check_counters("after core_reset and lane_reset[1]");
 
     // Every ring reset together
-    control_pulse(3'b111, "all ring resets");
+    reset_watch(3'b111, "all ring resets", 1'b0, 1'b0, 5, 4);
     check_registers("after all ring resets");
     wait_ready(status);
     queue_pattern(200, 3, 9);
@@ -1440,10 +1623,7 @@
     check_counters("after chip reset in a stream");
 
     // Chip reset while the ring resets are set
-    core_unsettled = 1'b1;
-    dut_write(REG_CONTROL, 32'h0000_001F);
-    #3000;
-    chip_reset(200.0);
+    reset_watch(3'b111, "chip reset over ring resets", 1'b1, 1'b1, 2, 0);
     check_registers("after chip reset over ring resets");
     wait_ready(status);
     queue_pattern(200, 3, 9);
@@ -1460,7 +1640,7 @@
     fill_until = -1.0e9;
     lane_queue[0].delete();
     lane_queue[1].delete();
-    control_pulse(3'b001, "core_reset in an exposure");
+    reset_watch(3'b001, "core_reset in an exposure", 1'b0, 1'b0, 4, 1);
     wait_ready(status);
     queue_pattern(200, 3, 9);
     directed_frame_begin();
@@ -1476,6 +1656,67 @@
     dut_check(REG_EXPOSURE);
     dut_check(REG_TOLERANCE);
     dut_check(REG_THRESHOLDS);
+    dut_check(REG_REVISION);
+  endtask
+
+  // LANE ENABLES ACROSS A CORE RESET
+  // Lane 0 sends in every lane clock cycle and lane 1 is silent, so with lane 0
+  // disabled by the write that sets core_reset no counter may move after the
+  // reset. The configuration handshake restarts at every core reset and then
+  // repeats every six ring cycles. Each attempt after the first starts its set
+  // write a different number of ring cycles (mod 6) after the last clear
+  // write, so attempts 1 to 6 land it in every cycle of the handshake.
+  longint enable_clear_start = 0;   // ring cycle in which the last clear write started
+
+  task automatic enable_swap_reset(input int attempt);
+    logic [31:0] status;
+    string label;
+    int ticket;
+    realtime cleared_at;
+    label = $sformatf("lane enables swapped with core_reset, attempt %0d", attempt);
+
+    // Set write, lane 0 disabled and lane 1 enabled. A packet starts on the
+    // ring_clk edge after the call.
+    if (attempt > 0) begin
+      while ((ring_cycle + 1 - enable_clear_start) % 6 != attempt % 6) begin
+        @(posedge ring_clk);
+      end
+    end
+    core_unsettled = 1'b1;
+    ring_post(dut_hop(), 1'b1, REG_CONTROL, 32'h11, 1'b0, 1'b0, '0, ticket);
+    lane_ignored[0] = 1'b1;
+    flags_clear();
+    fork
+      begin
+        #1000;
+        core_held = 1'b1;
+        stream_active = 1'b0;
+        frame_pending = 1'b0;
+      end
+    join_none
+
+    // Clear write 0 to 3 us later, lane 0 still disabled. The reset holds both
+    // lanes and the counters until it ends, so nothing sent before counts.
+    repeat (10 * (attempt % 4)) @(posedge ring_clk);
+    enable_clear_start = ring_cycle + 1;
+    ring_post(dut_hop(), 1'b1, REG_CONTROL, 32'h10, 1'b0, 1'b0, '0, ticket);
+    cleared_at = $realtime + 90.0;   // the dut takes the last bit
+    core_held = 1'b0;
+    epoch_from = cleared_at - 200.0;
+    fork
+      begin
+        #1000;
+        core_unsettled = 1'b0;
+      end
+    join_none
+
+    // Counters from 6 us after the clear, then lane 0 enabled again
+    #3000;
+    check_counters(label);
+    wait_ready(status);
+    dut_write(REG_CONTROL, 32'h18);
+    declare_uncertain($realtime - 1000.0, $realtime + 2500.0, 2'b01);
+    lane_ignored[0] = 1'b0;
   endtask
 
   // DIRECTED RUN: RESET PHASES
@@ -1486,6 +1727,7 @@
     logic [31:0] status;
     logic [2:0] resets;
     string label;
+    int core_trial;
     deadline = 3.0e6;
     background_on = 1'b1;
     power_up();
@@ -1493,6 +1735,7 @@
     dut_write(REG_THRESHOLDS, 32'h0000_0305);
     wait_ready(status);
     filler_on = 1'b1;
+    core_trial = 0;
     for (int trial = 0; trial < 16; trial++) begin
       case (trial % 4)
         0:       resets = 3'b010;
@@ -1503,7 +1746,14 @@
       label = $sformatf("trial %0d", trial);
       ring_stretch = 6.25 * trial + ($urandom % 1000) / 1000.0;
       repeat (trial % 7) @(posedge ring_clk);
-      control_pulse(resets, label);
+
+      // Core resets are watched through the status registers, two of them held
+      if (resets[0]) begin
+        reset_watch(resets, label, trial % 8 == 2, 1'b0, core_trial % 6, core_trial % 5);
+        core_trial++;
+      end else begin
+        control_pulse(resets, label);
+      end
       if (resets[0]) begin
         check_registers(label);
         wait_ready(status);
@@ -1518,6 +1768,13 @@
       check_counters(label);
     end
     wait_stream_end("last trial");
+
+    // Lane enables swapped by the write that sets core_reset
+    background_lanes = 2'b01;
+    for (int attempt = 0; attempt < 7; attempt++) begin
+      enable_swap_reset(attempt);
+    end
+    background_lanes = 2'b11;
   endtask
 
   // DIRECTED RUN: RING
@@ -2110,7 +2367,7 @@
 
     // Every ring reset together
     if (resets_part) begin
-      control_pulse(3'b111, "all ring resets with both flags set");
+      reset_watch(3'b111, "all ring resets with both flags set", 1'b1, 1'b0, 1, 3);
       wait_ready(status);
       check_counters("after all ring resets");
     end

--- a/design.json
+++ b/design.json
@@ -72,7 +72,9 @@
       "+test=resets +seed=3",
       "+test=reset_phases +seed=7",
       "+test=ring +seed=11",
-      "+test=protocol +seed=5"
+      "+test=protocol +seed=5",
+      "+test=lane_flags +seed=13",
+      "+test=flag_resets +seed=17"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/phecda_tb_pkg.sv
+++ b/tb/phecda_tb_pkg.sv
@@ -9,6 +9,7 @@
   localparam logic [5:0] REG_EXPOSURE    = 6'h02;
   localparam logic [5:0] REG_TOLERANCE   = 6'h03;
   localparam logic [5:0] REG_THRESHOLDS  = 6'h04;
+  localparam logic [5:0] REG_REVISION    = 6'h05;
   localparam logic [5:0] REG_ACCEPTED    = 6'h08;
   localparam logic [5:0] REG_DROPPED     = 6'h09;
   localparam logic [5:0] REG_OUTSIDE     = 6'h0A;
@@ -17,11 +18,13 @@
   localparam logic [5:0] REG_STATUS      = 6'h0D;
 
   localparam logic [31:0] PART_ID = 32'h50484344;
+  localparam logic [31:0] PART_REVISION = 32'h0000_0001;
 
   localparam int STATUS_OVERRUN     = 0;
   localparam int STATUS_IGNORED     = 1;
   localparam int STATUS_READY       = 2;
   localparam int STATUS_FRAME_DONE  = 3;
+  localparam int STATUS_OVERFLOW    = 4;   // lane_overflow[i] is bit 4 + i
 
   // FRAME AND PORT FIGURES
   localparam int STREAM_BYTES = 6144;
@@ -51,6 +54,7 @@
       REG_EXPOSURE:   return 32'h0000_2000;
       REG_TOLERANCE:  return 32'h0000_0200;
       REG_THRESHOLDS: return 32'h0000_0304;
+      REG_REVISION:   return PART_REVISION;
       default:        return 32'h0000_0000;
     endcase
   endfunction
--- a/tb/phecda_tb.sv
+++ b/tb/phecda_tb.sv
@@ -501,9 +501,8 @@
   endtask
 
   function automatic logic [31:0] known_value(logic [5:0] address);
-    if (address == REG_ID) return PART_ID;
     if (is_writable(address)) return mirror[address];
-    return 32'h0;
+    return reset_value(address);
   endfunction
 
   function automatic void mirror_reset();
@@ -593,6 +592,7 @@
   realtime     guard_from = -1.0e9;
   realtime     guard_until = -1.0e9;
   int          filler_next [2];
+  realtime     lane_sent_at [2];    // last event sent in a traffic window
 
   // Case playback
   bit          case_armed = 1'b0;   // lanes switch to the case at their realignment
@@ -627,7 +627,8 @@
         word = filler_word(lane, rise);
       end
       if (word[23]) begin
-        log_event(lane, rise, period, KIND_BINNED, word);
+        log_event(lane, rise, period, lane_ignored[lane] ? KIND_IGNORED : KIND_BINNED, word);
+        lane_sent_at[lane] = rise;
       end
     end else if (background_on && (arrival_end < guard_from || rise > guard_until)) begin
       word = {1'b1, 10'($urandom), 13'($urandom)};
@@ -716,6 +717,9 @@
     logic [31:0] dropped;
     logic [31:0] outside;
     logic [31:0] gated;
+    logic [31:0] status;
+    logic [1:0] overflow;
+    logic [1:0] overrun;
     longint binned_certain;
     longint outside_certain;
     longint ignored_certain;
@@ -727,6 +731,7 @@
     background_on = 1'b0;
     #3000;
     read_counters(accepted, dropped, outside, gated);
+    dut_read(REG_STATUS, status);
     binned_certain = 0;
     outside_certain = 0;
     ignored_certain = 0;
@@ -774,6 +779,25 @@
       fail($sformatf("%s: %0d events counted of at most %0d sent, so some event was counted twice",
                      label, accepted + outside, binned_certain + outside_certain + unsure));
     end
+
+    // Overflow flags against DROPPED, read after it with every drop settled
+    overflow = status[STATUS_OVERFLOW +: 2];
+    overrun = 2'b00;
+    foreach (droppable[i]) begin
+      if (droppable[i].to_time >= epoch_from) begin
+        overrun |= droppable[i].lanes;
+      end
+    end
+    if ((overflow & ~overrun) != 0) begin
+      fail($sformatf("%s: STATUS %h sets lane_overflow %b, but only lanes %b ran over their FIFOs", label, status,
+                     overflow, overrun));
+    end
+    if (dropped == 0 && overflow != 0) begin
+      fail($sformatf("%s: STATUS %h sets lane_overflow %b with DROPPED 0", label, status, overflow));
+    end
+    if (dropped != 0 && overflow == 0) begin
+      fail($sformatf("%s: DROPPED is %0d, but STATUS %h sets no lane_overflow bit", label, dropped, status));
+    end
     background_on = was_on;
   endtask
 
@@ -787,6 +811,7 @@
     ring_check_idle = 1'b0;
     rst_n = 1'b0;
     asserted = $realtime;
+    flags_clear();
     stream_active = 1'b0;
     frame_pending = 1'b0;
     mirror_reset();
@@ -829,6 +854,7 @@
     ring_post(dut_hop(), 1'b1, REG_CONTROL, base | resets, 1'b0, 1'b0, '0, set_ticket);
     set_end = $realtime;
     if (core) begin
+      flags_clear();
       fork
         begin
           #1000;
@@ -868,7 +894,9 @@
     if (!status[STATUS_READY]) begin
       fail("STATUS.ready did not rise after reset");
     end
-    if (status[STATUS_OVERRUN] || status[STATUS_IGNORED] || status[STATUS_FRAME_DONE] || status[31:4] != 0) begin
+    if (status[STATUS_OVERFLOW +: 2] != 0) begin
+      fail($sformatf("STATUS after reset is %h, lane_overflow %b not cleared", status, status[STATUS_OVERFLOW +: 2]));
+    end else if (status[STATUS_OVERRUN] || status[STATUS_IGNORED] || status[STATUS_FRAME_DONE] || status[31:4] != 0) begin
       fail($sformatf("STATUS after reset is %h, expected only ready", status));
     end
   endtask
@@ -1499,6 +1527,9 @@
     logic [31:0] value;
     int tickets [$];
     int ticket;
+    int target;
+    logic write;
+    logic done_in;
     deadline = 3.0e6;
     power_up();
     wait_ready(status);
@@ -1509,6 +1540,17 @@
         dut_check(6'(a));
       end
     end
+
+    // REVISION ignores a write of its own, and no other register moves
+    for (int a = -1; a < 16; a++) begin
+      if (a < 0) begin
+        ring_post(dut_hop(), 1'b1, REG_REVISION, ~PART_REVISION, 1'b0, 1'b0, '0, ticket);
+      end else if (a != REG_STATUS) begin
+        ring_post(dut_hop(), 1'b0, 6'(a), $urandom, 1'b0, 1'b1, known_value(6'(a)), ticket);
+      end
+    end
+    ring_wait(ticket, data);
+
     dut_write(REG_EXPOSURE, 32'hFF00_0000 | $urandom);
     dut_write(REG_TOLERANCE, 32'hFFF0_0000 | $urandom);
     dut_write(REG_THRESHOLDS, 32'hFFFF_0000 | $urandom);
@@ -1545,6 +1587,32 @@
       end
     end
 
+    // REVISION at every hop, each read of another chip followed by one of the
+    // dut, then packets already done, then the same with the dut first in the chain
+    for (int i = 0; i < 39; i++) begin
+      target = (i % 2 == 0) ? i / 2 : dut_hop();
+      write = 1'b0;
+      done_in = 1'b0;
+      if (i == 34) begin
+        ring_wait(ticket, data);
+        host_bypass = 1'b1;
+      end
+      case (i)
+        32, 36:  begin target = 0; done_in = 1'b1; end
+        33:      begin target = 1; done_in = 1'b1; end
+        34, 38:  target = 0;
+        35:      target = 1;
+        37:      begin target = 0; write = 1'b1; end
+        default: ;
+      endcase
+      if (i >= 32 || target != 1 || i % 2 == 1) begin
+        ring_post(target, write, REG_REVISION, $urandom, done_in, !write && !done_in && target == dut_hop(),
+                  PART_REVISION, ticket);
+      end
+    end
+    ring_wait(ticket, data);
+    host_bypass = 1'b0;
+
     // A packet already done passes every chip untouched
     value = mirror[REG_EXPOSURE];
     ring_post(1, 1'b1, REG_EXPOSURE, 32'd77, 1'b1, 1'b0, '0, ticket);
@@ -1739,6 +1807,315 @@
     check_counters("lanes over their FIFOs", 1'b1);
   endtask
 
+  // LANE OVERFLOW FLAGS
+  // The bench knows which lanes it runs over their FIFOs, so a rise of
+  // DROPPED belongs to a lane whenever that lane alone could drop.
+  bit [1:0]    overrun_now = 2'b00;
+  bit [1:0]    overrun_since_read = 2'b00;
+  bit [1:0]    overrun_since_clear = 2'b00;
+  bit [1:0]    flags_owed = 2'b00;          // lanes whose drops DROPPED has counted
+  logic [31:0] dropped_last = '0;
+
+  function automatic void set_overrun(bit [1:0] lanes);
+    overrun_now = lanes;
+    overrun_since_read |= lanes;
+    overrun_since_clear |= lanes;
+  endfunction
+
+  function automatic void flags_clear();
+    overrun_since_read = overrun_now;
+    overrun_since_clear = overrun_now;
+    flags_owed = 2'b00;
+    dropped_last = '0;
+  endfunction
+
+  task automatic flags_read_dropped(input string label, output logic [31:0] dropped);
+    bit [1:0] lanes;
+    dut_read(REG_DROPPED, dropped);
+    lanes = overrun_since_read;
+    overrun_since_read = overrun_now;
+    if (dropped < dropped_last) begin
+      fail($sformatf("%s: DROPPED went back from %0d to %0d", label, dropped_last, dropped));
+    end else if (dropped > dropped_last) begin
+      if (lanes == 2'b00) begin
+        fail($sformatf("%s: DROPPED rose from %0d to %0d with no lane able to drop", label, dropped_last, dropped));
+      end else if (lanes != 2'b11) begin
+        flags_owed |= lanes;
+      end
+    end
+    dropped_last = dropped;
+  endtask
+
+  task automatic flags_read_status(input string label, output logic [31:0] status);
+    logic [1:0] flags;
+    dut_read(REG_STATUS, status);
+    flags = status[STATUS_OVERFLOW +: 2];
+    for (int i = 0; i < 2; i++) begin
+      if (flags_owed[i] && !flags[i]) begin
+        fail($sformatf("%s: STATUS %h clears lane_overflow[%0d] after DROPPED counted a drop of lane %0d",
+                       label, status, i, i));
+      end
+      if (flags[i] && !overrun_since_clear[i]) begin
+        fail($sformatf("%s: STATUS %h sets lane_overflow[%0d], but lane %0d has not run over its FIFO since the last core reset",
+                       label, status, i, i));
+      end
+    end
+    if (!status[STATUS_READY] || status[31:6] != 0) begin
+      fail($sformatf("%s: STATUS %h, expected ready and no bit above 5", label, status));
+    end
+  endtask
+
+  // Reads DROPPED and STATUS in turn while a read can still end before the given time
+  task automatic flags_watch(input string label, input realtime end_time);
+    logic [31:0] data;
+    while ($realtime + 5500.0 < end_time) begin
+      flags_read_dropped(label, data);
+      if ($realtime + 5500.0 < end_time) begin
+        flags_read_status(label, data);
+      end
+    end
+  endtask
+
+  // FIFO OVERRUNS
+  // Both lanes send bin 9 of two pixels of one bank. A heavy lane sends in
+  // every slot and a light one in every third. The bank takes at most one
+  // request every second cycle and serves its ports in turn, so a heavy lane
+  // beside a light one keeps at most 41 M of its 50 M events/s and drops the
+  // rest, while the light lane never waits more than one request. Two heavy
+  // lanes get half of the bank each and both drop.
+  localparam int FLOOD_PIXEL = 616;
+  localparam int FLOOD_SLOTS = 1500;
+
+  task automatic queue_flood(input bit [1:0] heavy);
+    for (int i = 0; i < FLOOD_SLOTS; i++) begin
+      for (int k = 0; k < 2; k++) begin
+        lane_queue[k].push_back((heavy[k] || i % 3 == k) ? event_word(FLOOD_PIXEL + 8 * k, 9) : 24'h0);
+      end
+    end
+  endtask
+
+  // Starts a frame that carries a flood. Held lanes are disabled or in reset
+  // and may not drop until the bench lets them go.
+  task automatic flood_begin(input bit [1:0] heavy, input bit [1:0] held, output realtime flood_end);
+    queue_flood(heavy);
+    directed_frame_begin();
+    flood_end = fill_from + FLOOD_SLOTS * 20.0;
+    if ((heavy & ~held) != 0) begin
+      droppable.push_back('{fill_from, fill_until, heavy & ~held});
+    end
+    set_overrun(heavy & ~held);
+  endtask
+
+  // Lets held lanes go in the middle of a flood with one CONTROL write. The
+  // write acts before the packet has returned, so its whole span is uncertain.
+  task automatic flood_release(input bit [1:0] lanes, input realtime settle);
+    realtime from_time;
+    from_time = $realtime;
+    set_overrun(lanes);
+    for (int k = 0; k < 2; k++) begin
+      if (lanes[k]) begin
+        lane_ignored[k] = 1'b0;
+      end
+    end
+    dut_write(REG_CONTROL, 32'h18);
+    declare_uncertain(from_time, $realtime + settle, lanes);
+    droppable.push_back('{from_time, fill_until, lanes});
+  endtask
+
+  // Holds lanes in reset (CONTROL.lane_reset) or disabled (CONTROL.lane_enable)
+  task automatic lanes_hold(input bit [1:0] lanes, input bit disable_lanes);
+    dut_write(REG_CONTROL, disable_lanes ? 32'h18 & ~(32'(lanes) << 3) : 32'h18 | (32'(lanes) << 1));
+    declare_uncertain($realtime - 1000.0, $realtime + 2500.0, lanes);
+    #2500;
+    for (int k = 0; k < 2; k++) begin
+      if (lanes[k]) begin
+        lane_ignored[k] = 1'b1;
+      end
+    end
+  endtask
+
+  // Waits for the last flood event and reads STATUS so that the dut takes the
+  // first data bit 2.1 us after the heavy lanes' last clock edge. The dut takes
+  // that bit 15 ring cycles after the host starts the packet.
+  task automatic flood_finish(input string label, input bit [1:0] heavy, input logic [31:0] dropped_before);
+    realtime last_edge;
+    logic [31:0] status;
+    logic [31:0] dropped;
+    while (lane_queue[0].size() > 0 || lane_queue[1].size() > 0) begin
+      #20;
+    end
+    #40;
+    last_edge = 0.0;
+    for (int k = 0; k < 2; k++) begin
+      if (heavy[k] && lane_sent_at[k] + lane_period[k] > last_edge) begin
+        last_edge = lane_sent_at[k] + lane_period[k];
+      end
+    end
+    if ($realtime > last_edge + 600.0) begin
+      fail($sformatf("bench error: %s reads STATUS %0.1f ns late", label, $realtime - last_edge - 600.0));
+    end else begin
+      #(last_edge + 600.0 - $realtime);
+    end
+    flags_read_status(label, status);
+    set_overrun(2'b00);
+    flags_read_dropped(label, dropped);
+    if (dropped <= dropped_before) begin
+      fail($sformatf("%s: DROPPED stayed at %0d while lanes %b ran over their FIFOs", label, dropped, heavy));
+    end else if ((status[STATUS_OVERFLOW +: 2] & heavy) != heavy) begin
+      fail($sformatf("%s: STATUS %h read 2.1 us after the last drop, lane_overflow of lanes %b not set",
+                     label, status, heavy));
+    end
+    flags_owed |= heavy;
+    flags_read_status(label, status);
+    $display("%s: DROPPED %0d, STATUS %h", label, dropped, status);
+  endtask
+
+  // DIRECTED RUNS: LANE FLAGS AND FLAG RESETS
+  // Every step floods lanes in an exposure of its own. The steps share one
+  // loop body because the simulator inlines each call of a task, and a
+  // separate call per step makes the bench slow to build.
+  localparam int STEP_RESET_NONE = 0;
+  localparam int STEP_RESET_CORE = 1;   // CONTROL.core_reset pulse
+  localparam int STEP_RESET_CHIP = 2;   // rst_n of minimum length
+
+  task automatic run_flags(input bit resets_part);
+    logic [31:0] status;
+    logic [31:0] dropped;
+    realtime flood_end;
+    string label;
+    int step_reset;
+    int lane;
+    bit [1:0] heavy;
+    bit [1:0] held;
+    bit hold_disabled;
+    bit cut;
+    bit pulses;
+    bit stream_wait;
+    deadline = 3.0e6;
+    background_on = 1'b1;
+
+    for (int step = 0; step < 4; step++) begin
+      step_reset = STEP_RESET_NONE;
+      held = 2'b00;
+      hold_disabled = 1'b0;
+      cut = 1'b0;
+      pulses = 1'b0;
+      stream_wait = 1'b1;
+      case ({resets_part, 2'(step)})
+        3'd0: begin
+          label = "lane 0 flood after rst_n";
+          step_reset = STEP_RESET_CHIP;
+          heavy = 2'b01;
+          pulses = 1'b1;
+        end
+        3'd1: begin
+          label = "lane 1 let go from lane_reset[1] in a flood";
+          heavy = 2'b10;
+          held = 2'b10;
+          stream_wait = 1'b0;
+        end
+        3'd2: begin
+          label = "lane 1 flood after core_reset";
+          step_reset = STEP_RESET_CORE;
+          heavy = 2'b10;
+          pulses = 1'b1;
+        end
+        3'd3: begin
+          label = "lane 0 enabled in a flood";
+          heavy = 2'b01;
+          held = 2'b01;
+          hold_disabled = 1'b1;
+        end
+        3'd4: begin
+          label = "lane 0 flood cut by core_reset";
+          step_reset = STEP_RESET_CHIP;
+          heavy = 2'b01;
+          cut = 1'b1;
+        end
+        3'd5: begin
+          label = "both lanes after core_reset";
+          step_reset = STEP_RESET_CORE;
+          heavy = 2'b11;
+          stream_wait = 1'b0;
+        end
+        3'd6: begin
+          label = "lane 0 let go from lane_reset[0] in a flood after rst_n";
+          step_reset = STEP_RESET_CHIP;
+          heavy = 2'b01;
+          held = 2'b01;
+        end
+        default: begin
+          label = "lane 1 enabled in a flood";
+          heavy = 2'b10;
+          held = 2'b10;
+          hold_disabled = 1'b1;
+        end
+      endcase
+
+      // Reset before the step; a later chip reset lands in a depth stream
+      if (step_reset == STEP_RESET_CHIP) begin
+        #(step == 0 ? 200.0 + ($urandom % 800000) / 1000.0 : 20000.0);
+        chip_reset(200.0);
+        dut_write(REG_EXPOSURE, 32'd6000);
+      end else if (step_reset == STEP_RESET_CORE) begin
+        control_pulse(3'b001, label);
+      end
+      lane_queue[0].delete();
+      lane_queue[1].delete();
+      set_overrun(2'b00);
+      if (step_reset != STEP_RESET_NONE) begin
+        wait_ready(status);
+      end
+
+      // Flood, with held lanes let go after two reads
+      if (held != 2'b00) begin
+        lanes_hold(held, hold_disabled);
+      end
+      flood_begin(heavy, held, flood_end);
+      dropped = dropped_last;
+      if (held != 2'b00 || cut) begin
+        flags_watch(label, fill_from + 11000.0);
+      end
+
+      // The flood stops just before the next step's core_reset lands, so
+      // every drop reaches the core ahead of the clear.
+      if (cut) begin
+        fill_until = $realtime + 4400.0;
+        guard_until = fill_until;
+        continue;
+      end
+
+      if (held != 2'b00) begin
+        flood_release(held, hold_disabled ? 2500.0 : 1000.0);
+      end
+      flags_watch(label, flood_end + 600.0);
+      flood_finish(label, heavy, dropped);
+      directed_frame_end(label, 1'b1);
+      if (stream_wait) begin
+        wait_stream_end(label);
+      end
+      check_counters(label, 1'b1);
+
+      // Both lane resets keep the flags, the flooded lane first
+      if (pulses) begin
+        for (int k = 0; k < 2; k++) begin
+          lane = heavy[0] ? k : 1 - k;
+          label = $sformatf("lane_reset[%0d] after lanes %b dropped", lane, heavy);
+          control_pulse(3'(2 << lane), label);
+          flags_read_status(label, status);
+        end
+        flags_read_dropped(label, dropped);
+      end
+    end
+
+    // Every ring reset together
+    if (resets_part) begin
+      control_pulse(3'b111, "all ring resets with both flags set");
+      wait_ready(status);
+      check_counters("after all ring resets");
+    end
+  endtask
+
   // MAIN
   initial begin
     $timeformat(-9, 3, " ns", 0);
@@ -1772,6 +2149,8 @@
       "reset_phases": run_reset_phases();
       "ring":         run_ring();
       "protocol":     run_protocol();
+      "lane_flags",
+      "flag_resets":  run_flags(test_name == "flag_resets");
       default:        run_case(test_name);
     endcase
     $display("%0d depth bytes compared, %0d streams, %0d frames, %0.1f us simulated", bytes_checked, streams_done,

diff -ru a/rtl/frame_ctrl.sv b/rtl/frame_ctrl.sv
--- a/rtl/frame_ctrl.sv
+++ b/rtl/frame_ctrl.sv
@@ -36,13 +36,14 @@
   input  logic [1:0]  count_gated,
   input  logic [31:0] lane0_dropped,
   input  logic [31:0] lane1_dropped,
+  input  logic [1:0]  lane_drop_taken,
 
   output logic [31:0] status_accepted,
   output logic [31:0] status_dropped,
   output logic [31:0] status_outside,
   output logic [31:0] status_gated,
   output logic [31:0] status_pass_cycles,
-  output logic [3:0]  status_flags
+  output logic [5:0]  status_flags
 );
 
   typedef enum logic [2:0] {
@@ -75,6 +76,7 @@
 
   logic        stream_overrun;
   logic        start_ignored;
+  logic [1:0]  lane_overflow;
 
   // START SYNCHRONIZER
   // The inverted pin is synchronized so the reset value reads as high, and a
@@ -204,11 +206,15 @@
   end
 
   // FLAGS
+  // A lane's flag is set in the cycle in which its drop enters the lane count, two
+  // cycles before status_dropped counts it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stream_overrun <= 1'b0;
       start_ignored  <= 1'b0;
+      lane_overflow  <= 2'b00;
     end else begin
+      lane_overflow <= lane_overflow | lane_drop_taken;
       if (state == Drain && drain_done && stream_busy) begin
         stream_overrun <= 1'b1;
       end
@@ -218,7 +224,7 @@
     end
   end
 
-  assign status_flags = {frame_done, ready, start_ignored, stream_overrun};
+  assign status_flags = {lane_overflow, frame_done, ready, start_ignored, stream_overrun};
 
   // PASS LENGTH
   always_ff @(posedge clk or negedge rst_n) begin
diff -ru a/rtl/lane_rx.sv b/rtl/lane_rx.sv
--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -11,7 +11,8 @@
   output logic [9:0]  event_pixel,
   output logic [12:0] event_timestamp,
   input  logic        event_pop,
-  output logic [31:0] dropped
+  output logic [31:0] dropped,
+  output logic        drop_taken
 );
 
   typedef enum logic [1:0] {
@@ -264,6 +265,8 @@
     end
   end
 
+  assign drop_taken = drop_step != 4'd0;
+
   // ASSERTIONS
   // Resets are sampled here only in the disable conditions
   /* verilator lint_off SYNCASYNCNET */
diff -ru a/rtl/phecda_core.sv b/rtl/phecda_core.sv
--- a/rtl/phecda_core.sv
+++ b/rtl/phecda_core.sv
@@ -72,7 +72,7 @@
   logic [31:0] status_outside;
   logic [31:0] status_gated;
   logic [31:0] status_pass_cycles;
-  logic [3:0]  status_flags;
+  logic [5:0]  status_flags;
 
   ring_regs u_ring (
     .ring_clk           (ring_clock),
@@ -107,6 +107,7 @@
   logic [1:0]       event_pop;
   logic [31:0]      lane0_dropped;
   logic [31:0]      lane1_dropped;
+  logic [1:0]       lane_drop_taken;
 
   // A core reset also resets both lanes
 
@@ -122,7 +123,8 @@
     .event_pixel     (event_pixel[0]),
     .event_timestamp (event_timestamp[0]),
     .event_pop       (event_pop[0]),
-    .dropped         (lane0_dropped)
+    .dropped         (lane0_dropped),
+    .drop_taken      (lane_drop_taken[0])
   );
 
   lane_rx u_lane_rx1 (
@@ -137,7 +139,8 @@
     .event_pixel     (event_pixel[1]),
     .event_timestamp (event_timestamp[1]),
     .event_pop       (event_pop[1]),
-    .dropped         (lane1_dropped)
+    .dropped         (lane1_dropped),
+    .drop_taken      (lane_drop_taken[1])
   );
 
   // FRAME CONTROL
@@ -191,6 +194,7 @@
     .count_gated           (count_gated),
     .lane0_dropped         (lane0_dropped),
     .lane1_dropped         (lane1_dropped),
+    .lane_drop_taken       (lane_drop_taken),
     .status_accepted       (status_accepted),
     .status_dropped        (status_dropped),
     .status_outside        (status_outside),
diff -ru a/rtl/ring_regs.sv b/rtl/ring_regs.sv
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -25,16 +25,18 @@
   input  logic [31:0] status_outside,
   input  logic [31:0] status_gated,
   input  logic [31:0] status_pass_cycles,
-  input  logic [3:0]  status_flags
+  input  logic [5:0]  status_flags
 );
 
-  localparam logic [31:0] PART_ID = 32'h5048_4344;
+  localparam logic [31:0] PART_ID  = 32'h5048_4344;
+  localparam logic [31:0] REVISION = 32'd1;
 
   localparam logic [5:0] ADDR_ID          = 6'h00;
   localparam logic [5:0] ADDR_CONTROL     = 6'h01;
   localparam logic [5:0] ADDR_EXPOSURE    = 6'h02;
   localparam logic [5:0] ADDR_TOLERANCE   = 6'h03;
   localparam logic [5:0] ADDR_THRESHOLDS  = 6'h04;
+  localparam logic [5:0] ADDR_REVISION    = 6'h05;
   localparam logic [5:0] ADDR_ACCEPTED    = 6'h08;
   localparam logic [5:0] ADDR_DROPPED     = 6'h09;
   localparam logic [5:0] ADDR_OUTSIDE     = 6'h0A;
@@ -52,7 +54,7 @@
   localparam logic [5:0] BIT_LAST       = 6'd44;
 
   localparam int CFG_WIDTH    = 62;
-  localparam int STATUS_WIDTH = 164;
+  localparam int STATUS_WIDTH = 166;
 
   logic                    ring_rst_n;
   logic                    clk_rst_n;
@@ -79,7 +81,7 @@
   logic [31:0]             outside_copy;
   logic [31:0]             gated_copy;
   logic [31:0]             pass_cycles_copy;
-  logic [3:0]              flags_copy;
+  logic [5:0]              flags_copy;
 
   logic                    cfg_request;
   logic                    cfg_request_sync;
@@ -120,12 +122,13 @@
       ADDR_EXPOSURE:    read_word = {8'd0, exposure};
       ADDR_TOLERANCE:   read_word = {12'd0, tolerance};
       ADDR_THRESHOLDS:  read_word = {16'd0, thresholds};
+      ADDR_REVISION:    read_word = REVISION;
       ADDR_ACCEPTED:    read_word = accepted_copy;
       ADDR_DROPPED:     read_word = dropped_copy;
       ADDR_OUTSIDE:     read_word = outside_copy;
       ADDR_GATED:       read_word = gated_copy;
       ADDR_PASS_CYCLES: read_word = pass_cycles_copy;
-      ADDR_STATUS:      read_word = {28'd0, flags_copy};
+      ADDR_STATUS:      read_word = {26'd0, flags_copy};
       default:          read_word = 32'd0;
     endcase
   end
@@ -334,7 +337,7 @@
       outside_copy <= status_bundle[95:64];
       gated_copy <= status_bundle[127:96];
       pass_cycles_copy <= status_bundle[159:128];
-      flags_copy <= status_bundle[163:160];
+      flags_copy <= status_bundle[165:160];
     end else if (!status_request_sync) begin
       status_ack <= 1'b0;
     end

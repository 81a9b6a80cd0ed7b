--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -29,7 +29,7 @@
 );
 
   localparam logic [31:0] PART_ID  = 32'h5048_4344;
-  localparam logic [31:0] REVISION = 32'd1;
+  localparam logic [31:0] REVISION = 32'd2;
 
   localparam logic [5:0] ADDR_ID          = 6'h00;
   localparam logic [5:0] ADDR_CONTROL     = 6'h01;
@@ -82,6 +82,7 @@
   logic [31:0]             gated_copy;
   logic [31:0]             pass_cycles_copy;
   logic [5:0]              flags_copy;
+  logic                    status_valid;
 
   logic                    cfg_request;
   logic                    cfg_request_sync;
@@ -123,12 +124,12 @@
       ADDR_TOLERANCE:   read_word = {12'd0, tolerance};
       ADDR_THRESHOLDS:  read_word = {16'd0, thresholds};
       ADDR_REVISION:    read_word = REVISION;
-      ADDR_ACCEPTED:    read_word = accepted_copy;
-      ADDR_DROPPED:     read_word = dropped_copy;
-      ADDR_OUTSIDE:     read_word = outside_copy;
-      ADDR_GATED:       read_word = gated_copy;
-      ADDR_PASS_CYCLES: read_word = pass_cycles_copy;
-      ADDR_STATUS:      read_word = {26'd0, flags_copy};
+      ADDR_ACCEPTED:    read_word = status_valid ? accepted_copy : 32'd0;
+      ADDR_DROPPED:     read_word = status_valid ? dropped_copy : 32'd0;
+      ADDR_OUTSIDE:     read_word = status_valid ? outside_copy : 32'd0;
+      ADDR_GATED:       read_word = status_valid ? gated_copy : 32'd0;
+      ADDR_PASS_CYCLES: read_word = status_valid ? pass_cycles_copy : 32'd0;
+      ADDR_STATUS:      read_word = status_valid ? {26'd0, flags_copy} : 32'd0;
       default:          read_word = 32'd0;
     endcase
   end
@@ -247,10 +248,19 @@
     .sync_out (cfg_ack_sync)
   );
 
+  // While CONTROL.core_reset is set, the ring side raises no request and withdraws a pending
+  // one; the bundle is kept. The core enters reset a few core cycles after the bit is set and
+  // leaves it a few after the bit is cleared, so a bundle taken before the write that set the
+  // bit never reaches the core after the reset: the first request after the bit clears carries
+  // the registers as they are then. A new request rises only with cfg_ack_sync low, so a
+  // withdrawn request that the core acknowledged before its reset still ends as a four-phase
+  // cycle.
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       cfg_request <= 1'b0;
       cfg_bundle <= '0;
+    end else if (control[0]) begin
+      cfg_request <= 1'b0;
     end else if (!cfg_request && !cfg_ack_sync) begin
       cfg_request <= 1'b1;
       cfg_bundle <= {control[4:3], thresholds, tolerance, exposure};
@@ -343,6 +353,22 @@
     end
   end
 
+  // STATUS COPIES VALID
+  // A core reset clears the core's side of the status handshake at once, while the copies
+  // keep the last snapshot from before it and a capture inside the reset can take a cleared
+  // or torn bundle. From the ring cycle after the write that sets core_reset, the status
+  // registers read their reset values until the first capture after core_reset is cleared has
+  // been acknowledged. The core reset lasts a packet or more, so status_ack has fallen before
+  // core_reset clears, and the next acknowledge is for a snapshot taken after the reset.
+  // status_ack and control are ring-domain registers: no new crossing.
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      status_valid <= 1'b0;
+    end else begin
+      status_valid <= !control[0] && (status_valid || status_ack);
+    end
+  end
+
   // ASSERTIONS
   // Resets are sampled here only in the disable conditions
   /* verilator lint_off SYNCASYNCNET */
@@ -351,6 +377,11 @@
     !cfg_request || !$past(cfg_request) || cfg_bundle == $past(cfg_bundle)
   );
 
+  cfg_request_low_in_core_reset: assert property (
+    @(posedge ring_clk) disable iff (!ring_rst_n)
+    !$past(control[0]) || !cfg_request
+  );
+
   status_bundle_held: assert property (
     @(posedge clk) disable iff (!core_rst_n)
     !status_request || !$past(status_request) || status_bundle == $past(status_bundle)

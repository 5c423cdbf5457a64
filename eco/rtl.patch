--- a/rtl/ppmd_core.sv
+++ b/rtl/ppmd_core.sv
@@ -172,6 +172,7 @@
   logic [31:0] load_phase;
   logic [31:0] load_rate;
   logic [BIN_W-1:0] load_peak_bin;
+  logic [4:0]  partition_window;
   logic        tracking_stop;
   logic        loss_of_lock;
   logic        symbol_valid;
@@ -321,6 +322,7 @@
     .track_delta(track_delta),
     .track_flags(track_flags),
     .track_ready(track_ready),
+    .partition_window(partition_window),
     .clk_en(clk_en),
     .evt_ready(partition_ready),
     .quiet(spine_quiet),
@@ -580,7 +582,7 @@
     .load_rate(load_rate),
     .load_peak_bin(load_peak_bin),
     .stop(tracking_stop),
-    .window(window),
+    .window(partition_window),
     .data_slots(data_slots),
     .guard_slots(guard_slots),
     .phase_shift(phase_shift),
--- a/rtl/ppmd_spine_head.sv
+++ b/rtl/ppmd_spine_head.sv
@@ -52,6 +52,7 @@
   output logic [DELTA_W-1:0]  track_delta,
   output logic [FLAGS_W-1:0]  track_flags,
   input  logic                track_ready,
+  output logic [4:0]          partition_window,
 
   // Partition enables and readiness
   input  logic [3:0]          clk_en,
@@ -418,6 +419,17 @@
     endcase
   end
 
+  // Keep the W last sent to the partitions
+  // The parameters are not sent at the dwell end that locks, so at the
+  // hand-over this is the W that the locking dwell was scored with.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      partition_window <= 5'd8;
+    end else if (stage == STAGE_PARAMS && param_index == 3'(CFG_WINDOW)) begin
+      partition_window <= window;
+    end
+  end
+
   // Write the partitions
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin

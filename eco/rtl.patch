ECO 2: the symbol setting is taken into its range (Interface specification,
Settings outside their ranges). Applied by eco/eco2.mk to a copy of rtl/.

--- a/rtl/ppmd_registers.sv
+++ b/rtl/ppmd_registers.sv
@@ -42,6 +42,8 @@
 );
 
   logic [4:0] window_clamped;
+  logic [4:0] data_slots_clamped;
+  logic [4:0] guard_slots_clamped;
   logic       settings_clk;
 
   // Seed writes go straight to the table
@@ -60,6 +62,25 @@
     end
   end
 
+  // Take M into 2 to 16 and G into 1 to 15, each on its own, so that M + G
+  // is at most 31 (Interface specification, Settings outside their ranges)
+  always_comb begin
+    if (data[4:0] < 5'd2) begin
+      data_slots_clamped = 5'd2;
+    end else if (data[4:0] > 5'd16) begin
+      data_slots_clamped = 5'd16;
+    end else begin
+      data_slots_clamped = data[4:0];
+    end
+    if (data[12:8] == 5'd0) begin
+      guard_slots_clamped = 5'd1;
+    end else if (data[12:8] > 5'd15) begin
+      guard_slots_clamped = 5'd15;
+    end else begin
+      guard_slots_clamped = data[12:8];
+    end
+  end
+
   // Control actions
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -124,8 +145,8 @@
         REG_ACCEPT: accept <= data[23:0];
         REG_REJECT: reject <= data[23:0];
         REG_SYMBOL: begin
-          data_slots <= data[4:0];
-          guard_slots <= data[12:8];
+          data_slots <= data_slots_clamped;
+          guard_slots <= guard_slots_clamped;
         end
         REG_TRACK: begin
           phase_shift <= data[4:0];

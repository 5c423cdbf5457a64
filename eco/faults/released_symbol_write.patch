deliberate test bug: the register write of release 1.3.2, planted in ECO 2's patched copy
of the RTL, which stores M and G as written. The bench run symbol_range must fail on it.

--- a/build/eco2/rtl/ppmd_registers.sv
+++ b/build/eco2/rtl/ppmd_registers.sv
@@ -145,8 +145,8 @@
         REG_ACCEPT: accept <= data[23:0];
         REG_REJECT: reject <= data[23:0];
         REG_SYMBOL: begin
-          data_slots <= data_slots_clamped;
-          guard_slots <= guard_slots_clamped;
+          data_slots <= data[4:0];
+          guard_slots <= data[12:8];
         end
         REG_TRACK: begin
           phase_shift <= data[4:0];

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -190,7 +190,10 @@
        show that the loop left it out. A dwell
        length written between two dwells applies to the next dwell. A dwell
        length and a verification count written in the middle of a dwell
-       leave that dwell's length and count as they were. Then W, the dwell
+       leave that dwell's length and count as they were. W = 14 is written in
+       the dwell that locks, which was scored with W = 10, and the symbols and
+       a status frame requested 40 symbol periods later must show that the
+       loop tracks with the centre and window of W = 10. Then W, the dwell
        length and the verification count are written as 0, W as 20, dwell
        reports are switched off and on again, and a ``k0`` of 0xFFFFFF
        drives every LLR to the negative limit, which rejects at the most
--- a/tb/ppmd_tb_tests.svh
+++ b/tb/ppmd_tb_tests.svh
@@ -488,6 +488,7 @@
 
   // Scorer parameters written while the partitions are stopped
   task automatic test_parameters();
+    int scored_window;
     seeds_around_true_rate();
     seed_rate[3] = TRUE_RATE;
     write_seeds();
@@ -544,16 +545,29 @@
     send_dwells(1);
     if (model.closed_dwell_events != 44) mismatch("bench: the dwell length write was lost");
 
-    // So does a verification count
+    // So does a verification count, and a W written in the dwell that locks applies from the next
+    // acquisition. Tracking takes the centre and width of the W that the dwell was scored with.
     for (int dwell = 0; dwell < 8 && model.arb_state == ARB_ACQUIRING; dwell++) send_dwells(1);
     if (model.arb_state != ARB_VERIFYING) mismatch("bench: no candidate to verify");
     write_in_dwell(REG_VERIFY_DWELLS, 4);
+    scored_window = model.part_window;
+    write_register(REG_WINDOW, 14);
     send_dwells(1);
     if (model.arb_state != ARB_TRACKING) mismatch("bench: the verification count changed in mid-dwell");
+    if (model.track_window != scored_window || scored_window == model.effective_window(model.window_reg))
+      mismatch($sformatf("bench: tracking holds W %0d, the locking dwell was scored with %0d", model.track_window,
+                         scored_window));
+    $display("%0t ns: locked with W %0d held, W %0d written in the locking dwell", $realtime, model.track_window,
+             model.effective_window(model.window_reg));
     wait_pause();
     send_symbols(8, 8);
     wait_outputs(50);
 
+    // Compare decided symbols and the loop's phase and rate
+    send_symbols(32, 8);
+    request_status();
+    wait_outputs(50);
+
     // Stop and start back to back, while tracking and right after an event. Each must start
     // from cleared histograms.
     push_restart();

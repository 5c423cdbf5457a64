ECO 2 bench change: the symbol setting taken into its range in the model, and the run symbol_range, which parameters also runs after a reset.
make applies it with patch -p1 to a copy of tb/.
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -85,7 +85,11 @@
 
 Each of the twelve runs is listed in ``designs/ppmd_chip.json`` with
 ``+seed=1``. ``make regress`` runs each of them over many seeds
-(``runs/regress.rst``). A run's
+(``runs/regress.rst``). ``symbol_range`` is the run of ECO 2. A sign-off
+bench holds at most twelve runs, so the sign-off runs its cases at the end of
+``parameters``, and no design file lists ``symbol_range`` itself.
+``make regress`` runs it alone at 128 seeds whenever the bench under test
+holds it. A run's
 stimulus is built so that its scenario holds at any seed: the bench checks
 the model's own counters after each step (for example that a verification
 failure or a seed replacement really took place) and prints ``bench:`` in a
@@ -264,16 +268,22 @@
        give two status frames and start from cleared histograms. Last, four
        locks with symbol settings at and beyond the edges of their ranges,
        written with bits that no register lists. A lock with M = 17 and
-       M + G = 32, and one with M below 2 and G = 0, must answer a status
-       request, compared in full before the first tracking event and counted
-       after it, and must take a stop. Their symbol frames are checked only
-       for their format. The valid setting written while each of them tracks
-       must apply from the next lock. With M = 16 and G = 15 the boundary and
+       M + G = 32, taken as M = 16 and G = 15, and one with M below 2 and
+       G = 0, taken as M = 2 and G = 1, are compared like any other lock: a
+       status request before the first tracking event, the symbols, and the
+       boundary in a status request after the sync periods. The setting
+       written while each of them tracks must apply from the next lock, and
+       each ends with a stop. With M = 16 and G = 15 the boundary and
        the symbols are compared, and a write during that lock must not change
        them. With M = 2 and G = 1, sync symbols of 0 must place the boundary
        after one period, and loss symbols of 0, written while tracking, must
        lose lock at the event after one empty period, with a partial frame
-       of 4k + 2 symbols.
+       of 4k + 2 symbols. Then the chip is reset at its pads and the model
+       and the bench start again as at the start of a run, and the cases of
+       ``symbol_range`` follow. A sign-off bench holds at most twelve runs,
+       so the sign-off runs the symbol range cases here. Their order comes
+       from the random generator as this run left it, so it differs from
+       that of ``symbol_range`` at the same seed.
    * - ``bist``
      - BIST pass, then fifteen runs with one faulty SRAM each. For each
        engine a random SRAM gets a cell stuck at 0, then one stuck at 1
@@ -331,19 +341,55 @@
        and are taken while that dwell's report is being sent. Each must give
        a status frame for idle and one for acquiring, and the next dwells
        must start from cleared histograms.
+   * - ``symbol_range``
+     - Symbol settings at and beyond the edges of their ranges, each followed
+       by a lock. Every M of 0, 1, 2, 16, 17 and 31 is written with G = 4, and
+       with every G of 0, 1, 15, 16 and 31, so each value meets the other
+       field inside its range and outside it, up to M = 31 with G = 31. The 36
+       settings carry random bits that no register lists and come in an order
+       drawn from the seed. Dwells of 16 events without noise lock hypothesis
+       0 in two dwells, with dwell reports off and frames of four symbols. The
+       sync periods put one pulse a period in every data slot in turn, so only
+       the guard positions stay empty. Twelve symbols with noise follow, among
+       them erasures that keep their pulse in a guard slot. The symbols and
+       erasures are compared, and so are the boundary, phase and rate in a
+       status request. Lock is then lost through empty periods (loss symbols 2
+       or 3) marked by vetoed events, one a period. The event in the slot
+       before the model's loss must find the design still tracking, and the
+       next one must lose lock, with the status frame and loss count compared.
+       That last event is moved by less than a bin onto the bin grid of the
+       pulses, because the next acquisition folds from it. The next lock's
+       pulses then fall in the middle of a bin, as after a start.
+       Every other setting is written while the lock before it tracks,
+       alternately in its sync periods and after them, and that lock's
+       boundary and symbols must keep the setting that it took. The others are
+       written during acquisition after the loss. The run takes about 1 ms of
+       simulated time. The sign-off runs these cases at the end of
+       ``parameters``, because a sign-off bench holds at most twelve runs.
+       ``symbol_range`` alone serves the seed regression and the netlist
+       seeds of the ECO.
 
 Results at seeds 1, 2 and 3
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
 Every run was repeated at seeds 1 to 3 (``resets`` at 1 to 8) on the RTL as
 it stood when this bench was last changed, built as sign-off builds it, and
-passed at every seed. Every seed-1 run also passes from a start of all ones
+passed at every seed. ``symbol_range`` passed at seeds 1 to 8 with the RTL
+of ECO 2 and failed at every one of them with the RTL of release 1.3.2
+(``runs/eco2_bench.rst``). It takes about 1.7 s in the simulator.
+``parameters``, which runs the same cases after its own, also passed at
+seeds 1 to 8 with the RTL of ECO 2 and failed at every one of them with the
+RTL of release 1.3.2. It takes 1.49 ms of simulated time and 2.4 to 4.3 s in
+the simulator, against 0.47 ms and 0.7 to 1.4 s without those cases. Every
+seed-1 run also passes from a start of all ones
 (``+verilator+rand+reset+1``), which the sign-off command then takes for its
-mutant runs. The twelve seed-1 runs take about 5.6 ms of simulated time
-and about 8 s in the simulator together. The positive LLR limit in
-``forwarding`` and the link-error limit in ``intake`` take 1.32 ms and
-0.66 ms of that. ``make regress`` runs every run at seeds 1 to 128 or 256,
-and passes on this bench (``runs/regress.rst``).
+mutant runs. The twelve seed-1 runs take about 6.7 ms of simulated time
+and about 15 s in the simulator together, one after another. The positive
+LLR limit in ``forwarding`` and the link-error limit in ``intake`` take
+1.32 ms and 0.66 ms of that. ``make regress`` runs every run at seeds 1 to 128 or 256.
+It passed on the bench as it stood before ECO 2 (``runs/regress.rst``), and
+this bench has been run at seeds 1 to 4, and ``symbol_range`` and
+``parameters`` at seeds 1 to 128 on the RTL of ECO 2.
 
 Probe runs
 ----------
@@ -723,10 +769,6 @@
    * - Status frames beyond seven
      - Every status frame that waits counts towards the seven, whatever its
        cause, and a merged request gives no frame of its own.
-   * - Lock with a symbol setting outside its ranges
-     - Each status frame must answer the one request or show a change of
-       state. The losses of lock are unspecified, so the bench takes the loss
-       count and ``lost_lock`` from the status frame after the stop.
    * - First period after the hand-over
      - The photon of the hand-over is not counted, so with loss symbols of 1
        the first period needs a photon of its own. The runs write loss
@@ -805,9 +847,11 @@
   from the report start (239 cycles) was found on this design, and a design
   whose pause ends at another offset is not tested there.
 - The dwell number's saturation at 0xFFFF is not reached.
-- With a symbol setting outside its ranges, only the status request, the stop
-  and the next lock are checked. The frames and losses that the chip gives
-  with it are not.
+- The value that ``symbol`` stores is not read at the pads. A design that
+  stored a setting as written and took it into its ranges only at each lock
+  would give the same outputs, so ``symbol_range`` cannot tell the two
+  apart. It loses each lock through empty periods only, never through a
+  time break.
 - An event that is not counted can change the boundary only at a guard
   position, because the guard positions hold no photon. A fault that writes
   into a histogram position which falls in data slots, or at M + G or above
--- a/tb/ppmd_model.sv
+++ b/tb/ppmd_model.sv
@@ -423,7 +423,7 @@
         REG_K0: k0_reg = data[23:0];
         REG_ACCEPT: accept_reg = data[23:0];
         REG_REJECT: reject_reg = data[23:0];
-        REG_SYMBOL: symbol_reg = data[12:0];
+        REG_SYMBOL: symbol_reg = symbol_in_range(data);
         REG_TRACK: tracking_reg = data;
         REG_FRAME: frame_reg = data[9:0];
         REG_REPORT: report_reg = data[0];
@@ -677,7 +677,6 @@
       if (verbose && (slot < 60 || verbose_tracking))
         $display("model: track delta %0d slot %0d phase %08h centre %08h error %0d photon %0d rate %08h", delta, slot,
                  track_phase, track_centre, error, photon, track_rate);
-      if (!symbol_supported()) return;
       decide_symbols(slot);
       if (arb_state != ARB_TRACKING) return;
 
@@ -745,9 +744,20 @@
     endfunction
 
     // Settings outside their ranges
-    // M, G and the sync symbols are taken at each lock, the loss symbols as they stand. A symbol
-    // setting outside its ranges leaves symbols and losses unspecified, so the model then decides
-    // neither.
+    // Each field of the symbol setting is taken into its range on its own when it is written.
+    function bit [12:0] symbol_in_range(bit [31:0] data);
+      bit [4:0] data_slots;
+      bit [4:0] guard_slots;
+      data_slots = data[4:0];
+      guard_slots = data[12:8];
+      if (data_slots < 2) data_slots = 2;
+      if (data_slots > 16) data_slots = 16;
+      if (guard_slots == 0) guard_slots = 1;
+      if (guard_slots > 15) guard_slots = 15;
+      return {guard_slots, 3'd0, data_slots};
+    endfunction
+
+    // M, G and the sync symbols are taken at each lock, the loss symbols as they stand
     function void take_lock_settings();
       lock_symbol = symbol_reg;
       lock_sync = tracking_reg[23:16];
@@ -761,11 +771,6 @@
       return (tracking_reg[31:24] == 0) ? 1 : tracking_reg[31:24];
     endfunction
 
-    function bit symbol_supported();
-      return slots_data() >= 2 && slots_data() <= 16 && slots_guard() >= 1 && slots_guard() <= 15 &&
-             symbol_period() <= 31;
-    endfunction
-
     // Decide every symbol whose data slots are over
     function void decide_symbols(longint at_slot);
       int period;
--- a/tb/ppmd_tb.sv
+++ b/tb/ppmd_tb.sv
@@ -353,13 +353,7 @@
   endtask
 
   // Frames that the model does not predict whole
-  bit symbols_unspecified = 0;
-  bit statuses_unspecified = 0;
   bit frame_drops_allowed = 0;
-  int unspecified_statuses = 0;
-  int unspecified_state_changes = 0;
-  bit [1:0] unspecified_state;
-  int unspecified_symbol_frames = 0;
   int dropped_frame_numbers = 0;
   int symbol_frame_counts[$];
   int partial_frames[4];
@@ -406,12 +400,6 @@
       stream_status_states.push_back(words[0][31:30]);
       return;
     end
-    if (statuses_unspecified) begin
-      unspecified_statuses++;
-      if (words[0][31:30] != unspecified_state) unspecified_state_changes++;
-      unspecified_state = words[0][31:30];
-      return;
-    end
     if (model.statuses.size() == 0) begin
       mismatch("unexpected status frame");
       return;
@@ -473,7 +461,6 @@
     int count;
     int number;
     int left;
-    bit skip;
     bit [7:0] symbols[$];
     count = words[0][15:0];
     number = words[0][31:16];
@@ -484,8 +471,7 @@
       return;
     end
     for (int i = 0; i < count; i++) symbols.push_back(words[1 + i / 4][31 - 8 * (i % 4) -: 8]);
-    note_symbol_frame(number, count, skip);
-    if (skip) return;
+    note_symbol_frame(number, count);
     if (count == model.effective_frame()) full_frames_seen++;
 
     // Skip what is left of an earlier lock when this frame starts a new one
@@ -934,19 +920,12 @@
   endtask
 
   // Symbol frames that the model does not predict whole
-  // While symbols are unspecified, a frame is checked only for its format. While frames may be
-  // dropped, a frame number that is skipped stands for a frame that found both buffers full, so
-  // its symbols are skipped in the model's log and the frame counts as seen.
-  task automatic note_symbol_frame(int number, int count, output bit skip);
+  // While frames may be dropped, a frame number that is skipped stands for a frame that found both
+  // buffers full, so its symbols are skipped in the model's log and the frame counts as seen.
+  task automatic note_symbol_frame(int number, int count);
     int unsigned gap;
-    skip = 0;
     symbol_frame_counts.push_back(count);
     if (model.verbose) $display("%0t ns: symbol frame %0d of %0d symbols", $realtime, number, count);
-    if (symbols_unspecified) begin
-      unspecified_symbol_frames++;
-      skip = 1;
-      return;
-    end
     if (count < model.effective_frame()) partial_frames[count % 4]++;
     if (!frame_drops_allowed || symbol_episode < 0 || number == 16'(frame_offset)) return;
     gap = 16'(number - frame_offset);
@@ -974,6 +953,56 @@
     end
   endfunction
 
+  // Start again from reset within a run
+  // A new model and the bench's start values, then the same reset as at the start of every run, so
+  // the next test finds the chip, the model and the bench as a run of its own finds them. The
+  // monitor's frame counts and the random generator carry on.
+  task automatic restart_run();
+    bit verbose;
+    bit verbose_tracking;
+    verbose = model.verbose;
+    verbose_tracking = model.verbose_tracking;
+    model = new();
+    model.verbose = verbose;
+    model.verbose_tracking = verbose_tracking;
+
+    // Clear the link and checking state
+    link_idle_cycles = 100;
+    link_to_model = 1;
+    tag_time = 0;
+    frame_drops_allowed = 0;
+    dropped_frame_numbers = 0;
+    symbol_frame_counts.delete();
+    partial_frames = '{default: 0};
+    report_drops_allowed = 0;
+    dropped_reports = 0;
+    stream_status_times.delete();
+    stream_status_drops.delete();
+    stream_status_states.delete();
+    symbol_pointer = 0;
+    symbol_episode = -1;
+    frame_offset = 0;
+    full_frames_seen = 0;
+
+    // Take the stimulus start values
+    pause_cycles = 1900;
+    dwell_size = 48;
+    pause_after_dwell = 1;
+    grid_origin = 0;
+    symbol_start = 0;
+    symbol_slots = 20;
+    data_slots = 16;
+    symbols_sent = 0;
+    signal_percent = 100;
+    noise_percent = 50;
+    cyclic_values = 0;
+    veto_all = 0;
+    stop_at_dwell_end = 0;
+    guard_photon_last = 0;
+    watch_stopped_clocks = 0;
+    reset_all();
+  endtask
+
   `include "ppmd_tb_tests.svh"
 
   // Run selection
@@ -999,10 +1028,11 @@
       "overflow": test_overflow();
       "intake": test_intake();
       "decisions": test_decisions();
-      "parameters": test_parameters();
+      "parameters": test_parameters_and_symbol_range();
       "bist": test_bist();
       "frames": test_frames();
       "restarts": test_restarts();
+      "symbol_range": test_symbol_range();
       default: mismatch($sformatf("unknown test %s", test_name));
     endcase
     wait_outputs(200);
--- a/tb/ppmd_tb_tests.svh
+++ b/tb/ppmd_tb_tests.svh
@@ -1731,45 +1731,31 @@
   endtask
 
   // A symbol setting outside its ranges
-  // Symbols and losses of lock are then unspecified, but requests and the stop are still served.
-  // A request before the first tracking event is compared in full. Then a valid setting is
-  // written, which waits for the next lock, and symbols are sent. Every frame from then until the
-  // stop is only checked for its format, and the loss count that the design gives is adopted.
-  task automatic track_unsupported(bit [31:0] setting, bit [31:0] next_setting);
+  // Each field is taken into its range, so the lock is compared like any other. A request before
+  // the first tracking event, the symbols after the sync periods and a request after them are
+  // compared. The setting written while it tracks waits for the next lock.
+  task automatic track_clamped(bit [31:0] setting, bit [31:0] next_setting);
+    bit [12:0] taken;
     write_register(REG_SYMBOL, setting);
-    data_slots = 16;
-    symbol_slots = 20;
+    taken = model.symbol_reg;
+    data_slots = taken[4:0];
+    symbol_slots = taken[4:0] + taken[12:8];
     quick_lock();
-    if (model.symbol_supported())
-      mismatch($sformatf("bench: symbol setting %04h is within its ranges", model.lock_symbol));
     request_status();
     wait_outputs(20);
     expect_status_field("state", 0, 31, 30, ARB_TRACKING);
     write_register(REG_SYMBOL, next_setting);
-    symbols_unspecified = 1;
-    statuses_unspecified = 1;
-    unspecified_statuses = 0;
-    unspecified_state_changes = 0;
-    unspecified_state = ARB_TRACKING;
+    cyclic_values = 1;
+    send_symbols(TRACKING_SETTING[23:16], 8);
+    cyclic_values = 0;
     send_symbols(12, 8);
     request_status();
+    wait_outputs(20);
+    if (model.lock_symbol != taken || !model.boundary_known)
+      mismatch($sformatf("bench: lock with symbol setting %04h, written as %08h", model.lock_symbol, setting));
+    $display("%0t ns: symbol setting %08h taken as M %0d and G %0d, boundary %0d", $realtime, setting,
+             model.slots_data(), model.slots_guard(), model.boundary);
     write_register(REG_CONTROL, 32'h2);
-    for (int i = 0; i < 100 && !(unspecified_state == ARB_IDLE && !frame_in_progress); i++) #200;
-    link_idle(100);
-    $display("%0t ns: symbol setting %04h: %0d status frames, %0d symbol frames, %0d losses", $realtime,
-             model.lock_symbol, unspecified_statuses, unspecified_symbol_frames, last_status[3][15:0]);
-    symbols_unspecified = 0;
-    statuses_unspecified = 0;
-
-    // Every status frame is the request's or shows a change of state, and the last one the stop
-    if (unspecified_statuses - unspecified_state_changes != 1)
-      mismatch($sformatf("%0d status frames with %0d changes of state for one request with symbol setting %04h",
-                         unspecified_statuses, unspecified_state_changes, model.lock_symbol));
-    expect_status_field("state after the stop", 0, 31, 30, ARB_IDLE);
-    model.statuses.delete();
-    model.losses = last_status[3][15:0];
-    model.sticky[ST_LOST_LOCK] = last_status[0][ST_LOST_LOCK];
-    request_status();
     wait_outputs(20);
   endtask
 
@@ -1780,6 +1766,7 @@
     int frames;
     int losses;
     longint loss_slot;
+    bit [31:0] below_range;
     configure(32, 4, 1, 0, 16, NO_REJECT);
     write_register(REG_VERIFY_DWELLS, 32'hFFFF_FFF1);
     write_register(REG_TRACK, TRACKING_SETTING | 32'h0000_E0E0);
@@ -1788,8 +1775,8 @@
     noise_percent = 50;
     cyclic_values = 0;
 
-    // M = 17 and M + G = 32, then M = 16 and G = 15 from the next lock
-    track_unsupported(32'hFFFF_EFF1, 32'h5A5A_EFF0);
+    // M = 17 and M + G = 32, taken as M = 16 and G = 15, then M = 16 and G = 15 from the next lock
+    track_clamped(32'hFFFF_EFF1, 32'h5A5A_EFF0);
     data_slots = 16;
     symbol_slots = 31;
     quick_lock();
@@ -1803,16 +1790,18 @@
       mismatch($sformatf("bench: lock with M %0d and G %0d", model.slots_data(), model.slots_guard()));
 
     // M below 2 and G = 0, written while tracking, so the lock keeps M = 16 and G = 15
-    write_register(REG_SYMBOL, 32'h0000_E0E0 | random_below(2));
+    below_range = 32'h0000_E0E0 | random_below(2);
+    write_register(REG_SYMBOL, below_range);
     send_symbols(8, 8);
     write_register(REG_CONTROL, 32'h2);
     wait_outputs(20);
 
-    // Then M = 2 and G = 1, with sync symbols of 0, taken as 1. The lock's last event is a
-    // pulse, and photons a few ticks and one slot after it fill the first two positions of the
-    // one sync period. The next pulse falls in the last data slot of the next symbol, after the
-    // sync period, so the boundary falls at position 0.
-    track_unsupported(model.symbol_reg, 32'h0000_0102);
+    // That setting is taken as M = 2 and G = 1 at the next lock. Then M = 2 and G = 1, with sync
+    // symbols of 0, taken as 1. The lock's last event is a pulse, and photons a few ticks and one
+    // slot after it fill the first two positions of the one sync period. The next pulse falls in
+    // the last data slot of the next symbol, after the sync period, so the boundary falls at
+    // position 0.
+    track_clamped(below_range, 32'h0000_0102);
     write_register(REG_TRACK, 32'h1000_F4E2);
     data_slots = 2;
     symbol_slots = 3;
@@ -2149,3 +2138,174 @@
     write_register(REG_CONTROL, 32'h2);
     wait_outputs(20);
   endtask
+
+  // Symbol settings taken into their ranges
+  // Every M of the list is written with G = 4, and every pair of an M and a G of the lists, each
+  // with bits that no register lists set at random and in an order drawn from the seed. Each
+  // setting is followed by a lock. Every other one is written while the lock before it tracks,
+  // alternately in its sync periods and after them, and must wait for the next lock.
+  // Dwells of 16 events without noise lock hypothesis 0 in two dwells, and reports are off, so
+  // each lock takes about 30 us.
+  localparam int RANGE_DATA_SLOTS[6] = '{0, 1, 2, 16, 17, 31};
+  localparam int RANGE_GUARD_SLOTS[5] = '{0, 1, 15, 16, 31};
+  localparam int RANGE_SYNC_SYMBOLS = 18;
+  localparam int RANGE_DATA_SYMBOLS = 12;
+
+  function automatic bit [31:0] range_setting(int data, int guard);
+    bit [31:0] value;
+    value = random32() & 32'hFFFF_E0E0;
+    value[4:0] = 5'(data);
+    value[12:8] = 5'(guard);
+    return value;
+  endfunction
+
+  task automatic test_symbol_range();
+    bit [31:0] settings[$];
+    int changed_in_tracking;
+    seeds_around_true_rate();
+    seed_rate[0] = TRUE_RATE;
+    write_seeds();
+    configure(16, 4, 1, 0, 12, NO_REJECT);
+    write_register(REG_VERIFY_DWELLS, 1);
+    write_register(REG_REPORT, 0);
+    write_register(REG_FRAME, 4);
+    write_register(REG_TRACK, {8'(2 + random_below(2)), 8'(RANGE_SYNC_SYMBOLS), TRACKING_SETTING[15:0]});
+
+    // List the settings and shuffle them
+    foreach (RANGE_DATA_SLOTS[m]) begin
+      settings.push_back(range_setting(RANGE_DATA_SLOTS[m], 4));
+      foreach (RANGE_GUARD_SLOTS[g]) settings.push_back(range_setting(RANGE_DATA_SLOTS[m], RANGE_GUARD_SLOTS[g]));
+    end
+    for (int i = settings.size() - 1; i > 0; i--) begin
+      int j;
+      bit [31:0] kept;
+      j = random_below(i + 1);
+      kept = settings[i];
+      settings[i] = settings[j];
+      settings[j] = kept;
+    end
+
+    // One lock for each setting
+    noise_percent = 0;
+    write_register(REG_SYMBOL, settings[0]);
+    start_acquisition();
+    changed_in_tracking = 0;
+    foreach (settings[i]) begin
+      bit last;
+      bit in_tracking;
+      bit [12:0] taken;
+      last = i == settings.size() - 1;
+      in_tracking = i % 2 == 0;
+      taken = model.symbol_reg;
+      $display("%0t ns: lock %0d of %0d with symbol setting %08h", $realtime, i + 1, settings.size(), settings[i]);
+      range_lock(last ? 32'h0 : settings[i + 1], !last && in_tracking, i % 4 == 0);
+      if (!last && in_tracking && model.symbol_reg != taken) changed_in_tracking++;
+      if (!last && !in_tracking) write_register(REG_SYMBOL, settings[i + 1]);
+    end
+    write_register(REG_CONTROL, 32'h2);
+    wait_outputs(20);
+    if (model.locks != settings.size() || model.losses != settings.size())
+      mismatch($sformatf("bench: %0d locks and %0d losses of lock for %0d settings", model.locks, model.losses,
+                         settings.size()));
+    if (changed_in_tracking == 0) mismatch("bench: no write while tracking changed the setting");
+    $display("%0t ns: %0d settings, %0d changed while tracking, %0d symbols decided, %0d erasures", $realtime,
+             settings.size(), changed_in_tracking, model.symbol_log.size(), model.erasures);
+  endtask
+
+  // Lock with the symbol setting as written, then compare its boundary, symbols and loss
+  // The sync periods put one pulse a period in every data slot in turn, without noise, so the guard
+  // positions alone stay empty. Each data symbol has noise, and an erasure keeps its pulse in a
+  // guard slot, so that no period is empty before the loss.
+  task automatic range_lock(bit [31:0] next_setting, bit write_in_tracking, bit write_in_sync);
+    bit [12:0] taken;
+    int erasures;
+    int symbols;
+    int forced;
+    taken = model.symbol_reg;
+    data_slots = taken[4:0];
+    symbol_slots = taken[4:0] + taken[12:8];
+    pause_after_dwell = 0;
+    acquire_until_lock(6);
+    pause_after_dwell = 1;
+    wait_outputs(60);
+    cyclic_values = 1;
+    send_symbols(RANGE_SYNC_SYMBOLS / 2, 8);
+    if (write_in_tracking && write_in_sync) write_register(REG_SYMBOL, next_setting);
+    send_symbols(RANGE_SYNC_SYMBOLS - RANGE_SYNC_SYMBOLS / 2, 8);
+    cyclic_values = 0;
+    if (write_in_tracking && !write_in_sync) write_register(REG_SYMBOL, next_setting);
+
+    // Data symbols
+    // The last one is a pulse alone, so that the design has decided every symbol that the model has
+    // when the status request follows.
+    erasures = model.erasures;
+    symbols = model.symbol_log.size();
+    forced = random_below(RANGE_DATA_SYMBOLS - 1);
+    for (int i = 0; i < RANGE_DATA_SYMBOLS; i++) begin
+      bit erased;
+      bit last;
+      last = i == RANGE_DATA_SYMBOLS - 1;
+      erased = i == forced || (!last && random_below(100) < 15);
+      noise_percent = (i == forced || last) ? 0 : 30;
+      send_symbol(erased ? data_slots + random_below(symbol_slots - data_slots) : random_below(data_slots), 1, 8);
+    end
+    noise_percent = 0;
+    request_status();
+    wait_outputs(20);
+    if (model.lock_symbol != taken || !model.boundary_known || model.erasures == erasures)
+      mismatch($sformatf("bench: lock with symbol setting %04h, boundary known %0d, %0d erasures", model.lock_symbol,
+                         model.boundary_known, model.erasures - erasures));
+    $display("%0t ns: M %0d and G %0d, boundary %0d, %0d symbols with %0d erasures", $realtime, model.slots_data(),
+             model.slots_guard(), model.boundary, model.symbol_log.size() - symbols, model.erasures - erasures);
+    lose_lock_in_model_slot();
+  endtask
+
+  // Lose lock in the slot that the model gives
+  // Vetoed events at a loop phase of half a slot step the slot count exactly, one a period. The
+  // design must still track after the event in the slot before the loss, and lose lock at the next.
+  task automatic lose_lock_in_model_slot();
+    longint loss_slot;
+    longint unsigned ticks;
+    longint unsigned loss_time;
+    int losses;
+    int statuses;
+    losses = model.losses;
+    ticks = 32'(32'h8000_0000 - model.track_phase) / model.track_rate;
+    send_event_at(tag_time + ticks + 1, 7'h01);
+    loss_slot = model.slot + 1;
+    while (model.periods_ended(loss_slot) - model.empty_from < model.loss_symbols()) loss_slot++;
+    while (model.slot < loss_slot - 1) begin
+      longint step;
+      step = loss_slot - 1 - model.slot;
+      if (step > model.symbol_period()) step = model.symbol_period();
+      send_event_at(tag_time + step * SLOT_TICKS, 7'h01);
+    end
+    statuses = status_seen;
+    link_idle(300);
+    if (model.losses != losses || model.slot != loss_slot - 1)
+      mismatch($sformatf("bench: lock lost in slot %0d, before slot %0d", model.slot, loss_slot));
+    if (status_seen != statuses) mismatch($sformatf("status frame before the loss of lock in slot %0d", loss_slot));
+
+    // Put the loss on the bin grid of the pulses
+    // Acquisition folds from the event that loses lock, at phase 0. Moved by less than a bin onto the
+    // transmitter's bin grid, it lets the next lock's pulses fall in the middle of a bin, and never
+    // on the edge of the pulse window where they would not count.
+    loss_time = tag_time + SLOT_TICKS;
+    loss_time += (symbol_start - loss_time) % (SLOT_TICKS / 128);
+    send_event_at(loss_time, 7'h01);
+    if (model.losses != losses + 1)
+      mismatch($sformatf("bench: no loss of lock in slot %0d, with %0d loss symbols", loss_slot,
+                         model.loss_symbols()));
+    wait_outputs(20);
+    while (symbol_start <= tag_time) symbol_start += symbol_slots * SLOT_TICKS;
+  endtask
+
+  // Scorer parameters, then the symbol range cases from reset
+  // A sign-off bench holds at most twelve runs, so parameters also runs what symbol_range runs alone.
+  task automatic test_parameters_and_symbol_range();
+    test_parameters();
+    wait_outputs(200);
+    $display("%0t ns: reset of the chip and the model for the symbol range cases", $realtime);
+    restart_run();
+    test_symbol_range();
+  endtask

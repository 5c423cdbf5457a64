// Demodulator testbench runs

  localparam int NO_REJECT = 32'hFF_0000;
  localparam int NO_ACCEPT = 32'h7F_FFFF;

  // Lane count
  // Above 64 hypotheses the unused seeds cannot replace every hypothesis once, so a reject of
  // all of them exhausts the seeds. The last partition's hypothesis 7 stands where 55 stands at
  // four lanes, and the last lane of each partition where lane 3 stands.
  localparam bit SEED_FOR_EVERY_REJECT = 2 * HYPS <= 128;
  localparam int LAST_PARTITION_SEVEN = HYPS_PER_PARTITION * (PARTITIONS - 1) + 7;
  localparam int LAST_LANE_FIRST = HYPS_PER_LANE * (LANES - 1);

  // Tracking gains for a slot of 1024 ticks: KP 2, KI 20, sync 16, loss 16
  localparam bit [31:0] TRACKING_SETTING = 32'h1010_1402;

  task automatic common_tracking_setup();
    write_register(REG_TRACK, TRACKING_SETTING);
    write_register(REG_FRAME, 16);
  endtask

  task automatic acquire_until_lock(int limit);
    int dwells;
    dwells = 0;
    while (model.arb_state != ARB_TRACKING && model.arb_state != ARB_IDLE && dwells < limit) begin
      send_dwells(1);
      dwells++;
    end
    if (model.arb_state != ARB_TRACKING) mismatch("bench: the model did not lock");
  endtask

  task automatic wait_pause();
    link_idle((pause_cycles * period_ns) / 10.0 + 1);
  endtask

  // Power virus
  // Each dwell is sent at the full link rate and the link then waits, so that the next dwell
  // arrives a little before the dwell-end pause is over. The FIFO then never runs empty, and the
  // report spacing is set by the lanes and not by the link.
  task automatic workload_phase(int events, int dwells, int window, output real spacing, output real link_period);
    int unsigned period_cycles;
    int first;
    realtime started;
    period_cycles = events * 8 + 2 * LANES * (127 + window) + 256 - 120;
    link_period = period_cycles;
    write_register(REG_DWELL_EVENTS, events);
    dwell_size = events;
    write_register(REG_CONTROL, 32'h1);
    first = report_times.size();
    for (int dwell = 0; dwell < dwells; dwell++) begin
      started = $realtime;
      for (int i = 0; i < events; i++) begin
        bit [23:0] delta;
        delta = random32();
        send_delta(delta, {6'(random32()) & 6'h3E, 1'b0});
      end
      while ($realtime < started + period_cycles * period_ns) @(negedge ev_clk);
    end
    wait_outputs(100);
    spacing = 0;
    if (report_times.size() < first + dwells) begin
      mismatch("workload: too few dwell reports to measure");
    end else begin
      spacing = (report_times[first + dwells - 1] - report_times[first + 1]) / (dwells - 2) / period_ns;
      $display("workload: %0d-event dwells every %0.1f cycles, link every %0.1f", events, spacing, link_period);
      if (spacing <= link_period + 1.0) mismatch("workload: the link, not the lanes, set the dwell rate");
    end
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
  endtask

  task automatic test_workload();
    real short_spacing;
    real long_spacing;
    real short_link;
    real long_link;
    realtime started;
    for (int s = 0; s < 128; s++) begin
      seed_rate[s] = random32();
      seed_step[s] = random32();
    end
    write_seeds();
    configure(64, 8, 1, 0, NO_ACCEPT, 32'h80_0000);
    request_status();
    started = $realtime;
    $display("FIGURE workload_start_ns %0.1f", started);
    workload_phase(64, 6, 8, short_spacing, short_link);
    workload_phase(128, 6, 8, long_spacing, long_link);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    request_status();
    wait_outputs(50);
    expect_status_field("dropped events", 1, 31, 16, 0);
    expect_status_field("events_dropped", 0, ST_EVENTS_DROPPED, ST_EVENTS_DROPPED, 0);
    if (model.corrupt_dwells != 0) mismatch("bench: corrupt dwell in the workload");

    // Derive the event spacing from the report spacing at two dwell sizes
    $display("FIGURE event_interval_cycles %0.3f", (long_spacing - short_spacing) / 64.0);

    // Check the dwell-end pause itself, here at W = 8 and below at W = 16
    check_pause(short_spacing, 64, 8);
    check_pause(long_spacing, 128, 8);
    reject_at_threshold();
  endtask

  // Dwell-end pause from the report spacing
  // The FIFO never runs empty and nothing is replaced, so the next dwell's first event follows the
  // pause at once and its last one comes 8 x (events - 1) cycles later. Report times are taken on
  // out_clk, so a single spacing can be off by up to 2 cycles.
  task automatic check_pause(real spacing, int events, int window);
    real pause;
    int expected;
    expected = 2 * LANES * (127 + window) + 297;
    pause = spacing - 8.0 * (events - 1);
    $display("workload: dwell-end pause %0.1f cycles at W = %0d with %0d-event dwells, expected %0d", pause, window,
             events, expected);
    if (pause < expected - 2.0 || pause > expected + 2.0)
      mismatch($sformatf("dwell-end pause %0.1f cycles at W = %0d, expected %0d", pause, window, expected));
  endtask

  // Send one dwell of random deltas and check the scores that the model gave every hypothesis
  task automatic threshold_dwell(int events, int state, int llr_value);
    dwell_report_t report;
    int dwells;
    dwells = model.total_dwells;
    for (int i = 0; i < events; i++) send_delta(24'(random32()), {6'(random32()) & 6'h3E, 1'b0});
    if (model.total_dwells != dwells + 1 || model.reports.size() == 0) begin
      mismatch("bench: no dwell report from the threshold dwell");
      return;
    end
    report = model.reports[model.reports.size() - 1];
    for (int h = 0; h < HYPS; h++)
      if (report.words[2 * h][31:30] != 2'(state) || report.words[2 * h + 1][23:0] != 24'(llr_value)) begin
        mismatch($sformatf("bench: hypothesis %0d scored %0d with LLR %0d, meant %0d with %0d", h,
                           report.words[2 * h][31:30], signed'(report.words[2 * h + 1][23:0]), state, llr_value));
        return;
      end
  endtask

  // Reject threshold B = -4 (0xFFFFFC), with k1 = 0 and k0 = 1 so that every LLR falls by one a dwell
  // LLR -3 must continue and -4 must reject, so any one bit of B that is wrong shows: a 1 read as
  // 0 lowers B below -4, a 0 read as 1 raises it to -3 or above. The rejected hypotheses are
  // replaced and score -1 in the last dwell. Every event is queued at once, so the first three
  // dwells, which replace nothing, also give the pause at W = 16. Above 64 hypotheses the reject
  // replaces the first 128 - H in order and then exhausts the seeds, so no dwell follows it.
  task automatic reject_at_threshold();
    int replacements;
    int first;
    real spacing;
    configure(8, 16, 0, 1, NO_ACCEPT, -4);
    write_register(REG_CONTROL, 32'h1);
    replacements = model.replacements;
    first = report_times.size();
    for (int dwell = 1; dwell <= 3; dwell++) threshold_dwell(8, SCORE_CONTINUE, -dwell);
    threshold_dwell(8, SCORE_REJECT, -4);
    if (model.replacements != replacements + (SEED_FOR_EVERY_REJECT ? HYPS : 128 - HYPS))
      mismatch($sformatf("bench: %0d replacements at the reject threshold", model.replacements - replacements));
    if (SEED_FOR_EVERY_REJECT) threshold_dwell(8, SCORE_CONTINUE, -1);
    wait_outputs(60);
    if (report_times.size() < first + (SEED_FOR_EVERY_REJECT ? 5 : 4)) begin
      mismatch("workload: too few dwell reports at the reject threshold");
    end else begin
      spacing = (report_times[first + 2] - report_times[first]) / 2.0 / period_ns;
      check_pause(spacing, 8, 16);
      if (SEED_FOR_EVERY_REJECT)
        $display("workload: dwell-end pause %0.1f cycles at W = 16 with %0d replacements",
                 (report_times[first + 4] - report_times[first + 3]) / period_ns - 8.0 * 7, HYPS);
    end
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
    if (model.exhaustions != (SEED_FOR_EVERY_REJECT ? 0 : 1))
      mismatch($sformatf("bench: seeds exhausted %0d times at the reject threshold", model.exhaustions));
    $display("%0t ns: reject threshold -4: LLR -3 continues, -4 rejects and is replaced", $realtime);
  endtask

  // Power virus: one long dwell at the full event rate
  // After a short burst the link sends a word every 50 ns, a little faster than the lanes take
  // events (8 cycles, 51.6 ns), so the FIFO never runs empty and gains only about one word in 30.
  // The window closes with the last word, while the lanes still have a backlog.
  localparam int VIRUS_EVENTS = 2048;
  localparam int VIRUS_BURST = 32;

  task automatic test_virus();
    realtime started;
    for (int s = 0; s < 128; s++) begin
      seed_rate[s] = random32();
      seed_step[s] = random32();
    end
    write_seeds();
    configure(VIRUS_EVENTS, 8, 1, 0, NO_ACCEPT, 32'h80_0000);
    write_register(REG_CONTROL, 32'h1);
    link_idle(20);

    for (int i = 0; i < VIRUS_EVENTS; i++) begin
      bit [23:0] delta;
      delta = random32();
      push_word({1'b0, 6'(random32()) & 6'h3E, 1'b0, delta});
      if (i >= VIRUS_BURST) push_idle(3);
      if (i == VIRUS_BURST) begin
        link_flush();
        started = $realtime + 1000.0;
        $display("FIGURE virus_start_ns %0.1f", started);
      end
    end
    link_flush();
    $display("FIGURE virus_end_ns %0.1f", $realtime);
    $display("virus: %0d events, one link word every 50 ns after the first %0d", VIRUS_EVENTS, VIRUS_BURST);
    wait_pause();
    write_register(REG_CONTROL, 32'h2);
    request_status();
    wait_outputs(100);
    expect_status_field("dropped events", 1, 31, 16, 0);
    expect_status_field("events_dropped", 0, ST_EVENTS_DROPPED, ST_EVENTS_DROPPED, 0);
    if (model.corrupt_dwells != 0) mismatch("bench: corrupt dwell in the virus run");
    if (model.total_dwells != 1) mismatch($sformatf("bench: %0d dwells in the virus run", model.total_dwells));
  endtask

  // Tracking with the partitions stopped
  task automatic test_idle();
    int fill;
    int frames;
    seeds_around_true_rate();
    seed_rate[0] = TRUE_RATE;
    write_seeds();
    configure(32, 4, 1, 12, 40, NO_REJECT);
    write_register(REG_VERIFY_DWELLS, 1);
    common_tracking_setup();
    start_acquisition();
    acquire_until_lock(10);
    wait_pause();

    // Partition clocks stay stopped for the whole of tracking
    if (probes_wanted) wait_clock_enables(0, 100, "after the hand-over");
    foreach (open_gate_cycles[p]) open_gate_cycles[p] = 0;
    watch_stopped_clocks = probes_wanted;
    cyclic_values = 1;
    send_symbols(40, 8);
    cyclic_values = 0;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    send_symbols(500, 8);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    request_status();
    wait_outputs(50);
    watch_stopped_clocks = 0;
    foreach (open_gate_cycles[p])
      if (open_gate_cycles[p] != 0) mismatch($sformatf("partition %0d: clk_en high in %0d cycles while tracking", p,
                                                       open_gate_cycles[p]));
    if (model.symbols_decided < 400) mismatch($sformatf("bench: only %0d symbols decided", model.symbols_decided));
    if (model.erasures * 10 > model.symbols_decided) mismatch("bench: the model decided mostly erasures");
    $display("model: %0d symbols decided, %0d erasures", model.symbols_decided, model.erasures);

    // A stop leaves them stopped, and the next acquisition starts them again
    fill_frame_to(3, fill);
    frames = symbol_frame_counts.size();
    write_register(REG_CONTROL, 32'h2);
    if (probes_wanted) wait_clock_enables(0, 200, "after a stop");
    expect_partial_frame(fill, frames);
    write_register(REG_CONTROL, 32'h1);
    if (probes_wanted) begin
      wait_clock_enables(1, 200, "after a start");
      $display("%0t ns: partition clocks run again", $realtime);
    end

    // Lose lock through empty periods that span the symbol boundary
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
    lose_lock_across_boundary();

    // Lose lock through one delta of 1,024 slots, then of 131,075 slots
    lose_lock_over_long_delta(LONG_DELTA, 1024);
    lose_lock_over_long_delta(LONGEST_DELTA, 131075);

    // Slot count with the pulse near fold phase 0
    slot_count_at_start(8, 16, 1, -8, 4);
    slot_count_at_start(3, 4, 0, 1, 4);
    slot_count_at_restart();
  endtask

  // Loss of lock across the symbol boundary
  // Pulses stop after half of the sync periods. One photon a period then falls a quarter slot after
  // the pulse, far outside the window. The run of empty periods must carry on past the boundary.
  task automatic lose_lock_across_boundary();
    int losses;
    int photons;
    int sync_symbols;
    sync_symbols = model.tracking_reg[23:16];
    losses = model.losses;
    noise_percent = 0;
    start_acquisition();
    acquire_until_lock(10);
    wait_pause();

    // Pulses in the first half of the sync periods
    cyclic_values = 1;
    send_symbols(sync_symbols / 2, 8);
    cyclic_values = 0;

    // Compare the time of the loss event by event: the design must send its status frame for the
    // new acquisition after the same event as the model, and never before.
    photons = 0;
    while (model.losses == losses && photons < 3 * sync_symbols) begin
      send_event_at(symbol_start + random_below(data_slots) * SLOT_TICKS + 3 * SLOT_TICKS / 4, 7'h00);
      symbol_start += symbol_slots * SLOT_TICKS;
      photons++;
      link_idle(300);
      if (model.statuses.size() != 0)
        mismatch($sformatf("loss of lock: no status frame after photon %0d outside the window", photons));
    end
    $display("%0t ns: lock lost after %0d photons outside the window, boundary %0d", $realtime, photons,
             model.boundary);

    // The run must start in the sync periods and end after the boundary
    if (model.losses == losses) mismatch("bench: the model did not lose lock");
    if (!model.boundary_known || model.boundary == 0) mismatch("bench: no boundary with a partial period");
    if (model.slot < model.first_symbol_slot ||
        model.slot >= model.first_symbol_slot + model.tracking_reg[31:24] * model.symbol_period())
      mismatch($sformatf("bench: lock lost at slot %0d, first symbol at slot %0d", model.slot,
                         model.first_symbol_slot));
    request_status();
    wait_outputs(50);
    expect_status_field("losses of lock", 3, 15, 0, losses + 1);
    noise_percent = 50;
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
  endtask

  // Loss of lock over one long delta
  // Hypothesis 0 locks at 1/32 slot per tick, so rate bits 31:16 are 0x0800, and a delta of 0x8000
  // ticks makes bit 10 of the slot count from delta bits 15:8 alone. A delta of 0x40_0060 ticks
  // gives 131,075 slots, so bit 17 of the advance comes from delta bits 23:16. Every event falls at
  // the start of bin 64, which is the centre of a window of W = 2, so the loop corrects nothing and
  // the rate stays exact. Sync symbols of 255 make the loss count complete inside the sync periods,
  // so no symbol is decided before the loss, and the photon that ends the delta must find lock lost.
  localparam bit [31:0] FAST_RATE = 32'h0800_0000;
  localparam longint unsigned FAST_SLOT = 32;
  localparam bit [23:0] LONG_DELTA = 24'h00_8000;
  localparam bit [23:0] LONGEST_DELTA = 24'h40_0060;

  task automatic lose_lock_over_long_delta(bit [23:0] delta, longint slots);
    int losses;
    int events;
    longint slot;
    longint unsigned product;
    seed_rate[0] = FAST_RATE;
    write_register(16'd0, FAST_RATE);
    write_register(REG_DWELL_EVENTS, 8);
    write_register(REG_WINDOW, 2);
    write_register(REG_K0, 0);
    write_register(REG_ACCEPT, 8);
    write_register(REG_TRACK, {8'd16, 8'd255, TRACKING_SETTING[15:0]});
    start_acquisition();

    // Acquire on the fast slot grid without waiting out the pauses
    events = 0;
    while (model.arb_state != ARB_TRACKING && events < 24) begin
      send_event_at(((tag_time / FAST_SLOT) + 1 + random_below(40)) * FAST_SLOT + FAST_SLOT / 2, 7'h00);
      events++;
    end
    if (model.arb_state != ARB_TRACKING || model.candidate != 0 || model.track_centre != 32'h8000_0000)
      mismatch($sformatf("bench: hypothesis %0d locked in state %0d with centre %08h", model.candidate,
                         model.arb_state, model.track_centre));

    // Pulses in the sync periods, then the long delta with the sticky bits cleared
    for (int period = 0; period < 8; period++) send_delta(24'(20 * FAST_SLOT), 7'h00);
    write_register(REG_CONTROL, 32'h8);
    losses = model.losses;
    slot = model.slot;
    product = longint'(delta) * longint'(model.track_rate);
    if (product >> 32 != slots || product[31:0] != 0 || model.track_rate != FAST_RATE)
      mismatch($sformatf("bench: rate %08h gives %0d slots over the long delta", model.track_rate, product >> 32));
    send_delta(delta, 7'h00);
    if (model.losses != losses + 1 || model.symbols_decided != 0)
      mismatch($sformatf("bench: the long delta gave %0d losses of lock and %0d symbols", model.losses - losses,
                         model.symbols_decided));
    $display("%0t ns: lock lost over a delta of %0d slots", $realtime, model.slot - slot);
    wait_outputs(40);
    request_status();
    wait_outputs(20);
    expect_status_field("state", 0, 31, 30, ARB_ACQUIRING);
    expect_status_field("lost_lock", 0, ST_LOST_LOCK, ST_LOST_LOCK, 1);
    expect_status_field("losses of lock", 3, 15, 0, losses + 1);
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
  endtask

  // Slot count wherever the pulse falls in the fold phase
  // A start inside a running stream, and the restart after a loss of lock, fold the first event
  // from phase 0 with its delta from a photon of the same pulse train. The pulse then lies near
  // fold phase 0, and so does the centre handed over. The photon before that first event lies 8
  // ticks before to 4 ticks after its pulse (W = 8), or 1 to 4 ticks after it (W = 3), which puts
  // the centre at most two bins below phase 0, so the photons of one pulse straddle it. Every
  // data symbol must decode to the value sent, and the model is compared as usual.
  localparam int STREAM_SEED_STEP_MIN = 4096;
  localparam int STREAM_DATA_SYMBOLS = 200;
  localparam int STREAM_CHUNK_SYMBOLS = 32;
  localparam int STREAM_FRAME_LAG = 24;

  int stream_pulse_tick = 397;
  int stream_spread = 16;
  int stream_late_low = -8;
  int stream_late_high = 4;
  int stream_period = 0;
  int stream_data[$];
  int stream_first_frame = 0;
  bit stream_wrong = 0;

  task automatic stream_settings(int window, bit [12:0] symbol, int sync_symbols);
    for (int s = 0; s < 128; s++) begin
      seed_rate[s] = TRUE_RATE + 32'(STREAM_SEED_STEP_MIN + random_below(400000)) * ((random32() & 1) ? 1 : -1);
      seed_step[s] = 0;
    end
    seed_rate[0] = TRUE_RATE;
    write_seeds();
    configure(64, window, 1, 24, 40, 24'(-60));
    write_register(REG_VERIFY_DWELLS, 2);
    write_register(REG_SYMBOL, 32'(symbol));
    write_register(REG_TRACK, {8'd8, 8'(sync_symbols), 16'h1402});
    write_register(REG_FRAME, 16);
    write_register(REG_REPORT, 0);
    data_slots = symbol[4:0];
    symbol_slots = symbol[4:0] + symbol[12:8];
    stream_data.delete();
    stream_first_frame = symbol_frame_first_word.size();
  endtask

  // Send one period: two photons around the pulse of a value, in time order
  // The first event of a new acquisition follows the photon that late_photon names (0 the
  // earlier, 1 the later, -1 none), which then lies stream_late_low to stream_late_high ticks
  // after the pulse. With start set, the start is written right after that photon.
  task automatic send_stream_period(int value, int late_photon, bit start);
    longint unsigned pulse_time;
    int offsets[2];
    int late;
    int swap;
    int dwells;
    pulse_time = symbol_start + value * SLOT_TICKS + stream_pulse_tick;
    late = stream_late_low + int'(random_below(stream_late_high - stream_late_low + 1));
    if (late_photon == 0) begin
      offsets[0] = late;
      offsets[1] = late + int'(random_below(stream_spread - late + 1));
    end else if (late_photon == 1) begin
      offsets[1] = late;
      offsets[0] = late - int'(random_below(late + stream_spread + 1));
    end else begin
      foreach (offsets[i]) offsets[i] = int'(random_below(2 * stream_spread + 1)) - stream_spread;
      if (offsets[1] < offsets[0]) begin
        swap = offsets[0];
        offsets[0] = offsets[1];
        offsets[1] = swap;
      end
    end
    for (int i = 0; i < 2; i++) begin
      dwells = model.total_dwells;
      send_event_at(pulse_time + longint'(offsets[i]), 7'h00);
      link_idle(8);
      pace_after_event(dwells);
      if (start && i == late_photon) write_register(REG_CONTROL, 32'h1);
    end
    symbol_start += symbol_slots * SLOT_TICKS;
    stream_period++;
  endtask

  // Send the preamble, which cycles through the data values, until the model tracks with a boundary
  task automatic stream_preamble_to_boundary(int limit, string what);
    int periods;
    periods = 0;
    while (!(model.arb_state == ARB_TRACKING && model.boundary_known) && periods < limit) begin
      send_stream_period(stream_period % data_slots, -1, 0);
      periods++;
    end
    if (model.arb_state != ARB_TRACKING || !model.boundary_known)
      mismatch($sformatf("bench: %s: no lock with a boundary after %0d preamble periods", what, periods));
  endtask

  // The centre handed over and the tracking phase in a status frame must lie near phase 0
  task automatic expect_centre_near_zero(string what);
    bit signed [31:0] centre;
    bit signed [31:0] phase;
    centre = model.track_centre;
    $display("%0t ns: %s: centre %08h handed over, boundary %0d", $realtime, what, model.track_centre, model.boundary);
    if (centre > 32'sh0800_0000 || centre < -32'sh0800_0000)
      mismatch($sformatf("bench: %s: centre %08h handed over, not within 4 bins of phase 0", what, model.track_centre));
    wait_outputs(40);
    request_status();
    wait_outputs(20);
    phase = last_status[4];
    if (phase > 32'sh0C00_0000 || phase < -32'sh0C00_0000)
      mismatch($sformatf("bench: %s: tracking phase %08h in the status frame, not within 6 bins of phase 0", what,
                         last_status[4]));
  endtask

  task automatic send_stream_data(int count);
    for (int i = 0; i < count; i++) begin
      int value;
      value = random_below(data_slots);
      stream_data.push_back(value);
      send_stream_period(value, -1, 0);
    end
  endtask

  // Compare the symbols received since the case began with the data values sent
  // The data are found at the alignment where most of them match, and the first count of them must
  // all match there.
  task automatic expect_sent_values(int first_data, int count, string what);
    bit [7:0] symbols[$];
    int best;
    int best_at;
    int erasures;
    int wrong;
    for (int f = stream_first_frame; f < symbol_frame_first_word.size(); f++) begin
      int base;
      int size;
      base = symbol_frame_first_word[f];
      size = symbol_frame_words[base][15:0];
      for (int i = 0; i < size; i++) symbols.push_back(symbol_frame_words[base + 1 + i / 4][31 - 8 * (i % 4) -: 8]);
    end

    // Find the best alignment
    best = -1;
    best_at = 0;
    for (int at = 0; at < symbols.size(); at++) begin
      int agreeing;
      agreeing = 0;
      for (int i = 0; i < count && at + i < symbols.size(); i++)
        if (symbols[at + i] == 8'(stream_data[first_data + i])) agreeing++;
      if (agreeing > best) begin
        best = agreeing;
        best_at = at;
      end
    end
    if (best == count) begin
      $display("%0t ns: %s: %0d data symbols decoded to the values sent", $realtime, what, count);
      return;
    end
    stream_wrong = 1;

    // Report the differences at that alignment
    erasures = 0;
    wrong = 0;
    for (int i = 0; i < count; i++) begin
      if (best_at + i >= symbols.size()) begin
        wrong++;
        continue;
      end
      if (symbols[best_at + i][7]) erasures++;
      if (symbols[best_at + i] != 8'(stream_data[first_data + i])) begin
        wrong++;
        if (wrong <= 2)
          mismatch($sformatf("%s: data symbol %0d was sent as %0d and decoded as %02h", what, first_data + i,
                             stream_data[first_data + i], symbols[best_at + i]));
      end
    end
    mismatch($sformatf("%s: %0d of %0d data symbols not decoded to the value sent (%0d erasures, %0d symbols received)",
                       what, wrong, count, erasures, symbols.size()));
  endtask

  // Send the data of a lock and check it as it goes
  // Each check takes the data whose frames must have come, and comes early, so that a wrong value
  // shows before the mismatch limit ends the run.
  task automatic stream_data_and_check(int count, string what);
    int first;
    int sent;
    first = stream_data.size();
    stream_wrong = 0;
    sent = 0;
    while (sent < count) begin
      int chunk;
      chunk = (count - sent < STREAM_CHUNK_SYMBOLS) ? count - sent : STREAM_CHUNK_SYMBOLS;
      send_stream_data(chunk);
      sent += chunk;
      if (sent > STREAM_FRAME_LAG && !stream_wrong) begin
        wait_outputs(40);
        expect_sent_values(first, sent - STREAM_FRAME_LAG, what);
      end
    end
  endtask

  // Close the last data frame, stop, and check every data symbol
  task automatic stream_finish(int first_data, string what);
    for (int i = 0; i < 20; i++) send_stream_period(stream_period % data_slots, -1, 0);
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(60);
    expect_sent_values(first_data, stream_data.size() - first_data, what);
  endtask

  // Case a: a start while the signal runs
  task automatic slot_count_at_start(int window, int spread, int late_photon, int late_low, int late_high);
    string what;
    what = $sformatf("start in the stream at W = %0d", window);
    stream_settings(window, 13'h0404, 10);
    stream_pulse_tick = 397;
    stream_spread = spread;
    stream_late_low = late_low;
    stream_late_high = late_high;
    symbol_start = ((tag_time / SLOT_TICKS) + 4) * SLOT_TICKS;
    stream_period = 0;
    repeat (20) send_stream_period(stream_period % data_slots, -1, 0);
    send_stream_period(stream_period % data_slots, late_photon, 1);
    if (model.arb_state != ARB_ACQUIRING) mismatch($sformatf("bench: %s: the model does not acquire", what));
    stream_preamble_to_boundary(400, what);
    expect_centre_near_zero(what);
    stream_data_and_check(STREAM_DATA_SYMBOLS, what);
    stream_finish(0, what);
  endtask

  // Case b: a restart after a fade, with the first lock started before the first photon
  task automatic slot_count_at_restart();
    string what;
    int losses;
    int locks;
    what = "restart after a fade";
    stream_settings(8, 13'h0308, 18);
    stream_pulse_tick = 538;
    stream_spread = 16;
    stream_late_low = -8;
    stream_late_high = 4;
    write_register(REG_CONTROL, 32'h1);
    symbol_start = tag_time + SLOT_TICKS;
    stream_period = 0;
    stream_preamble_to_boundary(400, "first lock before the fade");
    stream_data_and_check(60, "first lock before the fade");

    // Fade, then lose lock at the first photon after it
    symbol_start += 12 * symbol_slots * SLOT_TICKS;
    losses = model.losses;
    locks = model.locks;
    send_stream_period(stream_period % data_slots, 0, 0);
    if (model.losses != losses + 1 || model.arb_state != ARB_ACQUIRING)
      mismatch($sformatf("bench: %s: %0d losses of lock at the first period after the fade", what,
                         model.losses - losses));
    wait_outputs(60);
    expect_sent_values(0, 60, "first lock before the fade");
    stream_preamble_to_boundary(400, what);
    if (model.locks != locks + 1) mismatch($sformatf("bench: %s: %0d locks after the fade", what, model.locks - locks));
    expect_centre_near_zero(what);
    stream_data_and_check(STREAM_DATA_SYMBOLS, what);
    stream_finish(60, what);
  endtask

  // Same-bin forwarding: pairs of one lane share rate and step
  task automatic test_forwarding();
    bit [31:0] cost;
    for (int s = 0; s < 128; s += 2) begin
      seed_rate[s] = random32();
      seed_step[s] = random32() & 32'h00FF_FFFF;
      seed_rate[s + 1] = seed_rate[s];
      seed_step[s + 1] = seed_step[s];
    end
    // Some pairs only meet now and then
    for (int s = 0; s < 16; s += 4) seed_rate[s + 1] = seed_rate[s] + 32'h0100_0000;
    write_seeds();

    // A cost and then its complement over bits 19:0, so that every one of those bits of k0 shows
    // in the LLRs of every partition
    cost = random32() & 32'h000F_FFFF;
    configure(64, 8, 1, cost, NO_ACCEPT, 32'h80_0000);
    write_register(REG_CONTROL, 32'h1);
    for (int dwell = 0; dwell < 4; dwell++) begin
      for (int i = 0; i < dwell_size; i++) begin
        bit [23:0] delta;
        bit veto;
        if (dwell == 1 && i == dwell_size / 2) write_register(REG_K0, ~cost & 32'h000F_FFFF);
        delta = (random_below(4) == 0) ? 24'd0 : 24'(random32());
        veto = random_below(8) == 0;
        send_delta(delta, {6'd0, veto});
      end
      wait_pause();
    end

    // Pile a dwell into one bin of every hypothesis: a few random deltas, then deltas of 0, so
    // that every count passes 128 and the shared pairs pass 256
    write_register(REG_DWELL_EVENTS, 150);
    dwell_size = 150;
    for (int i = 0; i < dwell_size; i++) send_delta(i < 10 ? 24'(random32()) : 24'd0, 7'd0);
    wait_pause();
    wait_outputs(100);

    // Restart at the largest gain and without cost, so that this pile and the next take every LLR
    // to its positive limit
    write_register(REG_CONTROL, 32'h2);
    write_register(REG_K1, 255);
    write_register(REG_K0, 0);
    write_register(REG_CONTROL, 32'h1);

    // Pile 8,201 events into one bin and then 100 into another, with W = 6. Bit 13 of the first
    // bin and of the window sums switches, and a window sum that kept part of the first bin after
    // it left the window would make the second pile the peak. The link sends a word every 60 ns,
    // slower than the lanes take events, so that the FIFO cannot fill.
    write_register(REG_WINDOW, 6);
    write_register(REG_DWELL_EVENTS, 8310);
    dwell_size = 8310;
    $display("%0t ns: dwell of two piles starts", $realtime);
    for (int i = 0; i < dwell_size; i++) begin
      bit [23:0] delta;
      delta = (i < 10 || i == 8210) ? 24'(random32()) : 24'd0;
      tag_time += delta;
      push_word({8'd0, delta});
      push_idle(4);
    end
    link_flush();
    wait_pause();
    wait_outputs(100);
    $display("model: %0d same-bin pairs", model.same_bin_events);
    if (model.same_bin_events < 100) mismatch("bench: too few same-bin events");

    // Take every LLR to its positive limit, hold it there and bring it back
    saturate_llrs();
  endtask

  // Send events with a delta of 0, which pile into the bin where each hypothesis stands. The link
  // sends a word no faster than every 8 core cycles, the rate at which the lanes take events, so
  // the FIFO never fills.
  task automatic send_pile(int events);
    longint beats;
    beats = 0;
    for (int i = 0; i < events; i++) begin
      push_word(32'd0);
      beats += 2;
      while (beats * 10.0 < (i + 1) * 8.0 * period_ns) begin
        push_idle(1);
        beats++;
      end
    end
    link_flush();
  endtask

  // Pile one more dwell into the bins of the last pile, just long enough that the lowest LLR passes
  // 0x7FFFFF at k1 = 255. The accept threshold is that limit, so every hypothesis accepts there
  // and nowhere before, and the lowest index becomes the candidate. A short pile then keeps every
  // LLR at the limit and verifies the candidate once. A cost written before it reaches the
  // partitions only at its end, so a second short pile takes every LLR back from the limit, and
  // the candidate fails verification.
  task automatic saturate_llrs();
    longint lowest;
    int events;
    lowest = model.llr[0];
    foreach (model.llr[h])
      if (model.llr[h] < lowest) lowest = model.llr[h];
    if (model.part_k1 != 255 || model.part_k0 != 0 || model.part_accept != 8388607)
      mismatch("bench: scorer parameters for the positive limit not set");
    events = int'((64'sd8388607 - lowest) / model.part_k1 + 1);
    write_register(REG_DWELL_EVENTS, events);
    dwell_size = events;
    $display("%0t ns: pile of %0d events from the lowest LLR %0d", $realtime, events, lowest);
    send_pile(events);
    wait_pause();
    expect_llrs_everywhere(8388607, SCORE_ACCEPT, "at the positive limit");
    if (model.arb_state != ARB_VERIFYING || model.candidate != 0)
      mismatch($sformatf("bench: candidate %0d in state %0d after the pile", model.candidate, model.arb_state));

    write_register(REG_DWELL_EVENTS, 8);
    write_register(REG_K0, 5000);
    dwell_size = 8;
    send_pile(8);
    wait_pause();
    expect_llrs_everywhere(8388607, SCORE_ACCEPT, "kept at the positive limit");
    if (model.verify_count != 1) mismatch("bench: the candidate was not verified at the limit");

    send_pile(8);
    wait_pause();
    expect_llrs_everywhere(8388607 + 255 * 8 - 5000, SCORE_CONTINUE, "back from the positive limit");
    if (model.arb_state != ARB_ACQUIRING) mismatch("bench: the candidate did not fail verification");
    request_status();
    wait_outputs(100);
  endtask

  task automatic expect_llrs_everywhere(int llr, int state, string when);
    int count;
    count = 0;
    foreach (model.llr[h])
      if (model.llr[h] == llr && model.score_state[h] == state) count++;
    if (count != HYPS) mismatch($sformatf("bench: %0d hypotheses with LLR %0d and state %0d %s", count, llr, state, when));
    else $display("%0t ns: every LLR %0d %s", $realtime, llr, when);
  endtask

  // Burst into the FIFO during a dwell-end pause
  // Fill the event entries exactly, counting the words that already wait in the FIFO
  task automatic overflow_burst(bit [23:0] dropped_delta, int dropped, bit packets);
    bit [31:0] data[$];
    int stored;
    model.hold = 1;
    stored = FIFO_DEPTH - FIFO_CONFIG_RESERVE - model.fifo_used();
    for (int i = 0; i < stored; i++) push_word({1'b0, 7'd0, 24'(random32() & 32'h3FFF)});
    if (packets) begin
      // A packet fits in the reserve
      data = '{32'h4, 48, 2, 16, 1, 0, NO_ACCEPT, 32'h80_0000, 32'h0000_0410};
      push_word({1'b1, HEADER_WRITE, 4'(data.size()), 8'd0, REG_CONTROL});
      foreach (data[i]) push_word(data[i]);
      // A packet that does not fit is dropped whole
      push_word({1'b1, HEADER_WRITE, 4'd15, 8'd0, REG_CONTROL});
      for (int i = 0; i < 15; i++) push_word(i == 0 ? 32'h5 : 32'h8100_0100);
    end
    for (int i = 0; i < dropped; i++) push_word({1'b0, 7'd0, dropped_delta});
    $display("%0t ns: overflow burst starts", $realtime);
    link_flush();
    $display("%0t ns: overflow burst ends", $realtime);
    model.release_hold();
  endtask

  // The burst that follows must land inside the pause, so do not wait it out here. Words sent
  // after the dwell's last event wait in the FIFO until the burst has been sent.
  task automatic send_paced_dwell(bit hold);
    int target;
    target = model.total_dwells + 1;
    pause_after_dwell = 0;
    model.hold_at_dwell_end = hold;
    while (model.total_dwells < target) send_symbol(random_below(16), 1, 10);
    model.hold_at_dwell_end = 0;
    pause_after_dwell = 1;
  endtask

  // The first burst must end inside the pause at W = 16, so below three lanes, where that pause
  // is shorter, fewer than 60 events are dropped. A link word takes 20 ns, and 8 words are kept
  // as a margin.
  task automatic test_overflow();
    int breaks;
    int dropped;
    dropped = int'((2 * LANES * (127 + 16) + 297) * period_ns / 20.0) - (FIFO_DEPTH - FIFO_CONFIG_RESERVE) - 26 - 8;
    if (dropped > 60) dropped = 60;
    if (dropped < 1) mismatch($sformatf("bench: no room for dropped events in a pause at %0d lanes", LANES));
    seeds_around_true_rate();
    write_seeds();
    configure(48, 16, 1, 0, NO_ACCEPT, 32'h80_0000);
    write_register(REG_CONTROL, 32'h1);

    // Fill the FIFO while the partitions score
    send_paced_dwell(1);
    overflow_burst(24'h00_1234, dropped, 1);
    if (model.dropped_events != dropped || model.dropped_packets != 1)
      mismatch($sformatf("bench: model dropped %0d events and %0d packets", model.dropped_events, model.dropped_packets));
    wait_outputs(200);

    // The next event carries the gap
    send_paced_dwell(0);
    send_paced_dwell(0);
    wait_pause();
    request_status();
    wait_outputs(50);
    expect_status_field("dropped events", 1, 31, 16, dropped);
    expect_status_field("dropped packets", 1, 15, 0, 1);
    if (model.corrupt_dwells != 1) mismatch($sformatf("bench: %0d corrupt dwells", model.corrupt_dwells));

    // A gap beyond 24 bits becomes a time break
    write_register(REG_CONTROL, 32'h8);
    breaks = last_status[2][31:16];
    send_paced_dwell(1);
    overflow_burst(24'hF0_0000, 3, 0);
    wait_outputs(200);
    send_paced_dwell(0);
    send_paced_dwell(0);
    wait_pause();
    request_status();
    wait_outputs(50);
    expect_status_field("time_break", 0, ST_TIME_BREAK, ST_TIME_BREAK, 1);
    if (last_status[2][31:16] <= breaks) mismatch("time-break count did not grow");
    if (model.corrupt_dwells != 2) mismatch($sformatf("bench: %0d corrupt dwells", model.corrupt_dwells));

    // Marker on a full FIFO
    marker_on_full_fifo();
  endtask

  // Packet cut by a link reset, and intake after memory BIST in mid-packet
  task automatic test_intake();
    bit [31:0] data[$];
    int packets;
    request_status();
    wait_outputs(20);

    // Cut a packet with the link reset
    push_word({1'b1, HEADER_WRITE, 4'd6, 8'd0, REG_CONTROL});
    push_word(32'h4);
    push_word(32'd32);
    link_flush();
    link_idle(3);
    ev_rst_n = 0;
    model.intake_stop();
    link_idle(4);
    @(posedge ev_clk);
    #2 ev_rst_n = 1;
    link_idle_cycles = 0;
    push_word(32'h8100_0100);
    push_word(32'h4);
    link_flush();
    link_idle(20);
    request_status();
    wait_outputs(20);
    expect_status_field("dropped packets", 1, 15, 0, 1);
    expect_status_field("packet_dropped", 0, ST_PACKET_DROPPED, ST_PACKET_DROPPED, 1);
    packets = last_status[1][15:0];

    // Stream packets without a word sync across a BIST run
    fork
      begin
        #3000;
        request_bist(0);
        link_to_model = 0;
        void'(model.bist_request(0));
        wait_bist(0);
        link_to_model = 1;
      end
      begin
        while (words_sent < 2000) begin
          push_word({1'b1, HEADER_WRITE, 4'd14, 8'd0, 16'h0110});
          for (int i = 0; i < 7; i++) begin
            push_word(32'h8100_0100);
            push_word(32'h0000_0005);
          end
          link_flush();
          if (model.bist_done && link_to_model && words_sent > 1500) break;
        end
      end
    join
    link_idle(20);
    request_status();
    wait_outputs(20);
    if (last_status[1][15:0] != packets && last_status[1][15:0] != packets + 1)
      mismatch($sformatf("dropped packets %0d after the BIST stream, expected %0d or %0d", last_status[1][15:0], packets,
                         packets + 1));
    expect_status_field("start_refused", 0, ST_START_REFUSED, ST_START_REFUSED, 0);
    expect_status_field("seeds_invalid", 7, 4, 4, 1);

    // Link errors: a low half alone, then a high half that another replaces
    link_idle(20);
    push_error_beat(0, 16'h0104);
    push_error_beat(1, 16'h8100);
    push_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_CONTROL});
    push_word(32'h4);
    link_flush();
    wait_outputs(20);
    expect_status_field("link errors", 2, 15, 0, 2);

    // Invalid headers are dropped and counted, and framing returns at the next word sync
    packets = last_status[1][15:0];
    link_idle(20);
    push_word({1'b1, 3'd2, 4'd1, 8'd0, REG_CONTROL});
    push_word(32'h4);
    push_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_CONTROL});
    push_word(32'h4);
    link_flush();
    link_idle(20);
    push_word({1'b1, HEADER_WRITE, 4'd0, 8'd0, REG_CONTROL});
    push_word(32'h4);
    link_flush();
    request_status();
    wait_outputs(20);
    expect_status_field("dropped packets", 1, 15, 0, packets + 2);

    // Exactly 16 idle cycles make a word sync, and 15 inside a packet do not cut it
    push_word({1'b1, 3'd2, 4'd1, 8'd0, REG_CONTROL});
    push_idle(16);
    push_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_CONTROL});
    push_idle(15);
    push_word(32'h4);
    link_flush();
    wait_outputs(20);
    expect_status_field("dropped packets", 1, 15, 0, packets + 3);

    // Take the link-error count to its limit
    saturate_link_errors();
  endtask

  // One lone low half on every beat takes the count to 0xFFFF. A count that wraps also shows 0xFFFF
  // there, so three more errors of both kinds follow and the count must hold.
  task automatic saturate_link_errors();
    int unsigned errors;
    errors = model.link_errors;
    link_idle(20);
    $display("%0t ns: %0d lone low halves start", $realtime, 16'hFFFF - errors);
    for (; errors < 16'hFFFF; errors++) push_error_beat(0, 16'(random32()));
    link_flush();
    request_status();
    wait_outputs(20);
    expect_status_field("link errors at the limit", 2, 15, 0, 16'hFFFF);

    link_idle(20);
    push_error_beat(0, 16'(random32()));
    push_error_beat(0, 16'(random32()));
    push_error_beat(1, 16'h8100);
    push_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_CONTROL});
    push_word(32'h4);
    link_flush();
    errors += 3;
    wait_outputs(20);
    expect_status_field("link errors past the limit", 2, 15, 0, 16'hFFFF);
    if (errors <= 16'hFFFF) mismatch($sformatf("bench: only %0d link errors sent", errors));
    $display("%0t ns: %0d link errors sent", $realtime, errors);
  endtask

  // Acquisition decisions, lock, loss of lock, second lock, exhaustion
  // Noise is off while acquiring, so every pulse of a dwell falls in one bin for the true rate.
  // Hypotheses 9 and 20 then score 48 - k0 and tie, and 5 drifts by about four bins over a dwell,
  // so it accepts with a lower LLR. Far seeds score at most about 12 and reject by the third dwell.
  // Replacement seeds drift by about nine bins a dwell, so they neither accept nor reject before
  // the lock, and the seeds are never exhausted there. Above 64 hypotheses the hypotheses from
  // 128 - H on start with such seeds too, so that the far ones are no more than the unused seeds.
  task automatic test_decisions();
    int moved_seeds[4] = '{5, 9, 20, LAST_PARTITION_SEVEN};
    seeds_around_true_rate();
    seed_rate[9] = TRUE_RATE;
    seed_rate[20] = TRUE_RATE;
    seed_rate[5] = TRUE_RATE + 32'd150;
    for (int s = SEED_FOR_EVERY_REJECT ? HYPS : 128 - HYPS; s < 128; s++) seed_rate[s] = TRUE_RATE + 32'(290 + s % 20);
    write_seeds();
    configure(48, 4, 1, 24, 16, -40);
    write_register(REG_VERIFY_DWELLS, 2);
    common_tracking_setup();
    noise_percent = 0;
    start_acquisition();

    // Choose a candidate, then veto a whole dwell so that verification fails
    send_dwells(1);
    if (model.arb_state != ARB_VERIFYING) mismatch("bench: no candidate after the first dwell");
    veto_all = 1;
    send_dwells(1);
    veto_all = 0;
    if (model.verify_failures == 0) mismatch("bench: no verification failure");

    // Choose again and verify to lock
    acquire_until_lock(6);
    if (model.multi_accept_dwells == 0) mismatch("bench: no dwell with two accepts");
    if (model.ties_to_lower_index == 0) mismatch("bench: no tie decided by the lower index");
    if (model.wins_over_lower_index == 0) mismatch("bench: no higher LLR chosen over a lower index");
    if (model.replacements == 0) mismatch("bench: no seed replacement");
    if (model.locks != 1) mismatch("bench: no first lock");
    $display("model: candidate %0d locked after %0d dwells, %0d replacements", model.candidate, model.total_dwells,
             model.replacements);
    wait_pause();
    noise_percent = 50;
    cyclic_values = 1;
    send_symbols(40, 8);
    cyclic_values = 0;
    send_symbols(80, 8);
    wait_outputs(50);

    // Seeds for the next acquisition, written while tracking: the true rate moves to the last
    // partition, and hypothesis 20 then beats 5 with the smaller drift
    seed_rate[5] = TRUE_RATE + 32'd170;
    seed_rate[9] = TRUE_RATE + 32'd300000;
    seed_rate[20] = TRUE_RATE + 32'd150;
    seed_rate[LAST_PARTITION_SEVEN] = TRUE_RATE;
    foreach (moved_seeds[i]) write_register(16'(2 * moved_seeds[i]), seed_rate[moved_seeds[i]]);

    // Lose lock and acquire again, without noise
    noise_percent = 0;
    lose_lock_by_gap();
    acquire_until_lock(15);
    if (model.locks != 2) mismatch("bench: no second lock");
    if (model.candidate != LAST_PARTITION_SEVEN)
      mismatch($sformatf("bench: hypothesis %0d locked, not %0d", model.candidate, LAST_PARTITION_SEVEN));
    wait_pause();
    noise_percent = 50;
    cyclic_values = 1;
    send_symbols(40, 8);
    cyclic_values = 0;
    send_symbols(20, 8);
    wait_outputs(50);

    // Exhaust the seeds: every hypothesis rejects in each dwell
    write_register(REG_CONTROL, 32'h2);
    configure(32, 4, 1, 16, NO_ACCEPT, 32'h00_0100);
    start_acquisition();
    for (int dwell = 0; dwell < 4 && model.arb_state != ARB_IDLE; dwell++) send_dwells(1);
    if (model.exhaustions != 1) mismatch("bench: seeds not exhausted");
    wait_pause();
    request_status();
    wait_outputs(50);
    expect_status_field("exhausted", 0, ST_EXHAUSTED, ST_EXHAUSTED, 1);
    expect_status_field("state", 0, 31, 30, ARB_IDLE);

    // Lock on a last-lane hypothesis with an odd W
    lock_on_last_lane();

    // Lock on a last-lane hypothesis of every other partition
    lock_on_last_lane_elsewhere();
  endtask

  // Hypothesis numbering at the lane count
  // Seed i has rate (i + 1) << 25 and no step, so one event of delta 1 puts hypothesis h in bin
  // h + 1, and every report entry shows the seed that its hypothesis holds. Two dwells of eight
  // events of delta 16 follow, which give peak 1 exactly where h is even, so those alone reach
  // LLR 3 and reject at B = 3 in the second. They take the seeds from H on in hypothesis order, and
  // one more event of delta 1 shows them. B is written in the middle of a dwell, so it reaches the
  // partitions at that dwell's end. Last, only hypothesis H - 1 gets rate 0, and a dwell of eight
  // events of delta 1 piles it alone into one bin, so it must become the candidate.
  task automatic test_lanes();
    int reports;
    $display("%0t ns: %0d lanes, %0d hypotheses", $realtime, LANES, HYPS);
    reports = reports_seen;
    for (int s = 0; s < 128; s++) begin
      seed_rate[s] = (s + 1) << 25;
      seed_step[s] = 0;
    end
    write_seeds();
    write_register(REG_DWELL_EVENTS, 1);
    write_register(REG_WINDOW, 1);
    write_register(REG_REPORT, 1);
    write_register(REG_CONTROL, 32'h1);
    dwell_size = 1;
    send_delta(1, 7'h00);
    wait_outputs(50);
    for (int h = 0; h < HYPS; h++)
      if (model.peak_bin[h] != h + 1) mismatch($sformatf("bench: hypothesis %0d peaks at bin %0d", h, model.peak_bin[h]));

    // Reject the even hypotheses
    write_register(REG_DWELL_EVENTS, 8);
    dwell_size = 8;
    for (int dwell = 0; dwell < 2; dwell++)
      for (int i = 0; i < 8; i++) begin
        if (i == 4) write_register(REG_REJECT, dwell == 0 ? 3 : 32'h80_0000);
        send_delta(16, 7'h00);
      end
    if (model.replacements != HYPS / 2 || model.next_seed != HYPS + HYPS / 2)
      mismatch($sformatf("bench: %0d replacements, next seed %0d", model.replacements, model.next_seed));
    write_register(REG_DWELL_EVENTS, 1);
    dwell_size = 1;
    send_delta(1, 7'h00);
    wait_outputs(50);
    for (int h = 0; h < HYPS; h += 2)
      if (model.peak_bin[h] != HYPS + h / 2 + 1)
        mismatch($sformatf("bench: hypothesis %0d peaks at bin %0d after its replacement", h, model.peak_bin[h]));
    $display("%0t ns: %0d hypotheses replaced with seeds %0d to %0d", $realtime, model.replacements, HYPS,
             model.next_seed - 1);

    // The last hypothesis alone accepts
    write_register(REG_CONTROL, 32'h2);
    seed_rate[HYPS - 1] = 0;
    write_register(16'(2 * (HYPS - 1)), 0);
    configure(8, 1, 1, 0, 8, 32'h80_0000);
    write_register(REG_CONTROL, 32'h1);
    for (int i = 0; i < 8; i++) send_delta(1, 7'h00);
    if (model.arb_state != ARB_VERIFYING || model.candidate != HYPS - 1)
      mismatch($sformatf("bench: candidate %0d in state %0d", model.candidate, model.arb_state));
    wait_outputs(50);
    request_status();
    wait_outputs(20);
    expect_status_field("state", 0, 31, 30, ARB_VERIFYING);
    expect_status_field("candidate", 0, 23, 16, HYPS - 1);
    if (reports_seen != reports + 5)
      mismatch($sformatf("%0d dwell reports in the lane numbering case, expected 5", reports_seen - reports));
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
  endtask

  // Acquisition decisions, then the hypothesis numbering from reset
  task automatic test_decisions_and_lanes();
    test_decisions();
    wait_outputs(200);
    $display("%0t ns: reset of the chip and the model for the lane numbering case", $realtime);
    restart_run();
    test_lanes();
  endtask

  // Lock on a last-lane hypothesis of partition 0 with an odd W
  // Only that seed keeps the true rate and noise is off, so it alone accepts. Every dwell closes on a
  // photon late in its slot, which sets bits 31:28 of the phase handed over, and a status frame
  // requested at once must show that phase and the rate. The peak window starts W - 1 bins below
  // the pulses, so with the centre in the middle of a bin the first pulse after the lock lies half a
  // bin inside the window edge. Two photons placed half a bin inside each edge follow.
  task automatic lock_on_last_lane();
    int target;
    int window;
    int offset;
    int moved[3] = '{5, 20, LAST_PARTITION_SEVEN};
    target = LAST_LANE_FIRST + random_below(4);
    window = 5 + 2 * random_below(4);
    offset = 960 + random_below(64);

    // Move the drifting seeds of hypotheses 128 - H to H - 1 far away, because at k0 = 0 they accept
    if (!SEED_FOR_EVERY_REJECT) begin
      for (int s = 128 - HYPS; s < HYPS; s++) seed_rate[s] = TRUE_RATE + 32'd300000;
      write_seeds();
    end
    foreach (moved[i]) seed_rate[moved[i]] = TRUE_RATE + 32'd300000;
    seed_rate[target] = TRUE_RATE;
    foreach (moved[i]) write_register(16'(2 * moved[i]), seed_rate[moved[i]]);
    write_register(16'(2 * target), seed_rate[target]);
    configure(32, window, 1, 0, 24, NO_REJECT);
    write_register(REG_VERIFY_DWELLS, 1);
    noise_percent = 0;
    start_acquisition();
    for (int dwell = 0; dwell < 4 && model.arb_state != ARB_TRACKING; dwell++) send_dwell_closing_at(offset);
    if (model.arb_state != ARB_TRACKING || model.candidate != target)
      mismatch($sformatf("bench: hypothesis %0d locked in state %0d, not %0d", model.candidate, model.arb_state, target));
    if (!model.track_phase[28] || model.track_window % 2 != 1)
      mismatch($sformatf("bench: phase %08h and W %0d handed over", model.track_phase, model.track_window));
    $display("%0t ns: hypothesis %0d locked with phase %08h, rate %08h, W %0d", $realtime, target, model.track_phase,
             model.track_rate, model.track_window);
    request_status();
    wait_outputs(20);

    // Keep noise off until the loop has pulled the pulses to the centre, because a noise photon on the
    // far side of the centre would push pulses this close to the edge out of the window
    cyclic_values = 1;
    send_symbols(1, 8);
    if (model.track_error != (model.track_window - 1) << 24)
      mismatch($sformatf("bench: the first pulse after the lock has phase error %0d", model.track_error));
    send_symbols(TRACKING_SETTING[23:16] + 3, 8);
    cyclic_values = 0;
    noise_percent = 50;
    send_symbols(8, 8);

    // Place a photon half a bin inside each edge of the window, in empty periods
    send_window_edge_photon(1);
    send_window_edge_photon(0);
    request_status();
    wait_outputs(50);
    send_symbols(12, 8);
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(50);
  endtask

  // Lock on a last-lane hypothesis of partitions 1, 2 and 3
  // A lane's fold phase is handed over only at a lock, and an error of a few units per event never
  // moves a pulse in the middle of a bin to another bin, so no dwell report shows it. Each lock
  // therefore requests a status frame right after the locking dwell's last event and compares the
  // phase handed over. The true rate has bits 21:0 clear, so every product of a delta and that rate
  // has its low bits clear, and an error in one of them adds up over every event since the seed
  // was loaded. The pauses are not waited out and reports are off, because only the phase matters.
  task automatic lock_on_last_lane_elsewhere();
    int previous;
    int target;
    int noise;
    noise = noise_percent;
    noise_percent = 0;
    previous = model.candidate;
    write_register(REG_REPORT, 0);
    configure(16, 4, 1, 0, 16, NO_REJECT);
    for (int partition = 1; partition < PARTITIONS; partition++) begin
      target = HYPS_PER_PARTITION * partition + LAST_LANE_FIRST + random_below(4);

      // Move the true rate from the last lock to the target
      seed_rate[previous] = TRUE_RATE + 32'd300000;
      seed_rate[target] = TRUE_RATE;
      write_register(16'(2 * previous), seed_rate[previous]);
      write_register(16'(2 * target), seed_rate[target]);

      // Lock, then request the status frame ahead of any further event
      pause_after_dwell = 0;
      start_acquisition();
      acquire_until_lock(3);
      pause_after_dwell = 1;
      if (model.candidate != target)
        mismatch($sformatf("bench: hypothesis %0d locked in partition %0d, not %0d", model.candidate, partition,
                           target));
      $display("%0t ns: hypothesis %0d locked with phase %08h, rate %08h", $realtime, target, model.track_phase,
               model.track_rate);
      request_status();
      wait_outputs(40);
      write_register(REG_CONTROL, 32'h2);
      previous = target;
    end
    wait_outputs(20);
    write_register(REG_REPORT, 1);
    noise_percent = noise;
  endtask

  // Send one dwell without noise that closes on a photon at a chosen tick of its slot
  task automatic send_dwell_closing_at(int offset);
    int target;
    int dwells;
    target = model.total_dwells + 1;
    while (model.total_dwells < target && (model.arb_state == ARB_ACQUIRING || model.arb_state == ARB_VERIFYING)) begin
      if (model.dwell_count > 0 && model.dwell_count + 1 == model.effective_dwell_events()) begin
        dwells = model.total_dwells;
        send_event_at(symbol_start + random_below(data_slots) * SLOT_TICKS + offset, 7'h00);
        symbol_start += symbol_slots * SLOT_TICKS;
        pace_after_event(dwells);
      end else begin
        send_symbols(1, 0);
      end
    end
  endtask

  // Send one photon in an empty symbol period, about half a bin inside the upper or lower edge of the
  // pulse window. A centre half a bin off towards that edge, as a rounded centre of an odd W is,
  // would leave it out.
  task automatic send_window_edge_photon(bit upper);
    longint limit;
    bit [31:0] target;
    bit [31:0] phase;
    bit [31:0] distance;
    longint unsigned at_time;
    longint error;
    limit = longint'(model.track_window) << 24;
    if (upper) target = model.track_centre + 32'(limit - (1 << 23));
    else target = model.track_centre - 32'(limit - (1 << 23) - (1 << 22));

    // Find the time in the fourth slot of the period where the phase reaches the target
    at_time = symbol_start + 3 * SLOT_TICKS;
    phase = model.track_phase + 32'((at_time - tag_time) * model.track_rate);
    distance = target - phase;
    at_time += distance / model.track_rate;
    send_event_at(at_time, 7'h00);
    symbol_start += symbol_slots * SLOT_TICKS;

    error = upper ? longint'(model.track_error) : -longint'(model.track_error);
    if (error >= limit || error < limit - (1 << 24))
      mismatch($sformatf("bench: the photon at phase error %0d is not within half a bin of the window edge",
                         model.track_error));
  endtask

  // Scorer parameters written while the partitions are stopped
  task automatic test_parameters();
    int scored_window;
    seeds_around_true_rate();
    seed_rate[3] = TRUE_RATE;
    write_seeds();
    write_register(REG_VERIFY_DWELLS, 1);
    common_tracking_setup();
    write_register(REG_DWELL_EVENTS, 40);
    dwell_size = 40;

    // Before the first acquisition
    write_register(REG_WINDOW, 6);
    write_register(REG_K1, 3);
    write_register(REG_K0, 50);
    write_register(REG_ACCEPT, 120);
    write_register(REG_REJECT, -200);
    start_acquisition();
    send_dwells(1);

    // During acquisition, from the next dwell on
    send_symbols(5, 0);
    push_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_K0});
    push_word(32'd40);
    link_flush();
    acquire_until_lock(8);
    wait_pause();
    cyclic_values = 1;
    send_symbols(30, 8);

    // During tracking, for the next acquisition. The thresholds keep it acquiring for about five
    // dwells and reject nothing, so the dwell-length and verification writes below fall where meant.
    write_register(REG_WINDOW, 10);
    write_register(REG_K1, 2);
    write_register(REG_K0, 30);
    write_register(REG_ACCEPT, 150);
    write_register(REG_REJECT, -300);
    send_between_windows();
    request_status();
    wait_outputs(50);
    send_symbols(10, 8);
    cyclic_values = 0;
    write_register(REG_CONTROL, 32'h2);
    start_acquisition();
    send_dwells(2);

    // A dwell length written between dwells applies to the next one
    if (model.dwell_count != 0) mismatch("bench: the dwell length write is not between dwells");
    write_register(REG_DWELL_EVENTS, 36);
    dwell_size = 36;
    send_dwells(1);

    // Written in the middle of a dwell, it applies from the next one
    write_in_dwell(REG_DWELL_EVENTS, 44);
    send_dwells(1);
    if (model.closed_dwell_events != 36) mismatch("bench: the dwell length changed in mid-dwell");
    send_dwells(1);
    if (model.closed_dwell_events != 44) mismatch("bench: the dwell length write was lost");

    // So does a verification count, and a W written in the dwell that locks applies from the next
    // acquisition. Tracking takes the centre and width of the W that the dwell was scored with.
    for (int dwell = 0; dwell < 8 && model.arb_state == ARB_ACQUIRING; dwell++) send_dwells(1);
    if (model.arb_state != ARB_VERIFYING) mismatch("bench: no candidate to verify");
    write_in_dwell(REG_VERIFY_DWELLS, 4);
    scored_window = model.part_window;
    write_register(REG_WINDOW, 14);
    send_dwells(1);
    if (model.arb_state != ARB_TRACKING) mismatch("bench: the verification count changed in mid-dwell");
    if (model.track_window != scored_window || scored_window == model.effective_window(model.window_reg))
      mismatch($sformatf("bench: tracking holds W %0d, the locking dwell was scored with %0d", model.track_window,
                         scored_window));
    $display("%0t ns: locked with W %0d held, W %0d written in the locking dwell", $realtime, model.track_window,
             model.effective_window(model.window_reg));
    wait_pause();
    send_symbols(8, 8);
    wait_outputs(50);

    // Compare decided symbols and the loop's phase and rate
    send_symbols(32, 8);
    request_status();
    wait_outputs(50);

    // Stop and start back to back, while tracking and right after an event. Each must start
    // from cleared histograms.
    push_restart();
    send_symbols(3, 0);
    push_restart();
    send_dwells(1);
    wait_pause();
    wait_outputs(50);

    // Values taken as others, and dwell reports switched off and on again
    write_register(REG_CONTROL, 32'h2);
    write_register(REG_WINDOW, 0);
    write_register(REG_DWELL_EVENTS, 0);
    write_register(REG_VERIFY_DWELLS, 0);
    write_register(REG_ACCEPT, NO_ACCEPT);
    write_register(REG_REJECT, 32'h80_0000);
    write_register(REG_REPORT, 0);
    start_acquisition();
    send_dwells(2);
    write_register(REG_REPORT, 1);
    write_register(REG_WINDOW, 20);
    send_dwells(2);

    // The LLR saturates at the most negative value, which is also the reject threshold. The cost
    // applies from the second dwell, and every dwell after it rejects every hypothesis until the
    // seeds run out.
    write_register(REG_K0, 32'hFF_FFFF);
    send_dwells(2 + 128 / HYPS);
    if (model.exhaustions == 0) mismatch("bench: the LLR did not reach the reject threshold");
    wait_pause();
    wait_outputs(50);
    symbol_settings();
  endtask

  // Send one photon in an empty symbol period, halfway between the window held from the lock and
  // the width just written. The loop must leave it out.
  task automatic send_between_windows();
    int new_window;
    bit [31:0] target;
    bit [31:0] phase;
    bit [31:0] distance;
    longint unsigned at_time;
    longint magnitude;
    if (model.arb_state != ARB_TRACKING) mismatch("bench: not tracking before the photon between windows");
    new_window = model.effective_window(model.window_reg);
    target = model.track_centre + 32'((model.track_window + new_window) << 23);

    // Find the time in the fourth slot of the period where the phase reaches the target
    at_time = symbol_start + 3 * SLOT_TICKS;
    phase = model.track_phase + 32'((at_time - tag_time) * model.track_rate);
    distance = target - phase;
    at_time += distance / model.track_rate;
    send_event_at(at_time, 7'h00);
    symbol_start += symbol_slots * SLOT_TICKS;

    magnitude = (model.track_error < 0) ? -longint'(model.track_error) : longint'(model.track_error);
    if (magnitude < (longint'(model.track_window) << 24) || magnitude >= (longint'(new_window) << 24))
      mismatch($sformatf("bench: the photon at phase error %0d is not between the two windows", model.track_error));
  endtask

  // Two packets with no gap: stop, then start
  task automatic push_restart();
    push_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_CONTROL});
    push_word(32'h2);
    push_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_CONTROL});
    push_word(32'h1);
    link_flush();
  endtask

  // Send events until the dwell in progress holds a few, then write
  task automatic write_in_dwell(bit [15:0] address, bit [31:0] value);
    while (model.dwell_count < 2) send_symbols(1, 0);
    write_register(address, value);
  endtask

  // Stop and start back to back right after a dwell's last event, while the partitions score,
  // then a restart that meets the scoring of every later dwell
  task automatic test_restarts();
    seeds_around_true_rate();
    seed_rate[3] = TRUE_RATE;
    write_seeds();
    configure(40, 6, 1, 12, NO_ACCEPT, -300);
    start_acquisition();
    send_dwells(2);
    push_restart();
    send_dwells(1);
    push_restart();
    send_dwells(2);
    wait_pause();
    request_status();
    wait_outputs(50);
    memory_tests_over_frames();
  endtask

  // One faulty SRAM, which the engine that tests it must report
  // The other engines pass, so the result at the TAP and in status word 7 is
  // that engine's own. A coupling fault has its victim above the aggressor,
  // so only the last March element, which reads 0 upwards, can see it.
  task automatic bist_with_fault(int engine, fault_kind_t kind, bit value);
    int candidates[$];
    int sram;
    int address;
    int cell_bit;
    int victim;
    for (int i = 0; i < srams; i++)
      if (sram_engine[i] == engine) candidates.push_back(i);
    if (candidates.size() == 0) begin
      mismatch($sformatf("bench: no SRAM model found for BIST engine %0d", engine));
      return;
    end
    sram = candidates[random_below(candidates.size())];
    cell_bit = random_below(32);
    if (kind == FAULT_COUPLING) begin
      address = random_below(255);
      victim = address + 1 + random_below(255 - address);
      arm_coupling(sram, address, victim, cell_bit);
      $display("%0t ns: BIST with bit %0d of word %0d set by a falling bit %0d of word %0d in %s", $realtime, cell_bit,
               victim, cell_bit, address, sram_path[sram]);
    end else begin
      address = random_below(256);
      arm_stuck(sram, address, cell_bit, value);
      $display("%0t ns: BIST with bit %0d of word %0d stuck at %0d in %s", $realtime, cell_bit, address, value,
               sram_path[sram]);
    end
    request_bist(0);
    void'(model.bist_request(0, 1));
    wait_bist(1);
    disarm();
    request_status();
    wait_outputs(20);
  endtask

  // Capture states left for Exit1 without a shift
  // Update-IR straight after Capture-IR loads the captured 0101, an unused code, so BYPASS must
  // follow IDCODE. A data register captured and then left through Pause-DR must shift out the
  // captured value after Exit2-DR.
  task automatic tap_paths_without_shift();
    bit [3:0] captured;
    bit [31:0] value;
    bit [31:0] pattern;
    pattern = random32();
    tap_instruction(IR_IDCODE);
    tap_update_captured_ir();
    tap_shift_dr(pattern, 32, value);
    if (value != {pattern[30:0], 1'b0})
      mismatch($sformatf("instruction loaded from Capture-IR: %08h shifted out for %08h, expected BYPASS", value,
                         pattern));

    tap_shift_ir_after_pause(IR_IDCODE, captured);
    if (captured != 4'b0101) mismatch($sformatf("instruction register shifted out %04b after Pause-IR", captured));
    tap_shift_dr_after_pause(32, value);
    if (value != IDCODE) mismatch($sformatf("IDCODE %08h shifted after Pause-DR", value));
    tap_update_captured_dr();
    tap_shift_dr(0, 32, value);
    if (value != IDCODE) mismatch($sformatf("IDCODE %08h after an Update-DR without a shift", value));

    tap_instruction(IR_BIST_STATUS);
    tap_shift_dr_after_pause(5, value);
    if (value[4:0] != model.bist_status(0))
      mismatch($sformatf("BIST_STATUS %05b shifted after Pause-DR, expected %05b", value[4:0], model.bist_status(0)));
    $display("%0t ns: TAP paths without a shift checked", $realtime);
  endtask

  // Request a run, then stop TCK low after the given count of rising edges
  // in Run-Test/Idle, the first of them the one that leaves Update-DR
  task automatic request_bist_then_stop_tck(bit inject, int edges);
    bit [31:0] unused;
    bit ignored;
    tap_instruction(IR_BIST_CONTROL);
    tap_shift_dr({30'd0, inject, 1'b1}, 2, unused);
    repeat (edges - 1) tap_step(0, 0, ignored);
    tck_stopped = 1;
    $display("%0t ns: BIST requested, TCK stopped after %0d rising edges in Run-Test/Idle", $realtime, edges);
  endtask

  // The Update-DR alone must start the run, with no TCK edge after it but
  // the one into Run-Test/Idle
  task automatic bist_with_tck_stopped();
    bit [4:0] status;
    request_bist_then_stop_tck(0, 1);
    void'(model.bist_request(0));
    repeat (3500) @(posedge clk);
    request_status();
    wait_outputs(20);
    expect_status_field("BIST done with TCK stopped", 7, 0, 0, 1);
    tck_stopped = 0;
    read_bist_status(status);
    if (status != model.bist_status(0))
      mismatch($sformatf("BIST status %05b after TCK runs again, expected %05b", status, model.bist_status(0)));
  endtask

  // A core reset in the middle of a run, with TCK stopped after the request,
  // ends the run for good. The seeds sent right after the release must be
  // taken and the next start accepted, and no run may follow.
  task automatic core_reset_in_bist_with_tck_stopped();
    bit [4:0] status;
    request_bist_then_stop_tck(0, 2);
    void'(model.bist_request(0));
    repeat (1000) @(posedge clk);
    $display("%0t ns: core reset in the run", $realtime);
    rst_n = 0;
    #20;
    model.core_reset();
    repeat (4) @(posedge clk);
    @(posedge ev_clk);
    #2 rst_n = 1;
    seeds_around_true_rate();
    write_seeds();
    configure(32, 8, 1, 0, NO_ACCEPT, 32'h80_0000);
    start_acquisition();
    request_status();
    wait_outputs(20);
    expect_status_field("state after the seeds", 0, 31, 30, ARB_ACQUIRING);
    expect_status_field("start_refused", 0, ST_START_REFUSED, ST_START_REFUSED, 0);
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
    tck_stopped = 0;
    read_bist_status(status);
    if (status != model.bist_status(0))
      mismatch($sformatf("BIST status %05b after the core reset, expected %05b", status, model.bist_status(0)));
  endtask

  // BIST_STATUS polled across the end of failing runs
  // Every capture that shows busy 0 must show the run's final done and fail.
  // A first run measures the time from busy rising to the end of the run at
  // the TAP's status input. Each later run then places its train of
  // captures, seven TCK periods apart, so that one capture falls a set time
  // after the end, stepped by 7/48 of a TCK period from run to run across
  // the whole polling loop. Every offset from the end, however long the
  // change at the TAP lasts, is then met to within that step. The runs also
  // step through every set of held busy, fail and done bits, so each set
  // meets six offsets, 7/6 of a period apart.
  localparam int POLLED_RUNS = 48;
  localparam int POLL_PERIODS = 7;
  localparam int HOLD_PATTERNS = 8;
  localparam real TCK_PERIOD_NS = 100.0;
  localparam real SWEEP_STEP_NS = POLL_PERIODS * TCK_PERIOD_NS / POLLED_RUNS;

  // One failing run, polled until busy reads 0
  // A negative offset polls from the request on without placing a capture.
  task automatic bist_status_polled_run(int run, int pattern, real offset_ns, real run_ns, output realtime change_ns,
                                        output realtime busy_ns, output realtime loaded_ns, output int window_captures,
                                        output bit wrong);
    int busy_reads;
    int steps;
    int idle_steps;
    bit [2:0] bits;
    bit ignored;
    realtime busy_before;
    realtime captures[$];
    real delta_ns;
    arm_stuck(random_below(srams), random_below(256), random_below(32), random32() & 1);
    jitter_pattern = pattern;
    busy_before = status_busy_ns;
    request_bist(0);
    void'(model.bist_request(0, 1));
    tap_instruction(IR_BIST_STATUS);

    // Wait in Run-Test/Idle for busy at the TAP's input
    steps = 0;
    while (status_busy_ns == busy_before && steps < 100) begin
      tap_step(0, 0, ignored);
      steps++;
    end
    if (status_busy_ns == busy_before) mismatch($sformatf("bench: polled run %0d: busy never rose at the TAP", run));

    // Place the capture train
    // The capture edge comes three rising edges after this one, and the
    // rising edge after the idle steps is late by the rest of the offset.
    if (offset_ns >= 0) begin
      delta_ns = status_busy_ns + run_ns + offset_ns - ($realtime + 3 * TCK_PERIOD_NS);
      delta_ns -= $floor(delta_ns / (POLL_PERIODS * TCK_PERIOD_NS)) * POLL_PERIODS * TCK_PERIOD_NS;
      idle_steps = int'($floor(delta_ns / TCK_PERIOD_NS));
      repeat (idle_steps) tap_step(0, 0, ignored);
      tck_delay_ns = delta_ns - idle_steps * TCK_PERIOD_NS;
    end

    // Capture and shift three bits until busy reads 0
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    busy_reads = 0;
    forever begin
      tap_step(0, 0, ignored);
      captures.push_back($realtime);
      tap_step(0, 0, bits[0]);
      tap_step(0, 0, bits[1]);
      tap_step(1, 0, bits[2]);
      if (!bits[2] || busy_reads > 400) break;
      busy_reads++;
      tap_step(1, 0, ignored);
      tap_step(1, 0, ignored);
      tap_step(0, 0, ignored);
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);

    // Let the loaded word settle, then count the captures taken while it changed
    steps = 0;
    while (status_loaded[2:0] !== status_input[2:0] && steps < 20) begin
      tap_step(0, 0, ignored);
      steps++;
    end
    jitter_pattern = -1;
    disarm();
    change_ns = status_change_ns;
    busy_ns = status_busy_ns;
    loaded_ns = status_loaded_ns;
    if (status_loaded[2:0] !== status_input[2:0])
      mismatch($sformatf("bench: polled run %0d: the TAP's status word never took %03b", run, status_input[2:0]));
    if (change_ns <= busy_ns) mismatch($sformatf("bench: polled run %0d: the run never ended at the TAP", run));
    if (busy_reads == 0) mismatch($sformatf("bench: polled run %0d never read busy", run));
    window_captures = 0;
    foreach (captures[i]) if (captures[i] > change_ns && captures[i] <= status_loaded_ns) window_captures++;
    wrong = bits[2] || bits[1:0] != 2'b11;
    if (wrong)
      mismatch($sformatf("BIST_STATUS capture after a failing run %0d (held %03b, %0.1f ns after the end): busy %b done %b fail %b, expected busy 0 done 1 fail 1",
                         run, pattern[2:0], captures[$] - change_ns, bits[2], bits[0], bits[1]));
  endtask

  task automatic bist_status_polled_at_phases();
    int wrong;
    int window_total;
    int holds;
    int captures_inside;
    bit run_wrong;
    real first_ns;
    real run_ns;
    real error_ns;
    real worst_ns;
    real offset_ns;
    real longest_ns;
    realtime change_ns;
    realtime busy_ns;
    realtime loaded_ns;
    wrong = 0;
    longest_ns = 0;
    window_total = 0;
    worst_ns = 0;
    holds = jitter_holds;
    if (jitter_syncs_seen == 0) mismatch("bench: no synchronizer takes the jitter model");
    if (status_probes_seen != 1) mismatch("bench: no BIST status probe found");

    // Time the run
    bist_status_polled_run(-1, 0, -1, 0, change_ns, busy_ns, loaded_ns, captures_inside, run_wrong);
    run_ns = change_ns - busy_ns;
    window_total += captures_inside;
    wrong += run_wrong;
    $display("%0t ns: a failing run takes %0.2f ns from busy to its end at the TAP", $realtime, run_ns);

    // Sweep the capture across the end of the run
    first_ns = random_below(1000) / 1000.0 * SWEEP_STEP_NS;
    for (int run = 0; run < POLLED_RUNS; run++) begin
      offset_ns = first_ns + run * SWEEP_STEP_NS;
      bist_status_polled_run(run, run % HOLD_PATTERNS, offset_ns, run_ns, change_ns, busy_ns, loaded_ns, captures_inside,
                             run_wrong);
      window_total += captures_inside;
      wrong += run_wrong;
      error_ns = change_ns - busy_ns - run_ns;
      if (error_ns < 0) error_ns = -error_ns;
      if (error_ns > worst_ns) worst_ns = error_ns;
      if (loaded_ns - change_ns > longest_ns) longest_ns = loaded_ns - change_ns;
    end
    $display("%0t ns: %0d failing runs polled, %0d captures inside the status change, %0d wrong captures, %0d bits held by the jitter model",
             $realtime, POLLED_RUNS + 1, window_total, wrong, jitter_holds - holds);
    $display("%0t ns: run end placed within %0.2f ns, status change at the TAP took up to %0.1f ns", $realtime, worst_ns,
             longest_ns);
    if (window_total == 0) mismatch("bench: no capture fell while the status word changed at the TAP");
    if (jitter_holds == holds) mismatch("bench: the jitter model held no bit");
  endtask

  // Memory BIST over JTAG
  task automatic test_bist();
    bit [4:0] status;
    bit [3:0] captured;
    bit [31:0] value;
    bit [3:0] bypass_codes[2] = '{IR_BYPASS, 4'b0011};
    request_bist(0);
    void'(model.bist_request(0));
    wait_bist(0);

    // Every engine alone, with a cell stuck at each value and a coupled pair
    if (srams != PARTITIONS * LANES + 4)
      mismatch($sformatf("bench: %0d SRAM models with faults found, expected %0d", srams, PARTITIONS * LANES + 4));
    for (int engine = 0; engine <= 4; engine++) begin
      bist_with_fault(engine, FAULT_STUCK, 0);
      bist_with_fault(engine, FAULT_STUCK, 1);
      bist_with_fault(engine, FAULT_COUPLING, 1);
    end

    // An injected failure, followed later by a run without it (TAP reset below), which must not
    // keep the injection
    request_bist(1);
    void'(model.bist_request(1));
    wait_bist(1);

    // Pause states, BYPASS and an unused code
    tap_shift_ir_paused(IR_IDCODE, captured);
    if (captured != 4'b0101) mismatch($sformatf("instruction register captured %04b through Pause-IR", captured));
    tap_shift_dr_paused(0, 32, 13, value);
    if (value != IDCODE) mismatch($sformatf("IDCODE %08h through Pause-DR", value));
    foreach (bypass_codes[i]) begin
      tap_instruction(bypass_codes[i]);
      tap_shift_dr(32'hC35A_96E1, 32, value);
      if (value != {31'h435A_96E1, 1'b0}) mismatch($sformatf("instruction %04b: %08h through BYPASS", bypass_codes[i], value));
    end

    // Skip the shift states
    tap_paths_without_shift();

    // A start before the seeds are written is refused
    write_register(REG_CONTROL, 32'h1);
    request_status();
    wait_outputs(20);
    expect_status_field("start_refused", 0, ST_START_REFUSED, ST_START_REFUSED, 1);

    // A request during acquisition is refused
    seeds_around_true_rate();
    write_seeds();
    configure(32, 8, 1, 0, NO_ACCEPT, 32'h80_0000);
    start_acquisition();

    // The first scores after reset come from a dwell of vetoed events only
    veto_all = 1;
    send_dwells(1);
    veto_all = 0;
    request_bist(0);
    if (model.bist_request(0)) mismatch("bench: BIST accepted while acquiring");
    send_dwells(1);
    read_bist_status(status);
    if (status != model.bist_status(0)) mismatch($sformatf("BIST status %05b, expected %05b", status, model.bist_status(0)));
    wait_pause();
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(50);

    // TAP reset in the middle of a run keeps the run and its result
    request_bist(0);
    void'(model.bist_request(0));
    #4000;
    @(posedge tck);
    #10 trst_n = 0;
    #230 trst_n = 1;
    idcode_after_reset();
    wait_bist(0);

    // Seeds are invalid again
    write_register(REG_CONTROL, 32'h8);
    write_register(REG_CONTROL, 32'h1);
    request_status();
    wait_outputs(20);
    expect_status_field("start_refused", 0, ST_START_REFUSED, ST_START_REFUSED, 1);
    expect_status_field("seeds_invalid", 7, 4, 4, 1);
    write_seeds();
    start_acquisition();
    send_dwells(1);
    wait_pause();
    wait_outputs(50);

    // Requests with TCK stopped after the update
    restart_run();
    bist_with_tck_stopped();
    restart_run();
    core_reset_in_bist_with_tck_stopped();

    // Status crossing under synchronizer jitter, in the probe build only
    if (cdc_jitter) begin
      restart_run();
      bist_status_polled_at_phases();
    end
  endtask

  // Reset under test_mode before the core clock has started
  // The bypass must clear every register without a clock edge, as a tester
  // does before scan. A register that keeps its start value (all ones in the
  // simulator's start of ones) can then send a frame, which no reset allows.
  task automatic reset_with_clock_stopped();
    clock_held = 1;
    test_mode = 1;
    $display("%0t ns: reset under test_mode with the clock stopped", $realtime);
    #0.1 rst_n = 1;
    #0.1 rst_n = 0;
    #0.1 rst_n = 1;
    #1 clock_held = 0;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      if (cycle == 10) test_mode = 0;
      if (out_valid !== 1'b0) begin
        mismatch($sformatf("output link: a frame %0d cycles after a reset with the clock stopped", cycle));
        break;
      end
    end
  endtask

  // Core reset with test_mode high
  // The bypass passes rst_n straight to every register, the partitions' too.
  // Under test the output link forwards clk itself, so the monitor is off
  // until test_mode is low again.
  task automatic core_reset_in_test_mode();
    $display("%0t ns: core reset under test_mode", $realtime);
    monitor_on = 0;
    @(negedge clk);
    test_mode = 1;
    repeat (2) @(negedge clk);
    rst_n = 0;
    repeat (8) @(negedge clk);
    if (out_valid !== 1'b0 || out_sof !== 1'b0) mismatch("output link not idle in reset under test_mode");
    model.core_reset();
    rst_n = 1;

    // Leave test_mode only once the synchronizers have released, so that
    // the reset is not taken a second time
    repeat (10) @(negedge clk);
    test_mode = 0;
    repeat (10) @(negedge clk);
    out_clk_rise = 0;
    monitor_on = 1;
  endtask

  // Sync periods with events in the guard slots that must not count
  // Each period carries its pulse and noise in the data slots, and in every guard slot a vetoed event at the pulse
  // position and a photon a quarter slot early, far outside the window. Neither may be counted by
  // slot position, or the guard slots would no longer be the quietest and the boundary would move.
  // The bench counts both kinds by slot position as the model saw them.
  // A second pulse in the last data slot makes that slot the busiest, and it is the last photon before the
  // guard events. A guard event that took over the count of the photon before it, instead of being left out,
  // would then make the guard slots busier than the run that starts one slot later, so the boundary would move.
  localparam int GUARD_OUTSIDE = 1;
  localparam int GUARD_VETOED = 2;

  int unsigned guard_vetoed[32];
  int unsigned guard_outside[32];

  // Boundary with one position's count replaced
  // Guard positions hold no photon, so the count is added to nothing
  function automatic int boundary_replacing(int position, int count);
    int unsigned extra[32];
    foreach (extra[i]) extra[i] = 0;
    extra[position] = count;
    return boundary_counting(extra);
  endfunction

  function automatic int boundary_counting(int unsigned extra[32]);
    int period;
    int best;
    int best_start;
    period = model.symbol_period();
    best = -1;
    best_start = 0;
    for (int s = 0; s < period; s++) begin
      int sum;
      sum = 0;
      for (int j = 0; j < model.slots_guard(); j++)
        sum += model.sync_count[(s + j) % period] + extra[(s + j) % period];
      if (best < 0 || sum < best) begin
        best = sum;
        best_start = s;
      end
    end
    return (best_start + model.slots_guard()) % period;
  endfunction

  task automatic send_sync_with_guard_events(int pace);
    longint unsigned times[$];
    int kinds[$];
    int vetoed;
    int outside;
    int first_slot;
    int last_count;
    int taken_count[32];
    int moved;
    foreach (guard_vetoed[i]) begin
      guard_vetoed[i] = 0;
      guard_outside[i] = 0;
      taken_count[i] = -1;
    end
    last_count = -1;
    // Step the pulse through the data slots and keep the noise in them, so that the guard slots are
    // the only quiet run at any seed
    first_slot = random_below(data_slots);
    for (int period = 0; period < 40 && !model.boundary_known; period++) begin
      times.delete();
      kinds.delete();
      times.push_back(symbol_start + ((first_slot + period * 7) % data_slots) * SLOT_TICKS + SLOT_TICKS / 2 +
                      SLOT_TICKS / 256);
      kinds.push_back(0);
      if ((first_slot + period * 7) % data_slots != data_slots - 1) begin
        times.push_back(symbol_start + (data_slots - 1) * SLOT_TICKS + SLOT_TICKS / 2 + SLOT_TICKS / 256);
        kinds.push_back(0);
      end
      if (random_below(100) < noise_percent) begin
        times.push_back(symbol_start + random_below(data_slots * SLOT_TICKS));
        kinds.push_back(0);
      end
      for (int slot = data_slots; slot < symbol_slots; slot++) begin
        times.push_back(symbol_start + slot * SLOT_TICKS + SLOT_TICKS / 4);
        kinds.push_back(GUARD_OUTSIDE);
        times.push_back(symbol_start + slot * SLOT_TICKS + SLOT_TICKS / 2 + SLOT_TICKS / 256);
        kinds.push_back(GUARD_VETOED);
      end

      // Send in time order
      while (times.size() > 0) begin
        int first;
        bit in_window;
        first = 0;
        foreach (times[i]) if (times[i] < times[first]) first = i;
        send_event_at(times[first], {6'd0, kinds[first] == GUARD_VETOED});
        in_window = model.track_error > -(longint'(model.track_window) << 24) &&
                 model.track_error < (longint'(model.track_window) << 24);
        if (!model.boundary_known && kinds[first] == GUARD_VETOED && in_window)
          guard_vetoed[model.slot % model.symbol_period()]++;
        if (!model.boundary_known && kinds[first] == GUARD_OUTSIDE && !in_window)
          guard_outside[model.slot % model.symbol_period()]++;

        // Note the count of the last photon counted before each event that is not counted
        if (!model.boundary_known) begin
          if (kinds[first] != GUARD_VETOED && in_window)
            last_count = model.sync_count[model.slot % model.symbol_period()];
          else if (last_count >= 0)
            taken_count[model.slot % model.symbol_period()] = last_count;
        end
        times.delete(first);
        kinds.delete(first);
        link_idle(pace);
      end
      symbol_start += symbol_slots * SLOT_TICKS;
      symbols_sent++;
    end

    // Both kinds must be many enough to move the boundary if they were counted
    vetoed = 0;
    outside = 0;
    foreach (guard_vetoed[i]) begin
      vetoed += guard_vetoed[i];
      outside += guard_outside[i];
    end
    $display("%0t ns: %0d vetoed events and %0d photons outside the window in the guard slots of the sync periods, boundary %0d",
             $realtime, vetoed, outside, model.boundary);
    if (!model.boundary_known) mismatch("bench: the sync periods did not end");
    if (boundary_counting(guard_vetoed) == model.boundary)
      mismatch("bench: counting the vetoed events would not move the boundary");
    if (boundary_counting(guard_outside) == model.boundary)
      mismatch("bench: counting the photons outside the window would not move the boundary");

    // Every guard position must move the boundary if it took over the count of the photon before it
    moved = 0;
    for (int j = 0; j < model.slots_guard(); j++) begin
      int position;
      position = (model.boundary + model.symbol_period() - model.slots_guard() + j) % model.symbol_period();
      if (taken_count[position] >= 0 && model.sync_count[position] == 0 &&
          boundary_replacing(position, taken_count[position]) != model.boundary)
        moved++;
    end
    $display("%0t ns: taking over the last photon's count moves the boundary from %0d guard positions of %0d",
             $realtime, moved, model.slots_guard());
    if (moved != model.slots_guard())
      mismatch("bench: a guard event that took over the last photon's count would not move the boundary");
  endtask

  // Each reset alone in mid-traffic
  // Link resets at random phases while words are stored at the full link rate
  // Each reset falls at a random point of a burst of events and at a random
  // fraction of an ev_clk period, and the driver stops at once. Words still
  // in flight may be stored or dropped, which an idle chip does not show, so
  // the status frame and the dwell reports that follow are compared. The
  // probe build checks every entry that the event FIFO reads.
  task automatic link_resets_at_random_phases();
    int words;
    int cut;
    for (int burst = 0; burst < 8; burst++) begin
      words = 24 + random_below(40);
      cut = words_sent + 4 + random_below(words - 8);
      link_idle(20);
      for (int i = 0; i < words; i++) push_word({1'b0, 7'(random_below(128) & 32'h7E), 24'(random32())});
      wait (words_sent >= cut);
      #(random_below(10000) / 1000.0);
      ev_rst_n = 0;
      link_queue.delete();
      model.intake_stop();
      link_idle(2 + random_below(6));
      #(random_below(10000) / 1000.0);
      ev_rst_n = 1;
    end
    link_idle(20);
    request_status();
    wait_outputs(20);
    seeds_around_true_rate();
    write_seeds();
    configure(32, 8, 1, 0, NO_ACCEPT, 32'h80_0000);
    start_acquisition();
    send_dwells(2);
    wait_pause();
    wait_outputs(50);
    $display("%0t ns: 8 link resets at random phases, then %0d dwells compared", $realtime, model.total_dwells);
  endtask

  // Core resets at a slow core clock
  // Below 150 MHz the link may carry at most one word every 3 clk cycles, so every word of
  // these cases is paced, with a random margin of up to two ev_clk cycles above that bound.
  // The period is changed only while rst_n is low, where the out_clk check is off.
  real slow_periods_ns[5] = '{12.0, 13.5, 15.0, 20.0, 25.0};
  int word_cycles = 2;

  task automatic push_paced_word(bit [31:0] word);
    push_word(word);
    push_idle(word_cycles - 2);
    link_flush();
  endtask

  task automatic send_paced_request();
    push_paced_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_CONTROL});
    push_paced_word(32'h4);
  endtask

  // Two status requests after the release, the first 24 idle ev_clk cycles after it
  task automatic expect_intake_after_core_reset(string what);
    int statuses;
    wait (link_idle_cycles >= 24);
    for (int request = 1; request <= 2; request++) begin
      statuses = status_seen;
      send_paced_request();
      wait_outputs(10);
      if (status_seen != statuses + 1)
        mismatch($sformatf("%s at clk %0.1f ns: request %0d gave %0d status frames, expected 1", what, period_ns,
                           request, status_seen - statuses));
      link_idle(2 + random_below(20));
    end
  endtask

  task automatic release_core_reset_on_idle_link(string what);
    link_flush();
    @(posedge ev_clk);
    #(2 + random_below(6000) / 1000.0);
    if (link_queue.size() != 0 || ev_valid !== 1'b0) mismatch($sformatf("bench: %s: link busy at the release", what));
    rst_n = 1;
    link_to_model = 1;
    link_idle_cycles = 0;
  endtask

  // Both resets together, the link released about 15 clk cycles later and the core 2 to 8
  // ev_clk cycles after the link, while the link is idle
  task automatic core_and_link_reset_at_period(real period);
    realtime edge_ns;
    realtime link_released_ns;
    int cycles;
    string what;
    what = "core and link reset";
    link_flush();
    rst_n = 0;
    ev_rst_n = 0;
    model.core_reset();
    full_frames_seen = model.frames_made - model.optional_frames;
    period_ns = period;
    word_cycles = int'($ceil(3.0 * period / 10.0)) + random_below(3);

    // Check the new period and the word spacing
    repeat (2) @(posedge clk);
    edge_ns = $realtime;
    @(posedge clk);
    if ($realtime - edge_ns < period - 0.01 || $realtime - edge_ns > period + 0.01)
      mismatch($sformatf("bench: clk period %0.3f ns, expected %0.3f", $realtime - edge_ns, period));
    if (word_cycles * 10.0 < 3.0 * period) mismatch($sformatf("bench: a word every %0d ev_clk cycles", word_cycles));
    repeat (12) @(posedge clk);

    @(posedge ev_clk);
    #2 ev_rst_n = 1;
    link_released_ns = $realtime;
    cycles = 2 + random_below(7);
    repeat (cycles - 1) @(posedge ev_clk);
    release_core_reset_on_idle_link(what);
    if ($realtime - link_released_ns < 20.0 || $realtime - link_released_ns >= 90.0)
      mismatch($sformatf("bench: rst_n released %0.1f ns after ev_rst_n", $realtime - link_released_ns));
    $display("%0t ns: %s at clk %0.1f ns, rst_n %0.1f ns after ev_rst_n, a word every %0d ev_clk cycles",
             $realtime, what, period_ns, $realtime - link_released_ns, word_cycles);
    expect_intake_after_core_reset(what);
  endtask

  // rst_n alone while a status frame is sent and events stream in, released on an idle link
  task automatic core_reset_in_traffic();
    string what;
    int words;
    int statuses;
    what = "core reset in traffic";
    statuses = status_seen;
    send_paced_request();
    words = 0;
    while (!(frame_in_progress && frame_bytes.size() > 4 && frame_bytes[0] == FRAME_STATUS) && words < 200) begin
      push_paced_word({1'b0, 7'(random_below(128) & 32'h7E), 24'(random32())});
      words++;
    end
    if (!frame_in_progress) mismatch("bench: no status frame in progress at the core reset");

    // Assert between two words, and let words arrive in reset once the link side is blocked
    #(random_below(10000) / 1000.0);
    rst_n = 0;
    link_to_model = 0;
    model.core_reset();
    link_idle(4);
    repeat (1 + random_below(3)) push_paced_word({1'b0, 7'd0, 24'(random32())});
    repeat (10) @(posedge clk);
    link_idle(2 + random_below(5));
    release_core_reset_on_idle_link(what);
    if (status_seen != statuses) mismatch("bench: the status frame was not cut by the core reset");
    $display("%0t ns: %s at clk %0.1f ns after %0d events, a word every %0d ev_clk cycles", $realtime, what,
             period_ns, words, word_cycles);
    expect_intake_after_core_reset(what);
  endtask

  task automatic core_resets_at_slow_clocks();
    real normal_period_ns;
    realtime started;
    normal_period_ns = period_ns;
    started = $realtime;
    wait_outputs(50);
    foreach (slow_periods_ns[i]) begin
      core_and_link_reset_at_period(slow_periods_ns[i]);
      core_reset_in_traffic();
    end

    // Back to the run's period through a reset at the pads
    period_ns = normal_period_ns;
    restart_run();
    request_status();
    wait_outputs(20);
    $display("%0t ns: core resets at slow clocks took %0.1f us", $realtime, ($realtime - started) / 1000.0);
  endtask

  // Two overlapping core resets, the second during the link's recovery from the first
  // The second rst_n pulse falls after the third ev_clk edge that follows the
  // first release and rises before the fourth, while the link side still
  // holds the first reset's blocked level. The stops overlap, so the status
  // frame must count exactly one time break (the second reset clears the
  // count), and a status request must be answered. The model does not count
  // the marker of a core reset, so the bench checks the count itself.
  real overlap_link_periods_ns[3] = '{10.0, 20.0, 40.0};
  int overlap_steps[3] = '{9, 7, 7};

  // Change ev_clk while both resets hold the link idle
  task automatic reset_at_link_period(real period);
    realtime edge_ns;
    string what;
    what = "link clock change";
    link_flush();
    rst_n = 0;
    ev_rst_n = 0;
    model.core_reset();
    @(posedge ev_clk);
    ev_period_ns = period;
    repeat (2) @(posedge ev_clk);
    edge_ns = $realtime;
    @(posedge ev_clk);
    if ($realtime - edge_ns < period - 0.01 || $realtime - edge_ns > period + 0.01)
      mismatch($sformatf("bench: ev_clk period %0.3f ns, expected %0.3f", $realtime - edge_ns, period));
    #2 ev_rst_n = 1;
    repeat (4) @(posedge ev_clk);
    release_core_reset_on_idle_link(what);
    expect_intake_after_core_reset(what);
  endtask

  task automatic overlapping_core_resets(real start_ns, real width_ns);
    realtime third_edge_ns;
    int statuses;
    string when;
    when = $sformatf("second core reset %0.2f ns after the third ev_clk edge for %0.2f ns at ev_clk %0.1f ns", start_ns,
                     width_ns, ev_period_ns);

    // Hold the first reset until the link side has blocked
    link_flush();
    rst_n = 0;
    model.core_reset();
    repeat (4) @(posedge ev_clk);
    release_core_reset_on_idle_link("first of two core resets");

    // Pulse the second between the third and fourth edges
    repeat (3) @(posedge ev_clk);
    third_edge_ns = $realtime;
    #(start_ns) rst_n = 0;
    model.core_reset();
    #(width_ns) rst_n = 1;
    link_idle_cycles = 0;
    @(posedge ev_clk);
    if ($realtime - third_edge_ns > ev_period_ns + 0.01)
      mismatch($sformatf("bench: %s ended after the fourth edge", when));

    // One status request after a word sync
    wait (link_idle_cycles >= 24);
    statuses = status_seen;
    send_paced_request();
    wait_outputs(10);
    if (status_seen != statuses + 1)
      mismatch($sformatf("%s: the request gave %0d status frames, expected 1", when, status_seen - statuses));
    else if (last_status[2][31:16] != 1)
      mismatch($sformatf("%s: status counts %0d time breaks, expected 1", when, last_status[2][31:16]));
  endtask

  // Sweep the second pulse's start and width in steps of a fraction of the ev_clk period,
  // each at a random point inside its step
  task automatic overlapping_core_resets_swept();
    realtime started;
    real step_ns;
    int pairs;
    started = $realtime;
    wait_outputs(20);
    foreach (overlap_link_periods_ns[p]) begin
      reset_at_link_period(overlap_link_periods_ns[p]);
      step_ns = ev_period_ns / overlap_steps[p];
      pairs = 0;
      for (int start = 0; start < overlap_steps[p]; start++)
        for (int width = 0; start + width < overlap_steps[p]; width++) begin
          overlapping_core_resets((start + 0.05 + random_below(400) / 1000.0) * step_ns,
                                  (width + 0.05 + random_below(400) / 1000.0) * step_ns);
          pairs++;
        end
      $display("%0t ns: %0d pairs of overlapping core resets at ev_clk %0.1f ns, steps of %0.2f ns", $realtime, pairs,
               ev_period_ns, step_ns);
    end

    // Back to the link's own period
    reset_at_link_period(10.0);
    $display("%0t ns: overlapping core resets took %0.1f us", $realtime, ($realtime - started) / 1000.0);
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [4:0] status;
    bit unused;

    // A core reset under test_mode ends a BIST run with an injected failure
    // in every engine. A partition that kept its run would still be busy at
    // the next request and then report the failure.
    request_bist(1);
    void'(model.bist_request(1));
    #4000;
    core_reset_in_test_mode();
    request_bist(0);
    void'(model.bist_request(0));
    wait_bist(0);
    tap_instruction(IR_BIST_STATUS);
    seeds_around_true_rate();
    seed_rate[0] = TRUE_RATE;
    write_seeds();
    configure(32, 4, 1, 12, 40, NO_REJECT);
    write_register(REG_VERIFY_DWELLS, 2);
    common_tracking_setup();
    start_acquisition();
    send_dwells(1);

    // TAP reset during a scan, then IDCODE at once
    fork
      send_dwells(1);
      begin
        tap_step(1, 0, unused);
        tap_step(0, 0, unused);
        tap_step(0, 0, unused);
        for (int i = 0; i < 3; i++) tap_step(0, 0, unused);
        @(posedge tck);
        #5 trst_n = 0;
        #180 trst_n = 1;
        idcode_after_reset();
      end
    join
    tap_instruction(IR_BIST_STATUS);

    // Link reset in mid-packet while acquiring
    send_symbols(3, 0);
    push_word({1'b1, HEADER_WRITE, 4'd6, 8'd0, REG_K0});
    push_word(32'd1000);
    push_word(32'd1);
    link_flush();
    link_idle(3);
    ev_rst_n = 0;
    model.intake_stop();
    link_idle(5);
    @(posedge ev_clk);
    #2 ev_rst_n = 1;
    link_idle_cycles = 0;

    // A beat that meets the reset release may count as a link error
    model.link_errors_loose = 1;
    send_event_at(tag_time + 8 * SLOT_TICKS, 7'h00);
    while (symbol_start <= tag_time) symbol_start += symbol_slots * SLOT_TICKS;
    link_idle(20);
    send_dwells(2);
    wait_pause();
    request_status();
    wait_outputs(50);
    expect_status_field("dropped packets", 1, 15, 0, 1);
    if (model.corrupt_dwells != 1) mismatch("bench: link reset did not corrupt a dwell");

    // Core reset in mid-dwell, while the last dwell's report is being sent
    send_dwells(1);
    send_symbols(2, 0);
    for (int i = 0; i < 400 && !(frame_in_progress && frame_bytes.size() > 4 && frame_bytes[0] == FRAME_DWELL); i++) #50;
    if (!frame_in_progress) mismatch("bench: no report in progress at the core reset");
    rst_n = 0;
    link_to_model = 0;
    #20;
    model.core_reset();
    if (probes_wanted) wait_clock_enables(1, 4, "in reset");
    repeat (4) @(posedge clk);
    if (out_valid !== 1'b0) mismatch("output link not idle in reset");
    send_symbols(2, 0);
    @(posedge ev_clk);
    #2 rst_n = 1;
    link_to_model = 1;
    link_idle_cycles = 0;
    push_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_CONTROL});
    push_word(32'h4);
    link_flush();
    link_idle(20);
    request_status();
    wait_outputs(30);
    expect_status_field("state", 0, 31, 30, ARB_IDLE);
    expect_status_field("seeds_invalid", 7, 4, 4, 1);
    expect_status_field("BIST done", 7, 0, 0, 0);

    // The TAP kept its instruction
    tap_shift_dr(0, 5, value);
    if (value[4:0] != model.bist_status(0))
      mismatch($sformatf("TAP lost BIST_STATUS over rst_n: %05b, expected %05b", value[4:0], model.bist_status(0)));

    // Lock again, then reset the link while tracking
    write_seeds();
    configure(32, 4, 1, 12, 40, NO_REJECT);
    write_register(REG_VERIFY_DWELLS, 1);
    common_tracking_setup();
    write_register(REG_FRAME, 4);
    start_acquisition();
    acquire_until_lock(8);
    wait_pause();
    cyclic_values = 1;
    send_symbols(24, 8);
    request_status();
    wait_status(20);
    send_symbols(8, 8);
    link_idle(10);
    ev_rst_n = 0;
    model.intake_stop();
    link_idle(5);
    ev_rst_n = 1;
    link_idle(30);
    align_origin();
    send_dwells(1);
    wait_pause();
    request_status();
    wait_outputs(50);
    expect_status_field("losses of lock", 3, 15, 0, 1);
    expect_status_field("lost_lock", 0, ST_LOST_LOCK, ST_LOST_LOCK, 1);

    // Core reset while tracking, after some symbols are decided. Restart from the slot grid first,
    // because the acquisition that the link reset began takes its fold phase from an event off the grid.
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
    start_acquisition();
    acquire_until_lock(8);
    wait_pause();
    send_sync_with_guard_events(8);
    send_symbols(24, 8);
    request_status();
    wait_status(20);
    $display("%0t ns: %0d symbols decided before the core reset", $realtime, last_status[6][7:0]);
    if (last_status[6][7:0] == 0) mismatch("bench: no symbols decided before the core reset");
    send_symbols(2, 0);
    rst_n = 0;
    link_to_model = 0;
    #20;
    model.core_reset();
    full_frames_seen = model.frames_made - model.optional_frames;
    if (probes_wanted) wait_clock_enables(1, 4, "in reset while tracking");
    repeat (4) @(posedge clk);
    @(posedge ev_clk);
    #2 rst_n = 1;
    link_to_model = 1;
    link_idle(20);
    request_status();
    wait_outputs(30);
    expect_status_field("state", 0, 31, 30, ARB_IDLE);
    expect_status_field("symbols decided", 6, 7, 0, 0);

    // Link resets at any moment of a word
    restart_run();
    link_resets_at_random_phases();

    // Core resets at a slow core clock
    core_resets_at_slow_clocks();

    // A short core reset during the link's recovery from another
    overlapping_core_resets_swept();
  endtask

  // Output frames and a status request while a frame is being sent
  task automatic test_frames();
    int reports;
    bit [7:0] next_type;
    realtime request_sent;
    seeds_around_true_rate();
    seed_rate[0] = TRUE_RATE;
    write_seeds();
    configure(32, 4, 1, 12, 40, NO_REJECT);
    write_register(REG_VERIFY_DWELLS, 3);
    write_register(REG_TRACK, TRACKING_SETTING);
    write_register(REG_FRAME, 4);
    write_register(REG_FRAME, 32'hFFFF_FC00 | random_below(4));
    guard_photon_last = 1;
    start_acquisition();
    send_dwells(1);

    // Ask for a status frame as soon as a dwell report starts
    fork
      send_dwells(1);
      begin
        wait (frame_in_progress && frame_bytes.size() > 0 && frame_bytes[0] == FRAME_DWELL);
        reports = reports_seen;
        link_idle(2);
        request_status();
        wait (reports_seen > reports);
        wait (frames_seen > 0 && !frame_in_progress && last_frame_type == FRAME_DWELL);
        wait (frame_in_progress && frame_bytes.size() > 0);
        next_type = frame_bytes[0];
        if (next_type != FRAME_STATUS) mismatch($sformatf("frame %02h came before the requested status frame", next_type));
      end
    join
    status_requests_during_report();
    acquire_until_lock(8);
    guard_photon_last = 0;
    wait_pause();

    // Without noise in the sync periods the guard positions stay empty, so the quietest run of
    // guard positions wraps past the last position
    noise_percent = 0;
    cyclic_values = 1;
    send_symbols(TRACKING_SETTING[23:16], 8);
    noise_percent = 50;
    send_symbols(14, 8);
    cyclic_values = 0;
    if (!model.boundary_known ||
        (model.boundary + model.symbol_period() - model.slots_guard()) % model.symbol_period() + model.slots_guard() <=
        model.symbol_period())
      mismatch($sformatf("bench: the guard slots do not straddle slot position 0 (boundary %0d)", model.boundary));
    frames_behind_status_frames();

    // Status request during a symbol frame. Frames of 64 symbols last about 140 cycles, long
    // enough for a request sent at the frame's first byte to meet it. No event follows the request
    // until the status frame is out, so its tracking fields are those at the request.
    write_register(REG_FRAME, 64);
    write_register(REG_FRAME, 64 + 1 + random_below(3));
    for (int i = 0; i < 200 && !(frame_in_progress && frame_bytes.size() > 0 && frame_bytes[0] == FRAME_SYMBOLS); i++)
      send_symbols(1, 8);
    request_sent = $realtime;
    push_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_CONTROL});
    push_word(32'h4);
    link_flush();
    wait_status(20);
    if (status_after != FRAME_SYMBOLS || symbol_end_time < request_sent + 300)
      mismatch("the status request did not meet a symbol frame");
    send_symbols(40, 8);
    wait_outputs(50);
    stop_with_partial_frame(1);

    // Dwell reports behind status frames
    reports_behind_status_frames();

    // Frames shortened and frames faster than the link, from reset
    wait_outputs(50);
    restart_run();
    frame_packing_and_order();
    frames_closed_before_loss();
  endtask

  // Partial frames at the end of a lock
  // Without noise every symbol has one event, its pulse. The model decides a symbol when its data
  // slots end and the design when its guard slots end, so they agree on the symbols decided once
  // the last event lies in data slots.
  function automatic bit in_data_slots();
    return model.boundary_known && model.slot >= model.first_symbol_slot &&
           (model.slot - model.first_symbol_slot) % model.symbol_period() < model.slots_data();
  endfunction

  task automatic fill_frame_to(int residue, output int fill);
    int noise;
    noise = noise_percent;
    noise_percent = 0;
    for (int i = 0; i < 40 && model.arb_state == ARB_TRACKING && (model.frame_fill % 4 != residue || !in_data_slots());
         i++)
      send_symbols(1, 8);
    noise_percent = noise;
    fill = model.frame_fill;
    if (model.arb_state != ARB_TRACKING || fill % 4 != residue || !in_data_slots())
      mismatch($sformatf("bench: no partial frame of 4k + %0d symbols to end the lock with", residue));
  endtask

  // Wait for the last frame of a lock, which follows the status frame of the stop or loss
  task automatic expect_partial_frame(int fill, int frames_before);
    int index;
    index = -1;
    for (int i = 0; i < 200 && index < 0; i++) begin
      for (int j = frames_before; j < symbol_frame_counts.size(); j++)
        if (symbol_frame_counts[j] == fill) index = j;
      if (index < 0) #100;
    end
    if (index < 0) mismatch($sformatf("no partial symbol frame of %0d symbols when the lock ended", fill));
    else if (index != symbol_frame_counts.size() - 1)
      mismatch($sformatf("partial symbol frame of %0d symbols before the end of the lock", fill));
    else $display("%0t ns: partial symbol frame of %0d symbols", $realtime, fill);
  endtask

  // Lock without waiting out the pauses of acquisition
  // Words sent during a pause wait in the FIFO and keep their order, so only the status frame of
  // the lock is waited for.
  task automatic quick_lock();
    pause_after_dwell = 0;
    start_acquisition();
    acquire_until_lock(8);
    pause_after_dwell = 1;
    wait_outputs(60);
  endtask

  // A symbol setting outside its ranges
  // Each field is taken into its range, so the lock is compared like any other. A request before
  // the first tracking event, the symbols after the sync periods and a request after them are
  // compared. The setting written while it tracks waits for the next lock.
  task automatic track_clamped(bit [31:0] setting, bit [31:0] next_setting);
    bit [12:0] taken;
    write_register(REG_SYMBOL, setting);
    taken = model.symbol_reg;
    data_slots = taken[4:0];
    symbol_slots = taken[4:0] + taken[12:8];
    quick_lock();
    request_status();
    wait_outputs(20);
    expect_status_field("state", 0, 31, 30, ARB_TRACKING);
    write_register(REG_SYMBOL, next_setting);
    cyclic_values = 1;
    send_symbols(TRACKING_SETTING[23:16], 8);
    cyclic_values = 0;
    send_symbols(12, 8);
    request_status();
    wait_outputs(20);
    if (model.lock_symbol != taken || !model.boundary_known)
      mismatch($sformatf("bench: lock with symbol setting %04h, written as %08h", model.lock_symbol, setting));
    $display("%0t ns: symbol setting %08h taken as M %0d and G %0d, boundary %0d", $realtime, setting,
             model.slots_data(), model.slots_guard(), model.boundary);
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
  endtask

  // Symbol settings at and beyond the edges of their ranges
  // Bits that no register lists are set in the writes below.
  task automatic symbol_settings();
    int fill;
    int frames;
    int losses;
    longint loss_slot;
    bit [31:0] below_range;
    configure(32, 4, 1, 0, 16, NO_REJECT);
    write_register(REG_VERIFY_DWELLS, 32'hFFFF_FFF1);
    write_register(REG_TRACK, TRACKING_SETTING | 32'h0000_E0E0);
    write_register(REG_FRAME, 32'hFFFF_FC10);
    write_register(REG_REPORT, 32'hFFFF_FFFE);
    noise_percent = 50;
    cyclic_values = 0;

    // M = 17 and M + G = 32, taken as M = 16 and G = 15, then M = 16 and G = 15 from the next lock
    track_clamped(32'hFFFF_EFF1, 32'h5A5A_EFF0);
    data_slots = 16;
    symbol_slots = 31;
    quick_lock();
    cyclic_values = 1;
    send_symbols(TRACKING_SETTING[23:16], 8);
    cyclic_values = 0;
    send_symbols(16, 8);
    request_status();
    wait_status(20);
    if (model.slots_data() != 16 || model.slots_guard() != 15 || !model.boundary_known)
      mismatch($sformatf("bench: lock with M %0d and G %0d", model.slots_data(), model.slots_guard()));

    // M below 2 and G = 0, written while tracking, so the lock keeps M = 16 and G = 15
    below_range = 32'h0000_E0E0 | random_below(2);
    write_register(REG_SYMBOL, below_range);
    send_symbols(8, 8);
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);

    // That setting is taken as M = 2 and G = 1 at the next lock. Then M = 2 and G = 1, with sync
    // symbols of 0, taken as 1. The lock's last event is a pulse, and photons a few ticks and one
    // slot after it fill the first two positions of the one sync period. The next pulse falls in
    // the last data slot of the next symbol, after the sync period, so the boundary falls at
    // position 0.
    track_clamped(below_range, 32'h0000_0102);
    write_register(REG_TRACK, 32'h1000_F4E2);
    data_slots = 2;
    symbol_slots = 3;
    noise_percent = 0;
    quick_lock();
    send_event_at(tag_time + 3, 7'h00);
    send_event_at(tag_time + SLOT_TICKS - 3, 7'h00);
    send_symbol(1, 1, 8);
    noise_percent = 50;
    send_symbols(8, 8);
    if (model.slots_data() != 2 || model.slots_guard() != 1 || !model.boundary_known || model.boundary != 0 ||
        model.first_symbol_slot >= 2 * model.symbol_period())
      mismatch($sformatf("bench: boundary %0d at slot %0d after one sync period", model.boundary,
                         model.first_symbol_slot));

    // Loss symbols of 0, taken as 1, as they stand. A pulse in the same slot of every symbol
    // keeps one photon in every period. After one period without it, a pulse in the first slot
    // of the next period loses lock and decides the symbols of both periods before it, in the
    // model and in the design alike.
    losses = model.losses;
    noise_percent = 0;
    for (int i = 0; i < 3; i++) send_symbol(1, 1, 8);
    write_register(REG_TRACK, 32'h0000_F4E2);
    for (int i = 0; i < 8 && (model.frame_fill + (in_data_slots() ? 2 : 1)) % 4 != 2; i++) send_symbol(1, 1, 8);
    fill = model.frame_fill + (in_data_slots() ? 2 : 1);
    frames = symbol_frame_counts.size();
    link_idle(300);
    if (model.losses != losses || model.arb_state != ARB_TRACKING || fill % 4 != 2)
      mismatch("bench: lock lost before the empty period");
    loss_slot = model.first_symbol_slot +
                ((model.slot - model.first_symbol_slot) / model.symbol_period() + 2) * model.symbol_period();
    send_event_at(tag_time + (loss_slot - model.slot) * SLOT_TICKS, 7'h00);
    while (symbol_start <= tag_time) symbol_start += symbol_slots * SLOT_TICKS;
    if (model.losses != losses + 1 || model.slot != loss_slot)
      mismatch("bench: one empty period did not lose lock in the model");
    link_idle(300);
    if (model.statuses.size() != 0) mismatch("no status frame after one empty period with loss symbols of 0");
    wait_outputs(20);
    expect_partial_frame(fill, frames);
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);

    if (partial_frames[2] == 0) mismatch("bench: no partial frame of 4k + 2 symbols");
    noise_percent = 50;
    write_register(REG_REPORT, 1);
  endtask

  // Stop a lock with a partial frame of 4k + residue symbols
  task automatic stop_with_partial_frame(int residue);
    int fill;
    int frames;
    fill_frame_to(residue, fill);
    frames = symbol_frame_counts.size();
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
    expect_partial_frame(fill, frames);
    if (partial_frames[residue] == 0) mismatch($sformatf("bench: no partial frame of 4k + %0d symbols", residue));
  endtask

  // Ten status requests while a dwell report is being sent
  // Seven status frames can wait and the rest merge, so exactly seven follow the report. The
  // dwell closes without a pause after it, and no event follows until the seven are out.
  task automatic status_requests_during_report();
    int target;
    int statuses;
    int frames;
    pause_after_dwell = 0;
    send_dwells(1);
    pause_after_dwell = 1;
    target = reports_seen + model.reports.size();
    for (int i = 0; i < 400 && !(reports_seen == target - 1 && frame_in_progress && frame_bytes.size() > 0 &&
                                 frame_bytes[0] == FRAME_DWELL); i++)
      #50;
    link_idle(2);
    for (int i = 0; i < 10; i++) begin
      push_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_CONTROL});
      push_word(32'h4);
    end
    link_flush();
    if (!(frame_in_progress && frame_bytes[0] == FRAME_DWELL && reports_seen == target - 1))
      mismatch("bench: the status requests were not sent during the dwell report");
    while (model.statuses.size() > 7) void'(model.statuses.pop_back());
    while (reports_seen < target) #50;
    statuses = status_seen;
    frames = frames_seen;
    wait_outputs(20);
    link_idle(100);
    $display("%0t ns: %0d status frames after the dwell report", $realtime, status_seen - statuses);
    if (status_seen - statuses != 7 || frames_seen - frames != 7)
      mismatch($sformatf("%0d frames and %0d status frames after ten requests during a dwell report, expected 7",
                         frames_seen - frames, status_seen - statuses));
  endtask

  // Hold the output link with status frames while frames of four symbols fill both buffers
  // Which frames find no free buffer depends on the link's timing, which the model does not
  // have. Each frame that comes must equal the model's frame of its number, the older full buffer
  // must be sent first, and frame_dropped must be set exactly when a number is missing.
  task automatic frames_behind_status_frames();
    int first;
    link_idle(200);
    if (model.effective_frame() != 4) mismatch("bench: frames are not of four symbols");
    first = symbol_frame_counts.size();
    frame_drops_allowed = 1;
    dropped_frame_numbers = 0;
    for (int i = 0; i < 7; i++) begin
      push_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_CONTROL});
      push_word(32'h4);
    end
    link_flush();
    loosen_waiting_statuses(7);
    send_symbols(24, 0);

    // Frames after the status frames show the last number that was dropped
    for (int i = 0; i < 100 && model.statuses.size() > 0; i++) #200;
    noise_percent = 0;
    send_symbols(8, 8);
    noise_percent = 50;
    wait_outputs(20);
    frame_drops_allowed = 0;
    $display("%0t ns: %0d symbol frames dropped behind status frames", $realtime, dropped_frame_numbers);
    for (int i = first; i < symbol_frame_counts.size(); i++)
      if (symbol_frame_counts[i] != 4)
        mismatch($sformatf("symbol frame of %0d symbols with a frame length written below 4", symbol_frame_counts[i]));
    if (dropped_frame_numbers == 0) mismatch("no symbol frame dropped while status frames held the link");
    model.sticky[ST_FRAME_DROPPED] = dropped_frame_numbers > 0;
    request_status();
    wait_outputs(20);
  endtask

  // Dwell reports faster than the output link sends them
  // Dwells of one event end one pause apart, 1,321 cycles at W = 1, and a report takes 1,040 cycles
  // to send, at four lanes. Both grow by 256 cycles a lane. Seven status requests taken at each pause end put about 520 more cycles ahead of the
  // waiting reports, so the reports fall behind until one finds both buffers full. The first dwell
  // scores every LLR at B + 1 with B at its reset value, so a bit of B read as 1 where it is 0, or
  // bit 23 read as 0, makes every hypothesis reject there.
  localparam int STREAM_DWELLS = 9;

  task automatic reports_behind_status_frames();
    int unsigned pause;
    realtime started;
    int quiet;
    int frames_clear;
    int frames_set;
    pause = 2 * LANES * (127 + 1) + 297;
    configure(1, 1, 0, 32'h7F_FFFF, NO_ACCEPT, 32'h80_0000);
    write_register(REG_CONTROL, 32'h8);
    write_register(REG_CONTROL, 32'h1);
    if (!SEED_FOR_EVERY_REJECT) write_register(REG_K0, 0);
    threshold_dwell(1, SCORE_CONTINUE, -8388607);
    started = $realtime;

    // Send each batch a little before the pause that it follows ends, so that the FIFO never runs
    // empty. A k0 of 0 reaches the partitions at the end of the second dwell, which rejects every
    // hypothesis at the negative limit, so the later dwells continue at 0. Above 64 hypotheses that
    // reject would exhaust the seeds, so k0 is written 0 before the first dwell's event instead. It
    // reaches the partitions at that dwell's end, and the later dwells continue at B + 1.
    report_drops_allowed = 1;
    dropped_reports = 0;
    stream_status_times.delete();
    stream_status_drops.delete();
    stream_status_states.delete();
    for (int batch = 1; batch <= STREAM_DWELLS; batch++) begin
      bit [23:0] delta;
      while ($realtime < started + (batch * pause - 100.0) * period_ns) @(negedge ev_clk);
      if (batch == 1) begin
        push_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_K0});
        push_word(32'd0);
      end
      repeat (7) begin
        push_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_CONTROL});
        push_word(32'h4);
      end
      delta = random32() & 32'hFFFF;
      tag_time += delta;
      push_word({8'd0, delta});
      link_flush();
    end
    if (model.total_dwells < STREAM_DWELLS + 1 || model.replacements < (SEED_FOR_EVERY_REJECT ? HYPS : 0) ||
        model.exhaustions != 0)
      mismatch("bench: the stream of one-event dwells did not take place");

    // Let every waiting frame out, then close one more dwell, whose report finds a free buffer and
    // so shows whether the last reports of the stream were dropped
    wait_pause();
    quiet = 0;
    while (quiet < 20) begin
      #100;
      quiet = (frame_in_progress || out_valid) ? 0 : quiet + 1;
    end
    model.statuses.delete();
    send_delta(24'(random32() & 32'hFFFF), 7'd0);
    wait_pause();
    wait_outputs(50);
    report_drops_allowed = 0;
    $display("%0t ns: %0d of %0d dwell reports dropped, %0d status frames in the stream", $realtime,
             dropped_reports, STREAM_DWELLS + 2, stream_status_times.size());

    // A status frame that starts before the first dropped dwell closed must show report_dropped
    // clear, and one that starts after the next report began must show it set
    frames_clear = 0;
    frames_set = 0;
    if (dropped_reports == 0) mismatch("no dwell report dropped while status frames held the output link");
    foreach (stream_status_times[i]) begin
      if (stream_status_states[i] != ARB_ACQUIRING)
        mismatch($sformatf("status frame at %0t ns in the stream shows state %0d", stream_status_times[i],
                           stream_status_states[i]));
      if (dropped_reports == 0 || stream_status_times[i] < first_drop_closed) begin
        frames_clear++;
        if (stream_status_drops[i])
          mismatch($sformatf("report_dropped set in the status frame at %0t ns, before a report was dropped",
                             stream_status_times[i]));
      end else if (stream_status_times[i] > first_drop_shown) begin
        frames_set++;
        if (!stream_status_drops[i])
          mismatch($sformatf("report_dropped clear in the status frame at %0t ns, after report drops",
                             stream_status_times[i]));
      end
    end
    if (frames_clear == 0 || frames_set == 0)
      mismatch($sformatf("bench: %0d status frames before the first report drop and %0d after it", frames_clear,
                         frames_set));

    // The bit holds after the stream until control bit 3 clears it
    model.sticky[ST_REPORT_DROPPED] = dropped_reports > 0;
    request_status();
    wait_outputs(20);
    expect_status_field("report_dropped", 0, ST_REPORT_DROPPED, ST_REPORT_DROPPED, 1);
    write_register(REG_CONTROL, 32'h8);
    request_status();
    wait_outputs(20);
    expect_status_field("report_dropped after a clear", 0, ST_REPORT_DROPPED, ST_REPORT_DROPPED, 0);
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
  endtask

  // Time-break marker that waits on a full FIFO while a word sync is in flight
  // Dwells of one event at W = 3. In the pause after one of them come the next dwell's event, one
  // event for each try and seed writes, and the last 16 seed-write words follow once that pause
  // has ended and its event is taken. All 256 entries are then in use, and the pause of that
  // event's dwell leaves time before its end at any lane count, which a fill within one pause
  // does not at two lanes. Each pause end takes one event, which closes the next dwell, so the
  // FIFO stays full. Before each pause end a link reset stores a marker that waits for that free
  // entry, and a word sync S, directly followed by more events, arrives around the pause end.
  // Intake must resume at S, and S and the events after it find no free entry, so each of them is
  // dropped and counted. The pads give the pause end only to about two cycles, so S alternates
  // between two cycles, and W = 3 makes a pause of 1,337 cycles at four lanes, which moves the
  // link clock's phase against the core clock by 3.65 ns from one try to the next.
  localparam int MARKER_TRIES = 4;
  localparam int MARKER_OFFSET = 239;
  localparam int MARKER_FOLLOWERS = 3;
  localparam int MARKER_LATE_WORDS = 16;

  // Seed writes of exactly the given number of link words, in packets of 2 to 16 words
  task automatic push_seed_writes(int words, inout int address);
    while (words > 0) begin
      int length;
      length = (words > 16) ? 15 : words - 1;
      if (words - length - 1 == 1) length--;
      push_word({1'b1, HEADER_WRITE, 4'(length), 8'd0, 16'(address)});
      for (int i = 0; i < length; i++)
        push_word(((address + i) % 2 == 0) ? seed_rate[(address + i) / 2] : seed_step[(address + i) / 2]);
      address += length;
      words -= length + 1;
    end
  endtask

  task automatic marker_on_full_fifo();
    int unsigned pause;
    realtime closed;
    int entries;
    int address;
    int dropped;
    int corrupt;
    realtime reference;
    pause = 2 * LANES * (127 + 3) + 297;
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(50);
    configure(1, 3, 1, 0, NO_ACCEPT, 32'h80_0000);
    write_register(REG_CONTROL, 32'h1);

    // Wait out the seed load of the start, so that the first event is broadcast at once
    link_idle(int'(PAUSE_WAIT_CYCLES * period_ns / 10.0) + 1);
    dropped = model.dropped_events;

    // Close a dwell, and in its pause send the next dwell's event and most of the fill
    model.hold_at_dwell_end = 1;
    send_delta(24'(random32() & 32'hFFF), 7'd0);
    closed = $realtime;
    entries = FIFO_DEPTH - model.fifo_used() - MARKER_TRIES;
    for (int i = 0; i <= MARKER_TRIES; i++) begin
      bit [23:0] delta;
      delta = random32() & 32'hFFF;
      tag_time += delta;
      push_word({8'd0, delta});
    end
    address = 0;
    push_seed_writes(entries - MARKER_LATE_WORDS, address);
    link_flush();

    // The rest once that event is taken, with 100 cycles for the way to the broadcast
    while ($realtime < closed + (pause + 100) * period_ns) @(negedge ev_clk);
    model.release_hold();
    $display("%0t ns: fill resumes %0.0f ns after the dwell closed", $realtime, $realtime - closed);
    closed = $realtime;
    push_seed_writes(MARKER_LATE_WORDS, address);
    link_flush();
    $display("%0t ns: fill ends with %0d entries in use", $realtime, model.fifo_used());
    if (model.fifo_used() != FIFO_DEPTH || $realtime > closed + (pause - 300) * period_ns)
      mismatch($sformatf("bench: %0d entries filled %0.0f ns after the first pause", model.fifo_used(),
                         $realtime - closed));

    // Time every word sync from the start of the report of the dwell that the first pause end closed.
    // The FIFO never runs empty, so the pause ends follow each other exactly one pause apart. The
    // offset of 239 cycles puts S in flight at the first free entry in this design.
    wait (frame_in_progress && frame_bytes.size() > 0 && frame_bytes[0] == FRAME_DWELL && frame_start_time > closed);
    reference = frame_start_time;
    for (int try_index = 0; try_index < MARKER_TRIES; try_index++) begin
      realtime target;
      target = reference + (try_index * pause + MARKER_OFFSET + try_index % 2) * period_ns;
      while ($realtime < target - 1500.0) @(negedge ev_clk);

      // Link reset well before the pause end, so that its marker waits for the free entry
      ev_rst_n = 0;
      model.intake_stop();
      link_idle(4);
      @(posedge ev_clk);
      #2 ev_rst_n = 1;
      link_idle_cycles = 0;

      // Word sync and followers at full link rate
      while ($realtime < target) @(negedge ev_clk);
      $display("%0t ns: word sync %0d, %0.1f cycles after the report start and %0d pauses", $realtime, try_index,
               ($realtime - reference) / period_ns - try_index * pause, try_index);
      for (int i = 0; i <= MARKER_FOLLOWERS; i++) begin
        bit [23:0] delta;
        delta = random32() & 32'hFFF;
        tag_time += delta;
        push_word({8'd0, delta});
      end
      link_flush();
      if (try_index == MARKER_TRIES - 1) model.hold_at_dwell_end = 0;
      model.release_hold();
    end
    if (model.dropped_events != dropped + MARKER_TRIES * (1 + MARKER_FOLLOWERS))
      mismatch($sformatf("bench: %0d events dropped around the markers", model.dropped_events - dropped));

    // The next dwell is corrupt. Its event is vetoed, because the specification does not say
    // whether a marker stored after dropped events clears the gap, which that event carries.
    wait_pause();
    corrupt = model.corrupt_dwells;
    send_delta(24'(random32() & 32'hFFF), 7'h01);
    if (model.corrupt_dwells != corrupt + 1) mismatch("bench: the dwell after the markers is not corrupt");
    wait_pause();
    request_status();
    wait_outputs(50);
    expect_status_field("dropped events", 1, 31, 16, dropped + MARKER_TRIES * (1 + MARKER_FOLLOWERS));
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
  endtask

  // Symbol settings taken into their ranges
  // Every M of the list is written with G = 4, and every pair of an M and a G of the lists, each
  // with bits that no register lists set at random and in an order drawn from the seed. Each
  // setting is followed by a lock. Every other one is written while the lock before it tracks,
  // alternately in its sync periods and after them, and must wait for the next lock.
  // Dwells of 16 events without noise lock hypothesis 0 in two dwells, and reports are off, so
  // each lock takes about 30 us.
  localparam int RANGE_DATA_SLOTS[6] = '{0, 1, 2, 16, 17, 31};
  localparam int RANGE_GUARD_SLOTS[5] = '{0, 1, 15, 16, 31};
  localparam int RANGE_SYNC_SYMBOLS = 18;
  localparam int RANGE_DATA_SYMBOLS = 12;

  function automatic bit [31:0] range_setting(int data, int guard);
    bit [31:0] value;
    value = random32() & 32'hFFFF_E0E0;
    value[4:0] = 5'(data);
    value[12:8] = 5'(guard);
    return value;
  endfunction

  task automatic test_symbol_range();
    bit [31:0] settings[$];
    int changed_in_tracking;
    seeds_around_true_rate();
    seed_rate[0] = TRUE_RATE;
    write_seeds();
    configure(16, 4, 1, 0, 12, NO_REJECT);
    write_register(REG_VERIFY_DWELLS, 1);
    write_register(REG_REPORT, 0);
    write_register(REG_FRAME, 4);
    write_register(REG_TRACK, {8'(2 + random_below(2)), 8'(RANGE_SYNC_SYMBOLS), TRACKING_SETTING[15:0]});

    // List the settings and shuffle them
    foreach (RANGE_DATA_SLOTS[m]) begin
      settings.push_back(range_setting(RANGE_DATA_SLOTS[m], 4));
      foreach (RANGE_GUARD_SLOTS[g]) settings.push_back(range_setting(RANGE_DATA_SLOTS[m], RANGE_GUARD_SLOTS[g]));
    end
    for (int i = settings.size() - 1; i > 0; i--) begin
      int j;
      bit [31:0] kept;
      j = random_below(i + 1);
      kept = settings[i];
      settings[i] = settings[j];
      settings[j] = kept;
    end

    // One lock for each setting
    noise_percent = 0;
    write_register(REG_SYMBOL, settings[0]);
    start_acquisition();
    changed_in_tracking = 0;
    foreach (settings[i]) begin
      bit last;
      bit in_tracking;
      bit [12:0] taken;
      last = i == settings.size() - 1;
      in_tracking = i % 2 == 0;
      taken = model.symbol_reg;
      $display("%0t ns: lock %0d of %0d with symbol setting %08h", $realtime, i + 1, settings.size(), settings[i]);
      range_lock(last ? 32'h0 : settings[i + 1], !last && in_tracking, i % 4 == 0);
      if (!last && in_tracking && model.symbol_reg != taken) changed_in_tracking++;
      if (!last && !in_tracking) write_register(REG_SYMBOL, settings[i + 1]);
    end
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
    if (model.locks != settings.size() || model.losses != settings.size())
      mismatch($sformatf("bench: %0d locks and %0d losses of lock for %0d settings", model.locks, model.losses,
                         settings.size()));
    if (changed_in_tracking == 0) mismatch("bench: no write while tracking changed the setting");
    $display("%0t ns: %0d settings, %0d changed while tracking, %0d symbols decided, %0d erasures", $realtime,
             settings.size(), changed_in_tracking, model.symbol_log.size(), model.erasures);
  endtask

  // Lock with the symbol setting as written, then compare its boundary, symbols and loss
  // The sync periods put one pulse a period in every data slot in turn, without noise, so the guard
  // positions alone stay empty. Each data symbol has noise, and an erasure keeps its pulse in a
  // guard slot, so that no period is empty before the loss.
  task automatic range_lock(bit [31:0] next_setting, bit write_in_tracking, bit write_in_sync);
    bit [12:0] taken;
    int erasures;
    int symbols;
    int forced;
    taken = model.symbol_reg;
    data_slots = taken[4:0];
    symbol_slots = taken[4:0] + taken[12:8];
    pause_after_dwell = 0;
    acquire_until_lock(6);
    pause_after_dwell = 1;
    wait_outputs(60);
    cyclic_values = 1;
    send_symbols(RANGE_SYNC_SYMBOLS / 2, 8);
    if (write_in_tracking && write_in_sync) write_register(REG_SYMBOL, next_setting);
    send_symbols(RANGE_SYNC_SYMBOLS - RANGE_SYNC_SYMBOLS / 2, 8);
    cyclic_values = 0;
    if (write_in_tracking && !write_in_sync) write_register(REG_SYMBOL, next_setting);

    // Data symbols
    // The last one is a pulse alone, so that the design has decided every symbol that the model has
    // when the status request follows.
    erasures = model.erasures;
    symbols = model.symbol_log.size();
    forced = random_below(RANGE_DATA_SYMBOLS - 1);
    for (int i = 0; i < RANGE_DATA_SYMBOLS; i++) begin
      bit erased;
      bit last;
      last = i == RANGE_DATA_SYMBOLS - 1;
      erased = i == forced || (!last && random_below(100) < 15);
      noise_percent = (i == forced || last) ? 0 : 30;
      send_symbol(erased ? data_slots + random_below(symbol_slots - data_slots) : random_below(data_slots), 1, 8);
    end
    noise_percent = 0;
    request_status();
    wait_outputs(20);
    if (model.lock_symbol != taken || !model.boundary_known || model.erasures == erasures)
      mismatch($sformatf("bench: lock with symbol setting %04h, boundary known %0d, %0d erasures", model.lock_symbol,
                         model.boundary_known, model.erasures - erasures));
    $display("%0t ns: M %0d and G %0d, boundary %0d, %0d symbols with %0d erasures", $realtime, model.slots_data(),
             model.slots_guard(), model.boundary, model.symbol_log.size() - symbols, model.erasures - erasures);
    lose_lock_in_model_slot();
  endtask

  // Lose lock in the slot that the model gives
  // Vetoed events at a loop phase of half a slot step the slot count exactly, one a period. The
  // design must still track after the event in the slot before the loss, and lose lock at the next.
  task automatic lose_lock_in_model_slot();
    longint loss_slot;
    longint unsigned ticks;
    longint unsigned loss_time;
    int losses;
    int statuses;
    losses = model.losses;
    ticks = 32'(32'h8000_0000 - model.track_phase) / model.track_rate;
    send_event_at(tag_time + ticks + 1, 7'h01);
    loss_slot = model.slot + 1;
    while (model.periods_ended(loss_slot) - model.empty_from < model.loss_symbols()) loss_slot++;
    while (model.slot < loss_slot - 1) begin
      longint step;
      step = loss_slot - 1 - model.slot;
      if (step > model.symbol_period()) step = model.symbol_period();
      send_event_at(tag_time + step * SLOT_TICKS, 7'h01);
    end
    statuses = status_seen;
    link_idle(300);
    if (model.losses != losses || model.slot != loss_slot - 1)
      mismatch($sformatf("bench: lock lost in slot %0d, before slot %0d", model.slot, loss_slot));
    if (status_seen != statuses) mismatch($sformatf("status frame before the loss of lock in slot %0d", loss_slot));

    // Put the loss on the bin grid of the pulses
    // Acquisition folds from the event that loses lock, at phase 0. Moved by less than a bin onto the
    // transmitter's bin grid, it lets the next lock's pulses fall in the middle of a bin, and never
    // on the edge of the pulse window where they would not count.
    loss_time = tag_time + SLOT_TICKS;
    loss_time += (symbol_start - loss_time) % (SLOT_TICKS / 128);
    send_event_at(loss_time, 7'h01);
    if (model.losses != losses + 1)
      mismatch($sformatf("bench: no loss of lock in slot %0d, with %0d loss symbols", loss_slot,
                         model.loss_symbols()));
    wait_outputs(20);
    while (symbol_start <= tag_time) symbol_start += symbol_slots * SLOT_TICKS;
  endtask

  // Scorer parameters, then the symbol range cases from reset
  // A sign-off bench holds at most twelve runs, so parameters also runs what symbol_range runs alone.
  task automatic test_parameters_and_symbol_range();
    test_parameters();
    wait_outputs(200);
    $display("%0t ns: reset of the chip and the model for the symbol range cases", $realtime);
    restart_run();
    test_symbol_range();
  endtask

  // Symbol frames shortened below their symbols and decided faster than the link
  // One lock with M 4 and G 2 and no noise, so every event is a pulse in a data slot and the design
  // has decided every symbol that the model has when a frame length is written.
  localparam bit [31:0] PACKING_SYMBOL = 32'h0000_0204;
  localparam int SHORTENED_FILLS[6] = '{5, 9, 4, 6, 10, 7};

  task automatic frame_packing_and_order();
    seeds_around_true_rate();
    seed_rate[0] = TRUE_RATE;
    write_seeds();
    configure(16, 4, 1, 0, 12, NO_REJECT);
    write_register(REG_VERIFY_DWELLS, 1);
    write_register(REG_REPORT, 0);
    write_register(REG_TRACK, TRACKING_SETTING);
    write_register(REG_FRAME, 40);
    write_register(REG_SYMBOL, PACKING_SYMBOL);
    data_slots = 4;
    symbol_slots = 6;
    noise_percent = 0;
    quick_lock();
    cyclic_values = 1;
    send_symbols(TRACKING_SETTING[23:16], 8);
    cyclic_values = 0;
    foreach (SHORTENED_FILLS[i]) shorten_frame(SHORTENED_FILLS[i]);
    write_register(REG_FRAME, 4);
    write_register(REG_TRACK, {8'd255, TRACKING_SETTING[23:0]});
    frames_faster_than_link(9);
    frames_faster_than_link(20);
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
    noise_percent = 50;
  endtask

  // Write a frame length at or below the symbols that the frame in progress holds
  // The frame must close at its next symbol, with the last word left-aligned.
  task automatic shorten_frame(int fill);
    int length;
    int frames;
    int first;
    bit found;
    write_register(REG_FRAME, 40);
    for (int i = 0; i < 100 && (model.frame_fill != fill || !in_data_slots()); i++) send_symbols(1, 8);
    if (model.frame_fill != fill || !in_data_slots() || model.effective_frame() != 40)
      mismatch($sformatf("bench: no frame of %0d symbols to shorten", fill));
    length = fill & ~3;
    frames = model.frames_made;
    first = symbol_frame_counts.size();
    write_register(REG_FRAME, length | random_below(4));
    send_symbols(1, 8);
    if (model.frames_made != frames + 1 || model.frame_fill != 0)
      mismatch($sformatf("bench: the frame of %0d symbols did not close at the next symbol", fill));
    send_symbols(2 * length, 8);
    wait_outputs(20);
    found = 0;
    for (int i = first; i < symbol_frame_counts.size(); i++) found |= symbol_frame_counts[i] == fill + 1;
    if (!found) mismatch($sformatf("no symbol frame of %0d symbols after the frame length %0d", fill + 1, length));
    $display("%0t ns: frame of %0d symbols shortened to %0d", $realtime, fill, length);
  endtask

  // Events each some symbol periods after the last, on a pulse, with frames of four
  // Each event decides more frames than the link sends in the time the loop takes it. Which frames
  // find no free buffer depends on the link's timing, which the interface does not fix, so any drop
  // pattern is accepted: every frame that comes must be the model's frame of its number, numbers
  // must increase, and frame_dropped must be set when a number is missing.
  task automatic frames_faster_than_link(int periods);
    int first;
    link_idle(200);
    wait_outputs(20);
    write_register(REG_CONTROL, 32'h8);
    first = symbol_frame_counts.size();
    frame_drops_allowed = 1;
    dropped_frame_numbers = 0;
    for (int i = 0; i < 40; i++) begin
      symbol_start += longint'(periods - 1) * symbol_slots * SLOT_TICKS;
      send_symbol(random_below(data_slots), 1, 0);
    end

    // Slow symbols after the stream show the last numbers that were dropped
    send_symbols(12, 8);
    wait_outputs(50);
    frame_drops_allowed = 0;
    $display("%0t ns: %0d of %0d symbol frames dropped with events %0d periods apart", $realtime,
             dropped_frame_numbers, dropped_frame_numbers + symbol_frame_counts.size() - first, periods);
    if (model.losses != 0) mismatch("bench: lock lost during the stream");
    if (dropped_frame_numbers == 0) mismatch($sformatf("no symbol frame dropped with events %0d periods apart", periods));
    model.sticky[ST_FRAME_DROPPED] = dropped_frame_numbers > 0;
    request_status();
    wait_outputs(20);
    expect_status_field("frame_dropped", 0, ST_FRAME_DROPPED, ST_FRAME_DROPPED, 1);
  endtask

  // A symbol frame that closes one symbol before a loss of lock
  // With frames of eight, a frame that holds f symbols when loss symbols L = 8 - f are written
  // closes at the L-th period of one long event's advance, the next period starts a frame, and the
  // period after it completes the loss count. The closed frame must come whole with its own words,
  // the next one must come with its one symbol, and at the next lock two frames decided behind
  // seven status frames must both come, so neither buffer is left taken. Each try puts the close
  // at another symbol of its frame, with another advance, because the cycles of the close, the
  // next frame's start and the loss follow from the event's position.
  localparam int CLOSE_FRAME = 8;
  localparam int CLOSE_FILLS[3] = '{4, 5, 3};
  localparam int CLOSE_ADVANCES[3] = '{6, 5, 8};

  task automatic frames_closed_before_loss();
    noise_percent = 0;
    write_register(REG_CONTROL, 32'h8);
    write_register(REG_TRACK, TRACKING_SETTING);
    write_register(REG_FRAME, CLOSE_FRAME);
    foreach (CLOSE_FILLS[i]) begin
      lock_with_preamble();
      if (i > 0) begin
        two_frames_behind_status_frames();
        write_register(REG_FRAME, CLOSE_FRAME);
      end
      frame_closed_before_loss(CLOSE_FILLS[i], CLOSE_FRAME - CLOSE_FILLS[i], CLOSE_ADVANCES[i]);

      // Stop the acquisition that the loss started
      write_register(REG_CONTROL, 32'h2);
      wait_outputs(20);
      write_register(REG_TRACK, TRACKING_SETTING);
      write_register(REG_FRAME, CLOSE_FRAME);
    end
    lock_with_preamble();
    two_frames_behind_status_frames();
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
    noise_percent = 50;
  endtask

  task automatic lock_with_preamble();
    quick_lock();
    cyclic_values = 1;
    send_symbols(TRACKING_SETTING[23:16], 8);
    cyclic_values = 0;
  endtask

  task automatic frame_closed_before_loss(int fill, int loss, int advance);
    int first_symbol;
    int first_frame;
    int made;
    int losses;
    longint unsigned photon_time;
    int counts[$];
    int starts[$];
    int number;
    int wrong;
    first_symbol = model.symbol_log.size();
    first_frame = symbol_frame_first_word.size();
    made = model.frames_made;
    if (model.arb_state != ARB_TRACKING || model.frame_fill != 0 || model.effective_frame() != CLOSE_FRAME)
      mismatch("bench: no lock with an empty frame of eight before the loss case");

    // Data symbols with a pulse each until the second frame holds fill symbols
    for (int i = 0; i < 40 && !(model.frames_made == made + 1 && model.frame_fill == fill); i++)
      send_symbol(random_below(data_slots), 1, 8);
    if (model.frames_made != made + 1 || model.frame_fill != fill || !in_data_slots())
      mismatch($sformatf("bench: no second frame of %0d symbols before the loss", fill));
    photon_time = tag_time;
    write_register(REG_TRACK, {8'(loss), TRACKING_SETTING[23:0]});

    // One vetoed event advance periods after the last pulse
    losses = model.losses;
    send_event_at(photon_time + longint'(advance) * symbol_slots * SLOT_TICKS, 7'h01);
    while (symbol_start <= tag_time) symbol_start += symbol_slots * SLOT_TICKS;
    if (model.losses != losses + 1 || model.frames_made != made + 2 || model.frame_fill != 1)
      mismatch($sformatf("bench: the loss after %0d periods did not come one symbol after a frame closed (%0d frames, %0d symbols)",
                         advance, model.frames_made - made, model.frame_fill));
    wait_outputs(20);

    // The model's frames since the lock: each ends at its closing symbol or at the loss
    for (int i = first_symbol; i < model.symbol_log.size(); i++) begin
      if (i == first_symbol || model.symbol_closes[i - 1]) begin
        starts.push_back(i);
        counts.push_back(0);
      end
      counts[counts.size() - 1]++;
    end
    if (symbol_frame_first_word.size() - first_frame != counts.size())
      mismatch($sformatf("%0d symbol frames came around a frame closed before the loss, expected %0d",
                         symbol_frame_first_word.size() - first_frame, counts.size()));
    wrong = 0;
    for (int k = 0; k < counts.size() && first_frame + k < symbol_frame_first_word.size(); k++) begin
      int word;
      bit [31:0] expected;
      word = symbol_frame_first_word[first_frame + k];
      if (k == 0) number = symbol_frame_words[word][31:16];
      for (int j = 0; j <= (counts[k] + 3) / 4; j++) begin
        if (j == 0) begin
          expected = {16'(number + k), 16'(counts[k])};
        end else begin
          expected = 0;
          for (int b = 0; b < 4 && 4 * (j - 1) + b < counts[k]; b++)
            expected[31 - 8 * b -: 8] = model.symbol_log[starts[k] + 4 * (j - 1) + b];
        end
        if (word + j >= symbol_frame_words.size() || (first_frame + k + 1 < symbol_frame_first_word.size() &&
                                                      word + j >= symbol_frame_first_word[first_frame + k + 1])) begin
          mismatch($sformatf("symbol frame %0d of the loss case ends before word %0d", k, j));
          break;
        end
        if (symbol_frame_words[word + j] != expected) begin
          wrong++;
          if (wrong <= 6)
            mismatch($sformatf("symbol frame %0d of the loss case, word %0d: got %08h, expected %08h", k, j,
                               symbol_frame_words[word + j], expected));
        end
      end
    end
    $display("%0t ns: frame of %0d symbols closed before a loss after %0d periods, loss symbols %0d, %0d frames, %0d words wrong",
             $realtime, fill, advance, loss, counts.size(), wrong);
  endtask

  // Two frames of four decided while seven status frames hold the output link
  // Both need a buffer at once, so both must come and none may be dropped.
  task automatic two_frames_behind_status_frames();
    int first;
    int made;
    write_register(REG_FRAME, 4);
    first = symbol_frame_first_word.size();
    made = model.frames_made;
    if (model.arb_state != ARB_TRACKING || model.frame_fill != 0)
      mismatch("bench: no lock with an empty frame before the frames behind status frames");
    for (int i = 0; i < 7; i++) begin
      push_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_CONTROL});
      push_word(32'h4);
    end
    link_flush();
    loosen_waiting_statuses(7);

    // The pulse that decides the eighth symbol starts no frame, because its own period goes on
    for (int i = 0; i < 12 && model.frames_made < made + 2; i++) send_symbol(random_below(data_slots), 1, 0);
    if (model.frames_made != made + 2 || model.frame_fill != 0 || model.statuses.size() < 5)
      mismatch($sformatf("bench: %0d frames decided with %0d status frames owed", model.frames_made - made,
                         model.statuses.size()));
    wait_outputs(20);
    if (symbol_frame_first_word.size() - first != 2)
      mismatch($sformatf("%0d of 2 symbol frames came behind the status frames", symbol_frame_first_word.size() - first));
    else if (symbol_frame_words[symbol_frame_first_word[first + 1]] !=
             symbol_frame_words[symbol_frame_first_word[first]] + 32'h0001_0000)
      mismatch($sformatf("symbol frames %08h and %08h behind the status frames",
                         symbol_frame_words[symbol_frame_first_word[first]],
                         symbol_frame_words[symbol_frame_first_word[first + 1]]));
    request_status();
    wait_outputs(20);
    expect_status_field("frame_dropped", 0, ST_FRAME_DROPPED, ST_FRAME_DROPPED, 0);
  endtask

  // Memory tests requested while a frame is on the output link
  // The frame on the link must be sent whole with its own words, the status frames owed must follow,
  // and buffer frames that only wait are dropped by the run.
  localparam int BIST_BYTES_TO_GO = 100;

  // Request timing over a dwell report
  // A request is accepted only once the stop has made the state idle, which this design does
  // 127 bytes after the report's type byte at every lane count, and the report must then still
  // have more than 100 bytes to go. A report of 1 + 2H words leaves a window of only 37 bytes at
  // two lanes, so the update is aimed at the middle of the window for the lane count built. A
  // byte takes two clk cycles, so the middle in cycles is the sum of the edges in bytes.
  localparam int REPORT_BYTES = 4 + 4 * (1 + 2 * HYPS);
  localparam int REPORT_IDLE_BYTES = 127;
  localparam int BIST_REPORT_CYCLES = REPORT_IDLE_BYTES + REPORT_BYTES - BIST_BYTES_TO_GO;

  task automatic memory_tests_over_frames();
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(50);
    bist_over_report();
    bist_over_symbol_frame();
    bist_after_status_frame();
  endtask

  // Update-DR of BIST_CONTROL with bit 0 set, returning at the update
  // The instruction is loaded before, so that the update comes at a known time.
  task automatic update_bist_control();
    bit [31:0] unused;
    tap_shift_dr(32'h1, 2, unused);
  endtask

  // The run is accepted while the frame on the link has more than this many bytes to go
  task automatic expect_frame_on_link(bit [7:0] frame_type, int bytes_left, string when);
    if (!(frame_in_progress && frame_bytes.size() > 0 && frame_bytes[0] == frame_type &&
          frame_length - frame_bytes.size() > bytes_left))
      mismatch($sformatf("bench: no frame %02h with %0d bytes to go on the link %s", frame_type, bytes_left, when));
  endtask

  // Status frames that wait for the frame on the link start after the run was accepted
  function automatic void loosen_bist_words();
    foreach (model.statuses[i]) model.statuses[i].mask[7] = 0;
  endfunction

  task automatic finish_memory_test();
    void'(model.bist_request(0));
    loosen_bist_words();
    wait_bist(0);
    wait_outputs(20);
    link_idle(20);
  endtask

  // A dwell report on the link, with the state idle from a stop read at the end of the dwell-end pause
  task automatic bist_over_report();
    realtime type_byte;
    int reports;
    configure(20, 16, 1, 12, NO_ACCEPT, NO_REJECT);
    write_register(REG_REPORT, 1);
    start_acquisition();
    reports = reports_seen;
    pause_after_dwell = 0;
    send_dwells(1);
    pause_after_dwell = 1;
    push_word({1'b1, HEADER_WRITE, 4'd1, 8'd0, REG_CONTROL});
    push_word(32'h2);
    link_flush();
    tap_instruction(IR_BIST_CONTROL);
    wait (frame_in_progress && frame_bytes.size() > 0 && frame_bytes[0] == FRAME_DWELL);
    type_byte = frame_start_time;
    while ($realtime < type_byte + (BIST_REPORT_CYCLES - 125) * period_ns) @(negedge tck);
    update_bist_control();
    $display("%0t ns: BIST requested %0.0f cycles after the type byte of a dwell report, with %0d bytes to go",
             $realtime, ($realtime - type_byte) / period_ns, frame_length - frame_bytes.size());
    expect_frame_on_link(FRAME_DWELL, BIST_BYTES_TO_GO, "at the BIST request");
    finish_memory_test();
    if (reports_seen != reports + 1) mismatch($sformatf("%0d dwell reports around a BIST run, expected 1",
                                                        reports_seen - reports));
    request_status();
    wait_outputs(20);
  endtask

  // Lock with frames of 1,020 symbols, after a memory test
  task automatic lock_for_long_frames();
    seeds_around_true_rate();
    seed_rate[0] = TRUE_RATE;
    write_seeds();
    configure(16, 4, 1, 0, 12, NO_REJECT);
    write_register(REG_VERIFY_DWELLS, 1);
    write_register(REG_REPORT, 0);
    write_register(REG_TRACK, TRACKING_SETTING);
    write_register(REG_FRAME, 1020);
    noise_percent = 0;
    quick_lock();
    cyclic_values = 1;
    send_symbols(TRACKING_SETTING[23:16], 8);
    cyclic_values = 0;
  endtask

  // A full frame on the link and a partial frame waiting, with the status frame of the stop owed
  task automatic bist_over_symbol_frame();
    int frames;
    int seen;
    lock_for_long_frames();
    frames = model.frames_made;
    for (int i = 0; i < 1100 && model.frames_made == frames; i++) send_symbols(1, 8);
    send_symbols(4, 8);
    wait (frame_in_progress && frame_bytes.size() > 0 && frame_bytes[0] == FRAME_SYMBOLS);
    seen = symbol_frames_seen;
    write_register(REG_CONTROL, 32'h2);
    tap_instruction(IR_BIST_CONTROL);
    update_bist_control();
    $display("%0t ns: BIST requested with %0d bytes of a symbol frame to go", $realtime,
             frame_length - frame_bytes.size());
    expect_frame_on_link(FRAME_SYMBOLS, BIST_BYTES_TO_GO, "at the BIST request");
    finish_memory_test();
    if (symbol_frames_seen != seen + 1)
      mismatch($sformatf("%0d symbol frames after a BIST request during a frame, expected the frame alone",
                         symbol_frames_seen - seen));

    // The drop of the waiting frame may set frame_dropped
    request_status();
    model.statuses[model.statuses.size() - 1].mask[0] &= ~(32'h1 << ST_FRAME_DROPPED);
    wait_outputs(20);
    write_register(REG_CONTROL, 32'h8);
  endtask

  // The host sequence of the integration notes: stop, the idle status frame, then the request,
  // which meets the partial frame that follows the status frame
  task automatic bist_after_status_frame();
    int fill;
    int statuses;
    int seen;
    lock_for_long_frames();
    send_symbols(600, 8);
    fill = model.frame_fill;
    statuses = status_seen;
    seen = symbol_frames_seen;
    write_register(REG_CONTROL, 32'h2);
    wait (status_seen > statuses);
    tap_reset();
    tap_instruction(IR_BIST_CONTROL);
    update_bist_control();
    $display("%0t ns: BIST requested after the idle status frame with %0d bytes of a symbol frame to go",
             $realtime, frame_length - frame_bytes.size());
    expect_frame_on_link(FRAME_SYMBOLS, BIST_BYTES_TO_GO, "after the idle status frame");
    finish_memory_test();
    if (symbol_frames_seen != seen + 1 || symbol_frame_counts[symbol_frame_counts.size() - 1] != fill)
      mismatch($sformatf("%0d symbol frames after the idle status frame, expected one of %0d symbols",
                         symbol_frames_seen - seen, fill));
    request_status();
    wait_outputs(20);
    noise_percent = 50;
  endtask

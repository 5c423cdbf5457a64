// Demodulator testbench runs

  localparam int NO_REJECT = 32'hFF_0000;
  localparam int NO_ACCEPT = 32'h7F_FFFF;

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
    write_register(REG_CONTROL, 32'h2);
    if (probes_wanted) wait_clock_enables(0, 200, "after a stop");
    write_register(REG_CONTROL, 32'h1);
    if (probes_wanted) begin
      wait_clock_enables(1, 200, "after a start");
      $display("%0t ns: partition clocks run again", $realtime);
    end

    // Lose lock through empty periods that span the symbol boundary
    write_register(REG_CONTROL, 32'h2);
    wait_outputs(20);
    lose_lock_across_boundary();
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

  task automatic test_overflow();
    int breaks;
    seeds_around_true_rate();
    write_seeds();
    configure(48, 16, 1, 0, NO_ACCEPT, 32'h80_0000);
    write_register(REG_CONTROL, 32'h1);

    // Fill the FIFO while the partitions score
    send_paced_dwell(1);
    overflow_burst(24'h00_1234, 60, 1);
    if (model.dropped_events != 60 || model.dropped_packets != 1)
      mismatch($sformatf("bench: model dropped %0d events and %0d packets", model.dropped_events, model.dropped_packets));
    wait_outputs(200);

    // The next event carries the gap
    send_paced_dwell(0);
    send_paced_dwell(0);
    wait_pause();
    request_status();
    wait_outputs(50);
    expect_status_field("dropped events", 1, 31, 16, 60);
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
  endtask

  // Acquisition decisions, lock, loss of lock, second lock, exhaustion
  // Noise is off while acquiring, so every pulse of a dwell falls in one bin for the true rate.
  // Hypotheses 9 and 20 then score 48 - k0 and tie, and 5 drifts by about four bins over a dwell,
  // so it accepts with a lower LLR. Far seeds score at most about 12 and reject by the third dwell.
  // Replacement seeds drift by about nine bins a dwell, so they neither accept nor reject before
  // the lock, and the seeds are never exhausted there.
  task automatic test_decisions();
    int moved_seeds[4] = '{5, 9, 20, 55};
    seeds_around_true_rate();
    seed_rate[9] = TRUE_RATE;
    seed_rate[20] = TRUE_RATE;
    seed_rate[5] = TRUE_RATE + 32'd150;
    for (int s = 64; s < 128; s++) seed_rate[s] = TRUE_RATE + 32'(290 + s % 20);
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

    // Seeds for the next acquisition, written while tracking: the true rate moves to partition 3,
    // and partition 1 then beats partition 0 with the smaller drift
    seed_rate[5] = TRUE_RATE + 32'd170;
    seed_rate[9] = TRUE_RATE + 32'd300000;
    seed_rate[20] = TRUE_RATE + 32'd150;
    seed_rate[55] = TRUE_RATE;
    foreach (moved_seeds[i]) write_register(16'(2 * moved_seeds[i]), seed_rate[moved_seeds[i]]);

    // Lose lock and acquire again, without noise
    noise_percent = 0;
    lose_lock_by_gap();
    acquire_until_lock(15);
    if (model.locks != 2) mismatch("bench: no second lock");
    if (model.candidate != 55) mismatch($sformatf("bench: hypothesis %0d locked, not 55", model.candidate));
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
  endtask

  // Scorer parameters written while the partitions are stopped
  task automatic test_parameters();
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

    // So does a verification count
    for (int dwell = 0; dwell < 8 && model.arb_state == ARB_ACQUIRING; dwell++) send_dwells(1);
    if (model.arb_state != ARB_VERIFYING) mismatch("bench: no candidate to verify");
    write_in_dwell(REG_VERIFY_DWELLS, 4);
    send_dwells(1);
    if (model.arb_state != ARB_TRACKING) mismatch("bench: the verification count changed in mid-dwell");
    wait_pause();
    send_symbols(8, 8);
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

    // The LLR saturates at the most negative value, which is also the reject threshold
    write_register(REG_K0, 32'hFF_FFFF);
    send_dwells(4);
    if (model.exhaustions == 0) mismatch("bench: the LLR did not reach the reject threshold");
    wait_pause();
    wait_outputs(50);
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
    if (srams != 20) mismatch($sformatf("bench: %0d SRAM models with faults found", srams));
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

  // Each reset alone in mid-traffic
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
    dwell_offset = 0;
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
    send_symbols(40, 8);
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

    // Status request during a symbol frame. Frames of 64 symbols last about 140 cycles, long
    // enough for a request sent at the frame's first byte to meet it. No event follows the request
    // until the status frame is out, so its tracking fields are those at the request.
    write_register(REG_FRAME, 64);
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
  endtask

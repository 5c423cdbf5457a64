// Demodulator reference model

package ppmd_model;

  import ppmd_pkg::*;

  localparam int ARB_IDLE = 0;
  localparam int ARB_ACQUIRING = 1;
  localparam int ARB_VERIFYING = 2;
  localparam int ARB_TRACKING = 3;

  localparam logic [31:0] TIME_BREAK_WORD = 32'h9000_0000;

  // Sticky status bits
  localparam int ST_PACKET_DROPPED = 0;
  localparam int ST_EVENTS_DROPPED = 1;
  localparam int ST_START_REFUSED = 2;
  localparam int ST_EXHAUSTED = 3;
  localparam int ST_REPORT_DROPPED = 4;
  localparam int ST_FRAME_DROPPED = 5;
  localparam int ST_LOST_LOCK = 6;
  localparam int ST_TIME_BREAK = 7;

  typedef struct {
    int unsigned number;
    int state_before;
    int state_after;
    bit corrupt;
    bit [31:0] words[2 * HYPS];
    realtime closed;
  } dwell_report_t;

  typedef struct {
    bit [31:0] words[8];
    bit [31:0] mask[8];
    string cause;
    int unsigned dwell_number;
  } status_t;

  class ppmd_ref;

    // Registers
    bit [31:0] seed_table[256];
    bit seeds_invalid;
    int unsigned dwell_events;
    int unsigned verify_dwells;
    int unsigned active_dwell_events;
    int unsigned active_verify_dwells;
    bit [4:0] window_reg;
    bit [7:0] k1_reg;
    bit [23:0] k0_reg;
    bit [23:0] accept_reg;
    bit [23:0] reject_reg;
    bit [12:0] symbol_reg;
    bit [31:0] tracking_reg;
    bit [9:0] frame_reg;
    bit report_reg;

    // Scorer parameters as held in the partitions
    int part_window;
    longint part_k1;
    longint part_k0;
    longint part_accept;
    longint part_reject;

    // Hypotheses
    bit [31:0] phase[HYPS];
    bit [31:0] rate[HYPS];
    bit [31:0] step[HYPS];
    int llr[HYPS];
    int unsigned hist[HYPS][BINS];
    int score_state[HYPS];
    int peak_bin[HYPS];
    int unsigned peak_sum[HYPS];
    int next_seed;

    // Arbiter
    int arb_state;
    int candidate;
    int verify_count;

    // Spine head
    int unsigned dwell_count;
    int unsigned closed_dwell_events;
    bit dwell_corrupt;
    int unsigned dwell_number;

    // Status counters and sticky bits
    int unsigned dropped_events;
    int unsigned dropped_packets;
    int unsigned time_breaks;
    int unsigned link_errors;
    int unsigned losses;
    bit [7:0] sticky;
    bit bist_done;
    bit bist_fail;
    bit bist_refused;

    // Link framing and the event FIFO
    bit framing_lost;
    int packet_left;
    bit packet_keep;
    bit [31:0] packet_words[$];
    bit [31:0] fifo[$];
    bit hold;
    bit hold_at_dwell_end;
    bit gap_pending;
    longint gap;

    // Tracking loop
    bit [31:0] track_phase;
    bit [31:0] track_rate;
    bit [31:0] track_centre;
    int track_window;
    bit signed [31:0] track_error;
    longint slot;
    int sync_count[32];
    bit boundary_known;
    bit tracked_since_reset;
    int boundary;
    longint first_symbol_slot;
    longint empty_from;
    int symbol_slot_count[64][16];
    longint symbols_decided;
    longint next_symbol;
    int frame_fill;
    int unsigned frames_made;
    int unsigned optional_frames;
    bit [7:0] symbol_log[$];
    int symbol_episode[$];
    bit symbol_closes[$];

    // Symbol setting and sync symbols taken at the last lock
    bit [12:0] lock_symbol;
    bit [7:0] lock_sync;

    // Expected output
    dwell_report_t reports[$];
    status_t statuses[$];

    // Scenario counters for the bench
    int accepts_in_dwell_max;
    int multi_accept_dwells;
    int ties_to_lower_index;
    int wins_over_lower_index;
    int candidates_chosen;
    int verify_failures;
    int locks;
    int replacements;
    int exhaustions;
    int corrupt_dwells;
    int total_dwells;
    int same_bin_events;
    int erasures;
    int last_candidate;
    bit verbose;
    bit verbose_tracking;
    bit link_errors_loose;

    function new();
      core_reset();
      verbose = 0;
    endfunction

    // Reset the whole core domain
    function void core_reset();
      foreach (seed_table[i]) seed_table[i] = 0;
      seeds_invalid = 1;
      dwell_events = 1024;
      verify_dwells = 2;
      active_dwell_events = 1024;
      active_verify_dwells = 2;
      window_reg = 8;
      k1_reg = 1;
      k0_reg = 0;
      accept_reg = 24'h7FFFFF;
      reject_reg = 24'h800000;
      symbol_reg = {5'd4, 3'd0, 5'd16};
      tracking_reg = 32'h1040_0C04;
      frame_reg = 256;
      take_lock_settings();
      report_reg = 1;
      copy_scorer_parameters();
      foreach (phase[h]) begin
        phase[h] = 0;
        rate[h] = 0;
        step[h] = 0;
        llr[h] = 0;
        score_state[h] = 0;
        peak_bin[h] = 0;
        peak_sum[h] = 0;
        foreach (hist[h][b]) hist[h][b] = 0;
      end
      next_seed = HYPS;
      arb_state = ARB_IDLE;
      candidate = 0;
      verify_count = 0;
      dwell_count = 0;
      dwell_corrupt = 0;
      dwell_number = 0;
      dropped_events = 0;
      dropped_packets = 0;
      time_breaks = 0;
      link_errors = 0;
      losses = 0;
      sticky = 0;
      bist_done = 0;
      bist_fail = 0;
      bist_refused = 0;
      framing_lost = 1;
      packet_left = 0;
      packet_keep = 0;
      packet_words.delete();
      fifo.delete();
      hold = 0;
      hold_at_dwell_end = 0;
      gap_pending = 0;
      gap = 0;
      track_phase = 0;
      track_rate = 0;
      track_centre = 0;
      track_window = 0;
      track_error = 0;
      boundary_known = 0;
      boundary = 0;
      symbols_decided = 0;
      tracked_since_reset = 0;
      frame_fill = 0;
      reports.delete();
      statuses.delete();
    endfunction

    // Effective register values
    function int effective_window(bit [4:0] value);
      if (value == 0) return 1;
      if (value > 16) return 16;
      return value;
    endfunction

    function int unsigned effective_dwell_events();
      return (active_dwell_events == 0) ? 1 : active_dwell_events;
    endfunction

    function int unsigned effective_verify_dwells();
      return (active_verify_dwells == 0) ? 1 : active_verify_dwells;
    endfunction

    // Take the dwell length and verification count at a dwell's first event
    function void begin_dwell();
      active_dwell_events = dwell_events;
      active_verify_dwells = verify_dwells;
    endfunction

    function longint signed24(bit [23:0] value);
      return longint'(signed'(value));
    endfunction

    function void copy_scorer_parameters();
      part_window = effective_window(window_reg);
      part_k1 = k1_reg;
      part_k0 = k0_reg;
      part_accept = signed24(accept_reg);
      part_reject = signed24(reject_reg);
    endfunction

    function int slots_data();
      return lock_symbol[4:0];
    endfunction

    function int slots_guard();
      return lock_symbol[12:8];
    endfunction

    function int symbol_period();
      return slots_data() + slots_guard();
    endfunction

    // Link receiver
    // Called for every word that the receiver takes in. after_gap marks a word sync.
    function void link_word(bit [31:0] word, bit after_gap);
      if (after_gap) begin
        if (packet_left > 0) cut_packet();
        framing_lost = 0;
      end
      if (framing_lost) return;
      if (packet_left > 0) begin
        if (packet_keep) packet_words.push_back(word);
        packet_left--;
        if (packet_left == 0 && packet_keep) begin
          foreach (packet_words[i]) fifo.push_back(packet_words[i]);
          packet_words.delete();
          drain();
        end
        return;
      end
      if (word[31]) begin
        if (word[30:28] != HEADER_WRITE || word[27:24] == 0) begin
          count_dropped_packet();
          framing_lost = 1;
          return;
        end
        packet_left = word[27:24];
        if (FIFO_DEPTH - fifo.size() >= packet_left + 1) begin
          packet_keep = 1;
          packet_words.delete();
          packet_words.push_back(word);
        end else begin
          packet_keep = 0;
          count_dropped_packet();
        end
        return;
      end
      store_event(word);
    endfunction

    function void count_link_error();
      if (link_errors < 16'hFFFF) link_errors++;
    endfunction

    function void count_dropped_packet();
      if (dropped_packets < 16'hFFFF) dropped_packets++;
      sticky[ST_PACKET_DROPPED] = 1;
    endfunction

    function void cut_packet();
      if (packet_keep) count_dropped_packet();
      packet_words.delete();
      packet_left = 0;
      packet_keep = 0;
    endfunction

    function int fifo_used();
      return fifo.size() + packet_words.size();
    endfunction

    function void store_event(bit [31:0] word);
      longint total;
      bit [31:0] stored;
      if (fifo_used() >= FIFO_DEPTH - FIFO_CONFIG_RESERVE) begin
        if (verbose) $display("model: %0t ns: event dropped with %0d entries in use", $realtime, fifo_used());
        if (dropped_events < 16'hFFFF) dropped_events++;
        sticky[ST_EVENTS_DROPPED] = 1;
        gap += word[23:0];
        gap_pending = 1;
        return;
      end
      stored = word;
      stored[24 + FLAG_GAP] = 0;
      if (gap_pending) begin
        total = gap + word[23:0];
        gap = 0;
        gap_pending = 0;
        if (total > 64'hFF_FFFF) begin
          store_time_break();
          return;
        end
        stored[23:0] = total[23:0];
        stored[24 + FLAG_GAP] = 1;
      end
      fifo.push_back(stored);
      drain();
    endfunction

    function void store_time_break();
      fifo.push_back(TIME_BREAK_WORD);
      if (time_breaks < 16'hFFFF) time_breaks++;
      sticky[ST_TIME_BREAK] = 1;
      drain();
    endfunction

    // Intake stop: link reset or memory BIST
    function void intake_stop();
      if (packet_left > 0) cut_packet();
      framing_lost = 1;
      store_time_break();
    endfunction

    function void release_hold();
      hold = 0;
      drain();
    endfunction

    // Spine head
    function void drain();
      while (!hold && fifo.size() > 0) begin
        bit [31:0] word;
        word = fifo.pop_front();
        if (word == TIME_BREAK_WORD) begin
          read_time_break();
        end else if (word[31]) begin
          int length;
          int unsigned address;
          length = word[27:24];
          address = word[15:0];
          for (int i = 0; i < length; i++) write_register(address + i, fifo.pop_front());
        end else begin
          read_event(word[23:0], word[30:24]);
        end
      end
    endfunction

    function void read_time_break();
      if (arb_state == ARB_ACQUIRING || arb_state == ARB_VERIFYING) dwell_corrupt = 1;
      else if (arb_state == ARB_TRACKING) lose_lock();
    endfunction

    function void write_register(int unsigned address, bit [31:0] data);
      if (address <= REG_SEED_LAST) begin
        seed_table[address] = data;
        seeds_invalid = 0;
        return;
      end
      case (address)
        REG_CONTROL: begin
          if (data[3]) sticky = 0;
          if (data[1]) stop();
          if (data[0]) start();
          if (data[2]) push_status("request");
        end
        REG_DWELL_EVENTS: dwell_events = data[15:0];
        REG_VERIFY_DWELLS: verify_dwells = data[3:0];
        REG_WINDOW: window_reg = data[4:0];
        REG_K1: k1_reg = data[7:0];
        REG_K0: k0_reg = data[23:0];
        REG_ACCEPT: accept_reg = data[23:0];
        REG_REJECT: reject_reg = data[23:0];
        REG_SYMBOL: symbol_reg = symbol_in_range(data);
        REG_TRACK: tracking_reg = data;
        REG_FRAME: frame_reg = data[9:0];
        REG_REPORT: report_reg = data[0];
        default: ;
      endcase
    endfunction

    // Arbiter state changes
    function void set_state(int next);
      if (next != arb_state) begin
        arb_state = next;
        push_status($sformatf("state %0d", next));
      end
    endfunction

    function void start();
      if (arb_state != ARB_IDLE) return;
      if (seeds_invalid) begin
        sticky[ST_START_REFUSED] = 1;
        return;
      end
      restart();
      set_state(ARB_ACQUIRING);
    endfunction

    function void restart();
      copy_scorer_parameters();
      for (int h = 0; h < HYPS; h++) load_seed(h, h);
      next_seed = HYPS;
      dwell_count = 0;
      dwell_corrupt = 0;
      candidate = 0;
      verify_count = 0;
    endfunction

    function void load_seed(int h, int s);
      rate[h] = seed_table[2 * s];
      step[h] = seed_table[2 * s + 1];
      phase[h] = 0;
      llr[h] = 0;
      foreach (hist[h][b]) hist[h][b] = 0;
    endfunction

    function void stop();
      if (arb_state == ARB_TRACKING) end_tracking();
      set_state(ARB_IDLE);
    endfunction

    // Folding
    function void read_event(bit [23:0] delta, bit [6:0] flags);
      case (arb_state)
        ARB_ACQUIRING, ARB_VERIFYING: fold_event(delta, flags);
        ARB_TRACKING: track_event(delta, flags);
        default: ;
      endcase
    endfunction

    function void fold_event(bit [23:0] delta, bit [6:0] flags);
      int bin[HYPS];
      for (int h = 0; h < HYPS; h++) begin
        phase[h] = phase[h] + 32'(longint'(delta) * longint'(rate[h]));
        bin[h] = phase[h][31:25];
        if (!flags[FLAG_VETO]) hist[h][bin[h]]++;
      end
      if (!flags[FLAG_VETO])
        for (int h = 0; h < HYPS; h += 2)
          if (bin[h] == bin[h + 1]) same_bin_events++;
      if (flags[FLAG_GAP]) dwell_corrupt = 1;
      if (dwell_count == 0) begin_dwell();
      dwell_count++;
      if (dwell_count >= effective_dwell_events()) dwell_end();
    endfunction

    // Scorer
    function void score_hypothesis(int h, bit corrupt);
      int unsigned best;
      int best_bin;
      longint updated;
      best = 0;
      best_bin = 0;
      for (int s = 0; s < BINS; s++) begin
        int unsigned sum;
        sum = 0;
        for (int j = 0; j < part_window; j++) sum += hist[h][(s + j) % BINS];
        if (sum > best || s == 0) begin
          best = sum;
          best_bin = s;
        end
      end
      peak_bin[h] = best_bin;
      peak_sum[h] = best;
      if (corrupt) begin
        score_state[h] = SCORE_SKIPPED;
      end else begin
        updated = longint'(llr[h]) + part_k1 * longint'(best) - part_k0;
        if (updated > 64'sd8388607) updated = 8388607;
        if (updated < -64'sd8388608) updated = -8388608;
        llr[h] = int'(updated);
        if (updated >= part_accept) score_state[h] = SCORE_ACCEPT;
        else if (updated <= part_reject) score_state[h] = SCORE_REJECT;
        else score_state[h] = SCORE_CONTINUE;
      end
      rate[h] = rate[h] + step[h];
      foreach (hist[h][b]) hist[h][b] = 0;
    endfunction

    function void dwell_end();
      dwell_report_t report;
      int state_before;
      int accepts;
      int best;
      bit corrupt;
      corrupt = dwell_corrupt;
      state_before = arb_state;
      if (dwell_number < 16'hFFFF) dwell_number++;
      total_dwells++;
      if (corrupt) corrupt_dwells++;
      for (int h = 0; h < HYPS; h++) score_hypothesis(h, corrupt);
      report.number = dwell_number;
      report.closed = $realtime;
      report.state_before = state_before;
      report.corrupt = corrupt;
      for (int h = 0; h < HYPS; h++) begin
        report.words[2 * h] = {2'(score_state[h]), 7'(peak_bin[h]), 7'd0, 16'(peak_sum[h])};
        report.words[2 * h + 1] = {8'd0, 24'(llr[h])};
      end

      // Count accepts
      accepts = 0;
      best = -1;
      for (int h = 0; h < HYPS; h++)
        if (score_state[h] == SCORE_ACCEPT) begin
          accepts++;
          if (best < 0 || llr[h] > llr[best]) best = h;
        end
      if (accepts > accepts_in_dwell_max) accepts_in_dwell_max = accepts;
      if (accepts > 1) multi_accept_dwells++;

      // Note which rule of the choice was needed
      for (int h = 0; h < HYPS; h++)
        if (!corrupt && arb_state == ARB_ACQUIRING && score_state[h] == SCORE_ACCEPT && h != best) begin
          if (h < best) wins_over_lower_index++;
          else if (llr[h] == llr[best]) ties_to_lower_index++;
        end

      // Decide
      if (!corrupt) begin
        if (arb_state == ARB_ACQUIRING) begin
          if (best >= 0) begin
            candidate = best;
            last_candidate = best;
            verify_count = 0;
            candidates_chosen++;
            set_state(ARB_VERIFYING);
          end
        end else if (arb_state == ARB_VERIFYING) begin
          if (score_state[candidate] == SCORE_ACCEPT) begin
            verify_count++;
          end else begin
            verify_failures++;
            set_state(ARB_ACQUIRING);
          end
        end
        if (arb_state == ARB_VERIFYING && verify_count >= effective_verify_dwells()) begin
          hand_over();
        end else begin
          for (int h = 0; h < HYPS; h++)
            if (score_state[h] == SCORE_REJECT && arb_state != ARB_IDLE) begin
              if (next_seed >= 128) begin
                sticky[ST_EXHAUSTED] = 1;
                exhaustions++;
                set_state(ARB_IDLE);
              end else begin
                load_seed(h, next_seed);
                next_seed++;
                replacements++;
              end
            end
        end
      end

      copy_scorer_parameters();
      closed_dwell_events = dwell_count;
      dwell_count = 0;
      dwell_corrupt = 0;
      if (hold_at_dwell_end) hold = 1;
      report.state_after = arb_state;
      if (report_reg) reports.push_back(report);
      if (verbose) print_dwell(report, accepts);
    endfunction

    function void print_dwell(dwell_report_t report, int accepts);
      int rejects;
      int best;
      rejects = 0;
      best = 0;
      for (int h = 0; h < HYPS; h++) begin
        if (score_state[h] == SCORE_REJECT) rejects++;
        if (llr[h] > llr[best]) best = h;
      end
      $display("model: dwell %0d corrupt %0d state %0d->%0d accepts %0d rejects %0d best %0d llr %0d peak %0d next seed %0d",
               report.number, report.corrupt, report.state_before, report.state_after, accepts, rejects,
               best, llr[best], peak_sum[best], next_seed);
      for (int h = 0; h < HYPS; h++)
        if (score_state[h] == SCORE_ACCEPT) $display("model:   hypothesis %0d accepts with %0d", h, llr[h]);
    endfunction

    // Hand-over to tracking
    function void hand_over();
      track_phase = phase[candidate];
      track_rate = rate[candidate];
      track_centre = (32'(peak_bin[candidate]) << 25) + (32'(part_window) << 24);
      track_window = part_window;

      // Slot 0 holds the phase handed over
      slot = 0;
      foreach (sync_count[i]) sync_count[i] = 0;
      boundary_known = 0;
      boundary = 0;
      empty_from = 0;
      foreach (symbol_slot_count[i, j]) symbol_slot_count[i][j] = 0;
      symbols_decided = 0;
      next_symbol = 0;
      frame_fill = 0;
      take_lock_settings();
      locks++;
      tracked_since_reset = 1;
      set_state(ARB_TRACKING);
    endfunction

    // Tracking loop
    function void track_event(bit [23:0] delta, bit [6:0] flags);
      longint unsigned product;
      longint unsigned sum;
      bit signed [31:0] error;
      longint magnitude;
      bit photon;
      int period;
      int kp;
      int ki;
      longint from_slot;
      bit [31:0] centred_phase;
      product = longint'(delta) * longint'(track_rate);

      // Count slots between boundaries half a slot from the pulse centre
      centred_phase = track_phase - track_centre + 32'h8000_0000;
      sum = longint'(centred_phase) + product;
      from_slot = slot;
      slot += longint'(sum >> 32);
      track_phase = 32'(longint'(track_phase) + product);
      error = track_phase - track_centre;
      track_error = error;
      magnitude = (error < 0) ? -longint'(error) : longint'(error);
      photon = !flags[FLAG_VETO] && magnitude < (longint'(track_window) << 24);
      period = symbol_period();
      kp = tracking_reg[4:0];
      ki = tracking_reg[12:8];

      if (verbose && (slot < 60 || verbose_tracking))
        $display("model: track delta %0d slot %0d phase %08h centre %08h error %0d photon %0d rate %08h", delta, slot,
                 track_phase, track_centre, error, photon, track_rate);
      if (!boundary_known && slot >= sync_symbols() * period) find_boundary();
      decide_symbols(loss_slot(from_slot, slot));
      if (arb_state != ARB_TRACKING) return;

      // The event that shows the empty periods is the last one of tracking
      if (periods_ended(slot) - empty_from >= loss_symbols()) begin
        lose_lock();
        return;
      end

      if (photon) begin
        empty_from = periods_ended(slot) + (in_partial_period(slot) ? 0 : 1);
        if (!boundary_known) begin
          if (slot < sync_symbols() * period) sync_count[slot % period]++;
        end else if (slot >= first_symbol_slot) begin
          longint index;
          int offset;
          index = (slot - first_symbol_slot) / period;
          offset = (slot - first_symbol_slot) % period;
          if (offset < slots_data() && index >= next_symbol && index < next_symbol + 64)
            symbol_slot_count[index % 64][offset]++;
        end
        track_phase = track_phase - 32'(error >>> kp);
        track_rate = track_rate - 32'(error >>> ki);
      end
    endfunction

    // Whole symbol periods ended by a slot, counted from the hand-over with the sync periods
    // included. The slots between the last sync period and the first symbol are not a period.
    function longint periods_ended(longint at_slot);
      longint sync_slots;
      sync_slots = sync_symbols() * symbol_period();
      if (!boundary_known || at_slot < sync_slots) return at_slot / symbol_period();
      if (at_slot < first_symbol_slot) return sync_symbols();
      return sync_symbols() + (at_slot - first_symbol_slot) / symbol_period();
    endfunction

    // Slot in which an event's advance completes the loss count, or the event's own slot
    // The lock ends with the period that completes the count, so no later period of the same
    // advance gives a symbol. A count already complete before the advance, after a lower loss
    // setting, ends the lock at the event's slot.
    function longint loss_slot(longint from_slot, longint at_slot);
      if (periods_ended(from_slot) - empty_from >= loss_symbols()) return at_slot;
      for (longint s = from_slot + 1; s < at_slot; s++)
        if (periods_ended(s) - empty_from >= loss_symbols()) return s;
      return at_slot;
    endfunction

    function bit in_partial_period(longint at_slot);
      return boundary_known && at_slot >= sync_symbols() * symbol_period() &&
             at_slot < first_symbol_slot;
    endfunction

    function void find_boundary();
      int period;
      int guard;
      int best;
      int best_start;
      period = symbol_period();
      guard = slots_guard();
      best = -1;
      best_start = 0;
      for (int s = 0; s < period; s++) begin
        int sum;
        sum = 0;
        for (int j = 0; j < guard; j++) sum += sync_count[(s + j) % period];
        if (best < 0 || sum < best) begin
          best = sum;
          best_start = s;
        end
      end
      boundary = (best_start + guard) % period;
      boundary_known = 1;
      first_symbol_slot = sync_symbols() * period;
      while (first_symbol_slot % period != boundary) first_symbol_slot++;
      if (verbose) $display("model: symbol boundary %0d, first symbol slot %0d", boundary, first_symbol_slot);
    endfunction

    // Settings outside their ranges
    // Each field of the symbol setting is taken into its range on its own when it is written.
    function bit [12:0] symbol_in_range(bit [31:0] data);
      bit [4:0] data_slots;
      bit [4:0] guard_slots;
      data_slots = data[4:0];
      guard_slots = data[12:8];
      if (data_slots < 2) data_slots = 2;
      if (data_slots > 16) data_slots = 16;
      if (guard_slots == 0) guard_slots = 1;
      if (guard_slots > 15) guard_slots = 15;
      return {guard_slots, 3'd0, data_slots};
    endfunction

    // M, G and the sync symbols are taken at each lock, the loss symbols as they stand
    function void take_lock_settings();
      lock_symbol = symbol_reg;
      lock_sync = tracking_reg[23:16];
    endfunction

    function longint sync_symbols();
      return (lock_sync == 0) ? 1 : lock_sync;
    endfunction

    function longint loss_symbols();
      return (tracking_reg[31:24] == 0) ? 1 : tracking_reg[31:24];
    endfunction

    // Decide every symbol whose data slots are over
    function void decide_symbols(longint at_slot);
      int period;
      period = symbol_period();
      if (!boundary_known && at_slot >= sync_symbols() * period) find_boundary();
      if (!boundary_known) return;
      while (at_slot >= first_symbol_slot + next_symbol * period + slots_data()) begin
        int counts[16];
        int best;
        bit [7:0] value;
        foreach (counts[i]) begin
          counts[i] = symbol_slot_count[next_symbol % 64][i];
          symbol_slot_count[next_symbol % 64][i] = 0;
        end
        best = 0;
        for (int i = 1; i < slots_data(); i++)
          if (counts[i] > counts[best]) best = i;
        value = (counts[best] == 0) ? 8'h80 : 8'(best);
        if (counts[best] == 0) erasures++;
        emit_symbol(value);
        next_symbol++;
      end
    endfunction

    function int unsigned effective_frame();
      int unsigned value;
      value = frame_reg;
      if (value < 4) value = 4;
      if (value > 1020) value = 1020;
      return value & ~3;
    endfunction

    // Symbols are logged per lock, each frame's last one marked, so that the bench can match frames
    function void emit_symbol(bit [7:0] value);
      symbols_decided++;
      symbol_log.push_back(value);
      symbol_episode.push_back(locks);
      symbol_closes.push_back(0);
      frame_fill++;
      if (frame_fill >= effective_frame()) begin
        symbol_closes[symbol_closes.size() - 1] = 1;
        frames_made++;
        frame_fill = 0;
      end
    endfunction

    // A frame that the last decided symbol completed may be cut short
    function void end_tracking();
      if (frame_fill == 0 && symbols_decided > 0) optional_frames++;
    endfunction

    function void lose_lock();
      if (verbose)
        $display("model: %0t ns: lock lost at slot %0d, %0d periods ended, empty from period %0d", $realtime, slot,
                 periods_ended(slot), empty_from);
      end_tracking();
      if (losses < 16'hFFFF) losses++;
      sticky[ST_LOST_LOCK] = 1;
      restart();
      set_state(ARB_ACQUIRING);
    endfunction

    // Memory BIST over JTAG
    function bit bist_request(bit inject, bit faulty_cell = 0);
      if (arb_state != ARB_IDLE) begin
        bist_refused = 1;
        return 0;
      end
      bist_done = 1;
      bist_fail = inject | faulty_cell;
      bist_refused = 0;
      seeds_invalid = 1;
      fifo.delete();
      intake_stop();
      return 1;
    endfunction

    function bit [4:0] bist_status(bit busy);
      return {seeds_invalid, bist_refused, busy, bist_fail, bist_done};
    endfunction

    // Status frame
    function void push_status(string cause);
      status_t status;
      status.cause = cause;
      status.dwell_number = dwell_number;
      status.words[0] = {2'(arb_state), 6'd0, 8'(candidate), 8'(verify_count), sticky};
      status.words[1] = {16'(dropped_events), 16'(dropped_packets)};
      status.words[2] = {16'(time_breaks), 16'(link_errors)};
      status.words[3] = {16'(dwell_number), 16'(losses)};
      status.words[4] = track_phase;
      status.words[5] = track_rate;
      status.words[6] = {19'd0, 5'(boundary), 8'(symbols_decided)};
      status.words[7] = {27'd0, bist_status(0)};

      // Compare what the specification fixes at the request
      status.mask[0] = 32'hC000_00FF & ~(32'h1 << ST_TIME_BREAK);
      if (arb_state == ARB_VERIFYING || arb_state == ARB_TRACKING) status.mask[0] |= 32'h00FF_0000;
      if (arb_state == ARB_VERIFYING) status.mask[0] |= 32'h0000_FF00;
      status.mask[1] = 32'hFFFF_FFFF;
      status.mask[2] = link_errors_loose ? 32'h0 : 32'h0000_FFFF;
      // The dwell number can grow between the request and the frame, so the bench checks it as a range
      status.mask[3] = 32'h0000_FFFF;
      status.mask[4] = 0;
      status.mask[5] = 0;
      status.mask[6] = 0;
      if (cause == "request" && arb_state == ARB_TRACKING) begin
        status.mask[4] = 32'hFFFF_FFFF;
        status.mask[5] = 32'hFFFF_FFFF;
        if (boundary_known) status.mask[6] = 32'h0000_1F00;
      end
      // Until the first lock after reset, the boundary and the symbol count hold their reset values
      if (!tracked_since_reset) status.mask[6] = 32'h0000_1FFF;
      status.mask[7] = 32'h1F;
      statuses.push_back(status);
      if (verbose) $display("model: %0t ns: status queued (%s)", $realtime, cause);
    endfunction

  endclass

endpackage

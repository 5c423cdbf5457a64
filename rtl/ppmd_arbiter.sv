// Lock arbiter

module ppmd_arbiter
  import ppmd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Commands and settings
  input  logic                   command_start,
  input  logic                   command_stop,
  input  logic                   command_status,
  input  logic                   command_clear,
  input  logic                   seeds_invalid,
  input  logic [7:0]             next_seed,
  input  logic [3:0]             verify_dwells,
  input  logic                   report_enable,

  // Spine head
  input  logic                   time_break,
  input  logic                   dwell_end,
  input  logic                   dwell_corrupt,
  input  logic [15:0]            dwell_number,
  output logic [1:0]             state,
  output logic                   restart_request,
  output logic                   dwell_decided,
  output logic                   replace,
  output logic [HYPS-1:0]        replace_mask,

  // Score results from the spine branches
  input  logic                   result_valid [PARTITIONS],
  input  logic [1:0]             result_beat [PARTITIONS],
  input  logic [HYP_INDEX_W-1:0] result_hyp [PARTITIONS],
  input  logic [1:0]             result_state [PARTITIONS],
  input  logic [BIN_W-1:0]       result_peak_bin [PARTITIONS],
  input  logic [15:0]            result_peak_sum [PARTITIONS],
  input  logic [23:0]            result_llr [PARTITIONS],
  input  logic [31:0]            result_data [PARTITIONS],

  // Tracking loop
  output logic                   tracking_load,
  output logic [31:0]            load_phase,
  output logic [31:0]            load_rate,
  output logic [BIN_W-1:0]       load_peak_bin,
  output logic                   tracking_stop,
  input  logic                   loss_of_lock,
  input  logic [31:0]            tracking_phase,
  input  logic [31:0]            tracking_rate,
  input  logic [4:0]             boundary,
  input  logic [7:0]             symbols_decided,

  // Dwell report into a symbol buffer
  output logic                   report_claim,
  input  logic                   report_granted,
  output logic                   report_write,
  output logic [7:0]             report_address,
  output logic [31:0]            report_data,
  output logic                   report_commit,
  output logic                   report_cancel,

  // Status
  input  logic [15:0]            dropped_events,
  input  logic [15:0]            dropped_packets,
  input  logic [15:0]            time_breaks,
  input  logic [15:0]            link_errors,
  input  logic                   packet_dropped,
  input  logic                   events_dropped,
  input  logic                   report_dropped,
  input  logic                   frame_dropped,
  input  logic                   time_break_seen,
  input  logic [4:0]             bist_status,
  output logic                   status_request,
  output logic                   state_change,
  output logic [31:0]            status_words [8]
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ACQUIRE = 2'd1;
  localparam logic [1:0] STATE_VERIFY = 2'd2;
  localparam logic [1:0] STATE_TRACK = 2'd3;
  localparam int RECORD_W = LOCAL_INDEX_W + 2 + BIN_W + 16 + 24;
  localparam int QUEUE_DEPTH = 2;

  // State and verification
  logic [1:0]  state_next;
  logic [HYP_W-1:0] candidate;
  logic [3:0]  verify_count;
  logic        start_refused;
  logic        exhausted;
  logic        lost_lock;
  logic [15:0] losses;
  logic        lock_lost;

  // Dwell results
  logic        collecting;
  logic [1:0]  dwell_state;
  logic        corrupt;
  logic [6:0]  results_count;
  logic [6:0]  reject_count;
  logic [2:0]  results_now;
  logic [2:0]  rejects_now;

  // Best accepting hypothesis (or the candidate) of each partition
  logic        best_valid [PARTITIONS];
  logic [HYP_W-1:0] best_hyp [PARTITIONS];
  logic [23:0] best_llr [PARTITIONS];
  logic [1:0]  best_state [PARTITIONS];
  logic [BIN_W-1:0] best_peak_bin [PARTITIONS];
  logic [31:0] best_phase [PARTITIONS];
  logic [31:0] best_rate [PARTITIONS];
  logic        takes_best [PARTITIONS];
  logic        results_open;
  logic        results_clk;
  logic        pair_clk;
  logic        load_clk;
  logic        report_clk;

  // Comparison pipeline
  logic [3:0]  compare_steps;
  logic        decide;
  logic [1:0]  pair_taken;
  logic [1:0]  pair_winner [2];
  logic        pair_valid [2];
  logic [23:0] pair_llr [2];
  logic [HYP_W-1:0] pair_hyp [2];
  logic        pair_takes [2];
  logic [1:0]  winner;
  logic        any_accept;
  logic [1:0]  candidate_partition;
  logic [8:0]  seeds_left;
  logic        out_of_seeds;
  logic        candidate_accepts;
  logic        verified;

  // Report queues and writer
  logic                report_wanted;
  logic                report_open;
  logic                report_broken;
  logic [RECORD_W-1:0] queue [PARTITIONS][QUEUE_DEPTH];
  logic [1:0]          queue_count [PARTITIONS];
  logic                queue_push [PARTITIONS];
  logic                queue_slot [PARTITIONS];
  logic                queue_pop [PARTITIONS];
  logic                queue_overflow;
  logic                queues_empty;
  logic                report_done;
  logic                writer_first;
  logic                writer_second;
  logic [1:0]          writer_partition;
  logic [1:0]          head_partition;
  logic [RECORD_W-1:0] head_record;
  logic [7:0]          head_address;
  logic                record_ready;
  logic [1:0]          record_partition;

  // Return true when result a beats result b
  function automatic logic beats(input logic a_valid, input logic [23:0] a_llr, input logic [HYP_W-1:0] a_hyp,
                                 input logic b_valid, input logic [23:0] b_llr, input logic [HYP_W-1:0] b_hyp);
    logic greater;
    greater = $signed(a_llr) > $signed(b_llr);
    return a_valid && (!b_valid || greater || (a_llr == b_llr && a_hyp < b_hyp));
  endfunction

  // Clock the results, masks and queues only in the cycles that can change
  // them. One gate serves 904 bits, which would otherwise take about 150
  // inferred gates, each clocked on every cycle. It opens in reset as well,
  // because the simulator clears a register only on an edge, and the reset
  // can start low without one.
  always_comb begin
    results_open = dwell_end || !rst_n;
    for (int p = 0; p < PARTITIONS; p++) begin
      results_open = results_open || result_valid[p] || queue_pop[p];
    end
  end

  ppmd_clock_gate u_results_gate (
    .clk(clk),
    .enable(results_open),
    .test_enable(scan_en),
    .gated_clk(results_clk)
  );

  // Track each partition's best result as the beats arrive
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic [LOCAL_INDEX_W-1:0] hyp_local;
    logic [HYP_W-1:0] hyp_global;

    assign hyp_local = result_hyp[p][LOCAL_INDEX_W-1:0];
    assign hyp_global = HYP_W'(p * HYPS_PER_PARTITION) + HYP_W'(hyp_local);
    assign takes_best[p] = result_valid[p] && result_beat[p] == BEAT_SCORE && collecting
                           && ((dwell_state == STATE_ACQUIRE && result_state[p] == SCORE_ACCEPT
                                && beats(1'b1, result_llr[p], hyp_global, best_valid[p], best_llr[p], best_hyp[p]))
                               || (dwell_state == STATE_VERIFY && hyp_global == candidate));

    always_ff @(posedge results_clk or negedge rst_n) begin
      if (!rst_n) begin
        best_valid[p] <= 1'b0;
        best_hyp[p] <= '0;
        best_llr[p] <= '0;
        best_state[p] <= '0;
        best_peak_bin[p] <= '0;
      end else if (dwell_end) begin
        best_valid[p] <= 1'b0;
      end else if (takes_best[p]) begin
        best_valid[p] <= 1'b1;
        best_hyp[p] <= hyp_global;
        best_llr[p] <= result_llr[p];
        best_state[p] <= result_state[p];
        best_peak_bin[p] <= result_peak_bin[p];
      end
    end

    always_ff @(posedge results_clk or negedge rst_n) begin
      if (!rst_n) begin
        best_phase[p] <= '0;
      end else if (result_valid[p] && result_beat[p] == BEAT_PHASE && best_valid[p] && hyp_local == LOCAL_INDEX_W'(hypothesis_local(best_hyp[p]))) begin
        best_phase[p] <= result_data[p];
      end
    end

    always_ff @(posedge results_clk or negedge rst_n) begin
      if (!rst_n) begin
        best_rate[p] <= '0;
      end else if (result_valid[p] && result_beat[p] == BEAT_RATE && best_valid[p] && hyp_local == LOCAL_INDEX_W'(hypothesis_local(best_hyp[p]))) begin
        best_rate[p] <= result_data[p];
      end
    end

    // Mark rejects for replacement
    for (genvar h = 0; h < HYPS_PER_PARTITION; h++) begin : g_hyp
      always_ff @(posedge results_clk or negedge rst_n) begin
        if (!rst_n) begin
          replace_mask[p * HYPS_PER_PARTITION + h] <= 1'b0;
        end else if (dwell_end) begin
          replace_mask[p * HYPS_PER_PARTITION + h] <= 1'b0;
        end else if (collecting && result_valid[p] && result_beat[p] == BEAT_SCORE && result_state[p] == SCORE_REJECT && hyp_local == LOCAL_INDEX_W'(h)) begin
          replace_mask[p * HYPS_PER_PARTITION + h] <= 1'b1;
        end
      end
    end

    // Queue report records
    assign queue_push[p] = report_wanted && result_valid[p] && result_beat[p] == BEAT_SCORE;

    assign queue_slot[p] = queue_count[p] == 2'd2 || (queue_count[p] == 2'd1 && !queue_pop[p]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_count[p] <= '0;
      end else if (dwell_end) begin
        queue_count[p] <= '0;
      end else if (queue_push[p] && !queue_pop[p] && queue_count[p] != 2'(QUEUE_DEPTH)) begin
        queue_count[p] <= queue_count[p] + 2'd1;
      end else if (queue_pop[p] && !queue_push[p]) begin
        queue_count[p] <= queue_count[p] - 2'd1;
      end
    end

    always_ff @(posedge results_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[p][0] <= '0;
      end else if (queue_push[p] && !queue_slot[p]) begin
        queue[p][0] <= {hyp_local, result_state[p], result_peak_bin[p], result_peak_sum[p], result_llr[p]};
      end else if (queue_pop[p]) begin
        queue[p][0] <= queue[p][1];
      end
    end

    always_ff @(posedge results_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[p][1] <= '0;
      end else if (queue_push[p] && queue_slot[p]) begin
        queue[p][1] <= {hyp_local, result_state[p], result_peak_bin[p], result_peak_sum[p], result_llr[p]};
      end
    end
  end

  // Count results and rejects of this cycle
  always_comb begin
    results_now = '0;
    rejects_now = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      results_now = results_now + 3'(result_valid[p] && result_beat[p] == BEAT_RATE);
      rejects_now = rejects_now + 3'(result_valid[p] && result_beat[p] == BEAT_SCORE && result_state[p] == SCORE_REJECT);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      dwell_state <= STATE_IDLE;
      corrupt <= 1'b0;
      results_count <= '0;
      reject_count <= '0;
    end else if (dwell_end) begin
      collecting <= state == STATE_ACQUIRE || state == STATE_VERIFY;
      dwell_state <= state;
      corrupt <= dwell_corrupt;
      results_count <= '0;
      reject_count <= '0;
    end else if (collecting) begin
      results_count <= results_count + 7'(results_now);
      reject_count <= reject_count + 7'(rejects_now);
      if (results_count == 7'(HYPS)) begin
        collecting <= 1'b0;
      end
    end
  end

  // Compare the partition bests, with a register after each compare and each choice
  assign pair_takes[0] = beats(best_valid[1], best_llr[1], best_hyp[1], best_valid[0], best_llr[0], best_hyp[0]);
  assign pair_takes[1] = beats(best_valid[3], best_llr[3], best_hyp[3], best_valid[2], best_llr[2], best_hyp[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_steps <= '0;
    end else begin
      compare_steps <= {compare_steps[2:0], collecting && results_count == 7'(HYPS)};
    end
  end

  assign decide = compare_steps[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_taken <= '0;
    end else if (compare_steps[0]) begin
      pair_taken <= {pair_takes[1], pair_takes[0]};
    end
  end

  // Clock the compare, hand-over and report data only when they load
  // Each group loads on every edge of its gated clock, and each gate opens
  // on exactly the group's load condition, so the group holds whenever that
  // condition is false. Each gate also opens in reset, because the simulator
  // clears a register only on an edge.
  ppmd_clock_gate u_pair_gate (
    .clk(clk),
    .enable(compare_steps[1] || !rst_n),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        pair_winner[i] <= '0;
        pair_valid[i] <= 1'b0;
        pair_llr[i] <= '0;
        pair_hyp[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        pair_winner[i] <= pair_taken[i] ? 2'(2 * i + 1) : 2'(2 * i);
        pair_valid[i] <= pair_taken[i] ? best_valid[2 * i + 1] : best_valid[2 * i];
        pair_llr[i] <= pair_taken[i] ? best_llr[2 * i + 1] : best_llr[2 * i];
        pair_hyp[i] <= pair_taken[i] ? best_hyp[2 * i + 1] : best_hyp[2 * i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner <= '0;
      any_accept <= 1'b0;
    end else if (compare_steps[2]) begin
      winner <= beats(pair_valid[1], pair_llr[1], pair_hyp[1], pair_valid[0], pair_llr[0], pair_hyp[0]) ? pair_winner[1] : pair_winner[0];
      any_accept <= pair_valid[0] || pair_valid[1];
    end
  end

  // Decide at the dwell end
  assign candidate_partition = hypothesis_partition(candidate);
  assign seeds_left = 9'(SEEDS) - 9'(next_seed);
  assign out_of_seeds = 9'(reject_count) > seeds_left;
  assign candidate_accepts = best_valid[candidate_partition] && best_state[candidate_partition] == SCORE_ACCEPT;
  assign verified = verify_count + 4'd1 >= verify_dwells;
  assign lock_lost = state == STATE_TRACK && (loss_of_lock || time_break);

  always_comb begin
    state_next = state;
    if (command_stop) begin
      state_next = STATE_IDLE;
    end else if (command_start && state == STATE_IDLE && !seeds_invalid) begin
      state_next = STATE_ACQUIRE;
    end else if (lock_lost) begin
      state_next = STATE_ACQUIRE;
    end else if (decide && !corrupt && dwell_state == state) begin
      if (state == STATE_VERIFY && candidate_accepts && verified) begin
        state_next = STATE_TRACK;
      end else if (out_of_seeds) begin
        state_next = STATE_IDLE;
      end else if (state == STATE_VERIFY && !candidate_accepts) begin
        state_next = STATE_ACQUIRE;
      end else if (state == STATE_ACQUIRE && any_accept) begin
        state_next = STATE_VERIFY;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      restart_request <= 1'b0;
      status_request <= 1'b0;
      state_change <= 1'b0;
    end else begin
      state <= state_next;
      restart_request <= state_next == STATE_ACQUIRE && (state == STATE_IDLE || state == STATE_TRACK);
      status_request <= command_status;
      state_change <= state_next != state;
    end
  end

  // Candidate and verification count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= '0;
      verify_count <= '0;
    end else if (state_next == STATE_ACQUIRE && state != STATE_ACQUIRE) begin
      verify_count <= '0;
    end else if (decide && !corrupt && state == STATE_ACQUIRE && state_next == STATE_VERIFY) begin
      candidate <= best_hyp[winner];
      verify_count <= '0;
    end else if (decide && !corrupt && state == STATE_VERIFY && candidate_accepts && !command_stop) begin
      verify_count <= verify_count + 4'd1;
    end
  end

  // Tell the spine head, and hand over at lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_decided <= 1'b0;
      replace <= 1'b0;
      tracking_load <= 1'b0;
      tracking_stop <= 1'b0;
    end else begin
      dwell_decided <= decide;
      replace <= (state_next == STATE_ACQUIRE || state_next == STATE_VERIFY) && reject_count != 7'd0 && !corrupt;
      tracking_load <= decide && state == STATE_VERIFY && state_next == STATE_TRACK;
      tracking_stop <= state == STATE_TRACK && state_next != STATE_TRACK;
    end
  end

  ppmd_clock_gate u_load_gate (
    .clk(clk),
    .enable(decide || !rst_n),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_phase <= '0;
      load_rate <= '0;
      load_peak_bin <= '0;
    end else begin
      load_phase <= best_phase[candidate_partition];
      load_rate <= best_rate[candidate_partition];
      load_peak_bin <= best_peak_bin[candidate_partition];
    end
  end

  // Sticky bits and the loss counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_refused <= 1'b0;
      exhausted <= 1'b0;
      lost_lock <= 1'b0;
    end else if (command_clear) begin
      start_refused <= 1'b0;
      exhausted <= 1'b0;
      lost_lock <= 1'b0;
    end else begin
      start_refused <= start_refused || (command_start && !command_stop && state == STATE_IDLE && seeds_invalid);
      exhausted <= exhausted || (decide && !corrupt && state != STATE_IDLE && state_next == STATE_IDLE && !command_stop);
      lost_lock <= lost_lock || (lock_lost && !command_stop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      losses <= '0;
    end else if (lock_lost && !command_stop && losses != 16'hFFFF) begin
      losses <= losses + 16'd1;
    end
  end

  // Claim a buffer for the report at the dwell end; the grant comes back in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_claim <= 1'b0;
      report_wanted <= 1'b0;
      report_open <= 1'b0;
      report_broken <= 1'b0;
    end else if (dwell_end) begin
      report_claim <= report_enable && (state == STATE_ACQUIRE || state == STATE_VERIFY);
      report_wanted <= report_enable && (state == STATE_ACQUIRE || state == STATE_VERIFY);
      report_open <= 1'b0;
      report_broken <= 1'b0;
    end else begin
      report_claim <= 1'b0;
      if (report_claim) begin
        report_wanted <= report_granted;
        report_open <= report_granted;
      end
      if (report_done) begin
        report_wanted <= 1'b0;
        report_open <= 1'b0;
      end
      if (queue_overflow) begin
        report_broken <= 1'b1;
      end
    end
  end

  always_comb begin
    queue_overflow = 1'b0;
    queues_empty = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      queue_overflow = queue_overflow || (queue_push[p] && !queue_pop[p] && queue_count[p] == 2'(QUEUE_DEPTH));
      queues_empty = queues_empty && queue_count[p] == 2'd0;
    end
  end

  assign report_done = report_open && !report_claim && results_count == 7'(HYPS) && queues_empty && !writer_second;

  // Pick the first partition with a queued record
  always_comb begin
    record_ready = 1'b0;
    record_partition = '0;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (queue_count[p] != 2'd0) begin
        record_ready = 1'b1;
        record_partition = 2'(p);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      queue_pop[p] = writer_second && writer_partition == 2'(p);
    end
  end

  // Write two words for each record after word 0
  assign writer_first = report_open && !report_claim && !writer_second && record_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_second <= 1'b0;
      writer_partition <= '0;
    end else if (dwell_end) begin
      writer_second <= 1'b0;
    end else if (writer_second) begin
      writer_second <= 1'b0;
    end else if (writer_first) begin
      writer_second <= 1'b1;
      writer_partition <= record_partition;
    end
  end

  assign head_partition = writer_second ? writer_partition : record_partition;
  assign head_record = queue[head_partition][0];
  assign head_address = 8'(2 * (head_partition * HYPS_PER_PARTITION + head_record[RECORD_W-1 -: LOCAL_INDEX_W]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_write <= 1'b0;
      report_commit <= 1'b0;
      report_cancel <= 1'b0;
    end else begin
      report_write <= (report_claim && report_granted) || writer_first || writer_second;
      report_commit <= report_done && !report_broken;
      report_cancel <= report_done && report_broken;
    end
  end

  ppmd_clock_gate u_report_gate (
    .clk(clk),
    .enable((report_claim && report_granted) || writer_first || writer_second || !rst_n),
    .test_enable(scan_en),
    .gated_clk(report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_address <= '0;
      report_data <= '0;
    end else if (report_claim && report_granted) begin
      report_address <= 8'd0;
      report_data <= {dwell_number, 12'd0, dwell_state, 1'b0, corrupt};
    end else if (writer_second) begin
      report_address <= head_address + 8'd2;
      report_data <= {8'd0, head_record[23:0]};
    end else begin
      report_address <= head_address + 8'd1;
      report_data <= {head_record[RECORD_W-LOCAL_INDEX_W-1 -: 2], head_record[RECORD_W-LOCAL_INDEX_W-3 -: BIN_W], 7'd0, head_record[39:24]};
    end
  end

  // Status words
  assign status_words[0] = {state, 6'd0, 8'(candidate), 4'd0, verify_count,
                            time_break_seen, lost_lock, frame_dropped, report_dropped, exhausted, start_refused, events_dropped, packet_dropped};
  assign status_words[1] = {dropped_events, dropped_packets};
  assign status_words[2] = {time_breaks, link_errors};
  assign status_words[3] = {dwell_number, losses};
  assign status_words[4] = tracking_phase;
  assign status_words[5] = tracking_rate;
  assign status_words[6] = {19'd0, boundary, symbols_decided};
  assign status_words[7] = {27'd0, bist_status};

endmodule

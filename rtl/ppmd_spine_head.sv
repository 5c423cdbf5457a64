// Spine head

module ppmd_spine_head
  import ppmd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                sram_blocked,

  // Event FIFO head
  input  logic                head_valid,
  input  logic [31:0]         head_word,
  output logic                head_take,

  // Register writes
  output logic                reg_write,
  output logic [15:0]         reg_address,
  output logic [31:0]         reg_data,

  // Settings
  input  logic [15:0]         dwell_events,
  input  logic [3:0]          verify_dwells,
  input  logic [4:0]          window,
  input  logic [7:0]          k1,
  input  logic [23:0]         k0,
  input  logic [23:0]         accept,
  input  logic [23:0]         reject,

  // Arbiter
  input  logic [1:0]          state,
  input  logic                restart_request,
  input  logic                dwell_decided,
  input  logic                replace,
  input  logic                status_pending,
  output logic                dwell_end,
  output logic                dwell_corrupt,
  output logic [15:0]         dwell_number,
  output logic [3:0]          dwell_verify,
  output logic                time_break,

  // Seed table
  output logic                seed_load,
  output logic                seed_replace,
  input  logic                seed_done,
  input  logic                seed_cfg_valid,
  input  logic [HYP_W-1:0]    seed_cfg_hyp,
  input  logic [2:0]          seed_cfg_kind,
  input  logic [31:0]         seed_cfg_data,

  // Tracking loop
  output logic                track_valid,
  output logic [DELTA_W-1:0]  track_delta,
  output logic [FLAGS_W-1:0]  track_flags,
  input  logic                track_ready,
  output logic [4:0]          partition_window,

  // Partition enables and readiness
  input  logic [3:0]          clk_en,
  input  logic [3:0]          evt_ready,
  output logic                quiet,

  // Broadcast to the spine branches
  output logic                evt_valid,
  output logic [DELTA_W-1:0]  evt_delta,
  output logic [FLAGS_W-1:0]  evt_flags,
  output logic                evt_last,
  output logic                evt_corrupt,
  output logic                evt_restart,
  output logic [3:0]          cfg_valid,
  output logic [7:0]          cfg_addr,
  output logic [31:0]         cfg_data
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ACQUIRE = 2'd1;
  localparam logic [1:0] STATE_VERIFY = 2'd2;
  localparam logic [1:0] STATE_TRACK = 2'd3;

  localparam logic [2:0] STAGE_RUN = 3'd0;
  localparam logic [2:0] STAGE_SETTLE = 3'd1;
  localparam logic [2:0] STAGE_ENABLE = 3'd2;
  localparam logic [2:0] STAGE_HOLD = 3'd3;
  localparam logic [2:0] STAGE_PARAMS = 3'd4;
  localparam logic [2:0] STAGE_SEEDS = 3'd5;

  // Cycles from a registered restart or last event until evt_ready can be trusted
  localparam logic [2:0] READY_LATENCY = 3'd4;
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic [2:0]  stage;
  logic [2:0]  hold_count;
  logic        starting;
  logic        decided;
  logic        replace_pending;
  logic [2:0]  param_index;
  logic [3:0]  payload_remaining;
  logic [15:0] payload_address;
  logic        payload_control;
  logic        payload_changes_state;
  logic        break_changes_state;
  logic        was_idle;
  logic        was_tracking;
  logic [15:0] events_left;
  logic        dwell_open;
  logic        corrupt;
  logic [2:0]  slot_count;
  logic [2:0]  since_send;
  logic        all_ready;
  logic        acquiring;
  logic        held;
  logic        next_valid;
  logic [31:0] next_word;
  logic        track_idle;
  logic        word_event;
  logic        word_break;
  logic        in_payload;
  logic        run;
  logic        take_payload;
  logic        take_header;
  logic        take_break;
  logic        take_idle_event;
  logic        take_track_event;
  logic        take_broadcast;
  logic        closes_dwell;
  logic        sending;
  logic [31:0] param_data;
  logic        event_clk;
  logic        config_clk;

  assign all_ready = &(evt_ready | ~clk_en);
  assign acquiring = state == STATE_ACQUIRE || state == STATE_VERIFY;

  // An event taken for tracking but not accepted before lock was lost is
  // the first event of the new acquisition, so it is read ahead of the FIFO.
  assign held = track_valid && state != STATE_TRACK;
  assign next_valid = held || head_valid;
  assign next_word = held ? {1'b0, track_flags, track_delta} : head_word;

  assign word_event = !next_word[31];
  assign word_break = next_word[31] && next_word[30:28] == HEADER_BREAK;
  assign in_payload = payload_remaining != 4'd0;
  assign run = stage == STAGE_RUN && next_valid && !restart_request && !sram_blocked;

  // Hold a start, a stop or a time break that would change the state while a
  // status frame still waits behind another frame, so that the waiting frame
  // starts in the state that it reports. The state is taken a cycle late to
  // keep its decode off the take path. The frame count rises a cycle after
  // the change as well, so the hold is the same.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      was_idle <= 1'b1;
      was_tracking <= 1'b0;
    end else begin
      was_idle <= state == STATE_IDLE;
      was_tracking <= state == STATE_TRACK;
    end
  end

  assign payload_changes_state = payload_control && ((next_word[0] && was_idle) || (next_word[1] && !was_idle));
  assign break_changes_state = word_break && was_tracking;

  // While tracking, a header or marker waits until the loop has finished
  // every earlier event, so that it acts between the events around it.
  assign track_idle = state != STATE_TRACK || (!track_valid && track_ready);

  // Pick the action for the word at the head
  assign take_payload = run && in_payload && !(status_pending && payload_changes_state);
  assign take_break = run && !in_payload && word_break && track_idle && !(status_pending && break_changes_state);
  assign take_header = run && !in_payload && !word_event && !word_break && track_idle;
  assign take_idle_event = run && !in_payload && word_event && state == STATE_IDLE;
  assign take_track_event = run && !in_payload && word_event && state == STATE_TRACK && (!track_valid || track_ready);
  assign take_broadcast = run && !in_payload && word_event && acquiring && slot_count == 3'd7 && all_ready;
  assign head_take = !held && (take_payload || take_break || take_header || take_idle_event || take_track_event || take_broadcast);
  assign closes_dwell = dwell_open ? events_left == 16'd0 : dwell_events == 16'd1;

  // Decode packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_remaining <= '0;
      payload_address <= '0;
      payload_control <= 1'b0;
    end else if (sram_blocked) begin
      payload_remaining <= '0;
    end else if (take_header) begin
      payload_remaining <= next_word[27:24];
      payload_address <= next_word[15:0];
      payload_control <= next_word[15:0] == REG_CONTROL;
    end else if (take_payload) begin
      payload_remaining <= payload_remaining - 4'd1;
      payload_address <= payload_address + 16'd1;
      payload_control <= payload_address + 16'd1 == REG_CONTROL;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= take_payload;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_address <= '0;
      reg_data <= '0;
    end else if (take_payload) begin
      reg_address <= payload_address;
      reg_data <= next_word;
    end
  end

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= STAGE_RUN;
      hold_count <= '0;
      starting <= 1'b0;
      param_index <= '0;
    end else if (restart_request) begin
      stage <= STAGE_ENABLE;
      starting <= 1'b1;
    end else begin
      case (stage)
        STAGE_RUN: begin
          // Hold the next word after a control write or a time break until the arbiter's new state is seen
          if ((take_payload && payload_address == REG_CONTROL) || take_break) begin
            stage <= STAGE_SETTLE;
            hold_count <= SETTLE_CYCLES;
          end else if (take_broadcast && closes_dwell) begin
            stage <= STAGE_HOLD;
            hold_count <= READY_LATENCY;
          end
        end
        STAGE_SETTLE: begin
          if (hold_count != 3'd0) begin
            hold_count <= hold_count - 3'd1;
          end else begin
            stage <= STAGE_RUN;
          end
        end
        STAGE_ENABLE: begin
          if (&clk_en) begin
            stage <= STAGE_HOLD;
            hold_count <= READY_LATENCY;
          end
        end
        STAGE_HOLD: begin
          if (hold_count != 3'd0) begin
            hold_count <= hold_count - 3'd1;
          end else if (!starting && decided && !acquiring) begin
            stage <= STAGE_RUN;
          end else if (all_ready && (starting || decided)) begin
            stage <= STAGE_PARAMS;
            param_index <= '0;
          end
        end
        STAGE_PARAMS: begin
          param_index <= param_index + 3'd1;
          if (param_index == 3'(CFG_REJECT)) begin
            stage <= (starting || replace_pending) ? STAGE_SEEDS : STAGE_RUN;
          end
        end
        STAGE_SEEDS: begin
          if (seed_done) begin
            stage <= STAGE_RUN;
            starting <= 1'b0;
          end
        end
        default: stage <= STAGE_RUN;
      endcase
    end
  end

  // Hold the arbiter's decision for this dwell end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
      replace_pending <= 1'b0;
    end else if (take_broadcast && closes_dwell) begin
      decided <= 1'b0;
      replace_pending <= 1'b0;
    end else if (dwell_decided) begin
      decided <= 1'b1;
      replace_pending <= replace;
    end
  end

  // Start the seed table after the scorer parameters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_load <= 1'b0;
      seed_replace <= 1'b0;
    end else begin
      seed_load <= stage == STAGE_PARAMS && param_index == 3'(CFG_REJECT) && starting;
      seed_replace <= stage == STAGE_PARAMS && param_index == 3'(CFG_REJECT) && !starting && replace_pending;
    end
  end

  // Count down the events of a dwell
  // The length and the verification count are sampled at the first event of
  // each dwell, so that a write applies from the next dwell on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_open <= 1'b0;
      events_left <= '0;
    end else if (restart_request) begin
      dwell_open <= 1'b0;
    end else if (take_broadcast) begin
      dwell_open <= !closes_dwell;
      events_left <= dwell_open ? events_left - 16'd1 : dwell_events - 16'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_verify <= 4'd2;
    end else if (take_broadcast && !dwell_open) begin
      dwell_verify <= verify_dwells;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrupt <= 1'b0;
    end else if (restart_request) begin
      corrupt <= 1'b0;
    end else if (take_broadcast) begin
      corrupt <= !closes_dwell && (corrupt || next_word[24 + FLAG_GAP]);
    end else if (take_break && acquiring) begin
      corrupt <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_number <= '0;
    end else if (take_broadcast && closes_dwell && dwell_number != 16'hFFFF) begin
      dwell_number <= dwell_number + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_end <= 1'b0;
      dwell_corrupt <= 1'b0;
      time_break <= 1'b0;
    end else begin
      dwell_end <= take_broadcast && closes_dwell;
      dwell_corrupt <= corrupt || next_word[24 + FLAG_GAP];
      time_break <= take_break;
    end
  end

  // Space broadcasts at least 8 cycles apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 3'd7;
    end else if (take_broadcast) begin
      slot_count <= '0;
    end else if (slot_count != 3'd7) begin
      slot_count <= slot_count + 3'd1;
    end
  end

  // Broadcast an event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_last <= 1'b0;
      evt_corrupt <= 1'b0;
      evt_restart <= 1'b0;
    end else begin
      evt_valid <= take_broadcast;
      evt_last <= take_broadcast && closes_dwell;
      evt_corrupt <= take_broadcast && closes_dwell && (corrupt || next_word[24 + FLAG_GAP]);
      evt_restart <= stage == STAGE_ENABLE && &clk_en && !restart_request;
    end
  end

  // Clock the broadcast data only when it loads
  // The event and configuration words load on every edge of their gated
  // clock, and each gate opens on exactly their load condition, so they hold
  // whenever that condition is false. Each gate also opens in reset, because
  // the simulator clears a register only on an edge.
  ppmd_clock_gate u_event_gate (
    .clk(clk),
    .enable(take_broadcast || !rst_n),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_delta <= '0;
      evt_flags <= '0;
    end else begin
      evt_delta <= next_word[DELTA_W-1:0];
      evt_flags <= next_word[30:24];
    end
  end

  // Hand events to the tracking loop
  // The event is kept when lock is lost, and dropped only on a stop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
    end else if (take_track_event) begin
      track_valid <= 1'b1;
    end else if (track_ready || state == STATE_IDLE || (held && take_broadcast)) begin
      track_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_delta <= '0;
      track_flags <= '0;
    end else if (take_track_event) begin
      track_delta <= head_word[DELTA_W-1:0];
      track_flags <= head_word[30:24];
    end
  end

  // Scorer parameters
  always_comb begin
    case (param_index)
      3'(CFG_WINDOW): param_data = {27'd0, window};
      3'(CFG_K1): param_data = {24'd0, k1};
      3'(CFG_K0): param_data = {8'd0, k0};
      3'(CFG_ACCEPT): param_data = {8'd0, accept};
      default: param_data = {8'd0, reject};
    endcase
  end

  // Keep the W last sent to the partitions
  // The parameters are not sent at the dwell end that locks, so at the
  // hand-over this is the W that the locking dwell was scored with.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_window <= 5'd8;
    end else if (stage == STAGE_PARAMS && param_index == 3'(CFG_WINDOW)) begin
      partition_window <= window;
    end
  end

  // Write the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else if (stage == STAGE_PARAMS) begin
      cfg_valid <= 4'b1111;
    end else if (seed_cfg_valid) begin
      cfg_valid <= 4'b0001 << hypothesis_partition(seed_cfg_hyp);
    end else begin
      cfg_valid <= '0;
    end
  end

  ppmd_clock_gate u_config_gate (
    .clk(clk),
    .enable(stage == STAGE_PARAMS || seed_cfg_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= '0;
      cfg_data <= '0;
    end else if (stage == STAGE_PARAMS) begin
      cfg_addr <= {CFG_KIND_SCORER, 2'b00, param_index};
      cfg_data <= param_data;
    end else begin
      cfg_addr <= {seed_cfg_kind, hypothesis_local(seed_cfg_hyp)};
      cfg_data <= seed_cfg_data;
    end
  end

  // Report when nothing is in flight towards the partitions
  assign sending = evt_valid || evt_restart || cfg_valid != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_send <= 3'd7;
    end else if (sending) begin
      since_send <= '0;
    end else if (since_send != 3'd7) begin
      since_send <= since_send + 3'd1;
    end
  end

  assign quiet = (stage == STAGE_RUN || stage == STAGE_SETTLE) && since_send == 3'd7 && !evt_valid;

endmodule

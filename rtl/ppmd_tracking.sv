// Slot tracking loop

module ppmd_tracking
  import ppmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [31:0] load_phase,
  input  logic [31:0] load_rate,
  input  logic [6:0]  load_peak_bin,
  input  logic        stop,
  input  logic [4:0]  window,
  input  logic [4:0]  data_slots,
  input  logic [4:0]  guard_slots,
  input  logic [4:0]  phase_shift,
  input  logic [4:0]  rate_shift,
  input  logic [7:0]  sync_symbols,
  input  logic [7:0]  loss_symbols,
  input  logic        event_valid,
  input  logic [23:0] event_delta,
  input  logic [6:0]  event_flags,
  output logic        event_ready,
  output logic        loss_of_lock,
  output logic        symbol_valid,
  output logic [7:0]  symbol_byte,
  output logic [31:0] phase,
  output logic [31:0] rate,
  output logic [4:0]  boundary,
  output logic [7:0]  symbols_decided
);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    ACTIVE
  } loop_state_t;

  loop_state_t state;
  logic        accept;
  logic        flush;
  logic        loop_busy;
  logic        decision_ready;
  logic        decision_loss;

  logic [4:0]  track_window;
  logic [6:0]  window_start;
  logic [31:0] window_offset;
  logic [7:0]  centre_high;
  logic [7:0]  count_offset;

  logic               input_valid;
  logic [DELTA_W-1:0] input_delta;
  logic               input_veto;

  logic        product_valid;
  logic [55:0] product;
  logic [24:0] low_sum;
  logic [7:0]  phase_high;
  logic [7:0]  window_high;
  logic [8:0]  count_high;

  logic        advance_valid;
  logic [23:0] advance_slots;
  logic [31:0] advance_phase;
  logic [31:0] advance_window;
  logic [31:0] error;
  logic        in_window;

  logic        correct_valid;
  logic        correct_photon;
  logic [31:0] phase_step;
  logic [31:0] rate_step;

  logic        update_valid;

  logic        input_clk;
  logic        advance_clk;
  logic        correct_clk;
  logic        loop_clk;
  logic        offset_clk;

  // Loop control
  // A new event is taken once the symbol logic has counted the last event's
  // slots, which is never before the rate has its update. The busy flag
  // covers the cycles before that logic drops its ready.
  assign event_ready = state == ACTIVE && !loop_busy && decision_ready;
  assign accept = event_valid && event_ready;
  assign flush = stop || load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_busy <= 1'b0;
    end else if (flush) begin
      loop_busy <= 1'b0;
    end else if (accept) begin
      loop_busy <= 1'b1;
    end else if (advance_valid) begin
      loop_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (stop || decision_loss) begin
      state <= IDLE;
    end else if (load) begin
      state <= PREPARE;
    end else if (state == PREPARE) begin
      state <= ACTIVE;
    end
  end

  assign loss_of_lock = decision_loss;

  // Pulse window, held from lock
  // The window covers W bins from the peak bin, so its centre lies at
  // (peak bin + W/2) / 128 of a slot. The phase is kept as an offset from
  // the window start, which makes the window test a compare of the top bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_window <= '0;
      window_start <= '0;
    end else if (load) begin
      track_window <= window;
      window_start <= load_peak_bin;
    end
  end

  // Event input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept && !flush;
    end
  end

  // Clock each stage's data only when the stage loads
  // Each gate below opens on the load condition of its group, taken from
  // flags on the ungated clock, and the group loads on every edge of the
  // gated clock, so it holds exactly when that condition is false. Each gate
  // also opens in reset, because the simulator clears a register only on an
  // edge.
  ppmd_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept || !rst_n),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_delta <= '0;
      input_veto <= 1'b0;
    end else begin
      input_delta <= event_delta;
      input_veto <= event_flags[FLAG_VETO];
    end
  end

  // Phase advance, delta x rate
  ppmd_track_multiplier u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .in_valid(input_valid),
    .delta(input_delta),
    .rate(rate),
    .out_valid(product_valid),
    .product(product)
  );

  // Advanced phase and whole slots
  // Slot boundaries lie half a slot from the pulse centre, so the slots are
  // counted on q = p - c + 2^31. The phase, the window offset and q differ
  // only in their top byte, so one sum of the low 24 bits serves all three.
  assign low_sum = {1'b0, product[23:0]} + {1'b0, phase[23:0]};
  assign phase_high = product[31:24] + phase[31:24] + {7'd0, low_sum[24]};
  assign window_high = product[31:24] + window_offset[31:24] + {7'd0, low_sum[24]};
  assign count_high = {1'b0, product[31:24]} + {1'b0, count_offset} + {8'd0, low_sum[24]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_valid <= 1'b0;
    end else begin
      advance_valid <= product_valid && !flush;
    end
  end

  ppmd_clock_gate u_advance_gate (
    .clk(clk),
    .enable(product_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_slots <= '0;
      advance_phase <= '0;
      advance_window <= '0;
    end else begin
      advance_slots <= product[55:32] + {23'd0, count_high[8]};
      advance_phase <= {phase_high, low_sum[23:0]};
      advance_window <= {window_high, low_sum[23:0]};
    end
  end

  // Phase error and window test
  // The error is the offset from the window start less half the window,
  // so e = p - c, and a photon is in the window when |e| < W x 2^24.
  assign error = {advance_window[31:24] - {3'd0, track_window}, advance_window[23:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
    end else begin
      correct_valid <= advance_valid && !flush;
    end
  end

  assign in_window = !input_veto && advance_window != '0 && advance_window[31:25] < {2'd0, track_window};

  ppmd_clock_gate u_correct_gate (
    .clk(clk),
    .enable(advance_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(correct_clk)
  );

  always_ff @(posedge correct_clk or negedge rst_n) begin
    if (!rst_n) begin
      correct_photon <= 1'b0;
      phase_step <= '0;
      rate_step <= '0;
    end else begin
      correct_photon <= in_window;
      phase_step <= in_window ? $unsigned($signed(error) >>> phase_shift) : '0;
      rate_step <= in_window ? $unsigned($signed(error) >>> rate_shift) : '0;
    end
  end

  // Loop update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= correct_valid && !flush;
    end
  end

  ppmd_clock_gate u_loop_gate (
    .clk(clk),
    .enable(load || correct_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      rate <= '0;
    end else if (load) begin
      phase <= load_phase;
      rate <= load_rate;
    end else begin
      phase <= advance_phase - phase_step;
      rate <= rate - rate_step;
    end
  end

  ppmd_clock_gate u_offset_gate (
    .clk(clk),
    .enable(state == PREPARE || update_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  assign centre_high = {window_start, 1'b0} + {3'd0, track_window};

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_offset <= '0;
      count_offset <= '0;
    end else begin
      window_offset <= {phase[31:25] - window_start, phase[24:0]};
      count_offset <= phase[31:24] - centre_high + 8'h80;
    end
  end

  // Slots and symbols
  ppmd_symbol_decision u_decision (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(load),
    .stop(stop),
    .data_slots(data_slots),
    .guard_slots(guard_slots),
    .sync_symbols(sync_symbols),
    .loss_symbols(loss_symbols),
    .slots_valid(advance_valid),
    .slots(advance_slots),
    .photon(correct_photon),
    .ready(decision_ready),
    .loss(decision_loss),
    .symbol_valid(symbol_valid),
    .symbol_byte(symbol_byte),
    .boundary(boundary),
    .symbols_decided(symbols_decided)
  );

endmodule

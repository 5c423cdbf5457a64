// Slot counting and symbol decisions

module ppmd_symbol_decision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        stop,
  input  logic [4:0]  data_slots,
  input  logic [4:0]  guard_slots,
  input  logic [7:0]  sync_symbols,
  input  logic [7:0]  loss_symbols,
  input  logic        slots_valid,
  input  logic [23:0] slots,
  input  logic        photon,
  output logic        ready,
  output logic        loss,
  output logic        symbol_valid,
  output logic [7:0]  symbol_byte,
  output logic [4:0]  boundary,
  output logic [7:0]  symbols_decided
);

  typedef enum logic [2:0] {
    IDLE,
    READY,
    STEP,
    SEARCH_FILL,
    SEARCH_SLIDE,
    SEARCH_END
  } decision_state_t;

  localparam int POSITIONS = 31;
  localparam int COUNT_W = 12;

  decision_state_t state;

  logic [4:0]  symbol_slots;
  logic [4:0]  data_count;
  logic [4:0]  guard_count;
  logic [7:0]  sync_target;

  logic [4:0]  position;
  logic [24:0] total;
  logic        photon_landed;
  logic        period_end;

  logic        syncing;
  logic [7:0]  sync_count;
  logic        sync_end;
  logic        partial;
  logic [7:0]  loss_count;
  logic        loss_reached;
  logic        period_photon;

  logic [3:0]  run_slot;
  logic [7:0]  run_count;
  logic [7:0]  run_next;
  logic [3:0]  best_slot;
  logic [7:0]  best_count;

  logic [COUNT_W-1:0] histogram [POSITIONS];
  logic [COUNT_W-1:0] histogram_entry;
  logic               histogram_write;
  logic [COUNT_W-1:0] head_count;
  logic [COUNT_W-1:0] tail_count;
  logic [COUNT_W:0]   count_change;

  logic        searching;
  logic        fill_last;
  logic        head_last;
  logic [5:0]  fetch_head;
  logic [4:0]  fetch_tail;
  logic [4:0]  head;
  logic [4:0]  tail;
  logic [15:0] window_sum;
  logic [15:0] best_sum;
  logic [4:0]  best_start;
  logic        lower_sum;
  logic [4:0]  final_start;
  logic [5:0]  boundary_sum;

  logic        statistics_settle;
  logic        statistics_open;
  logic        statistics_clk;

  // Period end and photon slot
  assign period_end = state == STEP && total >= 25'(symbol_slots);
  assign loss_reached = !period_photon && !partial && {1'b0, loss_count} + 9'd1 >= {1'b0, loss_symbols};
  assign sync_end = syncing && {1'b0, sync_count} + 9'd1 >= {1'b0, sync_target};

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
      loss <= 1'b0;
    end else begin
      loss <= 1'b0;
      if (stop) begin
        state <= IDLE;
        ready <= 1'b0;
      end else if (start) begin
        state <= READY;
        ready <= 1'b1;
      end else begin
        unique case (state)
          IDLE: begin
            ready <= 1'b0;
          end
          READY: begin
            if (slots_valid) begin
              state <= STEP;
              ready <= 1'b0;
            end
          end
          STEP: begin
            if (period_end && loss_reached) begin
              state <= IDLE;
              loss <= 1'b1;
            end else if (period_end && sync_end) begin
              state <= SEARCH_FILL;
            end else if (!period_end) begin
              state <= READY;
              ready <= 1'b1;
            end
          end
          SEARCH_FILL: begin
            if (fill_last) begin
              state <= SEARCH_SLIDE;
            end
          end
          SEARCH_SLIDE: begin
            if (head_last) begin
              state <= SEARCH_END;
            end
          end
          SEARCH_END: begin
            state <= STEP;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Symbol framing, held from lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_slots <= '0;
      data_count <= '0;
      guard_count <= '0;
      sync_target <= '0;
    end else if (start) begin
      symbol_slots <= data_slots + guard_slots;
      data_count <= data_slots;
      guard_count <= guard_slots;
      sync_target <= sync_symbols;
    end
  end

  // Slots left to step
  // After the boundary is found, the count is moved on by the distance to
  // the next boundary, so every later period starts at a symbol's first
  // data slot and the first, shorter period is not decided.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      position <= '0;
    end else if (start) begin
      total <= '0;
      position <= '0;
    end else if (state == READY && slots_valid) begin
      total <= 25'(position) + 25'(slots);
    end else if (period_end) begin
      total <= total - 25'(symbol_slots);
    end else if (state == STEP) begin
      position <= total[4:0];
    end else if (state == SEARCH_END && boundary != '0) begin
      total <= total + 25'(symbol_slots - boundary);
    end
  end

  // Photon slot
  // The photon flag arrives a cycle after the slots and holds until the next
  // event. It is counted in the cycle after its slot is known, which keeps
  // the slot compare out of the histogram enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      photon_landed <= 1'b0;
    end else begin
      photon_landed <= state == STEP && !period_end && photon && !start && !stop;
    end
  end

  // Loss count and period flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_count <= '0;
      period_photon <= 1'b0;
      partial <= 1'b0;
    end else if (start) begin
      loss_count <= '0;
      period_photon <= 1'b0;
      partial <= 1'b0;
    end else if (period_end) begin
      if (period_photon) begin
        loss_count <= '0;
      end else if (!partial) begin
        loss_count <= loss_count + 8'd1;
      end
      period_photon <= 1'b0;
      partial <= 1'b0;
    end else if (photon_landed) begin
      period_photon <= 1'b1;
    end else if (state == SEARCH_END) begin
      partial <= boundary != '0;
    end
  end

  // Synchronization periods
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syncing <= 1'b0;
      sync_count <= '0;
    end else if (start) begin
      syncing <= 1'b1;
      sync_count <= '0;
    end else if (period_end && syncing) begin
      syncing <= !sync_end;
      sync_count <= sync_count + 8'd1;
    end
  end

  // Clock the histogram and the boundary search only while they can change
  // The histogram changes only at a start and on a write, which comes only
  // while syncing, and the search registers move only in the search. Outside
  // the search they load the guard length and the counts of positions 0 and
  // 1, so the gate stays open for one cycle after a start, a write or the
  // search to let them take the new values. The settle flag is set in reset
  // for the same load after the reset, and the gate opens in reset as well,
  // because the simulator clears a register only on an edge.
  assign statistics_open = start || syncing || histogram_write || searching || statistics_settle || !rst_n;

  ppmd_clock_gate u_statistics_gate (
    .clk(clk),
    .enable(statistics_open),
    .test_enable(scan_en),
    .gated_clk(statistics_clk)
  );

  always_ff @(posedge statistics_clk or negedge rst_n) begin
    if (!rst_n) begin
      statistics_settle <= 1'b1;
    end else begin
      statistics_settle <= start || histogram_write || searching;
    end
  end

  // Slot histogram during synchronization
  // The count is read in one cycle and written back in the next. Photons
  // are at least five cycles apart, so the position holds meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      histogram_write <= 1'b0;
    end else begin
      histogram_write <= photon_landed && syncing && histogram[position] != '1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      histogram_entry <= '0;
    end else if (photon_landed) begin
      histogram_entry <= histogram[position] + COUNT_W'(1);
    end
  end

  for (genvar i = 0; i < POSITIONS; i++) begin : g_histogram
    always_ff @(posedge statistics_clk or negedge rst_n) begin
      if (!rst_n) begin
        histogram[i] <= '0;
      end else if (start) begin
        histogram[i] <= '0;
      end else if (histogram_write && position == 5'(i)) begin
        histogram[i] <= histogram_entry;
      end
    end
  end

  // Boundary search
  // A sliding sum of G counts is compared at every start position. The
  // boundary is the position that follows the quietest run of G slots.
  assign searching = state == SEARCH_FILL || state == SEARCH_SLIDE;
  assign fill_last = tail == guard_count - 5'd1;
  assign head_last = head == symbol_slots - 5'd1;
  assign lower_sum = head == '0 || window_sum < best_sum;
  assign final_start = lower_sum ? head : best_start;
  assign boundary_sum = 6'(final_start) + 6'(guard_count);

  always_ff @(posedge statistics_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      window_sum <= '0;
    end else if (period_end && sync_end) begin
      head <= '0;
      tail <= '0;
      window_sum <= '0;
    end else if (state == SEARCH_FILL) begin
      tail <= tail + 5'd1;
      window_sum <= window_sum + 16'($signed(count_change));
    end else if (state == SEARCH_SLIDE) begin
      head <= head + 5'd1;
      tail <= tail == symbol_slots - 5'd1 ? '0 : tail + 5'd1;
      window_sum <= window_sum + 16'($signed(count_change));
    end
  end

  // Window sum pipeline
  // Selecting a count, forming the change of the sum and adding it each take
  // a cycle, so the fetch pointers run two positions ahead of head and tail.
  // Outside the search the first two changes are loaded, which keeps the
  // search exactly as long as a sum formed in one cycle. The head pointer
  // starts negative and gives zero counts until the window starts to slide.
  always_ff @(posedge statistics_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_head <= '0;
      fetch_tail <= '0;
    end else if (!searching) begin
      fetch_head <= 6'd2 - 6'(guard_count);
      fetch_tail <= 5'd2;
    end else begin
      fetch_tail <= fetch_tail == symbol_slots - 5'd1 ? '0 : fetch_tail + 5'd1;
      if (fetch_head != 6'(symbol_slots - 5'd1)) begin
        fetch_head <= fetch_head + 6'd1;
      end
    end
  end

  always_ff @(posedge statistics_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_count <= '0;
      tail_count <= '0;
      count_change <= '0;
    end else if (!searching) begin
      head_count <= guard_count == 5'd1 ? histogram[0] : '0;
      tail_count <= histogram[1];
      count_change <= (COUNT_W+1)'(histogram[0]);
    end else begin
      head_count <= fetch_head[5] ? '0 : histogram[fetch_head[4:0]];
      tail_count <= histogram[fetch_tail];
      count_change <= (COUNT_W+1)'(tail_count) - (COUNT_W+1)'(head_count);
    end
  end

  always_ff @(posedge statistics_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_sum <= '0;
      best_start <= '0;
    end else if (state == SEARCH_SLIDE && lower_sum) begin
      best_sum <= window_sum;
      best_start <= head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary <= '0;
    end else if (start) begin
      boundary <= '0;
    end else if (state == SEARCH_SLIDE && head_last) begin
      boundary <= boundary_sum >= 6'(symbol_slots) ? 5'(boundary_sum - 6'(symbol_slots)) : 5'(boundary_sum);
    end
  end

  // Busiest data slot of the symbol
  // Photons reach a symbol in time order, so one running count per slot is
  // enough, and a later slot only wins with a strictly larger count.
  assign run_next = run_count != '0 && run_slot == position[3:0] ? run_count + (run_count != '1 ? 8'd1 : 8'd0) : 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_slot <= '0;
      run_count <= '0;
      best_slot <= '0;
      best_count <= '0;
    end else if (start || period_end) begin
      run_slot <= '0;
      run_count <= '0;
      best_slot <= '0;
      best_count <= '0;
    end else if (photon_landed && !syncing && position < data_count) begin
      run_slot <= position[3:0];
      run_count <= run_next;
      if (run_next > best_count) begin
        best_slot <= position[3:0];
        best_count <= run_next;
      end
    end
  end

  // Decided symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= period_end && !syncing && !partial;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_byte <= '0;
    end else if (period_end && !syncing && !partial) begin
      symbol_byte <= best_count == '0 ? 8'h80 : {4'd0, best_slot};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_decided <= '0;
    end else if (start) begin
      symbols_decided <= '0;
    end else if (period_end && !syncing && !partial) begin
      symbols_decided <= symbols_decided + 8'd1;
    end
  end

endmodule

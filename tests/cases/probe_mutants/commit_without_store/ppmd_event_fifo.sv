// Event FIFO

module ppmd_event_fifo
  import ppmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        sram_blocked,

  // Link FIFO read side
  input  logic        link_valid,
  input  logic        link_filled,
  input  logic [32:0] link_word,
  output logic        link_pop,
  input  logic        link_reset,
  input  logic [3:0]  link_errors,

  // Reader
  output logic        head_valid,
  output logic [31:0] head_word,
  input  logic        head_take,

  // Counters and sticky bits
  input  logic        clear_sticky,
  output logic [15:0] dropped_events,
  output logic [15:0] dropped_packets,
  output logic [15:0] time_breaks,
  output logic [15:0] link_error_count,
  output logic        packet_dropped,
  output logic        events_dropped,
  output logic        time_break,

  // Memory test
  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_write_data,
  output logic [31:0] sram_read_data
);

  localparam int PTR_W = 9;
  localparam int EVENT_LIMIT = FIFO_DEPTH - FIFO_CONFIG_RESERVE;
  localparam logic [31:0] BREAK_MARKER = {1'b1, HEADER_BREAK, 28'd0};

  // Pointers and packet state
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] commit_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] taken_ptr;
  logic [PTR_W-1:0] used;
  logic [PTR_W-1:0] used_packet;
  logic [PTR_W-1:0] used_registered;
  logic             event_room;
  logic             synced;
  logic             in_packet;
  logic             packet_keep;
  logic [3:0]       packet_remaining;
  logic             marker_pending;
  logic [23:0]      gap;
  logic             gap_pending;
  logic             gap_broken;
  logic [24:0]      gap_sum;

  // Input register
  logic             word_valid;
  logic [32:0]      word;
  logic             word_done;
  logic             sum_ready;
  logic             sum_half;
  logic             sum_start;
  logic [12:0]      sum_low;
  logic             gap_changes;
  logic             word_load;
  logic             operands_new;
  logic             sum_low_new;

  // Word fields
  logic             word_sync;
  logic             word_is_header;
  logic [2:0]       header_type;
  logic [3:0]       header_length;
  logic             header_valid;
  logic             header_fits;

  // Actions of this cycle
  logic             stop;
  logic             marker_ready;
  logic             word_ready;
  logic             marker_go;
  logic             word_go;
  logic             event_word;
  logic             gap_clear;
  logic             gap_add;
  logic             payload;
  logic             fresh;
  logic             cut_packet;
  logic             store_marker;
  logic             store_event;
  logic             drop_event;
  logic             store_header;
  logic             drop_header;
  logic             reject_header;
  logic             store_payload;
  logic             packet_counted;
  logic             break_counted;

  // SRAM port
  logic             sram_write;
  logic [7:0]       sram_write_address;
  logic [31:0]      sram_write_data;
  logic             read_go;
  logic             read_pending;
  logic             sram_enable;
  logic [7:0]       sram_address;
  logic             drop_counted;
  logic             packet_count;
  logic             break_count;
  logic [3:0]       errors_seen;
  logic [3:0]       errors_new;
  logic [16:0]      link_error_sum;
  logic             count_clk;

  assign stop = link_reset || sram_blocked;

  // Take the next word from the link FIFO once the last one is done
  assign word_done = word_go || stop;
  assign link_pop = link_valid && (!word_valid || word_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (link_pop) begin
      word_valid <= 1'b1;
    end else if (word_done) begin
      word_valid <= 1'b0;
    end
  end

  // Load the word whenever a pop could happen, without the link reset. That
  // reset comes from the other clock domain, and synthesis puts no clock
  // gate on an enable that it reaches. A word loaded without a pop is never
  // used, because word_valid stays low.
  assign word_load = link_filled && (!word_valid || word_ready || sram_blocked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (word_load) begin
      word <= link_word;
    end
  end

  // Decode the word
  assign word_sync = word[32];
  assign word_is_header = word[31];
  assign header_type = word[30:28];
  assign header_length = word[27:24];
  assign header_valid = header_type == HEADER_WRITE && header_length != 4'd0;

  // Count entries from the committed end, which a cut packet rolls back to,
  // up to the last word the reader took. A word read ahead into the head
  // register still holds its entry, so the capacity does not depend on when
  // the read-ahead happened. The count is registered and lags only by takes,
  // which free entries.
  assign used = commit_ptr - taken_ptr;
  assign used_packet = used + 9'(header_length) + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_registered <= '0;
      header_fits <= 1'b0;
    end else begin
      used_registered <= used;
      header_fits <= used_packet <= 9'(FIFO_DEPTH);
    end
  end

  assign event_room = used_registered < 9'(EVENT_LIMIT);

  // Add the gap in two halves ahead of the decision. A word then takes three
  // cycles, which is still faster than the link delivers words.
  assign gap_changes = store_marker || store_event || drop_event;
  assign sum_start = word_valid && !word_done && !gap_changes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_half <= 1'b0;
      sum_ready <= 1'b0;
    end else begin
      sum_half <= sum_start;
      sum_ready <= sum_start && sum_half;
    end
  end

  // Recompute the halves only after the word or the gap has changed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operands_new <= 1'b0;
      sum_low_new <= 1'b0;
    end else begin
      operands_new <= word_load || gap_clear || gap_add;
      sum_low_new <= operands_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low <= '0;
    end else if (operands_new) begin
      sum_low <= {1'b0, gap[11:0]} + {1'b0, word[11:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_sum <= '0;
    end else if (operands_new || sum_low_new) begin
      gap_sum <= {{1'b0, gap[23:12]} + {1'b0, word[23:12]} + 13'(sum_low[12]), sum_low[11:0]};
    end
  end

  // Store a pending marker ahead of the next word
  assign marker_ready = marker_pending && !(in_packet && packet_keep) && !used_registered[8];
  assign word_ready = word_valid && sum_ready && !marker_ready;
  assign marker_go = marker_ready && !stop;
  assign word_go = word_ready && !stop;

  // Classify the word; a word sync inside a packet cuts the packet
  assign payload = in_packet && !word_sync;
  assign fresh = (synced || word_sync) && !payload;
  assign cut_packet = (word_go && fresh && in_packet && packet_keep) || (stop && in_packet && packet_keep);
  assign store_payload = word_go && payload && packet_keep;
  assign store_header = word_go && fresh && word_is_header && header_valid && header_fits;
  assign drop_header = word_go && fresh && word_is_header && header_valid && !header_fits;
  assign reject_header = word_go && fresh && word_is_header && !header_valid;
  assign store_event = word_go && fresh && !word_is_header && event_room && !gap_broken && !gap_sum[24];
  assign store_marker = marker_go || (word_go && fresh && !word_is_header && event_room && (gap_broken || gap_sum[24]));
  assign drop_event = word_go && fresh && !word_is_header && !event_room;
  assign packet_counted = cut_packet || drop_header || reject_header;
  assign break_counted = store_marker;

  // Change the gap as if no stop were pending, for the same reason. A stop
  // sets marker_pending, and the marker clears the gap before the next
  // stored event, so a change made during the stop is never written.
  assign event_word = fresh && !word_is_header;
  assign gap_clear = marker_ready || (word_ready && event_word && event_room);
  assign gap_add = word_ready && event_word && !event_room;

  // Framing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      in_packet <= 1'b0;
      packet_keep <= 1'b0;
      packet_remaining <= '0;
      marker_pending <= 1'b1;
    end else if (stop) begin
      synced <= 1'b0;
      in_packet <= 1'b0;
      packet_keep <= 1'b0;
      marker_pending <= 1'b1;
    end else begin
      if (marker_go) begin
        marker_pending <= 1'b0;
      end
      if (word_go && word_sync) begin
        synced <= 1'b1;
      end
      if (reject_header) begin
        synced <= 1'b0;
      end
      if (word_go && payload) begin
        packet_remaining <= packet_remaining - 4'd1;
        if (packet_remaining == 4'd1) begin
          in_packet <= 1'b0;
        end
      end
      if (word_go && fresh) begin
        in_packet <= word_is_header && header_valid;
        packet_keep <= header_fits;
        packet_remaining <= header_length;
      end
    end
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      commit_ptr <= '0;
    end else if (sram_blocked) begin
      write_ptr <= '0;
      commit_ptr <= '0;
    end else if (cut_packet && !store_header && !store_event && !store_marker) begin
      write_ptr <= commit_ptr;
    end else if (store_marker || store_event || (stop && word_ready && event_word && event_room)) begin
      write_ptr <= commit_ptr + 9'd1;
      commit_ptr <= commit_ptr + 9'd1;
    end else if (store_header) begin
      write_ptr <= commit_ptr + 9'd1;
    end else if (store_payload) begin
      write_ptr <= write_ptr + 9'd1;
      if (packet_remaining == 4'd1) begin
        commit_ptr <= write_ptr + 9'd1;
      end
    end
  end

  // Gap register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= '0;
      gap_pending <= 1'b0;
      gap_broken <= 1'b0;
    end else if (gap_clear) begin
      gap <= '0;
      gap_pending <= 1'b0;
      gap_broken <= 1'b0;
    end else if (gap_add) begin
      gap <= gap_sum[23:0];
      gap_pending <= 1'b1;
      gap_broken <= gap_broken || gap_sum[24];
    end
  end

  // Register the SRAM write
  // The address and data may load without a store, since sram_write then
  // stays low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write <= 1'b0;
    end else begin
      sram_write <= (store_marker || store_event || store_header || store_payload) && !sram_blocked;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write_address <= '0;
      sram_write_data <= '0;
    end else if (marker_ready || (word_ready && event_word && event_room && (gap_broken || gap_sum[24]))) begin
      sram_write_address <= commit_ptr[7:0];
      sram_write_data <= BREAK_MARKER;
    end else if (word_ready && event_word && event_room) begin
      sram_write_address <= commit_ptr[7:0];
      sram_write_data <= {1'b0, gap_pending, word[29:24], gap_sum[23:0]};
    end else if (word_ready && fresh) begin
      sram_write_address <= commit_ptr[7:0];
      sram_write_data <= word[31:0];
    end else if (word_ready && payload) begin
      sram_write_address <= write_ptr[7:0];
      sram_write_data <= word[31:0];
    end
  end

  // Read when the port is free and the head register can take the word
  assign read_go = !sram_write && !sram_blocked && commit_ptr != read_ptr && !read_pending && (!head_valid || head_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_pending <= 1'b0;
    end else if (sram_blocked) begin
      read_ptr <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_go;
      if (read_go) begin
        read_ptr <= read_ptr + 9'd1;
      end
    end
  end

  // Count words handed to the reader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_ptr <= '0;
    end else if (sram_blocked) begin
      taken_ptr <= '0;
    end else if (head_take) begin
      taken_ptr <= taken_ptr + 9'd1;
    end
  end

  // Capture the macro output in the cycle after each read. The enable is a
  // register, so a clock gate takes it and no multiplexer follows the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= '0;
    end else if (read_pending) begin
      head_word <= sram_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (sram_blocked) begin
      head_valid <= 1'b0;
    end else if (read_pending) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  assign sram_enable = sram_write || read_go;
  assign sram_address = sram_write ? sram_write_address : read_ptr[7:0];

  ppmd_sram u_sram (
    .clk(clk),
    .test_mode(test_mode),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  // Register the count pulses ahead of the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_counted <= 1'b0;
      packet_count <= 1'b0;
      break_count <= 1'b0;
    end else begin
      drop_counted <= drop_event;
      packet_count <= packet_counted;
      break_count <= break_counted;
    end
  end

  // Counters
  // Synthesis folds a count enable that is a single register into the
  // increment and gates nothing, so the three counters share a gate of
  // their own. It also opens in reset, because the simulator clears a
  // register only on an edge, and the reset can start low without one.
  ppmd_clock_gate u_count_gate (
    .clk(clk),
    .enable(drop_counted || packet_count || break_count || !rst_n),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_events <= '0;
    end else if (drop_counted && dropped_events != 16'hFFFF) begin
      dropped_events <= dropped_events + 16'd1;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_packets <= '0;
    end else if (packet_count && dropped_packets != 16'hFFFF) begin
      dropped_packets <= dropped_packets + 16'd1;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_breaks <= '0;
    end else if (break_count && time_breaks != 16'hFFFF) begin
      time_breaks <= time_breaks + 16'd1;
    end
  end

  // Count link errors from the synchronized count, one register behind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors_seen <= '0;
      errors_new <= '0;
    end else if (link_errors != 4'd0 || errors_seen != 4'd0 || errors_new != 4'd0) begin
      if (link_reset) begin
        errors_seen <= '0;
        errors_new <= '0;
      end else begin
        errors_seen <= link_errors;
        errors_new <= link_errors - errors_seen;
      end
    end
  end

  assign link_error_sum = {1'b0, link_error_count} + 17'(errors_new);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_error_count <= '0;
    end else if (errors_new != 4'd0) begin
      link_error_count <= link_error_sum[16] ? 16'hFFFF : link_error_sum[15:0];
    end
  end

  // Sticky bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_dropped <= 1'b0;
      events_dropped <= 1'b0;
      time_break <= 1'b0;
    end else if (clear_sticky) begin
      packet_dropped <= 1'b0;
      events_dropped <= 1'b0;
      time_break <= 1'b0;
    end else begin
      packet_dropped <= packet_dropped || packet_count;
      events_dropped <= events_dropped || drop_counted;
      time_break <= time_break || break_count;
    end
  end

endmodule

// Symbol buffers

module ppmd_symbol_buffers
  import ppmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sram_blocked,

  // Dwell reports
  input  logic        report_claim,
  output logic        report_granted,
  input  logic        report_write,
  input  logic [7:0]  report_address,
  input  logic [31:0] report_data,
  input  logic        report_commit,
  input  logic        report_cancel,

  // Symbols
  input  logic        tracking,
  input  logic        symbol_valid,
  input  logic [7:0]  symbol_byte,
  input  logic [9:0]  frame_symbols,

  // Output link
  output logic        frame_ready,
  output logic [7:0]  frame_type,
  output logic [15:0] frame_words,
  input  logic        frame_taken,
  output logic        frame_sending,
  input  logic        frame_done,
  input  logic        buffer_read,
  input  logic [7:0]  buffer_address,
  output logic [31:0] buffer_read_data,

  // Sticky bits
  input  logic        clear_sticky,
  output logic        report_dropped,
  output logic        frame_dropped,

  // Memory test
  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_write_data,
  output logic [31:0] sram_read_data [2]
);

  localparam logic [1:0] BUFFER_FREE = 2'd0;
  localparam logic [1:0] BUFFER_FILL = 2'd1;
  localparam logic [1:0] BUFFER_FULL = 2'd2;
  localparam logic [1:0] BUFFER_SEND = 2'd3;
  localparam logic [8:0] REPORT_WORDS = 9'(1 + 2 * HYPS);

  logic [1:0]  status [2];
  logic        holds_report [2];
  logic [8:0]  words [2];
  logic        first_full;
  logic        send_choice;
  logic        taken_choice;
  logic        send_buffer;
  logic        read_buffer;
  logic        free [2];
  logic        report_buffer;
  logic        report_take;
  logic        report_take_buffer;

  // Symbol frame state
  logic        frame_active;
  logic        frame_skipping;
  logic        symbol_buffer;
  logic [9:0]  symbol_count;
  logic [23:0] pack;
  logic [15:0] frame_number;
  logic [15:0] current_number;
  logic        tracking_seen;
  logic        flush;
  logic        symbol_take;
  logic        symbol_take_buffer;
  logic        symbol_take_fails;
  logic        new_frame;
  logic        closes_frame;
  logic [9:0]  count_next;
  logic        header_pending;
  logic [9:0]  header_count;
  logic        symbol_write;
  logic        symbol_write_buffer;
  logic [7:0]  symbol_address;
  logic [31:0] symbol_data;
  logic [31:0] last_symbols;
  logic [1:0]  last_count;
  logic [31:0] aligned_word;
  logic        full_now [2];

  // SRAM ports
  logic [31:0] read_register [2];
  logic        read_done [2];
  logic        sram_enable [2];
  logic        sram_write [2];
  logic [7:0]  sram_address [2];
  logic [31:0] sram_write_data [2];

  assign free[0] = status[0] == BUFFER_FREE;
  assign free[1] = status[1] == BUFFER_FREE;

  // Grant claims, reports first
  assign report_take = report_claim && (free[0] || free[1]);
  assign report_take_buffer = !free[0];
  assign report_granted = report_take;
  assign new_frame = tracking && symbol_valid && !frame_active && !frame_skipping;
  assign symbol_take = new_frame && (report_take ? (free[0] && free[1]) : (free[0] || free[1]));
  assign symbol_take_buffer = report_take ? 1'b1 : !free[0];
  assign symbol_take_fails = new_frame && !symbol_take;

  // Pack symbols four to a word
  assign count_next = (new_frame ? 10'd0 : symbol_count) + 10'd1;
  assign closes_frame = tracking && symbol_valid && count_next >= frame_symbols;
  assign flush = tracking_seen && !tracking && frame_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking_seen <= 1'b0;
    end else begin
      tracking_seen <= tracking;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_skipping <= 1'b0;
      symbol_buffer <= 1'b0;
      symbol_count <= '0;
      pack <= '0;
      frame_number <= '0;
      current_number <= '0;
    end else if (sram_blocked || (!tracking && !flush)) begin
      frame_active <= 1'b0;
      frame_skipping <= 1'b0;
    end else if (flush) begin
      frame_active <= 1'b0;
    end else if (tracking && symbol_valid) begin
      symbol_count <= count_next;
      pack <= {pack[15:0], symbol_byte};
      if (new_frame) begin
        frame_active <= symbol_take;
        frame_skipping <= !symbol_take;
        symbol_buffer <= symbol_take_buffer;
        current_number <= frame_number;
        frame_number <= frame_number + 16'd1;
      end
      if (closes_frame) begin
        frame_active <= 1'b0;
        frame_skipping <= 1'b0;
      end
    end
  end

  // Left-align a partial last word
  assign last_symbols = flush ? {8'd0, pack} : {pack, symbol_byte};
  assign last_count = flush ? symbol_count[1:0] : count_next[1:0];

  always_comb begin
    unique case (last_count)
      2'd1:    aligned_word = {last_symbols[7:0], 24'd0};
      2'd2:    aligned_word = {last_symbols[15:0], 16'd0};
      2'd3:    aligned_word = {last_symbols[23:0], 8'd0};
      default: aligned_word = last_symbols;
    endcase
  end

  // Write whole words, a partial word at a close or flush, then word 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_write <= 1'b0;
      header_pending <= 1'b0;
    end else begin
      symbol_write <= ((tracking && symbol_valid && (frame_active || symbol_take) && (count_next[1:0] == 2'd0 || closes_frame))
                       || (flush && symbol_count[1:0] != 2'd0) || header_pending) && !sram_blocked;
      header_pending <= ((tracking && symbol_valid && (frame_active || symbol_take) && closes_frame) || flush) && !sram_blocked;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_write_buffer <= 1'b0;
      symbol_address <= '0;
      symbol_data <= '0;
      header_count <= '0;
    end else if (header_pending) begin
      symbol_address <= 8'd0;
      symbol_data <= {current_number, 6'd0, header_count};
    end else if (flush) begin
      symbol_write_buffer <= symbol_buffer;
      symbol_address <= 8'd1 + 8'(symbol_count[9:2]);
      symbol_data <= aligned_word;
      header_count <= symbol_count;
    end else if (tracking && symbol_valid) begin
      symbol_write_buffer <= new_frame ? symbol_take_buffer : symbol_buffer;
      symbol_address <= 8'd1 + 8'(symbol_count[9:2]);
      symbol_data <= aligned_word;
      header_count <= count_next;
    end
  end

  // Buffer states
  // A memory test drops the frames that wait. The frame being sent keeps its
  // buffer and its reads until its last word is read, and the test waits for
  // that before it takes the SRAMs.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign full_now[b] = (report_commit && report_buffer == 1'(b))
                         || (header_pending && symbol_write_buffer == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        status[b] <= BUFFER_FREE;
        holds_report[b] <= 1'b0;
        words[b] <= '0;
      end else if (sram_blocked && status[b] != BUFFER_SEND && !(frame_taken && taken_choice == 1'(b))) begin
        status[b] <= BUFFER_FREE;
      end else if (report_take && report_take_buffer == 1'(b)) begin
        status[b] <= BUFFER_FILL;
        holds_report[b] <= 1'b1;
      end else if (symbol_take && symbol_take_buffer == 1'(b)) begin
        status[b] <= BUFFER_FILL;
        holds_report[b] <= 1'b0;
      end else if (report_cancel && report_buffer == 1'(b)) begin
        status[b] <= BUFFER_FREE;
      end else if (full_now[b]) begin
        status[b] <= BUFFER_FULL;
        words[b] <= holds_report[b] ? REPORT_WORDS : 9'd1 + 9'((header_count + 10'd3) >> 2);
      end else if (frame_taken && taken_choice == 1'(b)) begin
        status[b] <= BUFFER_SEND;
      end else if (frame_done && send_buffer == 1'(b) && status[b] == BUFFER_SEND) begin
        status[b] <= BUFFER_FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_buffer <= 1'b0;
    end else if (report_take) begin
      report_buffer <= report_take_buffer;
    end
  end

  // Send the buffer that filled first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_full <= 1'b0;
    end else if (full_now[0]) begin
      first_full <= status[1] == BUFFER_FULL;
    end else if (full_now[1]) begin
      first_full <= status[0] != BUFFER_FULL;
    end
  end

  assign send_choice = (status[0] == BUFFER_FULL && status[1] == BUFFER_FULL) ? first_full : status[1] == BUFFER_FULL;
  assign frame_ready = (status[0] == BUFFER_FULL || status[1] == BUFFER_FULL) && !sram_blocked;
  assign frame_sending = status[0] == BUFFER_SEND || status[1] == BUFFER_SEND;
  assign frame_type = holds_report[send_choice] ? FRAME_DWELL : FRAME_SYMBOLS;
  assign frame_words = {7'd0, words[send_choice]};

  // Keep the builder's choice
  // The builder takes the type and word count one cycle before frame_taken.
  // The choice of that cycle is kept, so the frame that was started is the
  // one marked and read, whatever the buffers do in between. A buffer is
  // full from its header write on, so word 0 is read a cycle later at least.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_choice <= 1'b0;
    end else begin
      taken_choice <= send_choice;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_buffer <= 1'b0;
    end else if (frame_taken) begin
      send_buffer <= taken_choice;
    end
  end

  // The first read may come with frame_taken
  assign read_buffer = frame_taken ? taken_choice : send_buffer;

  // Sticky bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_dropped <= 1'b0;
      frame_dropped <= 1'b0;
    end else if (clear_sticky) begin
      report_dropped <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      report_dropped <= report_dropped || (report_claim && !report_take) || report_cancel;
      frame_dropped <= frame_dropped || symbol_take_fails;
    end
  end

  // Memories
  for (genvar b = 0; b < 2; b++) begin : g_memory
    logic reading;

    assign reading = buffer_read && read_buffer == 1'(b) && (status[b] == BUFFER_SEND || status[b] == BUFFER_FULL);

    always_comb begin
      sram_write[b] = 1'b0;
      sram_address[b] = buffer_address;
      sram_write_data[b] = report_data;
      if (report_write && report_buffer == 1'(b) && holds_report[b]) begin
        sram_write[b] = 1'b1;
        sram_address[b] = report_address;
      end else if (symbol_write && symbol_write_buffer == 1'(b)) begin
        sram_write[b] = 1'b1;
        sram_address[b] = symbol_address;
        sram_write_data[b] = symbol_data;
      end
    end

    assign sram_enable[b] = (sram_write[b] && !sram_blocked) || reading;

    // Capture the macro output in the cycle after a read. The enable is a
    // register, so a clock gate takes it and no multiplexer follows the macro.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done[b] <= 1'b0;
      end else begin
        read_done[b] <= sram_enable[b] && !sram_write[b];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_register[b] <= '0;
      end else if (read_done[b]) begin
        read_register[b] <= sram_read_data[b];
      end
    end

    ppmd_sram u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .enable(sram_enable[b]),
      .write(sram_write[b]),
      .address(sram_address[b]),
      .write_data(sram_write_data[b]),
      .read_data(sram_read_data[b]),
      .bist_mode(bist_mode),
      .bist_enable(bist_enable),
      .bist_write(bist_write),
      .bist_address(bist_address),
      .bist_write_data(bist_write_data)
    );
  end

  assign buffer_read_data = read_register[send_buffer];

endmodule

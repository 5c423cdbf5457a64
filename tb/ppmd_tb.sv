// Demodulator chip testbench

`timescale 1ns / 1ps

module ppmd_tb;

  import ppmd_pkg::*;
  import ppmd_model::*;
  import ppmd_sram_faults::*;

  // Pads
  logic clk = 0;
  logic rst_n = 0;
  logic ev_clk = 0;
  logic ev_rst_n = 0;
  logic ev_valid = 0;
  logic ev_sow = 0;
  logic [15:0] ev_data = 0;
  logic tck = 0;
  logic tms = 1;
  logic tdi = 0;
  logic trst_n = 0;
  logic test_mode = 0;
  wire out_clk;
  wire out_valid;
  wire out_sof;
  wire [7:0] out_data;
  wire [9:0] scan_out;
  wire tdo;

  ppmd_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .ev_clk(ev_clk),
    .ev_rst_n(ev_rst_n),
    .ev_valid(ev_valid),
    .ev_sow(ev_sow),
    .ev_data(ev_data),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_data(out_data),
    .scan_out(scan_out),
    .tdo(tdo)
  );

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 6.45;

  ppmd_ref model = new();

  // Clocks
  // The core clock starts only once clock_held is low, so that a run can
  // reset the core before its first edge.
  bit clock_held = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.37;
    wait (!clock_held);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A run changes ev_period_ns only while both resets hold the link idle
  real ev_period_ns = 10.0;

  initial begin
    #1.9;
    forever #(ev_period_ns / 2.0) ev_clk = ~ev_clk;
  end

  // A run can stop TCK low after a rising edge, as a host may in
  // Run-Test/Idle, and can lengthen one low phase to move TCK against clk.
  bit tck_stopped = 0;
  real tck_delay_ns = 0;

  initial begin
    #13.1;
    forever begin
      #50.0;
      if (!tck && tck_delay_ns > 0) begin
        #(tck_delay_ns);
        tck_delay_ns = 0;
      end
      if (!tck_stopped || tck) tck = ~tck;
    end
  end

  // Mismatch accounting
  int mismatches = 0;
  int mismatch_limit = 40;
  bit finished = 0;

  task automatic mismatch(string text);
    if (finished) return;
    mismatches++;
    $display("MISMATCH at %0t ns: %s", $realtime, text);
    if (mismatches >= mismatch_limit) finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", mismatches, test_name);
    end
    $finish(0);
  endtask

  // Deterministic random numbers, independent of the simulator's own seed
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  // Link driver
  typedef struct {
    bit valid;
    bit sow;
    bit [15:0] data;
    bit [31:0] word;
    bit to_model;
    bit error;
  } beat_t;

  beat_t link_queue[$];
  int link_idle_cycles = 100;
  bit link_to_model = 1;
  int words_sent = 0;

  always @(negedge ev_clk) begin
    beat_t beat;
    if (link_queue.size() > 0) begin
      beat = link_queue.pop_front();
      ev_valid <= beat.valid;
      ev_sow <= beat.sow;
      ev_data <= beat.data;
      if (beat.valid && beat.error) begin
        model.count_link_error();
      end else if (beat.valid && beat.sow) begin
        if (beat.to_model) model.link_word(beat.word, link_idle_cycles >= 16);
        words_sent++;
      end
      link_idle_cycles = beat.valid ? 0 : link_idle_cycles + 1;
    end else begin
      ev_valid <= 0;
      ev_sow <= 0;
      ev_data <= 16'h0;
      link_idle_cycles++;
    end
  end

  task automatic push_word(bit [31:0] word);
    beat_t beat;
    beat.error = 0;
    beat.valid = 1;
    beat.sow = 1;
    beat.data = word[31:16];
    beat.word = word;
    beat.to_model = link_to_model;
    link_queue.push_back(beat);
    beat.sow = 0;
    beat.data = word[15:0];
    link_queue.push_back(beat);
  endtask

  // A beat that the receiver must drop and count as a link error
  task automatic push_error_beat(bit sow, bit [15:0] data);
    beat_t beat;
    beat.valid = 1;
    beat.sow = sow;
    beat.data = data;
    beat.word = 0;
    beat.to_model = 0;
    beat.error = 1;
    link_queue.push_back(beat);
  endtask

  // Idle beats of an exact count, for gaps that must or must not make a word sync
  task automatic push_idle(int cycles);
    beat_t beat;
    beat.valid = 0;
    beat.sow = 0;
    beat.data = 0;
    beat.word = 0;
    beat.to_model = 0;
    beat.error = 0;
    repeat (cycles) link_queue.push_back(beat);
  endtask

  task automatic link_flush();
    wait (link_queue.size() == 0);
  endtask

  task automatic link_word(bit [31:0] word);
    push_word(word);
    link_flush();
  endtask

  task automatic link_idle(int cycles);
    repeat (cycles) @(negedge ev_clk);
  endtask

  task automatic send_packet(bit [15:0] address, bit [31:0] data[$]);
    push_word({1'b1, HEADER_WRITE, 4'(data.size()), 8'd0, address});
    foreach (data[i]) push_word(data[i]);
    link_flush();
  endtask

  // Send each write after a word sync so that it is never taken for a payload word
  task automatic write_register(bit [15:0] address, bit [31:0] value);
    bit [31:0] data[$];
    data.push_back(value);
    link_idle(20);
    send_packet(address, data);
    link_idle(20);
  endtask

  task automatic request_status();
    write_register(REG_CONTROL, 32'h4);
  endtask

  // Event source
  longint unsigned tag_time = 0;

  task automatic send_event_at(longint unsigned at_time, bit [6:0] flags);
    longint unsigned delta;
    delta = at_time - tag_time;
    if (delta > 64'hFF_FFFF) mismatch($sformatf("bench: delta %0d does not fit", delta));
    tag_time = at_time;
    link_word({1'b0, flags, delta[23:0]});
  endtask

  task automatic send_delta(bit [23:0] delta, bit [6:0] flags);
    tag_time += delta;
    link_word({1'b0, flags, delta});
  endtask

  // Seeds
  bit [31:0] seed_rate[128];
  bit [31:0] seed_step[128];

  task automatic write_seeds();
    bit [31:0] data[$];
    int address;
    address = 0;
    while (address < 256) begin
      data.delete();
      for (int i = 0; i < 15 && address + i < 256; i++)
        data.push_back(((address + i) % 2 == 0) ? seed_rate[(address + i) / 2] : seed_step[(address + i) / 2]);
      link_idle(20);
      send_packet(16'(address), data);
      address += data.size();
    end
    link_idle(20);
  endtask

  // Output link monitor
  bit monitor_on = 0;
  bit [7:0] frame_bytes[$];
  int frame_length = 0;
  bit need_idle = 0;
  realtime frame_start_time;
  int frames_seen = 0;
  int status_seen = 0;
  int reports_seen = 0;
  int symbol_frames_seen = 0;
  bit [31:0] last_status[8];
  realtime report_times[$];
  bit [7:0] last_frame_type;
  bit [7:0] status_after;
  realtime symbol_end_time;
  bit frame_in_progress = 0;

  always @(negedge out_clk or negedge rst_n) begin
    if (!rst_n || !monitor_on) begin
      frame_bytes.delete();
      need_idle = 0;
      frame_in_progress = 0;
    end else if (out_valid) begin
      if (need_idle) mismatch("output link: no idle cycle between frames");
      need_idle = 0;
      if (frame_bytes.size() == 0) begin
        if (model.verbose) $display("%0t ns: frame %02h starts", $realtime, out_data);
        if (!out_sof) mismatch($sformatf("output link: byte %02h outside a frame", out_data));
        frame_start_time = $realtime;
        frame_in_progress = 1;
      end else if (out_sof) begin
        mismatch("output link: start of frame inside a frame");
      end
      frame_bytes.push_back(out_data);
      if (frame_bytes.size() >= 3) begin
        frame_length = 4 + 4 * {frame_bytes[1], frame_bytes[2]};
        if (frame_bytes.size() == frame_length) begin
          take_frame();
          frame_bytes.delete();
          need_idle = 1;
          frame_in_progress = 0;
        end
      end
    end else begin
      if (out_sof) mismatch("output link: out_sof high without out_valid");
      if (frame_bytes.size() > 0) mismatch($sformatf("output link: frame cut after %0d bytes", frame_bytes.size()));
      frame_bytes.delete();
      need_idle = 0;
      frame_in_progress = 0;
    end
  end

  // Forwarded clock at half the core rate, and an idle link in reset
  realtime out_clk_rise = 0;

  always @(posedge out_clk) begin
    if (rst_n && monitor_on && out_clk_rise > 0 &&
        ($realtime - out_clk_rise < 1.99 * period_ns || $realtime - out_clk_rise > 2.01 * period_ns))
      mismatch($sformatf("output link: out_clk period %0.3f ns", $realtime - out_clk_rise));
    out_clk_rise = rst_n ? $realtime : 0;
  end

  always @(negedge rst_n) out_clk_rise = 0;

  // Sample on the falling edge, because the simulator clears a register in
  // reset only on the first rising edge after time 0
  always @(negedge clk) begin
    if (!rst_n && (out_valid || out_sof)) mismatch("output link: not idle in reset");
  end

  task automatic take_frame();
    bit [7:0] check;
    bit [31:0] words[$];
    int count;
    check = 0;
    for (int i = 0; i < frame_bytes.size() - 1; i++) check ^= frame_bytes[i];
    if (check != frame_bytes[frame_bytes.size() - 1])
      mismatch($sformatf("frame %02h: check byte %02h, expected %02h", frame_bytes[0],
                         frame_bytes[frame_bytes.size() - 1], check));
    count = {frame_bytes[1], frame_bytes[2]};
    for (int i = 0; i < count; i++)
      words.push_back({frame_bytes[3 + 4 * i], frame_bytes[4 + 4 * i], frame_bytes[5 + 4 * i], frame_bytes[6 + 4 * i]});
    frames_seen++;
    if (frame_bytes[0] == FRAME_STATUS) status_after = last_frame_type;
    if (frame_bytes[0] == FRAME_SYMBOLS) symbol_end_time = $realtime;
    last_frame_type = frame_bytes[0];
    case (frame_bytes[0])
      FRAME_STATUS: check_status(words);
      FRAME_DWELL: check_report(words);
      FRAME_SYMBOLS: check_symbols(words);
      default: mismatch($sformatf("unknown frame type %02h", frame_bytes[0]));
    endcase
  endtask

  // Frames that the model does not predict whole
  bit frame_drops_allowed = 0;
  int dropped_frame_numbers = 0;
  int symbol_frame_counts[$];
  int partial_frames[4];

  // Dwell reports that find no free buffer
  // The model has no timing of the output link, so a report that is dropped shows as a dwell number
  // that the reports skip. While drops are allowed, status frames are only logged with their start
  // time, and the bench judges report_dropped in them afterwards.
  bit report_drops_allowed = 0;
  int dropped_reports = 0;
  realtime first_drop_closed;
  realtime first_drop_shown;
  realtime stream_status_times[$];
  bit stream_status_drops[$];
  bit [1:0] stream_status_states[$];

  task automatic skip_dropped_reports(bit [15:0] number, ref dwell_report_t expected);
    while (number > 16'(expected.number) && model.reports.size() > 0) begin
      if (dropped_reports == 0) begin
        first_drop_closed = expected.closed;
        first_drop_shown = frame_start_time;
      end
      dropped_reports++;
      $display("%0t ns: dwell report %0d dropped", $realtime, expected.number);
      expected = model.reports.pop_front();
    end
  endtask

  // Status frames
  task automatic check_status(bit [31:0] words[$]);
    status_t expected;
    if (words.size() != 8) begin
      mismatch($sformatf("status frame with %0d words", words.size()));
      return;
    end
    foreach (last_status[i]) last_status[i] = words[i];
    status_seen++;
    $display("%0t ns: status frame state %0d hyp %0d count %0d sticky %02h dropped %0d/%0d breaks %0d bist %02h",
             $time, words[0][31:30], words[0][23:16], words[0][15:8], words[0][7:0], words[1][31:16],
             words[1][15:0], words[2][31:16], words[7][4:0]);
    if (report_drops_allowed) begin
      stream_status_times.push_back(frame_start_time);
      stream_status_drops.push_back(words[0][ST_REPORT_DROPPED]);
      stream_status_states.push_back(words[0][31:30]);
      return;
    end
    if (model.statuses.size() == 0) begin
      mismatch("unexpected status frame");
      return;
    end
    expected = model.statuses.pop_front();
    if (words[3][31:16] < 16'(expected.dwell_number) || words[3][31:16] > 16'(model.dwell_number))
      mismatch($sformatf("status frame (%s) dwell number %0d, expected %0d to %0d", expected.cause, words[3][31:16],
                         expected.dwell_number, model.dwell_number));
    for (int i = 0; i < 8; i++)
      if ((words[i] & expected.mask[i]) != (expected.words[i] & expected.mask[i]))
        mismatch($sformatf("status frame (%s) word %0d: got %08h, expected %08h under mask %08h", expected.cause, i,
                           words[i], expected.words[i], expected.mask[i]));
  endtask

  // Dwell reports
  task automatic check_report(bit [31:0] words[$]);
    dwell_report_t expected;
    bit [15:0] number;
    int wrong;
    report_times.push_back($realtime);
    reports_seen++;
    if (words.size() != 1 + 2 * HYPS) mismatch($sformatf("dwell report with %0d words, expected %0d", words.size(),
                                                         1 + 2 * HYPS));
    if (model.reports.size() == 0) begin
      mismatch($sformatf("unexpected dwell report %0d", words[0][31:16]));
      return;
    end
    expected = model.reports.pop_front();
    number = words[0][31:16];
    if (reports_seen <= 3 || model.verbose) $display("%0t ns: dwell report word 0 %08h", $realtime, words[0]);
    if (report_drops_allowed) skip_dropped_reports(number, expected);
    if (number != 16'(expected.number))
      mismatch($sformatf("dwell report number %0d, expected %0d", number, 16'(expected.number)));
    if (words[0][3:2] != 2'(expected.state_before) && words[0][3:2] != 2'(expected.state_after))
      mismatch($sformatf("dwell %0d report state %0d, expected %0d or %0d", expected.number, words[0][3:2],
                         expected.state_before, expected.state_after));
    if (words[0][0] != expected.corrupt)
      mismatch($sformatf("dwell %0d corrupt bit %0d, expected %0d", expected.number, words[0][0], expected.corrupt));
    wrong = 0;
    for (int i = 0; i < 2 * HYPS && 1 + i < words.size(); i++)
      if (words[1 + i] != expected.words[i]) begin
        wrong++;
        if (wrong <= 4)
          mismatch($sformatf("dwell %0d hypothesis %0d %s: got %08h, expected %08h", expected.number, i / 2,
                             (i % 2) ? "llr" : "score", words[1 + i], expected.words[i]));
      end
    if (wrong > 4) mismatch($sformatf("dwell %0d: %0d report words differ in all", expected.number, wrong));
  endtask

  // Symbol frames
  int symbol_pointer = 0;
  int symbol_episode = -1;
  int frame_offset = 0;
  int full_frames_seen = 0;

  // Words of every symbol frame, for cases that compare frames whole
  bit [31:0] symbol_frame_words[$];
  int symbol_frame_first_word[$];

  task automatic check_symbols(bit [31:0] words[$]);
    int count;
    int number;
    int left;
    int closing;
    int wrong;
    bit [7:0] symbols[$];
    count = words[0][15:0];
    number = words[0][31:16];
    symbol_frame_first_word.push_back(symbol_frame_words.size());
    foreach (words[i]) symbol_frame_words.push_back(words[i]);
    if (reports_seen <= 3) $display("%0t ns: dwell report word 0 %08h", $realtime, words[0]);
    symbol_frames_seen++;
    if (words.size() != 1 + (count + 3) / 4) begin
      mismatch($sformatf("symbol frame of %0d symbols has %0d words", count, words.size()));
      return;
    end
    for (int i = 0; i < count; i++) symbols.push_back(words[1 + i / 4][31 - 8 * (i % 4) -: 8]);
    note_symbol_frame(number, count);

    // Skip what is left of an earlier lock when this frame starts a new one
    // The model decides a symbol when its data slots end, before the design
    // does, so an ended lock can leave model symbols that no frame carries. A
    // frame with more symbols than that rest belongs to the next lock, and
    // only a frame that fits is told apart by its first symbol.
    if (symbol_pointer < model.symbol_log.size() && model.symbol_episode[symbol_pointer] != symbol_episode &&
        symbol_episode >= 0)
      symbol_episode = -1;
    if (symbol_pointer < model.symbol_log.size() && symbol_episode >= 0 &&
        model.symbol_episode[model.symbol_log.size() - 1] != symbol_episode) begin
      left = 0;
      while (symbol_pointer + left < model.symbol_log.size() && model.symbol_episode[symbol_pointer + left] == symbol_episode)
        left++;
      if (count > left || model.symbol_log[symbol_pointer] != symbols[0]) begin
        symbol_pointer += left;
        symbol_episode = -1;
      end
    end
    if (symbol_episode < 0 && symbol_pointer < model.symbol_log.size()) begin
      symbol_episode = model.symbol_episode[symbol_pointer];
      frame_offset = number;
    end else if (number != 16'(frame_offset)) begin
      mismatch($sformatf("symbol frame number %0d, expected %0d", number, 16'(frame_offset)));
    end
    frame_offset = number + 1;

    // A frame that the frame length closed, of the model's count, or a partial frame at a stop or loss
    closing = model_frame_count();
    wrong = 0;
    if (closing > 0 && count > closing)
      mismatch($sformatf("symbol frame %0d has %0d symbols, the model closed it at %0d", number, count, closing));
    if (count == closing) full_frames_seen++;
    else partial_frames[count % 4]++;
    for (int i = 0; i < count; i++) begin
      if (symbol_pointer >= model.symbol_log.size() || model.symbol_episode[symbol_pointer] != symbol_episode) begin
        mismatch($sformatf("symbol frame %0d: symbol %0d was not decided by the model", number, i));
        return;
      end
      if (symbols[i] != model.symbol_log[symbol_pointer]) begin
        wrong++;
        if (wrong <= 4)
          mismatch($sformatf("symbol frame %0d: symbol %0d is %02h, expected %02h (symbol %0d of the lock)", number, i,
                             symbols[i], model.symbol_log[symbol_pointer], symbol_pointer));
      end
      symbol_pointer++;
    end
    if (wrong > 4) mismatch($sformatf("symbol frame %0d: %0d symbols differ in all", number, wrong));
  endtask

  // Symbols in the model's frame from the symbol pointer on, 0 when the lock ended it
  function automatic int model_frame_count();
    for (int i = symbol_pointer; i < model.symbol_log.size() && model.symbol_episode[i] == symbol_episode; i++)
      if (model.symbol_closes[i]) return i - symbol_pointer + 1;
    return 0;
  endfunction

  // Wait until every expected frame has been seen
  task automatic wait_outputs(int limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while ($realtime < deadline) begin
      if (model.reports.size() == 0 && model.statuses.size() == 0 &&
          full_frames_seen + model.optional_frames >= model.frames_made &&
          !frame_in_progress)
        return;
      #200;
    end
    mismatch($sformatf("missing output: %0d dwell reports, %0d status frames, %0d symbol frames", model.reports.size(),
                       model.statuses.size(), model.frames_made - model.optional_frames - full_frames_seen));
    model.reports.delete();
    model.statuses.delete();
    full_frames_seen = model.frames_made;
  endtask

  task automatic wait_status(int limit_us);
    int count_before;
    realtime deadline;
    count_before = status_seen;
    deadline = $realtime + limit_us * 1000.0;
    while (status_seen == count_before && $realtime < deadline) #100;
    if (status_seen == count_before) mismatch("no status frame came");
  endtask

  // JTAG driver
  task automatic tap_step(bit mode, bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (6) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // From Run-Test/Idle and back
  task automatic tap_shift_ir(bit [3:0] code, output bit [3:0] captured);
    bit unused;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], captured[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_shift_dr(bit [31:0] data, int length, output bit [31:0] out);
    bit unused;
    out = 0;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data[i], out[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Shift with a stop in Pause-DR after the first split bits
  task automatic tap_shift_dr_paused(bit [31:0] data, int length, int split, output bit [31:0] out);
    bit unused;
    out = 0;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == split - 1 || i == length - 1, data[i], out[i]);
      if (i == split - 1) begin
        tap_step(0, 0, unused);
        tap_step(0, 0, unused);
        tap_step(1, 0, unused);
        tap_step(0, 0, unused);
      end
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Load an instruction with a stop in Pause-IR after two bits
  task automatic tap_shift_ir_paused(bit [3:0] code, output bit [3:0] captured);
    bit unused;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, code[i], captured[i]);
      if (i == 1) begin
        tap_step(0, 0, unused);
        tap_step(0, 0, unused);
        tap_step(1, 0, unused);
        tap_step(0, 0, unused);
      end
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured != 4'b0101) mismatch($sformatf("instruction register captured %04b", captured));
  endtask

  task automatic read_idcode();
    bit [31:0] value;
    tap_instruction(IR_IDCODE);
    tap_shift_dr(0, 32, value);
    if (value != IDCODE) mismatch($sformatf("IDCODE %08h", value));
  endtask

  // The TAP may hold its reset for a few TCK cycles, so walk to Shift-DR through Run-Test/Idle.
  // IDCODE must be selected without loading the instruction register.
  task automatic idcode_after_reset();
    bit [31:0] value;
    bit unused;
    repeat (6) tap_step(0, 0, unused);
    tap_shift_dr(0, 32, value);
    if (value != IDCODE) mismatch($sformatf("IDCODE after trst_n %08h", value));
  endtask

  task automatic read_bist_status(output bit [4:0] status);
    bit [31:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_shift_dr(0, 5, value);
    status = value[4:0];
  endtask

  task automatic request_bist(bit inject);
    bit [31:0] unused;
    tap_instruction(IR_BIST_CONTROL);
    tap_shift_dr({30'd0, inject, 1'b1}, 2, unused);
  endtask

  // Poll until done, then compare with the model
  task automatic wait_bist(bit expect_fail);
    bit [4:0] status;
    int polls;
    polls = 0;
    do begin
      #2000;
      read_bist_status(status);
      polls++;
    end while (!status[0] && polls < 40);
    $display("%0t ns: BIST status %05b", $time, status);
    if (status != model.bist_status(0))
      mismatch($sformatf("BIST status %05b, expected %05b", status, model.bist_status(0)));
    if (status[1] != expect_fail) mismatch("BIST result wrong");
  endtask

  // TAP paths that skip a shift
  // Capture-IR to Exit1-IR and Update-IR, which loads the captured value
  task automatic tap_update_captured_ir();
    bit unused;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Capture-DR to Exit1-DR and Update-DR
  task automatic tap_update_captured_dr();
    bit unused;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Capture-IR to Exit1-IR, Pause-IR and Exit2-IR, then shift the captured value out
  task automatic tap_shift_ir_after_pause(bit [3:0] code, output bit [3:0] captured);
    bit unused;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], captured[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Capture-DR to Exit1-DR, Pause-DR and Exit2-DR, then shift the captured value out
  task automatic tap_shift_dr_after_pause(int length, output bit [31:0] out);
    bit unused;
    out = 0;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, 0, out[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Resets
  task automatic reset_all();
    monitor_on = 0;
    rst_n = 0;
    ev_rst_n = 0;
    trst_n = 0;
    link_queue.delete();
    #200;
    model.core_reset();
    rst_n = 1;
    ev_rst_n = 1;
    trst_n = 1;
    #100;
    monitor_on = 1;
    link_idle(40);
    tap_reset();
  endtask

  // Acquisition set-up
  localparam longint unsigned SLOT_TICKS = 1024;
  localparam bit [31:0] TRUE_RATE = 32'h0040_0000;

  // Longest dwell-end pause, at W = 16 with every hypothesis replaced, and a margin of 329 cycles
  localparam int PAUSE_WAIT_CYCLES = 2 * LANES * (127 + 16) + 297 + 66 + HYPS + 329;

  int unsigned pause_cycles = PAUSE_WAIT_CYCLES;
  int dwell_size = 48;

  task automatic configure(int dwells, int window, int k1, int k0, int accept, int reject);
    write_register(REG_DWELL_EVENTS, dwells);
    write_register(REG_WINDOW, window);
    write_register(REG_K1, k1);
    write_register(REG_K0, k0);
    write_register(REG_ACCEPT, accept);
    write_register(REG_REJECT, reject);
    dwell_size = dwells;
  endtask

  // Wait out the dwell-end pause after every dwell's last event
  bit pause_after_dwell = 1;

  task automatic pace_after_event(int before_dwells);
    if (pause_after_dwell && model.total_dwells != before_dwells) link_idle((pause_cycles * period_ns) / 10.0 + 1);
  endtask

  // Transmitter: PPM symbols of M data and G guard slots on a slot grid
  longint unsigned grid_origin = 0;
  longint unsigned symbol_start = 0;
  int symbol_slots = 20;
  int data_slots = 16;
  int symbols_sent = 0;
  int signal_percent = 100;
  int noise_percent = 50;
  bit cyclic_values = 0;
  bit veto_all = 0;
  bit stop_at_dwell_end = 0;
  bit guard_photon_last = 0;

  // Align the fold phase origin on the slot grid
  task automatic align_origin();
    longint unsigned at_time;
    at_time = ((tag_time / SLOT_TICKS) + 4) * SLOT_TICKS;
    send_event_at(at_time, 7'h01);
    grid_origin = at_time;
    symbol_start = at_time + 2 * SLOT_TICKS;
  endtask

  // Send one symbol period: a pulse in the data slot of its value, and maybe a noise photon.
  // The pulse sits in the middle of a bin, so it stays inside the tracking window wherever the
  // peak window starts among the bins that hold it.
  task automatic send_symbol(int value, bit pulse, int pace);
    longint unsigned times[$];
    longint unsigned pulse_time;
    int remaining;
    int dwells;
    pulse_time = symbol_start + value * SLOT_TICKS + SLOT_TICKS / 2 + SLOT_TICKS / 256;
    if (pulse) times.push_back(pulse_time);
    if (random_below(100) < noise_percent) times.push_back(symbol_start + random_below(symbol_slots * SLOT_TICKS));
    times.sort();

    // Close the dwell on a photon in the middle of the second-to-last guard slot. A lock then
    // counts slot positions from that slot, so the guard slots straddle position 0.
    remaining = model.effective_dwell_events() - model.dwell_count;
    if (guard_photon_last && (model.arb_state == ARB_ACQUIRING || model.arb_state == ARB_VERIFYING) &&
        remaining <= times.size() + 1) begin
      times.delete();
      if (pulse && remaining > 1) times.push_back(pulse_time);
      times.push_back(symbol_start + (symbol_slots - 2) * SLOT_TICKS + SLOT_TICKS / 2);
    end
    foreach (times[i]) begin
      dwells = model.total_dwells;
      send_event_at(times[i], {6'(random_below(64) & 6'h3E), veto_all});
      if (pace > 0) link_idle(pace);
      pace_after_event(dwells);
      if (stop_at_dwell_end && model.total_dwells != dwells) break;
    end
    symbol_start += symbol_slots * SLOT_TICKS;
    symbols_sent++;
  endtask

  task automatic send_symbols(int count, int pace);
    for (int i = 0; i < count; i++) begin
      int value;
      value = cyclic_values ? (symbols_sent % data_slots) : random_below(data_slots);
      send_symbol(value, random_below(100) < signal_percent, pace);
    end
  endtask

  // Send symbols until the model has closed this many more dwells, and nothing after the last event
  task automatic send_dwells(int count);
    int target;
    target = model.total_dwells + count;
    stop_at_dwell_end = 1;
    while (model.total_dwells < target && model.arb_state != ARB_TRACKING && model.arb_state != ARB_IDLE)
      send_symbols(1, 0);
    stop_at_dwell_end = 0;
  endtask

  // Seeds around the true rate: near ones smear a little, the rest far
  task automatic seeds_around_true_rate();
    for (int s = 0; s < 128; s++) begin
      seed_rate[s] = TRUE_RATE + 32'(2000 + random_below(400000)) * ((random32() & 1) ? 1 : -1);
      seed_step[s] = 0;
    end
  endtask

  task automatic start_acquisition();
    align_origin();
    write_register(REG_CONTROL, 32'h1);
  endtask

  // Lose lock through a long gap without photons, which ends on the slot grid
  task automatic lose_lock_by_gap();
    longint unsigned at_time;
    int losses;
    losses = model.losses;
    at_time = symbol_start + longint'(model.tracking_reg[31:24] + 3) * symbol_slots * SLOT_TICKS;
    send_event_at(at_time, 7'h01);
    grid_origin = at_time;
    symbol_start = at_time + 2 * SLOT_TICKS;
    if (model.losses == losses) mismatch("bench: the gap did not lose lock in the model");
  endtask

  // Probe levels
  // Only scripts/bench_probes.sh builds the bench with tb/ppmd_tb_probes.sv,
  // whose probes sit inside the design and set these. The steps that use
  // them run with +probes, which fails when no probe is found.
  bit probes_wanted = 0;
  int root_gates_seen = 0;
  bit clk_en_level[4];
  int clock_gates_seen = 0;
  int bist_engines_seen = 0;
  int bist_results_seen = 0;
  int probe_faults = 0;

  // Crossing probes: reset levels read across domains, event FIFO entries
  // and synchronizer jitter, which +cdc_jitter turns on
  int crossing_levels_seen = 0;
  int fifo_scoreboards_seen = 0;
  bit cdc_jitter = 0;
  int jitter_syncs_seen = 0;
  int jitter_holds = 0;
  int jitter_pattern = -1;

  // BIST status probe at the TAP: busy, fail and done at its input and in
  // the word that Capture-DR loads, with the times of their last changes
  int status_probes_seen = 0;
  logic [4:0] status_input = 'x;
  logic [4:0] status_loaded = 'x;
  realtime status_busy_ns = 0;
  realtime status_change_ns = 0;
  realtime status_loaded_ns = 0;

  // Report what a probe finds by itself
  function automatic void probe_fault(string text);
    probe_faults++;
    if (probes_wanted && probe_faults <= 8) $display("MISMATCH at %0t ns: probe: %s", $realtime, text);
  endfunction

  task automatic check_probes();
    if (clock_gates_seen == 0) mismatch("bench: no clock gate probe found");
    if (bist_engines_seen != 4) mismatch($sformatf("bench: %0d partition memory test engines found", bist_engines_seen));
    if (crossing_levels_seen != 2) mismatch($sformatf("bench: %0d crossing reset level probes found", crossing_levels_seen));
    if (fifo_scoreboards_seen != 1) mismatch($sformatf("bench: %0d event FIFO scoreboards found", fifo_scoreboards_seen));
    if (cdc_jitter && jitter_syncs_seen == 0) mismatch("bench: no synchronizer takes the jitter model");
    if (status_probes_seen != 1) mismatch($sformatf("bench: %0d BIST status probes found", status_probes_seen));
    if (probe_faults != 0) mismatch($sformatf("probe: %0d faults found inside the chip", probe_faults));
    $display("%0t ns: probes saw %0d clock gates, %0d partition memory test results, %0d faults", $time,
             clock_gates_seen, bist_results_seen, probe_faults);
    $display("%0t ns: probes saw %0d crossing reset levels, %0d synchronizers with jitter %s, %0d held bits", $time,
             crossing_levels_seen, jitter_syncs_seen, cdc_jitter ? "on" : "off", jitter_holds);
  endtask

  // Count the cycles in which a partition clock runs while it must be stopped
  bit watch_stopped_clocks = 0;
  int open_gate_cycles[4];

  always @(posedge clk) begin
    if (watch_stopped_clocks)
      foreach (open_gate_cycles[p])
        if (clk_en_level[p]) open_gate_cycles[p]++;
  end

  function automatic bit [3:0] clock_enables();
    bit [3:0] levels;
    foreach (clk_en_level[p]) levels[p] = clk_en_level[p];
    return levels;
  endfunction

  task automatic wait_clock_enables(bit level, int limit_cycles, string when);
    if (root_gates_seen != 4) mismatch($sformatf("bench: %0d partition root gates found", root_gates_seen));
    for (int cycle = 0; cycle < limit_cycles; cycle++) begin
      @(posedge clk);
      if (clock_enables() == {4{level}}) return;
    end
    mismatch($sformatf("clk_en of the partitions is %04b %s, expected %04b", clock_enables(), when, {4{level}}));
  endtask

  // Check the fields that a test cares about in the last status frame
  task automatic expect_status_field(string name, int word, int high, int low, int unsigned value);
    int unsigned field;
    field = (last_status[word] >> low) & ((1 << (high - low + 1)) - 1);
    if (field != value) mismatch($sformatf("status %s is %0d, expected %0d", name, field, value));
  endtask

  // Symbol frames that the model does not predict whole
  // While frames may be dropped, a frame number that is skipped stands for a frame that found both
  // buffers full, so its symbols are skipped in the model's log and the frame counts as seen.
  task automatic note_symbol_frame(int number, int count);
    int unsigned gap;
    symbol_frame_counts.push_back(count);
    if (model.verbose) $display("%0t ns: symbol frame %0d of %0d symbols", $realtime, number, count);
    if (!frame_drops_allowed || symbol_episode < 0 || number == 16'(frame_offset)) return;
    gap = 16'(number - frame_offset);
    if (gap >= 16'h8000) begin
      mismatch($sformatf("symbol frame %0d sent after frame %0d", number, 16'(frame_offset - 1)));
      return;
    end
    $display("%0t ns: symbol frames %0d to %0d dropped", $realtime, 16'(frame_offset), 16'(number - 1));
    for (int i = 0; i < gap; i++) begin
      while (symbol_pointer < model.symbol_log.size() && model.symbol_episode[symbol_pointer] == symbol_episode) begin
        symbol_pointer++;
        if (model.symbol_closes[symbol_pointer - 1]) break;
      end
    end
    full_frames_seen += gap;
    dropped_frame_numbers += gap;
    frame_offset = number;
  endtask

  // Status frames that wait while events change the tracking fields and the drop bits
  function automatic void loosen_waiting_statuses(int count);
    for (int i = model.statuses.size() - count; i < model.statuses.size(); i++) begin
      if (i < 0) continue;
      model.statuses[i].mask[0] &= ~((32'h1 << ST_REPORT_DROPPED) | (32'h1 << ST_FRAME_DROPPED));
      model.statuses[i].mask[4] = 0;
      model.statuses[i].mask[5] = 0;
      model.statuses[i].mask[6] = 0;
    end
  endfunction

  // Start again from reset within a run
  // A new model and the bench's start values, then the same reset as at the start of every run, so
  // the next test finds the chip, the model and the bench as a run of its own finds them. The
  // monitor's frame counts and the random generator carry on.
  task automatic restart_run();
    bit verbose;
    bit verbose_tracking;
    verbose = model.verbose;
    verbose_tracking = model.verbose_tracking;
    model = new();
    model.verbose = verbose;
    model.verbose_tracking = verbose_tracking;

    // Clear the link and checking state
    link_idle_cycles = 100;
    link_to_model = 1;
    tag_time = 0;
    frame_drops_allowed = 0;
    dropped_frame_numbers = 0;
    symbol_frame_counts.delete();
    symbol_frame_words.delete();
    symbol_frame_first_word.delete();
    partial_frames = '{default: 0};
    report_drops_allowed = 0;
    dropped_reports = 0;
    stream_status_times.delete();
    stream_status_drops.delete();
    stream_status_states.delete();
    symbol_pointer = 0;
    symbol_episode = -1;
    frame_offset = 0;
    full_frames_seen = 0;

    // Take the stimulus start values
    pause_cycles = PAUSE_WAIT_CYCLES;
    dwell_size = 48;
    pause_after_dwell = 1;
    grid_origin = 0;
    symbol_start = 0;
    symbol_slots = 20;
    data_slots = 16;
    symbols_sent = 0;
    signal_percent = 100;
    noise_percent = 50;
    cyclic_values = 0;
    veto_all = 0;
    stop_at_dwell_end = 0;
    guard_photon_last = 0;
    watch_stopped_clocks = 0;
    reset_all();
  endtask

  `include "ppmd_tb_tests.svh"

  // Run selection
  bit run_ready;

  initial begin
    realtime started;
    $timeformat(-9, 0, "", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    probes_wanted = $test$plusargs("probes");
    void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
    cdc_jitter = $test$plusargs("cdc_jitter");
    random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    if (random_state == 0) random_state = 1;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    if (test_name == "resets") reset_with_clock_stopped();
    reset_all();
    model.verbose = $test$plusargs("verbose");
    model.verbose_tracking = $test$plusargs("verbose_tracking");
    if (!(test_name inside {"workload", "virus", "idle", "resets", "forwarding", "overflow", "intake", "decisions", "parameters", "bist", "frames", "restarts", "symbol_range", "lanes"})) begin
      mismatch($sformatf("unknown test %s", test_name));
      end_run();
    end
    run_ready = 1'b1;
  end

  // Each run in a process of its own
  // One process holding every run gave the simulator a single function of
  // 200,000 lines, which took the C++ compiler half an hour.
  initial begin
    wait (run_ready);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "virus") begin
      test_virus();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "idle") begin
      test_idle();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "resets") begin
      test_resets();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "forwarding") begin
      test_forwarding();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "overflow") begin
      test_overflow();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "intake") begin
      test_intake();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "decisions") begin
      test_decisions_and_lanes();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "parameters") begin
      test_parameters_and_symbol_range();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "bist") begin
      test_bist();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "frames") begin
      test_frames();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "restarts") begin
      test_restarts();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "symbol_range") begin
      test_symbol_range();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "lanes") begin
      test_lanes();
      end_run();
    end
  end

  // Close a run
  task automatic end_run();
    wait_outputs(200);
    $display("%0t ns: %0d frames, %0d dwell reports, %0d status frames, %0d symbol frames", $time, frames_seen,
             reports_seen, status_seen, symbol_frames_seen);
    if (probes_wanted) check_probes();
    finish_run();
  endtask

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 4000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    mismatch("watchdog: the run did not end");
    finish_run();
  end

endmodule

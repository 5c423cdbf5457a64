// Demodulator core

module ppmd_core
  import ppmd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ev_clk,
  input  logic ev_rst_n,
  input  logic ev_valid,
  input  logic ev_sow,
  input  logic [15:0] ev_data,
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  input  logic trst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [9:0] scan_in,
  output logic out_clk,
  output logic out_valid,
  output logic out_sof,
  output logic [7:0] out_data,
  output logic [9:0] scan_out,
  output logic tdo,
  output logic tdo_enable
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_TRACK = 2'd3;

  // Reset synchronizers
  logic core_rst_n;
  logic link_rst_n;

  ppmd_reset_sync u_core_reset (
    .clk(clk),
    .raw_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  ppmd_reset_sync u_link_reset (
    .clk(ev_clk),
    .raw_rst_n(ev_rst_n),
    .test_mode(test_mode),
    .rst_n(link_rst_n)
  );

  // Memory test controls
  logic        bist_active;
  logic        bist_active_delayed;
  logic        bist_finished;
  logic        sram_blocked;
  logic        bist_request;
  logic        bist_request_taken;
  logic        bist_inject;
  logic [4:0]  bist_status;
  logic [4:0]  bist_status_full;
  logic        partition_bist_start;
  logic        partition_bist_inject;
  logic [3:0]  partition_bist_done;
  logic [3:0]  partition_bist_fail;
  logic        sram_bist_mode;
  logic        sram_bist_enable;
  logic        sram_bist_write;
  logic [7:0]  sram_bist_address;
  logic [31:0] sram_bist_write_data;
  logic [31:0] sram_read_data [4];
  logic [31:0] buffer_sram_read_data [2];

  // Event link
  logic        write_blocked;
  logic        write_full;
  logic        write_push;
  logic [32:0] write_word;
  logic [3:0]  error_count_gray;
  logic        link_reset;
  logic        link_valid;
  logic        link_filled;
  logic [32:0] link_word;
  logic        link_pop;
  logic [3:0]  link_errors;

  // Event FIFO
  logic        head_valid;
  logic [31:0] head_word;
  logic        head_take;
  logic [15:0] dropped_events;
  logic [15:0] dropped_packets;
  logic [15:0] time_breaks;
  logic [15:0] link_error_count;
  logic        packet_dropped;
  logic        events_dropped;
  logic        time_break_seen;

  // Registers
  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_data;
  logic        seed_write;
  logic [7:0]  seed_address;
  logic [31:0] seed_data;
  logic        command_start;
  logic        command_stop;
  logic        command_status;
  logic        command_clear;
  logic [15:0] dwell_events;
  logic [3:0]  verify_dwells;
  logic [4:0]  window;
  logic [7:0]  k1;
  logic [23:0] k0;
  logic [23:0] accept;
  logic [23:0] reject;
  logic [4:0]  data_slots;
  logic [4:0]  guard_slots;
  logic [4:0]  phase_shift;
  logic [4:0]  rate_shift;
  logic [7:0]  sync_symbols;
  logic [7:0]  loss_symbols;
  logic [9:0]  frame_symbols;
  logic        report_enable;

  // Spine and arbiter
  logic [1:0]  state;
  logic        restart_request;
  logic        dwell_decided;
  logic        replace;
  logic [HYPS-1:0] replace_mask;
  logic        dwell_end;
  logic        dwell_corrupt;
  logic [15:0] dwell_number;
  logic [3:0]  dwell_verify;
  logic        time_break;
  logic        seed_load;
  logic        seed_replace;
  logic        seed_done;
  logic        seeds_invalid;
  logic [7:0]  next_seed;
  logic        seed_cfg_valid;
  logic [HYP_W-1:0] seed_cfg_hyp;
  logic [2:0]  seed_cfg_kind;
  logic [31:0] seed_cfg_data;
  logic [3:0]  clk_en;
  logic [3:0]  partition_ready;
  logic        spine_quiet;
  logic        head_evt_valid;
  logic [DELTA_W-1:0] head_evt_delta;
  logic [FLAGS_W-1:0] head_evt_flags;
  logic        head_evt_last;
  logic        head_evt_corrupt;
  logic        head_evt_restart;
  logic [3:0]  head_cfg_valid;
  logic [7:0]  head_cfg_addr;
  logic [31:0] head_cfg_data;

  // Score results
  logic                   result_valid [PARTITIONS];
  logic [1:0]             result_beat [PARTITIONS];
  logic [HYP_INDEX_W-1:0] result_hyp [PARTITIONS];
  logic [1:0]             result_state [PARTITIONS];
  logic [BIN_W-1:0]       result_peak_bin [PARTITIONS];
  logic [15:0]            result_peak_sum [PARTITIONS];
  logic [23:0]            result_llr [PARTITIONS];
  logic [31:0]            result_data [PARTITIONS];

  // Tracking loop
  logic        track_valid;
  logic [DELTA_W-1:0] track_delta;
  logic [FLAGS_W-1:0] track_flags;
  logic        track_ready;
  logic        tracking_load;
  logic [31:0] load_phase;
  logic [31:0] load_rate;
  logic [BIN_W-1:0] load_peak_bin;
  logic [4:0]  partition_window;
  logic        tracking_stop;
  logic        loss_of_lock;
  logic        symbol_valid;
  logic [7:0]  symbol_byte;
  logic [31:0] tracking_phase;
  logic [31:0] tracking_rate;
  logic [4:0]  boundary;
  logic [7:0]  symbols_decided;

  // Buffers and output link
  logic        report_claim;
  logic        report_granted;
  logic        report_write;
  logic [7:0]  report_address;
  logic [31:0] report_data;
  logic        report_commit;
  logic        report_cancel;
  logic        report_dropped;
  logic        frame_dropped;
  logic        frame_ready;
  logic [7:0]  frame_type;
  logic [15:0] frame_words;
  logic        frame_taken;
  logic        frame_done;
  logic        frame_sending;
  logic        buffer_read;
  logic [7:0]  buffer_address;
  logic [31:0] buffer_read_data;
  logic        status_request;
  logic        state_change;
  logic        status_pending;
  logic [31:0] status_words [8];

  // Keep functional SRAM access off for one cycle after a memory test
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_active_delayed <= 1'b0;
    end else begin
      bist_active_delayed <= bist_active;
    end
  end

  assign sram_blocked = bist_active || bist_active_delayed;

  // Event link receiver and crossing
  ppmd_link_rx u_link_rx (
    .ev_clk(ev_clk),
    .ev_rst_n(link_rst_n),
    .ev_valid(ev_valid),
    .ev_sow(ev_sow),
    .ev_data(ev_data),
    .write_blocked(write_blocked),
    .write_full(write_full),
    .write_push(write_push),
    .write_word(write_word),
    .error_count_gray(error_count_gray)
  );

  ppmd_link_fifo u_link_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ev_clk(ev_clk),
    .ev_rst_n(link_rst_n),
    .raw_ev_rst_n(ev_rst_n),
    .write_blocked(write_blocked),
    .write_full(write_full),
    .write_push(write_push),
    .write_word(write_word),
    .write_errors_gray(error_count_gray),
    .clk(clk),
    .rst_n(core_rst_n),
    .raw_rst_n(rst_n),
    .link_reset(link_reset),
    .read_valid(link_valid),
    .read_filled(link_filled),
    .read_word(link_word),
    .read_pop(link_pop),
    .read_errors(link_errors)
  );

  // Event FIFO
  ppmd_event_fifo u_event_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .sram_blocked(sram_blocked),
    .link_valid(link_valid),
    .link_filled(link_filled),
    .link_word(link_word),
    .link_pop(link_pop),
    .link_reset(link_reset),
    .link_errors(link_errors),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_take(head_take),
    .clear_sticky(command_clear),
    .dropped_events(dropped_events),
    .dropped_packets(dropped_packets),
    .time_breaks(time_breaks),
    .link_error_count(link_error_count),
    .packet_dropped(packet_dropped),
    .events_dropped(events_dropped),
    .time_break(time_break_seen),
    .bist_mode(sram_bist_mode),
    .bist_enable(sram_bist_enable),
    .bist_write(sram_bist_write),
    .bist_address(sram_bist_address),
    .bist_write_data(sram_bist_write_data),
    .sram_read_data(sram_read_data[0])
  );

  // Spine head and registers
  ppmd_spine_head u_spine_head (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sram_blocked(sram_blocked),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_take(head_take),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_data(reg_data),
    .dwell_events(dwell_events),
    .verify_dwells(verify_dwells),
    .window(window),
    .k1(k1),
    .k0(k0),
    .accept(accept),
    .reject(reject),
    .state(state),
    .restart_request(restart_request),
    .dwell_decided(dwell_decided),
    .replace(replace),
    .status_pending(status_pending),
    .dwell_end(dwell_end),
    .dwell_corrupt(dwell_corrupt),
    .dwell_number(dwell_number),
    .dwell_verify(dwell_verify),
    .time_break(time_break),
    .seed_load(seed_load),
    .seed_replace(seed_replace),
    .seed_done(seed_done),
    .seed_cfg_valid(seed_cfg_valid),
    .seed_cfg_hyp(seed_cfg_hyp),
    .seed_cfg_kind(seed_cfg_kind),
    .seed_cfg_data(seed_cfg_data),
    .track_valid(track_valid),
    .track_delta(track_delta),
    .track_flags(track_flags),
    .track_ready(track_ready),
    .partition_window(partition_window),
    .clk_en(clk_en),
    .evt_ready(partition_ready),
    .quiet(spine_quiet),
    .evt_valid(head_evt_valid),
    .evt_delta(head_evt_delta),
    .evt_flags(head_evt_flags),
    .evt_last(head_evt_last),
    .evt_corrupt(head_evt_corrupt),
    .evt_restart(head_evt_restart),
    .cfg_valid(head_cfg_valid),
    .cfg_addr(head_cfg_addr),
    .cfg_data(head_cfg_data)
  );

  ppmd_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write(reg_write),
    .address(reg_address),
    .data(reg_data),
    .seed_write(seed_write),
    .seed_address(seed_address),
    .seed_data(seed_data),
    .command_start(command_start),
    .command_stop(command_stop),
    .command_status(command_status),
    .command_clear(command_clear),
    .dwell_events(dwell_events),
    .verify_dwells(verify_dwells),
    .window(window),
    .k1(k1),
    .k0(k0),
    .accept(accept),
    .reject(reject),
    .data_slots(data_slots),
    .guard_slots(guard_slots),
    .phase_shift(phase_shift),
    .rate_shift(rate_shift),
    .sync_symbols(sync_symbols),
    .loss_symbols(loss_symbols),
    .frame_symbols(frame_symbols),
    .report_enable(report_enable)
  );

  // Seed table
  ppmd_seed_table u_seed_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sram_blocked(sram_blocked),
    .contents_lost(bist_finished),
    .write(seed_write),
    .write_address(seed_address),
    .write_data(seed_data),
    .seeds_invalid(seeds_invalid),
    .load(seed_load),
    .replace(seed_replace),
    .replace_mask(replace_mask),
    .done(seed_done),
    .next_seed(next_seed),
    .cfg_valid(seed_cfg_valid),
    .cfg_hyp(seed_cfg_hyp),
    .cfg_kind(seed_cfg_kind),
    .cfg_data(seed_cfg_data),
    .bist_mode(sram_bist_mode),
    .bist_enable(sram_bist_enable),
    .bist_write(sram_bist_write),
    .bist_address(sram_bist_address),
    .bist_write_data(sram_bist_write_data),
    .sram_read_data(sram_read_data[1])
  );

  // Partition clock enables
  ppmd_power_control u_power_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .state(state),
    .bist_active(bist_active),
    .spine_quiet(spine_quiet),
    .partition_ready(partition_ready),
    .clk_en(clk_en)
  );

  // Spine branches and partitions
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic                   evt_valid;
    logic [DELTA_W-1:0]     evt_delta;
    logic [FLAGS_W-1:0]     evt_flags;
    logic                   evt_last;
    logic                   evt_corrupt;
    logic                   evt_restart;
    logic                   evt_ready;
    logic                   cfg_valid;
    logic [7:0]             cfg_addr;
    logic [31:0]            cfg_data;
    logic                   scr_valid;
    logic [1:0]             scr_beat;
    logic [HYP_INDEX_W-1:0] scr_hyp;
    logic [1:0]             scr_state;
    logic [BIN_W-1:0]       scr_peak_bin;
    logic [15:0]            scr_peak_sum;
    logic [23:0]            scr_llr;
    logic [31:0]            scr_data;
    logic [1:0]             partition_scan_out;

    ppmd_spine_branch u_branch (
      .clk(clk),
      .rst_n(core_rst_n),
      .clk_en(clk_en[p]),
      .scan_en(scan_en),
      .head_evt_valid(head_evt_valid),
      .head_evt_delta(head_evt_delta),
      .head_evt_flags(head_evt_flags),
      .head_evt_last(head_evt_last),
      .head_evt_corrupt(head_evt_corrupt),
      .head_evt_restart(head_evt_restart),
      .head_cfg_valid(head_cfg_valid[p]),
      .head_cfg_addr(head_cfg_addr),
      .head_cfg_data(head_cfg_data),
      .evt_valid(evt_valid),
      .evt_delta(evt_delta),
      .evt_flags(evt_flags),
      .evt_last(evt_last),
      .evt_corrupt(evt_corrupt),
      .evt_restart(evt_restart),
      .cfg_valid(cfg_valid),
      .cfg_addr(cfg_addr),
      .cfg_data(cfg_data),
      .evt_ready(evt_ready),
      .scr_valid(scr_valid),
      .scr_beat(scr_beat),
      .scr_hyp(scr_hyp),
      .scr_state(scr_state),
      .scr_peak_bin(scr_peak_bin),
      .scr_peak_sum(scr_peak_sum),
      .scr_llr(scr_llr),
      .scr_data(scr_data),
      .ready(partition_ready[p]),
      .result_valid(result_valid[p]),
      .result_beat(result_beat[p]),
      .result_hyp(result_hyp[p]),
      .result_state(result_state[p]),
      .result_peak_bin(result_peak_bin[p]),
      .result_peak_sum(result_peak_sum[p]),
      .result_llr(result_llr[p]),
      .result_data(result_data[p])
    );

    // The partition takes the core reset after the top's synchronizer and
    // synchronizes it again on the ungated clock, so no raw reset crosses
    // into a hardened block where the crossing could not be traced.
    hyp_partition u_partition (
      .clk(clk),
      .rst_n(core_rst_n),
      .clk_en(clk_en[p]),
      .evt_valid(evt_valid),
      .evt_delta(evt_delta),
      .evt_flags(evt_flags),
      .evt_last(evt_last),
      .evt_corrupt(evt_corrupt),
      .evt_restart(evt_restart),
      .evt_ready(evt_ready),
      .cfg_valid(cfg_valid),
      .cfg_addr(cfg_addr),
      .cfg_data(cfg_data),
      .scr_valid(scr_valid),
      .scr_beat(scr_beat),
      .scr_hyp(scr_hyp),
      .scr_state(scr_state),
      .scr_peak_bin(scr_peak_bin),
      .scr_peak_sum(scr_peak_sum),
      .scr_llr(scr_llr),
      .scr_data(scr_data),
      .bist_start(partition_bist_start),
      .bist_inject(partition_bist_inject),
      .bist_done(partition_bist_done[p]),
      .bist_fail(partition_bist_fail[p]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[2 * p +: 2]),
      .scan_out(partition_scan_out)
    );

    // Pass the partition chains to their scan outputs
    assign scan_out[2 * p +: 2] = partition_scan_out;
  end

  // Lock arbiter
  ppmd_arbiter u_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .command_start(command_start),
    .command_stop(command_stop),
    .command_status(command_status),
    .command_clear(command_clear),
    .seeds_invalid(seeds_invalid),
    .next_seed(next_seed),
    .verify_dwells(dwell_verify),
    .report_enable(report_enable),
    .time_break(time_break),
    .dwell_end(dwell_end),
    .dwell_corrupt(dwell_corrupt),
    .dwell_number(dwell_number),
    .state(state),
    .restart_request(restart_request),
    .dwell_decided(dwell_decided),
    .replace(replace),
    .replace_mask(replace_mask),
    .result_valid(result_valid),
    .result_beat(result_beat),
    .result_hyp(result_hyp),
    .result_state(result_state),
    .result_peak_bin(result_peak_bin),
    .result_peak_sum(result_peak_sum),
    .result_llr(result_llr),
    .result_data(result_data),
    .tracking_load(tracking_load),
    .load_phase(load_phase),
    .load_rate(load_rate),
    .load_peak_bin(load_peak_bin),
    .tracking_stop(tracking_stop),
    .loss_of_lock(loss_of_lock),
    .tracking_phase(tracking_phase),
    .tracking_rate(tracking_rate),
    .boundary(boundary),
    .symbols_decided(symbols_decided),
    .report_claim(report_claim),
    .report_granted(report_granted),
    .report_write(report_write),
    .report_address(report_address),
    .report_data(report_data),
    .report_commit(report_commit),
    .report_cancel(report_cancel),
    .dropped_events(dropped_events),
    .dropped_packets(dropped_packets),
    .time_breaks(time_breaks),
    .link_errors(link_error_count),
    .packet_dropped(packet_dropped),
    .events_dropped(events_dropped),
    .report_dropped(report_dropped),
    .frame_dropped(frame_dropped),
    .time_break_seen(time_break_seen),
    .bist_status(bist_status_full),
    .status_request(status_request),
    .state_change(state_change),
    .status_words(status_words)
  );

  // Tracking loop
  ppmd_tracking u_tracking (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(tracking_load),
    .load_phase(load_phase),
    .load_rate(load_rate),
    .load_peak_bin(load_peak_bin),
    .stop(tracking_stop),
    .window(partition_window),
    .data_slots(data_slots),
    .guard_slots(guard_slots),
    .phase_shift(phase_shift),
    .rate_shift(rate_shift),
    .sync_symbols(sync_symbols),
    .loss_symbols(loss_symbols),
    .event_valid(track_valid),
    .event_delta(track_delta),
    .event_flags(track_flags),
    .event_ready(track_ready),
    .loss_of_lock(loss_of_lock),
    .symbol_valid(symbol_valid),
    .symbol_byte(symbol_byte),
    .phase(tracking_phase),
    .rate(tracking_rate),
    .boundary(boundary),
    .symbols_decided(symbols_decided)
  );

  // Symbol buffers
  ppmd_symbol_buffers u_symbol_buffers (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sram_blocked(sram_blocked),
    .report_claim(report_claim),
    .report_granted(report_granted),
    .report_write(report_write),
    .report_address(report_address),
    .report_data(report_data),
    .report_commit(report_commit),
    .report_cancel(report_cancel),
    .tracking(state == STATE_TRACK),
    .symbol_valid(symbol_valid),
    .symbol_byte(symbol_byte),
    .frame_symbols(frame_symbols),
    .frame_ready(frame_ready),
    .frame_type(frame_type),
    .frame_words(frame_words),
    .frame_taken(frame_taken),
    .frame_sending(frame_sending),
    .frame_done(frame_done),
    .buffer_read(buffer_read),
    .buffer_address(buffer_address),
    .buffer_read_data(buffer_read_data),
    .clear_sticky(command_clear),
    .report_dropped(report_dropped),
    .frame_dropped(frame_dropped),
    .bist_mode(sram_bist_mode),
    .bist_enable(sram_bist_enable),
    .bist_write(sram_bist_write),
    .bist_address(sram_bist_address),
    .bist_write_data(sram_bist_write_data),
    .sram_read_data(buffer_sram_read_data)
  );

  assign sram_read_data[2] = buffer_sram_read_data[0];
  assign sram_read_data[3] = buffer_sram_read_data[1];

  // Output link
  ppmd_output_link u_output_link (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_data(out_data),
    .frame_ready(frame_ready),
    .frame_type(frame_type),
    .frame_words(frame_words),
    .frame_taken(frame_taken),
    .frame_done(frame_done),
    .buffer_read(buffer_read),
    .buffer_address(buffer_address),
    .buffer_read_data(buffer_read_data),
    .status_request(status_request),
    .state_change(state_change),
    .status_words(status_words),
    .status_pending(status_pending)
  );

  // Memory test
  assign bist_status_full = bist_status | {seeds_invalid, 4'd0};

  ppmd_bist_control u_bist_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bist_request_async(bist_request),
    .bist_inject_async(bist_inject),
    .bist_request_taken(bist_request_taken),
    .arbiter_idle(state == STATE_IDLE && spine_quiet),
    .frame_sending(frame_sending),
    .bist_active(bist_active),
    .bist_finished(bist_finished),
    .partition_bist_start(partition_bist_start),
    .partition_bist_inject(partition_bist_inject),
    .partition_bist_done(partition_bist_done),
    .partition_bist_fail(partition_bist_fail),
    .sram_bist_mode(sram_bist_mode),
    .sram_bist_enable(sram_bist_enable),
    .sram_bist_write(sram_bist_write),
    .sram_bist_address(sram_bist_address),
    .sram_bist_write_data(sram_bist_write_data),
    .sram_read_data(sram_read_data),
    .bist_status(bist_status)
  );

  // JTAG
  // The TAP takes the raw trst_n and releases it through its own
  // synchronizer. A second one here would hold it in reset for two more TCK
  // cycles.
  ppmd_jtag_tap u_jtag_tap (
    .clk(clk),
    .tck(tck),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_enable(tdo_enable),
    .bist_request(bist_request),
    .bist_inject(bist_inject),
    .bist_request_taken_async(bist_request_taken),
    .bist_status_async(bist_status_full)
  );

  // Leave chains 8 and 9 to the flow
  // The flow also puts the top's own flops between each partition chain and
  // its scan output.
  assign scan_out[9:8] = '0;

endmodule

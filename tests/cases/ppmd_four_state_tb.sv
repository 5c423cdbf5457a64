// Four-state reset check

`timescale 1ns / 1ps

`include "four_state_registers.svh"

module ppmd_four_state_tb;

  import ppmd_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  logic ev_clk = 0;
  logic ev_rst_n = 0;
  logic tck = 0;
  logic trst_n = 0;
  logic tms = 1;
  logic tdi = 0;
  logic ev_valid = 0;
  logic ev_sow = 0;
  logic [15:0] ev_data = '0;
  wire out_clk;
  wire out_valid;
  wire out_sof;
  wire [7:0] out_data;
  wire [9:0] scan_out;
  wire tdo;

  // Every data input is held low, every reset asserted from the first instant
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_data(out_data),
    .scan_out(scan_out),
    .tdo(tdo)
  );

  always #3.225 clk = ~clk;
  always #5.0 ev_clk = ~ev_clk;
  always #50.0 tck = ~tck;

  int unknowns = 0;

  // Stop a run whose output clock never toggles
  initial begin
    #40000;
    $display("FOUR-STATE FAIL: the run did not end");
    $finish;
  end

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      $display("UNKNOWN %s = %b at %0t ns", name, value, $realtime);
    end
  endtask

  // Collect the partition ports one bit a partition
  logic [PARTITIONS-1:0] evt_ready;
  logic [PARTITIONS-1:0] scr_valid;
  logic [PARTITIONS-1:0] bist_done;
  logic [PARTITIONS-1:0] bist_fail;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_port
    assign evt_ready[p] = dut.u_core.g_partition[p].u_partition.evt_ready;
    assign scr_valid[p] = dut.u_core.g_partition[p].u_partition.scr_valid;
    assign bist_done[p] = dut.u_core.g_partition[p].u_partition.bist_done;
    assign bist_fail[p] = dut.u_core.g_partition[p].u_partition.bist_fail;
  end

  task automatic check_outputs(string when);
    $display("%0t ns: checking the control outputs %s", $realtime, when);
    expect_known("out_clk", out_clk);
    expect_known("out_valid", out_valid);
    expect_known("out_sof", out_sof);
    if (tdo !== 1'bz) begin
      unknowns++;
      $display("UNKNOWN tdo = %b at %0t ns, expected it undriven", tdo, $realtime);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_known($sformatf("partition %0d evt_ready", p), evt_ready[p]);
      expect_known($sformatf("partition %0d scr_valid", p), scr_valid[p]);
      expect_known($sformatf("partition %0d bist_done", p), bist_done[p]);
      expect_known($sformatf("partition %0d bist_fail", p), bist_fail[p]);
    end
  endtask

  // Registers behind the clock gates
  // The list is written by scripts/four_state_registers.py from the
  // elaborated RTL and is read here once for each use, with the macros
  // below defined for that use.
  localparam int GATES = `FOUR_STATE_GATE_COUNT;
  localparam int REGISTERS = `FOUR_STATE_REGISTER_COUNT;
  localparam int LOADED = `FOUR_STATE_LOADED_COUNT;
  localparam int RESETS = `FOUR_STATE_RESET_COUNT;
  localparam int GATED = `FOUR_STATE_GATED_COUNT;

  int faults = 0;
  bit deposited = 0;
  bit in_reset = 0;
  bit watching = 0;
  string gate_names [GATES];
  bit gate_open [GATES];
  bit gate_reported [GATES];
  bit register_reported [REGISTERS];
  int loaded_reads [LOADED];
  int loaded_unknown [LOADED];
  int loaded_faults [LOADED];
  int released [RESETS];
  bit domain_released [RESETS];

  function automatic string gate_name(int index);
    return index < 0 ? "no gate" : gate_names[index];
  endfunction

  function automatic void register_fault(int index, int gate, string name, string text);
    if (!register_reported[index]) begin
      register_reported[index] = 1;
      faults++;
      $display("FAULT register %s (%s) %s at %0t ns", name, gate_name(gate), text, $realtime);
    end
  endfunction

  // Watch each gate's enable and clock on its own clock
  // The gate is open in reset when its enable is 1 at every edge between
  // the deposit and the release.
  `define FOUR_STATE_GATE(index, name, path) \
    initial gate_names[index] = name; \
    initial gate_open[index] = 1; \
    always @(posedge dut.path.clk) begin \
      #0.5; \
      if (in_reset && dut.path.enable !== 1'b1) gate_open[index] = 0; \
      if (watching && !gate_reported[index] && ($isunknown(dut.path.enable) || $isunknown(dut.path.gated_clk))) begin \
        gate_reported[index] = 1; \
        faults++; \
        $display("FAULT gate %s: enable %b, gated clock %b at %0t ns", name, dut.path.enable, dut.path.gated_clk, $realtime); \
      end \
    end
  `define FOUR_STATE_RESET(index, name, path) \
    initial begin \
      wait (deposited); \
      @(posedge dut.path); \
      check_release(index, name); \
    end
  `define FOUR_STATE_LOADED(index, pattern, read_when, read_value) \
    always @(posedge clk) begin \
      if (watching && dut.read_when === 1'b1) loaded_reads[index]++; \
      if (watching && dut.read_when !== 1'b0 && (dut.read_when !== 1'b1 || $isunknown(dut.read_value))) begin \
        faults++; \
        if (loaded_faults[index]++ == 0) begin \
          $display("FAULT %s read while unknown: read condition %b, value %h at %0t ns", pattern, dut.read_when, dut.read_value, $realtime); \
        end \
      end \
    end
  `define FOUR_STATE_REGISTER(index, gate, name, path, has_value, value, reset, loaded)
  `include "four_state_list.svh"

  // Make every gated register unknown while the resets stay asserted
  // The reset edge at the start has cleared them already. Each one must now
  // be cleared by an edge of its gated clock, as after a reset that starts
  // low without an edge.
  task automatic deposit_unknown();
    `undef FOUR_STATE_GATE
    `undef FOUR_STATE_RESET
    `undef FOUR_STATE_LOADED
    `undef FOUR_STATE_REGISTER
    `define FOUR_STATE_GATE(index, name, path)
    `define FOUR_STATE_RESET(index, name, path)
    `define FOUR_STATE_LOADED(index, pattern, read_when, read_value)
    `define FOUR_STATE_REGISTER(index, gate, name, path, has_value, value, reset, loaded) \
      if (gate >= 0) begin \
        force dut.path = type(dut.path)'('x); \
        release dut.path; \
      end
    `include "four_state_list.svh"
  endtask

  // Check each gated register where its own reset is released
  task automatic check_release(int domain, string reset_name);
    int count = 0;
    `undef FOUR_STATE_REGISTER
    `define FOUR_STATE_REGISTER(index, gate, name, path, has_value, value, reset, loaded) \
      if (gate >= 0 && reset == domain) begin \
        count++; \
        if (loaded >= 0) begin \
          if ($isunknown(dut.path)) loaded_unknown[loaded]++; \
        end else if (has_value ? dut.path !== value : $isunknown(dut.path)) begin \
          register_fault(index, gate, name, $sformatf("is %h at the release of %s, reset value %h", dut.path, reset_name, value)); \
        end \
      end
    `include "four_state_list.svh"
    released[domain] = count;
    domain_released[domain] = 1;
    $display("%0t ns: %0d gated registers checked at the release of %s", $realtime, count, reset_name);
  endtask

  // Check that no register is unknown once its own reset is released
  // The partitions leave reset a few cycles after the core, because each
  // synchronizes the core reset again.
  task automatic check_known(string when, bit ungated);
    `undef FOUR_STATE_REGISTER
    `define FOUR_STATE_REGISTER(index, gate, name, path, has_value, value, reset, loaded) \
      if ((gate >= 0 || ungated) && loaded < 0 && (reset < 0 || domain_released[reset]) && $isunknown(dut.path)) begin \
        register_fault(index, gate, name, $sformatf("is %h %s", dut.path, when)); \
      end
    `include "four_state_list.svh"
  endtask

  // Count the gated registers that the deposit made unknown
  function automatic int count_unknown();
    int count = 0;
    `undef FOUR_STATE_REGISTER
    `define FOUR_STATE_REGISTER(index, gate, name, path, has_value, value, reset, loaded) \
      if (gate >= 0 && $isunknown(dut.path)) count++;
    `include "four_state_list.svh"
    return count;
  endfunction

  // Count the loaded registers that are still unknown
  task automatic count_loaded();
    loaded_unknown = '{default: 0};
    `undef FOUR_STATE_REGISTER
    `define FOUR_STATE_REGISTER(index, gate, name, path, has_value, value, reset, loaded) \
      if (loaded >= 0 && $isunknown(dut.path)) loaded_unknown[loaded]++;
    `include "four_state_list.svh"
  endtask

  task automatic report_loaded();
    `undef FOUR_STATE_LOADED
    `undef FOUR_STATE_REGISTER
    `define FOUR_STATE_LOADED(index, pattern, read_when, read_value) \
      $display("%s: read in %0d cycles, %0d of them unknown, %0d registers still unknown (never written)", pattern, loaded_reads[index], loaded_faults[index], loaded_unknown[index]); \
      if (loaded_reads[index] == 0) begin \
        faults++; \
        $display("FAULT %s was never read, so its use is not shown", pattern); \
      end
    `define FOUR_STATE_REGISTER(index, gate, name, path, has_value, value, reset, loaded)
    `include "four_state_list.svh"
  endtask

  // Send one link word as two beats
  task automatic send_word(logic [31:0] word);
    @(posedge ev_clk);
    #1;
    ev_valid = 1;
    ev_sow = 1;
    ev_data = word[31:16];
    @(posedge ev_clk);
    #1;
    ev_sow = 0;
    ev_data = word[15:0];
    @(posedge ev_clk);
    #1;
    ev_valid = 0;
  endtask

  // Output bytes and status frames
  int status_frames = 0;
  int frame_bytes = 0;

  always @(negedge out_clk) begin
    if (watching && out_valid === 1'b1) begin
      frame_bytes++;
      if ($isunknown({out_sof, out_data})) begin
        faults++;
        $display("FAULT output byte %h, out_sof %b at %0t ns", out_data, out_sof, $realtime);
      end
      if (out_sof === 1'b1 && out_data === 8'hA2) status_frames++;
    end
  end

  // TAP release in tck edges
  // Every task below starts and ends just after a falling edge of tck, so
  // the TMS value that it sets is the one sampled at the next rising edge.
  // From the first check in reset to the end, tdo must stay undriven except
  // while IDCODE is shifted out.
  localparam logic [31:0] IDCODE = 32'h0A5D0001;

  bit tdo_quiet = 0;
  int tdo_faults = 0;

  always @(tdo) begin
    if (tdo_quiet && tdo !== 1'bz) begin
      faults++;
      if (tdo_faults++ == 0) $display("FAULT tdo = %b at %0t ns, expected it undriven", tdo, $realtime);
    end
  end

  // Hold TMS and TDI over one rising edge and sample tdo there
  task automatic tap_edge(logic mode, logic data, output logic sampled);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
    @(negedge tck);
  endtask

  // Pulse trst_n and release it on a falling edge
  task automatic tap_release(logic mode);
    @(negedge tck);
    trst_n = 0;
    tms = mode;
    repeat (2) @(negedge tck);
    trst_n = 1;
  endtask

  // Read IDCODE from Run-Test/Idle and return there
  task automatic tap_read_idcode(string when);
    logic sampled;
    logic [31:0] word;

    tap_edge(1, 0, sampled);
    tap_edge(0, 0, sampled);
    tdo_quiet = 0;
    tap_edge(0, 0, sampled);
    for (int i = 0; i < 32; i++) tap_edge(i == 31, 0, word[i]);

    // Wait past the falling edge in Exit1-DR, where tdo turns off
    #1;
    tdo_quiet = 1;
    tap_edge(1, 0, sampled);
    tap_edge(0, 0, sampled);
    tap_edge(0, 0, sampled);
    $display("%0t ns: IDCODE %h %s", $realtime, word, when);
    if (word !== IDCODE) begin
      faults++;
      $display("FAULT IDCODE read as %h %s, expected %h", word, when, IDCODE);
    end
  endtask

  // Ignore TMS at the first two rising edges after the release
  // TMS 0 at the first two edges, then 1, 0, 0, takes a TAP that follows
  // TMS from the first or second edge into Shift-DR, where it drives tdo.
  task automatic tap_ignored_edges();
    logic mode [13] = '{0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    logic sampled;

    $display("%0t ns: releasing trst_n with TMS 0, 0, 1, 0, 0 and 8 more 0", $realtime);
    tap_release(mode[0]);
    foreach (mode[edge_index]) begin
      tap_edge(mode[edge_index], 0, sampled);
      if (sampled !== 1'bz) begin
        faults++;
        $display("FAULT tdo = %b at rising edge %0d of tck after the release, expected it undriven", sampled, edge_index + 1);
      end
    end
    tap_read_idcode("after the ignored edges");
  endtask

  // Follow TMS from the third rising edge
  // TMS 0 at the third edge is the only way out of Test-Logic-Reset here,
  // so a TAP that ignores that edge as well never reaches Shift-DR.
  task automatic tap_third_edge();
    logic sampled;

    $display("%0t ns: releasing trst_n with TMS 1, 1, 0", $realtime);
    tap_release(1);
    tap_edge(1, 0, sampled);
    tap_edge(1, 0, sampled);
    tap_edge(0, 0, sampled);
    tap_read_idcode("from the third edge");
  endtask

  // Every core cycle after the release
  bit checking = 0;

  always @(posedge clk) begin
    if (checking) check_known("after the release", 0);
  end

  initial begin
    int closed;
    int gated;

    $timeformat(-9, 0, "", 0);
    $display("four-state reset check: every register starts unknown");
    $display("%0d clock gates with %0d registers in the list", GATES, REGISTERS);

    // Check inside the resets, once the synchronizers have had their cycles
    repeat (40) @(posedge clk);
    check_outputs("in reset");
    tdo_quiet = 1;

    // Make the gated registers unknown and keep the resets a while
    @(negedge clk);
    deposit_unknown();
    deposited = 1;
    in_reset = 1;
    watching = 1;
    #0.1;
    gated = count_unknown();
    $display("%0t ns: %0d gated registers made unknown in reset", $realtime, gated);
    if (gated != GATED) begin
      faults++;
      $display("FAULT the deposit made %0d of %0d gated registers unknown", gated, GATED);
    end
    repeat (8) @(posedge clk);
    #1;
    in_reset = 0;
    closed = 0;
    for (int g = 0; g < GATES; g++) begin
      if (!gate_open[g]) begin
        closed++;
        $display("gate %s stays shut in reset", gate_names[g]);
      end
    end
    $display("%0d of %0d gates open in reset", GATES - closed, GATES);

    // Release each reset in its own clock domain
    @(negedge ev_clk) ev_rst_n = 1;
    @(negedge tck) trst_n = 1;
    @(negedge clk) rst_n = 1;

    // Check again after the release, while the out_clk divider and the partitions settle
    wait (dut.u_core.core_rst_n === 1'b1);
    checking = 1;
    repeat (400) @(posedge clk);
    checking = 0;
    check_outputs("after the release");
    @(negedge out_clk);
    check_outputs("on the falling edge of out_clk");

    // Start after a word sync and ask for a status frame
    // The start is refused, since the seeds are not written, so only the
    // link FIFO, the event FIFO, the spine head, the registers and the output
    // link move.
    $display("%0t ns: sending a start and a status request", $realtime);
    repeat (20) @(posedge ev_clk);
    send_word(32'h8100_0100);
    send_word(32'h0000_0005);

    // Follow with events, so that the write pointer passes every entry
    repeat (10) send_word(32'h0000_0064);
    wait (status_frames > 0);
    wait (out_valid === 1'b0);
    repeat (40) @(posedge clk);
    $display("%0t ns: %0d status frame sent, %0d bytes", $realtime, status_frames, frame_bytes);
    if (frame_bytes != 36) begin
      faults++;
      $display("FAULT %0d output bytes, expected one status frame of 36", frame_bytes);
    end

    // Every register of the top, gated or not, must now be known
    check_known("after the start", 1);
    count_loaded();
    report_loaded();
    check_outputs("after the start");

    // Release the TAP reset alone, twice
    tap_ignored_edges();
    tap_third_edge();
    repeat (2) @(negedge tck);
    check_outputs("after the TAP reads");

    for (int r = 0; r < RESETS; r++) begin
      if (released[r] == 0) begin
        faults++;
        $display("FAULT no gated register checked at reset %0d", r);
      end
    end
    if (faults + unknowns > 0) begin
      $display("FOUR-STATE FAIL: %0d unknown control outputs, %0d faults", unknowns, faults);
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule

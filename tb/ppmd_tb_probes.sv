// Testbench probes in kit cells and SRAM models

// Enable of a partition's root clock gate
// The partition wires its clk_en port straight to the gate, so this is the
// port's level. The probe sits in the kit cell because some builds of the
// bench flatten the design.
module ppmd_gate_probe (
  input logic clock,
  input logic enable,
  input logic test_enable
);

  import ppmd_sram_faults::*;

  int partition = -1;
  string path;

  initial begin
    path = $sformatf("%m");
    if (find_text(path, "u_partition") >= 0 && find_text(path, "u_clock_gate") >= 0) begin
      partition = partition_of(path, -1);
      ppmd_tb.root_gates_seen++;
    end
  end

  always @(negedge clock) begin
    if (partition >= 0 && partition < 4) ppmd_tb.clk_en_level[partition] = enable;
  end

  // Check the test enable, which the bench holds low through scan_en
  initial ppmd_tb.clock_gates_seen++;

  bit test_enable_seen = 0;

  always @(negedge clock) begin
    if (test_enable !== 1'b0 && !test_enable_seen) begin
      test_enable_seen = 1;
      ppmd_tb.probe_fault($sformatf("test enable of %s is %b", path, test_enable));
    end
  end

endmodule

// Result of a partition's memory test engine
// Each partition reports its own engine's result on bist_done and bist_fail.
// A run fails when it was started with inject or when an armed fault sits in
// one of the SRAMs that this engine tests.
module ppmd_bist_probe (
  input logic clock,
  input logic start,
  input logic inject,
  input logic busy,
  input logic done,
  input logic fail
);

  import ppmd_sram_faults::*;

  int partition;
  string path;
  bit injected = 0;
  bit faulty = 0;
  bit done_seen = 0;

  initial begin
    path = $sformatf("%m");
    partition = partition_of(path, -1);
    ppmd_tb.bist_engines_seen++;
  end

  // Note the run's inject bit and fault when it starts
  always @(posedge busy) begin
    injected = inject;
    faulty = fault_sram >= 0 && sram_engine[fault_sram] == partition;
  end

  // Compare the result once the engine is done
  always @(negedge clock) begin
    if (done && !done_seen && !busy) begin
      done_seen = 1;
      ppmd_tb.bist_results_seen++;
      if (fail !== (injected || faulty))
        ppmd_tb.probe_fault($sformatf("bist_fail of partition %0d is %b after a run with inject %b and fault %b",
                                      partition, fail, injected, faulty));
    end
    if (!done) done_seen = 0;
  end

endmodule

// Faults in the kit's SRAM model
// The probe applies the faults of tb/ppmd_sram_faults.sv to the kit's own
// model, so that the BIST steps also run on it. A stuck cell is forced back
// on every falling edge, so a write to it is lost and every later read
// returns the stuck value. A coupling write is seen on the rising edge,
// before the array changes, and sets the victim on the falling edge.
module ppmd_cell_fault (
  input logic        clock,
  input logic        enable,
  input logic        write,
  input logic [7:0]  address,
  input logic [31:0] data,
  input logic [31:0] mask
);

  import ppmd_sram_faults::*;

  int index;
  bit victim_pending = 0;

  initial index = enlist($sformatf("%m"));

  always @(posedge clock) begin
    if (fault_sram == index && fault_kind == FAULT_COUPLING && enable && write && int'(address) == fault_address &&
        mask[fault_bit] && !data[fault_bit] && SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit])
      victim_pending = 1;
  end

  always @(negedge clock) begin
    if (fault_sram == index && fault_kind == FAULT_STUCK)
      SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
    if (victim_pending) SRAM_1P_behavioral_bm_bist.memory[fault_victim][fault_bit] = 1'b1;
    victim_pending = 0;
  end

endmodule

// Reset level read as data in another clock domain
// The reading logic takes the level at its clock edges, so the level may
// change only at such an edge, or while the reader's own reset is asserted.
// A level that changes between edges can be seen by some of the reading
// registers and missed by others at the next edge.
module ppmd_level_probe (
  input logic clock,
  input logic reset_n,
  input logic level
);

  string path;
  realtime edge_time = -1;
  realtime reset_fall_time = -1;
  int faults = 0;

  initial begin
    path = $sformatf("%m");
    ppmd_tb.crossing_levels_seen++;
  end

  always @(posedge clock) edge_time = $realtime;
  always @(negedge reset_n) reset_fall_time = $realtime;

  // Judge each change once the time step has settled
  always @(level) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (changed > 0 && reset_n === 1'b1 && reset_fall_time != changed && edge_time != changed) begin
      faults++;
      if (faults <= 4)
        ppmd_tb.probe_fault($sformatf("%s changed to %b at %0.3f ns, between clock edges (last edge %0.3f ns)",
                                      path, level, changed, edge_time));
    end
  end

endmodule

// Event FIFO entries
// Every entry that the read side takes must have been written since it was
// last taken. A pointer that moves past a store that never happened, or that
// goes back, reads an entry a second time. A memory test and a core reset
// leave every entry unwritten.
module ppmd_fifo_scoreboard (
  input logic       clock,
  input logic       reset_n,
  input logic       blocked,
  input logic       enable,
  input logic       write,
  input logic [7:0] address
);

  string path;
  bit written [256];
  int reads = 0;
  int faults = 0;

  initial begin
    path = $sformatf("%m");
    ppmd_tb.fifo_scoreboards_seen++;
  end

  always @(posedge clock or negedge reset_n) begin
    if (reset_n !== 1'b1 || blocked === 1'b1) begin
      foreach (written[i]) written[i] = 0;
    end else if (enable === 1'b1 && write === 1'b1) begin
      written[address] = 1;
    end else if (enable === 1'b1) begin
      reads++;
      if (!written[address]) begin
        faults++;
        if (faults <= 4)
          ppmd_tb.probe_fault($sformatf("%s: entry %0d read again without a store since its last read", path,
                                        address));
      end
      written[address] = 0;
    end
  end

endmodule

// Synchronizer jitter
// With +cdc_jitter each bit that changes at a synchronizer's input reaches
// its first stage one clock later at random, about every second change, as
// a flop that resolves late would. No bit is held at two edges in a row, so
// the extra latency is at most one cycle. While the bench sets a hold
// pattern, bit i of every synchronizer is held at each change exactly when
// bit i of the pattern is set, so a run can choose which bits resolve late.
module ppmd_sync_jitter #(
  parameter int WIDTH = 1
) (
  input logic             clock,
  input logic             reset_n,
  input logic [WIDTH-1:0] stage
);

  longint unsigned state;
  logic [WIDTH-1:0] earlier;
  logic [WIDTH-1:0] held = '0;
  string path;

  initial begin
    path = $sformatf("%m");
    state = 64'h2545_F491_4F6C_DD1D ^ (64'(ppmd_tb.seed) << 20);
    foreach (path[i]) state = state * 64'd1099511628211 ^ 64'(path[i]);
    if (state == 0) state = 1;
    ppmd_tb.jitter_syncs_seen++;
  end

  function automatic bit coin();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[40];
  endfunction

  function automatic bit hold(int index);
    if (ppmd_tb.jitter_pattern >= 0) return 1'((ppmd_tb.jitter_pattern >> index) & 1);
    return coin();
  endfunction

  // Put a changed bit back just after the edge, so the next edge takes it
  always @(posedge clock) begin
    earlier = stage;
    #0.001;
    if (ppmd_tb.cdc_jitter && reset_n === 1'b1) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (stage[i] !== earlier[i] && !held[i] && hold(i)) begin
          ppmd_sync.stage1[i] = earlier[i];
          held[i] = 1;
          ppmd_tb.jitter_holds++;
        end else begin
          held[i] = 0;
        end
      end
    end
  end

endmodule

// BIST status at the TAP
// Takes the times at which busy, fail and done change at the TAP's status
// input and in the word that Capture-DR loads, and the time at which busy
// rises at the input, so the bench can place its captures against the end
// of a run and tell which of them fell while the word was changing.
module ppmd_status_probe (
  input logic [4:0] status_async,
  input logic [4:0] status_loaded
);

  initial ppmd_tb.status_probes_seen++;

  always @(status_async) begin
    if (status_async[2:0] !== ppmd_tb.status_input[2:0]) begin
      if (status_async[2] === 1'b1 && ppmd_tb.status_input[2] !== 1'b1) ppmd_tb.status_busy_ns = $realtime;
      ppmd_tb.status_change_ns = $realtime;
    end
    ppmd_tb.status_input = status_async;
  end

  always @(status_loaded) begin
    if (status_loaded[2:0] !== ppmd_tb.status_loaded[2:0]) ppmd_tb.status_loaded_ns = $realtime;
    ppmd_tb.status_loaded = status_loaded;
  end

endmodule

bind sg13g2_slgcp_1 ppmd_gate_probe u_bench_probe (
  .clock(CLK),
  .enable(GATE),
  .test_enable(SCE)
);

bind hyp_bist ppmd_bist_probe u_bench_probe (
  .clock(clk),
  .start(start),
  .inject(inject),
  .busy(busy),
  .done(done),
  .fail(fail)
);

bind SRAM_1P_behavioral_bm_bist ppmd_cell_fault u_bench_fault (
  .clock(CLK_MUX),
  .enable(MEN_MUX),
  .write(WEN_MUX),
  .address(ADDR_MUX),
  .data(DIN_MUX),
  .mask(BM_MUX)
);

bind ppmd_event_fifo ppmd_level_probe u_bench_link_reset (
  .clock(clk),
  .reset_n(rst_n),
  .level(link_reset)
);

bind ppmd_link_rx ppmd_level_probe u_bench_core_reset (
  .clock(ev_clk),
  .reset_n(ev_rst_n),
  .level(write_blocked)
);

bind ppmd_event_fifo ppmd_fifo_scoreboard u_bench_entries (
  .clock(clk),
  .reset_n(rst_n),
  .blocked(sram_blocked),
  .enable(sram_enable),
  .write(sram_write),
  .address(sram_address)
);

bind ppmd_sync ppmd_sync_jitter #(.WIDTH(WIDTH)) u_bench_jitter (
  .clock(clk),
  .reset_n(rst_n),
  .stage(stage1)
);

bind ppmd_jtag_tap ppmd_status_probe u_bench_status (
  .status_async(bist_status_async),
  .status_loaded(bist_status)
);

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

// Testbench probes in kit cells and SRAM models

package ppmd_probe_paths;

  int srams_seen = 0;

  function automatic int find_text(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key) return i;
    return -1;
  endfunction

  // Take the partition number from an instance path, or give the fallback outside a partition
  function automatic int partition_of(string path, int fallback);
    int at;
    at = find_text(path, "g_partition");
    if (at < 0) return fallback;
    for (int j = at + 11; j < path.len(); j++)
      if (path[j] >= "0" && path[j] <= "9") return path[j] - "0";
    return fallback;
  endfunction

endpackage

// Enable of a partition's root clock gate
// The partition wires its clk_en port straight to the gate, so this is the
// port's level. The probe sits in the kit cell because some builds of the
// bench flatten the design.
module ppmd_gate_probe (
  input logic clock,
  input logic enable
);

  import ppmd_probe_paths::*;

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

endmodule

// Stuck cell in the kit's SRAM model
// The cell is forced back on every falling edge, so a write to it is lost
// and every later read returns the stuck value.
module ppmd_cell_fault (
  input logic clock
);

  import ppmd_probe_paths::*;

  int index;

  initial begin
    index = srams_seen;
    srams_seen++;
    ppmd_tb.sram_path[index] = $sformatf("%m");
    ppmd_tb.sram_engine[index] = partition_of(ppmd_tb.sram_path[index], 4);
    ppmd_tb.srams_seen = srams_seen;
  end

  always @(negedge clock) begin
    if (ppmd_tb.fault_sram == index)
      SRAM_1P_behavioral_bm_bist.memory[ppmd_tb.fault_address][ppmd_tb.fault_bit] = ppmd_tb.fault_value;
  end

endmodule

bind sg13g2_slgcp_1 ppmd_gate_probe u_bench_probe (
  .clock(CLK),
  .enable(GATE)
);

bind SRAM_1P_behavioral_bm_bist ppmd_cell_fault u_bench_fault (
  .clock(CLK_MUX)
);

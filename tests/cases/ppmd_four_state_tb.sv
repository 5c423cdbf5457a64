// Four-state reset check

`timescale 1ns / 1ps

module ppmd_four_state_tb;

  import ppmd_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  logic ev_clk = 0;
  logic ev_rst_n = 0;
  logic tck = 0;
  logic trst_n = 0;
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
    .ev_valid(1'b0),
    .ev_sow(1'b0),
    .ev_data(16'd0),
    .tck(tck),
    .tms(1'b1),
    .tdi(1'b0),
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
    #20000;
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

  initial begin
    $timeformat(-9, 0, "", 0);
    $display("four-state reset check: every register starts unknown");

    // Check inside the resets, once the synchronizers have had their cycles
    repeat (40) @(posedge clk);
    check_outputs("in reset");

    // Release each reset in its own clock domain
    @(negedge ev_clk) ev_rst_n = 1;
    @(negedge tck) trst_n = 1;
    @(negedge clk) rst_n = 1;

    // Check again after the release, while the out_clk divider and the partitions settle
    repeat (400) @(posedge clk);
    check_outputs("after the release");
    @(negedge out_clk);
    check_outputs("on the falling edge of out_clk");

    if (unknowns == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL: %0d unknown control outputs", unknowns);
    $finish;
  end

endmodule

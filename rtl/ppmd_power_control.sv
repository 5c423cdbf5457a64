// Partition clock enables

module ppmd_power_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] state,
  input  logic       bist_active,
  input  logic       spine_quiet,
  input  logic [3:0] partition_ready,
  output logic [3:0] clk_en
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ACQUIRE = 2'd1;
  localparam logic [1:0] STATE_VERIFY = 2'd2;

  logic wanted;
  logic idle;

  assign wanted = state == STATE_ACQUIRE || state == STATE_VERIFY || bist_active;

  assign idle = state == STATE_IDLE;

  // Keep each clock running until its partition is ready with nothing in flight.
  // An idle partition may stop at any point, since every start restarts it.
  // Every root gate is open in reset, so that the partitions see clock edges
  // while their reset is asserted, as the rest of the core does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_en <= '1;
    end else begin
      for (int p = 0; p < 4; p++) begin
        clk_en[p] <= wanted || (clk_en[p] && !(spine_quiet && (partition_ready[p] || idle)));
      end
    end
  end

endmodule

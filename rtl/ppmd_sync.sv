// Two-stage synchronizer

module ppmd_sync #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;

  if (RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= '0;
        sync_out <= '0;
      end else begin
        stage1 <= async_in;
        sync_out <= stage1;
      end
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      stage1 <= async_in;
      sync_out <= stage1;
    end
  end

endmodule

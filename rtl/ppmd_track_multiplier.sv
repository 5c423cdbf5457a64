// Tracking phase multiplier

module ppmd_track_multiplier
  import ppmd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic               in_valid,
  input  logic [DELTA_W-1:0] delta,
  input  logic [31:0]        rate,
  output logic               out_valid,
  output logic [55:0]        product
);

  logic             partial_valid;
  logic [2:0][23:0] partial_low;
  logic [2:0][23:0] partial_high;
  logic             byte_valid;
  logic [2:0][39:0] byte_product;
  logic             partial_clk;
  logic             byte_clk;
  logic             product_clk;

  // Form the byte by half-word products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid & ~flush;
    end
  end

  // Clock each stage's products only when the stage loads
  // Each gate opens on the valid flag of the stage before it, which stays on
  // the ungated clock, and the products load on every edge of the gated
  // clock, so they hold exactly when that flag is low. Each gate also opens
  // in reset, because the simulator clears a register only on an edge.
  ppmd_clock_gate u_partial_gate (
    .clk(clk),
    .enable(in_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        partial_low[i] <= 24'(delta[8*i +: 8]) * 24'(rate[15:0]);
        partial_high[i] <= 24'(delta[8*i +: 8]) * 24'(rate[31:16]);
      end
    end
  end

  // Join the halves of each byte product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= partial_valid & ~flush;
    end
  end

  ppmd_clock_gate u_byte_gate (
    .clk(clk),
    .enable(partial_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_product <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        byte_product[i] <= 40'(partial_low[i]) + {partial_high[i], 16'd0};
      end
    end
  end

  // Add the shifted byte products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= byte_valid & ~flush;
    end
  end

  ppmd_clock_gate u_product_gate (
    .clk(clk),
    .enable(byte_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= 56'(byte_product[0]) + {8'd0, byte_product[1], 8'd0} + {byte_product[2], 16'd0};
    end
  end

endmodule

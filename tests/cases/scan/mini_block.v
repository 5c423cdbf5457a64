module mini_block (clk,
    rst_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire q0;
 wire q1;
 wire q3;
 wire q4;
 wire q4_n;
 wire gated_clk;
 wire clk_n;
 wire \u_gate.enable ;

 sg13g2_buf_1 input1 (.A(scan_in[0]),
    .X(net1));
 sg13g2_tielo tie0 (.L_LO(\u_gate.enable ));
 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(\u_gate.enable ),
    .SCE(scan_en),
    .CLK(clk),
    .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 \state[0]$_DFF_PN0_  (.Q(q0),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .SCD(net1),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \state[1]$_DFF_PN0_  (.Q(q1),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .SCD(q0),
    .D(q0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_2 \state[2]$_DFF_PN0_  (.Q(data_out),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .SCD(q1),
    .D(q1),
    .SCE(scan_en));
 sg13g2_buf_2 output2 (.A(data_out),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \count[0]$_DFF_PN0_  (.Q(q3),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_inv_1 hold3 (.A(q3),
    .Y(net2));
 sg13g2_sdfrbpq_1 \count[1]$_DFF_PN0_  (.Q(q4),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(net2),
    .D(q3),
    .SCE(scan_en));
 sg13g2_inv_1 clock_invert (.A(clk),
    .Y(clk_n));
 sg13g2_sdfrbpq_1 \falling$_DFF_NN0_  (.Q(scan_out[1]),
    .CLK(clk_n),
    .RESET_B(rst_n),
    .SCD(q4),
    .D(q4),
    .SCE(scan_en));
 sg13g2_fill_2 FILLER_0_0 ();
endmodule

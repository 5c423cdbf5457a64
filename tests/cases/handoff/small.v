module small (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 sg13g2_dfrbpq_1 state (.Q(data_out),
    .CLK(clk),
    .RESET_B(1'b1),
    .D(data_in));
endmodule

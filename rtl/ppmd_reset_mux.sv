// Reset bypass multiplexer

module ppmd_reset_mux (
  input  logic synchronized_rst_n,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  sg13g2_mux2_1 u_cell (
    .A0(synchronized_rst_n),
    .A1(raw_rst_n),
    .S(test_mode),
    .X(rst_n)
  );

endmodule

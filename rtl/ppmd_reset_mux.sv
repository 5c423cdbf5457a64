// Reset bypass multiplexer

module ppmd_reset_mux (
  input  logic synchronized_rst_n,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  assign rst_n = test_mode ? raw_rst_n : synchronized_rst_n;

endmodule

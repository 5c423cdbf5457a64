// Reset synchronizer

module ppmd_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode so that scan controls every reset pin
  // The bypass is a module that synthesis keeps whole by name, because merged
  // with the logic around it, it left the raw reset a path past stage2. An
  // instantiated cell there stops synthesis from gating any register that
  // the reset clears.
  ppmd_reset_mux u_bypass (
    .synchronized_rst_n(stage2),
    .raw_rst_n(raw_rst_n),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

endmodule

// Lint input with a syntax error

module lint_syntax_error (
  input  logic a,
  output logic y
);

  // Leave out the semicolon
  assign y = a
endmodule

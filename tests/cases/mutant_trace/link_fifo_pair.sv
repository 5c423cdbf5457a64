// The link FIFO and its copy with mutant 28 of the top's default draw

// Each copy sits behind the two reset synchronizers that ppmd_core gives it,
// so that its core and link resets follow the raw resets as in the chip, and
// test_mode is held at 0, as in the functional mode.
// The mutant copy holds the test_mode input of ppmd_link_fifo at 1, which
// there reaches only the bypass of u_core_reset_in_ev: the mutant "test_mode
// stuck at 1 as the condition of 'test_mode ? raw_rst_n :
// synchronized_rst_n'" in that instance. With SAME_COPY defined, the mutant
// copy passes test_mode on, so that the two copies are equal.

module link_fifo_in_core #(
  parameter bit MUTANT = 1'b0
) (
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ev_clk,
  input  logic        ev_rst_n,
  output logic        write_blocked,
  output logic        write_full,
  input  logic        write_push,
  input  logic [32:0] write_word,
  input  logic [3:0]  write_errors_gray,
  input  logic        clk,
  input  logic        rst_n,
  output logic        link_reset,
  output logic        read_valid,
  output logic        read_filled,
  output logic [32:0] read_word,
  input  logic        read_pop,
  output logic [3:0]  read_errors
);
  logic core_rst_n;
  logic link_rst_n;

  ppmd_reset_sync u_core_reset (
    .clk(clk),
    .raw_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  ppmd_reset_sync u_link_reset (
    .clk(ev_clk),
    .raw_rst_n(ev_rst_n),
    .test_mode(test_mode),
    .rst_n(link_rst_n)
  );

  ppmd_link_fifo u_fifo (
    .test_mode(MUTANT ? 1'b1 : test_mode),
    .scan_en(scan_en),
    .ev_clk(ev_clk),
    .ev_rst_n(link_rst_n),
    .raw_ev_rst_n(ev_rst_n),
    .write_blocked(write_blocked),
    .write_full(write_full),
    .write_push(write_push),
    .write_word(write_word),
    .write_errors_gray(write_errors_gray),
    .clk(clk),
    .rst_n(core_rst_n),
    .raw_rst_n(rst_n),
    .link_reset(link_reset),
    .read_valid(read_valid),
    .read_filled(read_filled),
    .read_word(read_word),
    .read_pop(read_pop),
    .read_errors(read_errors)
  );
endmodule

module link_fifo_gold (
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ev_clk,
  input  logic        ev_rst_n,
  output logic        write_blocked,
  output logic        write_full,
  input  logic        write_push,
  input  logic [32:0] write_word,
  input  logic [3:0]  write_errors_gray,
  input  logic        clk,
  input  logic        rst_n,
  output logic        link_reset,
  output logic        read_valid,
  output logic        read_filled,
  output logic [32:0] read_word,
  input  logic        read_pop,
  output logic [3:0]  read_errors
);
  link_fifo_in_core u_side (.test_mode(1'b0), .*);
endmodule

module link_fifo_mutant (
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ev_clk,
  input  logic        ev_rst_n,
  output logic        write_blocked,
  output logic        write_full,
  input  logic        write_push,
  input  logic [32:0] write_word,
  input  logic [3:0]  write_errors_gray,
  input  logic        clk,
  input  logic        rst_n,
  output logic        link_reset,
  output logic        read_valid,
  output logic        read_filled,
  output logic [32:0] read_word,
  input  logic        read_pop,
  output logic [3:0]  read_errors
);
`ifdef SAME_COPY
  link_fifo_in_core u_side (.test_mode(1'b0), .*);
`else
  link_fifo_in_core #(.MUTANT(1'b1)) u_side (.test_mode(1'b0), .*);
`endif
endmodule

// Test input for scripts/bench_probes.sh: rtl/hyp_bist.sv with the second
// draw's chip mutant 19, inject_armed stuck at 0 in partition 0's engine
// alone (a simulation-only site flag picks the instance). Only partition 0's
// bist_fail port shows it; the probe run bist must fail.
// Lane memory test engine

module hyp_bist
  import ppmd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   inject,
  input  logic [LANES-1:0][31:0] read_words,

  // Macro test ports, shared by every lane
  output logic                   busy,
  output logic                   mode,
  output logic                   enable,
  output logic                   write,
  output logic [7:0]             address,
  output logic [31:0]            write_data,

  output logic                   done,
  output logic                   fail
);

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_ENTER,
    BIST_RUN,
    BIST_LEAVE,
    BIST_EXIT,
    BIST_SETTLE
  } state_t;

  state_t     state;
  logic       inject_armed;

  // Mutant: inject_armed stuck at 0 in partition 0 only
  string mutant_path;
  bit    mutant_site = 1'b0;
  initial begin
    mutant_path = $sformatf("%m");
    for (int j = 0; j + 13 < mutant_path.len(); j++)
      if (mutant_path.substr(j, j + 13) == "g_partition[0]") mutant_site = 1'b1;
    $display("mutant: %s site %0d", mutant_path, mutant_site);
  end
  logic [2:0] element;
  logic [7:0] location;
  logic       second;

  logic       single;
  logic       down;
  logic       element_end;
  logic       op_write;
  logic       op_expect;
  logic       op_value;
  logic       finished;

  logic       data_value;
  logic       expect_issue;
  logic       check_sample;
  logic       expect_sample;
  logic       check_read;
  logic       expect_read;
  logic       mismatch;

  // Decode the March C- step
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  assign single = (element == 3'd0) | (element == 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign element_end = down ? (location == 8'd0) : (location == 8'd255);
  assign op_write = (element == 3'd0) | (second & (element != 3'd5));
  assign op_expect = (element == 3'd2) | (element == 3'd4);
  assign finished = (element == 3'd5) & element_end;

  // Invert the first read of the second element on request, so that the
  // comparator and the fail path are seen to work.
  always_comb begin
    if (op_write) begin
      op_value = element[0];
    end else if ((element == 3'd1) & (location == 8'd0) & ~second) begin
      op_value = op_expect ^ inject_armed;
    end else begin
      op_value = op_expect;
    end
  end

  // Sequence the run
  // Every enable stays low for a cycle on each side of each change of the
  // mode. The lanes stop one cycle after busy rises, the first test access
  // follows the mode by a cycle, and busy falls one cycle after the mode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      busy <= 1'b0;
      mode <= 1'b0;
      enable <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        BIST_IDLE: begin
          if (start) begin
            state <= BIST_DRAIN;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end
        BIST_DRAIN: begin
          state <= BIST_ENTER;
        end
        BIST_ENTER: begin
          state <= BIST_RUN;
          mode <= 1'b1;
        end
        BIST_RUN: begin
          enable <= 1'b1;
          if (finished) begin
            state <= BIST_LEAVE;
          end
        end
        BIST_LEAVE: begin
          state <= BIST_EXIT;
          enable <= 1'b0;
        end
        BIST_EXIT: begin
          state <= BIST_SETTLE;
          mode <= 1'b0;
        end
        BIST_SETTLE: begin
          state <= BIST_IDLE;
          busy <= 1'b0;
          done <= 1'b1;
        end
        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  // Drive the operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_value <= 1'b0;
    end else if (state == BIST_RUN) begin
      data_value <= op_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      address <= '0;
    end else if (state == BIST_RUN) begin
      write <= op_write;
      address <= location;
    end
  end

  assign write_data = {32{data_value}};
  assign expect_issue = data_value;

  // Step the address and operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      location <= '0;
      second <= 1'b0;
      inject_armed <= 1'b0;
    end else if ((state == BIST_IDLE) & start) begin
      element <= '0;
      location <= '0;
      second <= 1'b0;
      inject_armed <= inject & ~mutant_site;
    end else if (state == BIST_RUN) begin
      if (single | second) begin
        second <= 1'b0;
        if (element_end) begin
          element <= element + 3'd1;
          location <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
        end else begin
          location <= down ? location - 8'd1 : location + 8'd1;
        end
      end else begin
        second <= 1'b1;
      end
    end
  end

  // Compare the read data two cycles after the read
  // The last compare lands in the settle cycle, together with done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sample <= 1'b0;
      expect_sample <= 1'b0;
      check_read <= 1'b0;
      expect_read <= 1'b0;
    end else begin
      check_sample <= enable & ~write;
      expect_sample <= expect_issue;
      check_read <= check_sample;
      expect_read <= expect_sample;
    end
  end

  always_comb begin
    mismatch = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      mismatch = mismatch | (read_words[l] != {32{expect_read}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if ((state == BIST_IDLE) & start) begin
      fail <= 1'b0;
    end else if (check_read & mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule

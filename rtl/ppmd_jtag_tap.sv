// JTAG test access port

module ppmd_jtag_tap
  import ppmd_pkg::*;
(
  input  logic       clk,
  input  logic       tck,
  input  logic       trst_n,
  input  logic       test_mode,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_enable,
  output logic       bist_request,
  output logic       bist_inject,
  input  logic       bist_request_taken_async,
  input  logic [4:0] bist_status_async
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  logic        reset_n;
  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_shift_next;
  logic [4:0]  bist_status;
  logic        request_taken;
  logic        clk_reset_n;
  logic [4:0]  status_held;
  logic        status_toggle;
  logic        status_taken_clk;
  logic        status_toggle_tck;
  logic        status_taken;

  // Reset release
  ppmd_reset_sync u_reset_sync (
    .clk(tck),
    .raw_rst_n(trst_n),
    .test_mode(test_mode),
    .rst_n(reset_n)
  );

  // TAP reset in the core clock domain
  ppmd_reset_sync u_clk_reset_sync (
    .clk(clk),
    .raw_rst_n(trst_n),
    .test_mode(test_mode),
    .rst_n(clk_reset_n)
  );

  // Hold the status word in clk
  // The held copy changes only after tck has taken the last one, so tck
  // always loads a word that is still and was taken whole in one clk cycle.
  // It resets with the TAP, because a core reset could change it while tck
  // loads it.
  ppmd_sync u_status_taken_sync (
    .clk(clk),
    .rst_n(clk_reset_n),
    .async_in(status_taken),
    .sync_out(status_taken_clk)
  );

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      status_held <= '0;
      status_toggle <= 1'b0;
    end else if (status_taken_clk == status_toggle) begin
      status_held <= bist_status_async;
      status_toggle <= !status_toggle;
    end
  end

  // Load the held word on tck
  ppmd_sync u_status_toggle_sync (
    .clk(tck),
    .rst_n(reset_n),
    .async_in(status_toggle),
    .sync_out(status_toggle_tck)
  );

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      status_taken <= 1'b0;
      bist_status <= '0;
    end else if (status_toggle_tck != status_taken) begin
      status_taken <= status_toggle_tck;
      bist_status <= status_held;
    end
  end

  // Controller state
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      instruction_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Data registers
  // One shift register serves every data register. Its length follows the
  // instruction, so tdi enters at the top bit of the selected register.
  always_comb begin
    data_shift_next = data_shift;
    unique case (instruction)
      IR_IDCODE: begin
        data_shift_next = {tdi, data_shift[31:1]};
      end
      IR_BIST_CONTROL: begin
        data_shift_next[1:0] = {tdi, data_shift[1]};
      end
      IR_BIST_STATUS: begin
        data_shift_next[4:0] = {tdi, data_shift[4:1]};
      end
      default: begin
        data_shift_next[0] = tdi;
      end
    endcase
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      unique case (instruction)
        IR_IDCODE:       data_shift <= IDCODE;
        IR_BIST_CONTROL: data_shift <= {30'd0, bist_inject, 1'b0};
        IR_BIST_STATUS:  data_shift <= {27'd0, bist_status};
        default:         data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shift_next;
    end
  end

  // Memory test request
  // Update-DR acts on the falling edge of tck, as the standard asks, so a
  // request needs no later tck edge. The request stays high until the core
  // domain has taken it, and trst_n only lowers it, which never requests.
  ppmd_sync u_request_taken_sync (
    .clk(tck),
    .rst_n(reset_n),
    .async_in(bist_request_taken_async),
    .sync_out(request_taken)
  );

  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      bist_inject <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CONTROL) begin
      bist_inject <= data_shift[1];
    end
  end

  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CONTROL && data_shift[0]) begin
      bist_request <= 1'b1;
    end else if (request_taken) begin
      bist_request <= 1'b0;
    end
  end

  // Test data output
  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo <= state == SHIFT_IR ? instruction_shift[0] : data_shift[0];
      tdo_enable <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule

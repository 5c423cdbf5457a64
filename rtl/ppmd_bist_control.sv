// Memory test controller

module ppmd_bist_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_request_async,
  input  logic        bist_inject_async,
  output logic        bist_request_taken,
  input  logic        arbiter_idle,
  input  logic        frame_sending,
  output logic        bist_active,
  output logic        bist_finished,
  output logic        partition_bist_start,
  output logic        partition_bist_inject,
  input  logic [3:0]  partition_bist_done,
  input  logic [3:0]  partition_bist_fail,
  output logic        sram_bist_mode,
  output logic        sram_bist_enable,
  output logic        sram_bist_write,
  output logic [7:0]  sram_bist_address,
  output logic [31:0] sram_bist_write_data,
  input  logic [31:0] sram_read_data [4],
  output logic [4:0]  bist_status
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    RUN,
    FINISH
  } control_state_t;

  localparam logic [2:0] SETTLE_CYCLES = 3'd4;
  localparam logic [2:0] DONE_BLANK_CYCLES = 3'd4;

  control_state_t state;
  logic [2:0]     wait_count;
  logic           request;
  logic           inject;
  logic [2:0]     request_settle;
  logic           request_seen;
  logic           accept;
  logic           engine_start;
  logic           engine_done;
  logic           engine_fail;
  logic           refused;
  logic           done;
  logic           fail;
  logic           engine_clk;

  // Request from the test clock domain
  ppmd_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in({bist_inject_async, bist_request_async}),
    .sync_out({inject, request})
  );

  // Take a rising request level once
  // The TAP holds a request high until it sees it taken, also across a core
  // reset. The level found in the first three cycles after reset is taken
  // without a run, so only a later Update-DR requests one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_settle <= '0;
      bist_request_taken <= 1'b0;
    end else begin
      request_settle <= {request_settle[1:0], 1'b1};
      bist_request_taken <= request;
    end
  end

  assign request_seen = request && !bist_request_taken && request_settle[2];
  assign accept = request_seen && state == IDLE && arbiter_idle;

  // Run sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      bist_active <= 1'b0;
      bist_finished <= 1'b0;
      engine_start <= 1'b0;
    end else begin
      bist_finished <= 1'b0;
      engine_start <= 1'b0;
      unique case (state)
        IDLE: begin
          if (accept) begin
            state <= SETTLE;
            wait_count <= SETTLE_CYCLES;
            bist_active <= 1'b1;
          end
        end
        // Wait for the buffer frame on the output link
        // Its remaining words are still read from a symbol buffer, so the
        // engine takes the SRAMs only when that frame has been read out.
        SETTLE: begin
          if (wait_count != 3'd1) begin
            wait_count <= wait_count - 3'd1;
          end else if (!frame_sending) begin
            state <= RUN;
            wait_count <= DONE_BLANK_CYCLES;
            engine_start <= 1'b1;
          end
        end
        RUN: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 3'd1;
          end
          if (wait_count == '0 && !engine_start && engine_done && partition_bist_done == '1) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          bist_active <= 1'b0;
          bist_finished <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign partition_bist_start = engine_start;

  // Inject setting for this run
  // It is taken in the last settling cycle, well after the synchronized
  // request, so that both synchronizer outputs have settled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_bist_inject <= 1'b0;
    end else if (state == SETTLE && wait_count == 3'd1) begin
      partition_bist_inject <= inject;
    end
  end

  // Clock the engine only while a run is in progress
  // The engine holds done, fail and idle SRAM controls between runs. The gate
  // also opens in reset, because the simulator clears a register only on an
  // edge.
  ppmd_clock_gate u_engine_gate (
    .clk(clk),
    .enable(state != IDLE || !rst_n),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  // Top SRAM engine
  ppmd_bist_engine u_engine (
    .clk(engine_clk),
    .rst_n(rst_n),
    .start(engine_start),
    .inject(partition_bist_inject),
    .done(engine_done),
    .fail(engine_fail),
    .sram_bist_mode(sram_bist_mode),
    .sram_bist_enable(sram_bist_enable),
    .sram_bist_write(sram_bist_write),
    .sram_bist_address(sram_bist_address),
    .sram_bist_write_data(sram_bist_write_data),
    .sram_read_data(sram_read_data)
  );

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (accept) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (state == FINISH) begin
      done <= 1'b1;
      fail <= engine_fail || partition_bist_fail != '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (accept) begin
      refused <= 1'b0;
    end else if (request_seen) begin
      refused <= 1'b1;
    end
  end

  assign bist_status = {1'b0, refused, bist_active, fail, done};

endmodule
